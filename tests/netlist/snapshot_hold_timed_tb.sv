`timescale 1ns/1ps

// A core reset stepped across the snapshot load edge, on a routed netlist with
// its layout's delays (interface, Configuration snapshot, the HOLD rule).
//
// Each trial resets both domains, loads a set with REF_BASE = Y into the
// holding registers by a frame start, drops that frame with a core reset,
// resets the ring, writes HOLD = 1 and REF_BASE = X, and offers frame A's
// cap_tuser beat from the first falling core edge after ring edge P0. A core
// reset of one core cycle falls at P0 + offset. Frame B's cap_tuser beat and first macroblock follow. No set
// has been loaded since the ring reset unless A's was, so B must run with X,
// and the first fabric address of B must lie in X's area.
//
// The offsets that matter are found on the netlist itself: a trial with the
// reset long after the load gives the load edge E, and two searches give the
// last offsets at which the snapshot_loaded flag is still not set, and at
// which the holding registers' gated clock still does not pulse. Frame B then
// runs at offsets on both sides of each of those two points, between them, and
// on a grid across E. Between them, where the flag is set and the holding
// registers are not clocked, a netlist whose load is not one decision runs B
// with Y. Inputs change on falling clock edges, half a period from the
// clocks' arrival at the registers, and timing checks are off, so every
// register takes its input as it stands when its clock arrives.
module snapshot_hold_timed_tb;

  real core_period_ns = 7.518;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.378;
  localparam logic [3:0] RING_NODE = 4'h3;
  localparam logic [7:0] REF_BASE = 8'h02;
  localparam logic [7:0] CONTROL = 8'h07;
  localparam logic [31:0] BASE_X = 32'h0100_0000;
  localparam logic [31:0] BASE_Y = 32'h0200_0000;
  localparam int MACROBLOCK_BEATS = 32;
  localparam int READY_TIMEOUT_CYCLES = 2000;
  localparam int ADDRESS_TIMEOUT_CYCLES = 4000;
  localparam real REFERENCE_OFFSET_NS = 300.0;
  localparam real SEARCH_BEFORE_NS = 6.0;
  localparam real SEARCH_AFTER_NS = 1.0;
  localparam real SEARCH_RESOLUTION_NS = 0.001;
  localparam int GRID_POINTS = 25;
  localparam real GRID_STEP_NS = 0.25;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         fab_arvalid;
  logic         fab_arready;
  logic [31:0]  fab_araddr;
  logic [7:0]   fab_arlen;
  logic         fab_rready;
  logic         cap_tvalid;
  logic         cap_tready;
  logic [63:0]  cap_tdata;
  logic         cap_tlast;
  logic         cap_tuser;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [63:0]  rec_tdata;
  logic         rec_tlast;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  hoarfrost_me dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_arvalid(fab_arvalid),
    .fab_arready(fab_arready),
    .fab_araddr(fab_araddr),
    .fab_arlen(fab_arlen),
    .fab_rvalid(1'b0),
    .fab_rready(fab_rready),
    .fab_rdata(128'd0),
    .fab_rresp(2'd0),
    .fab_rlast(1'b0),
    .cap_tvalid(cap_tvalid),
    .cap_tready(cap_tready),
    .cap_tdata(cap_tdata),
    .cap_tlast(cap_tlast),
    .cap_tuser(cap_tuser),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // PROBES
  // The flag and the holding registers' gated clock, by their names in the
  // netlist, which every level keeps from the RTL.
  wire loaded_probe = dut.\u_ring.snapshot_loaded ;
  wire holding_clock_probe = dut.\u_ring.u_snapshot_gate.u_cell .GCLK;

  int  holding_pulses;
  real loaded_rise_ns;
  bit  counting;

  always @(posedge holding_clock_probe)
    if (counting)
      holding_pulses++;

  always @(posedge loaded_probe)
    if (counting && loaded_rise_ns < 0.0)
      loaded_rise_ns = $realtime;

  // STIMULUS
  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sop = 1'b1;
    ring_in_data = {RING_NODE, 1'b1, 19'd0, address};
    @(negedge ring_clk);
    ring_in_sop = 1'b0;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    repeat (2) @(negedge ring_clk);
  endtask

  // Offers a beat from the next falling core edge, half a period from the
  // clock's arrival at the capture registers, and returns once a core edge
  // accepts it.
  task automatic send_beat(bit first, bit last, output bit accepted);
    int waited = 0;
    @(negedge core_clk);
    cap_tvalid = 1'b1;
    cap_tuser = first;
    cap_tlast = last;
    cap_tdata = {8{8'(first ? 8'h11 : 8'h22)}};
    do begin
      @(posedge core_clk);
      waited++;
    end while (cap_tready !== 1'b1 && waited < READY_TIMEOUT_CYCLES);
    @(negedge core_clk);
    cap_tvalid = 1'b0;
    cap_tuser = 1'b0;
    cap_tlast = 1'b0;
    accepted = waited < READY_TIMEOUT_CYCLES;
  endtask

  task automatic wait_ready(output bit ready);
    int waited = 0;
    while (cap_tready !== 1'b1 && waited < READY_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    ready = cap_tready === 1'b1;
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("SNAPSHOT HOLD TIMED FAIL: %s", text);
  endfunction

  // One trial. With frame_b, the first fabric address of frame B.
  task automatic trial(real offset_ns, bit frame_b, output bit loaded, output int pulses, output real rise_ns,
                       output bit got_address, output logic [31:0] address);
    bit  ok;
    real p0;

    got_address = 1'b0;
    address = 'x;
    reset_both();
    ring_write(REF_BASE, BASE_Y);
    send_beat(1'b1, 1'b0, ok);
    if (!ok) fail("frame S's cap_tuser beat was not accepted");
    wait_ready(ok);
    if (!ok) fail("frame S's snapshot never reached the core");
    reset_both();
    ring_write(CONTROL, 32'd1);
    ring_write(REF_BASE, BASE_X);
    repeat (4) @(negedge ring_clk);

    holding_pulses = 0;
    loaded_rise_ns = -1.0;
    counting = 1'b1;
    @(posedge ring_clk);
    p0 = $realtime;
    fork
      begin
        send_beat(1'b1, 1'b0, ok);
        if (!ok) fail("frame A's cap_tuser beat was not accepted");
      end
      begin
        #(offset_ns);
        core_rst_n = 1'b0;
        #(core_period_ns);
        core_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge ring_clk);
    counting = 1'b0;
    loaded = loaded_probe === 1'b1;
    pulses = holding_pulses;
    rise_ns = loaded_rise_ns < 0.0 ? -1.0 : loaded_rise_ns - p0;

    if (frame_b) begin
      int waited;
      for (int beat = 0; beat < MACROBLOCK_BEATS; beat++) begin
        send_beat(beat == 0, beat == MACROBLOCK_BEATS - 1, ok);
        if (!ok) begin
          fail($sformatf("frame B's beat %0d was not accepted (reset at P0 + %0.3f ns)", beat, offset_ns));
          break;
        end
      end
      waited = 0;
      while (fab_arvalid !== 1'b1 && waited < ADDRESS_TIMEOUT_CYCLES) begin
        @(posedge core_clk);
        waited++;
      end
      if (fab_arvalid === 1'b1) begin
        got_address = 1'b1;
        address = fab_araddr;
      end
    end
  endtask

  // Frame B at one offset: its first fabric address must lie in X's area.
  task automatic check_b(real offset_ns, string why);
    bit loaded;
    int pulses;
    real rise;
    bit got;
    logic [31:0] address;
    trial(offset_ns, 1'b1, loaded, pulses, rise, got, address);
    $display("reset at P0 + %0.3f ns (%s): flag %0b, %0d holding clock pulses, frame B's first address %08h",
             offset_ns, why, loaded, pulses, address);
    if (!got)
      fail($sformatf("frame B gave no fabric address (reset at P0 + %0.3f ns)", offset_ns));
    else if (address[31:24] !== BASE_X[31:24])
      fail($sformatf("frame B read at %08h, outside REF_BASE %08h's area, with HOLD set before any load since the ring reset (reset at P0 + %0.3f ns, flag %0b, %0d holding clock pulses)",
                     address, BASE_X, offset_ns, loaded, pulses));
  endtask

  // The last offset in [low, high] at which the chosen result is still 0,
  // for a result that is 0 at low and 1 at high.
  task automatic search(bit use_pulses, real low, real high, output real boundary, output bit found,
                        output bit at_every);
    bit loaded;
    int pulses;
    real rise;
    bit got;
    logic [31:0] address;
    bit result;

    found = 1'b0;
    at_every = 1'b0;
    boundary = low;
    trial(low, 1'b0, loaded, pulses, rise, got, address);
    result = use_pulses ? pulses != 0 : loaded;
    at_every = result;
    if (result) return;
    trial(high, 1'b0, loaded, pulses, rise, got, address);
    result = use_pulses ? pulses != 0 : loaded;
    if (!result) return;
    while (high - low > SEARCH_RESOLUTION_NS) begin
      real middle = (low + high) / 2.0;
      trial(middle, 1'b0, loaded, pulses, rise, got, address);
      result = use_pulses ? pulses != 0 : loaded;
      if (result) high = middle;
      else low = middle;
    end
    boundary = low;
    found = 1'b1;
  endtask

  initial begin
    bit loaded;
    int pulses;
    real rise;
    bit got;
    logic [31:0] address;
    real edge_ns;
    real flag_boundary;
    real clock_boundary;
    bit flag_found;
    bit clock_found;
    bit flag_always;
    bit clock_always;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fab_arready = 1'b1;
    rec_tready = 1'b1;
    cap_tvalid = 1'b0;
    cap_tdata = '0;
    cap_tlast = 1'b0;
    cap_tuser = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 32'd0;
    counting = 1'b0;
    $display("core period %0.3f ns", core_period_ns);

    // THE LOAD EDGE
    trial(REFERENCE_OFFSET_NS, 1'b1, loaded, pulses, rise, got, address);
    $display("reference, reset at P0 + %0.3f ns: flag set at P0 + %0.3f ns, %0d holding clock pulses, frame B's first address %08h",
             REFERENCE_OFFSET_NS, rise, pulses, address);
    if (!loaded || pulses != 1 || rise < 0.0)
      fail("the reference trial did not load the holding registers once");
    if (!got || address[31:24] !== BASE_X[31:24])
      fail($sformatf("the reference trial's frame B read at %08h", address));
    edge_ns = $floor(rise / RING_PERIOD_NS + 0.5) * RING_PERIOD_NS;
    $display("load edge E at P0 + %0.3f ns", edge_ns);

    // THE TWO POINTS
    search(1'b0, edge_ns - SEARCH_BEFORE_NS, edge_ns + SEARCH_AFTER_NS, flag_boundary, flag_found, flag_always);
    search(1'b1, edge_ns - SEARCH_BEFORE_NS, edge_ns + SEARCH_AFTER_NS, clock_boundary, clock_found, clock_always);
    if (flag_found)
      $display("the flag is last not set with the reset at P0 + %0.3f ns (E - %0.3f ns)", flag_boundary,
               edge_ns - flag_boundary);
    else
      $display("the flag is %0s at every offset from E - %0.1f to E + %0.1f ns", flag_always ? "set" : "not set",
               SEARCH_BEFORE_NS, SEARCH_AFTER_NS);
    if (clock_found)
      $display("the holding registers are last not clocked with the reset at P0 + %0.3f ns (E - %0.3f ns)",
               clock_boundary, edge_ns - clock_boundary);
    else
      $display("the holding registers are %0s at every offset from E - %0.1f to E + %0.1f ns",
               clock_always ? "clocked" : "not clocked", SEARCH_BEFORE_NS, SEARCH_AFTER_NS);

    // FRAME B
    if (flag_found) begin
      check_b(flag_boundary, "flag's point");
      check_b(flag_boundary + SEARCH_RESOLUTION_NS, "just after the flag's point");
    end
    if (clock_found) begin
      check_b(clock_boundary, "gated clock's point");
      check_b(clock_boundary + SEARCH_RESOLUTION_NS, "just after the gated clock's point");
    end
    if (flag_found && clock_found) begin
      real low = flag_boundary < clock_boundary ? flag_boundary : clock_boundary;
      real high = flag_boundary < clock_boundary ? clock_boundary : flag_boundary;
      if (high - low > 2.0 * SEARCH_RESOLUTION_NS)
        check_b((low + high) / 2.0, "between the two points");
    end
    for (int point = 0; point < GRID_POINTS; point++)
      check_b(edge_ns - SEARCH_BEFORE_NS + GRID_STEP_NS * point, "grid");

    if (failures == 0)
      $display("SNAPSHOT HOLD TIMED PASS");
    else
      $error("SNAPSHOT HOLD TIMED FAIL: %0d failures", failures);
    $finish;
  end

endmodule
