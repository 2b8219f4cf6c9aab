`timescale 1ns/1ps

module reset_x_tb;

  // The core period is the block's unless +core_period_ns= gives a speed
  // grade's.
  real core_period_ns = 7.518;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.378;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_EDGES = 2;             // edges into reset before the checks start
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int MACROBLOCK_BEATS = 32;
  localparam int FRAME_CORE_CYCLES = 300;
  localparam int READY_TIMEOUT_CYCLES = 2000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    $display("core period %0.3f ns", core_period_ns);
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
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CHECKS
  int  unknown_count [string];
  real first_unknown_ns [string];
  int  high_in_reset_count [string];
  int  core_edges_checked;
  int  address_edges;
  int  ring_edges_checked;
  bit  core_checking;
  bit  ring_checking;

  function automatic string bits_text(logic [127:0] value, int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      text = {text, $sformatf("%b", value[bit_index])};
    return text;
  endfunction

  function automatic void expect_known(string name, logic [127:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        if (!unknown_count.exists(name)) begin
          unknown_count[name] = 0;
          first_unknown_ns[name] = $realtime;
          $display("%0.3f ns: %s is %s", $realtime, name, bits_text(value, width));
        end
        unknown_count[name]++;
        return;
      end
  endfunction

  function automatic void expect_low(string name, logic value);
    if (value !== 1'b0) begin
      if (!high_in_reset_count.exists(name)) begin
        high_in_reset_count[name] = 0;
        $display("%0.3f ns: %s is %b in reset", $realtime, name, value);
      end
      high_in_reset_count[name]++;
    end
  endfunction

  // Outputs are sampled on the falling edge, half a period from any change.
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_edges_checked++;
      expect_known("fab_arvalid", fab_arvalid, 1);
      expect_known("fab_rready", fab_rready, 1);
      expect_known("cap_tready", cap_tready, 1);
      expect_known("rec_tvalid", rec_tvalid, 1);
      expect_known("rec_tlast", rec_tlast, 1);
      for (int chain = 0; chain < 7; chain++)
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain], 1);
      if (fab_arvalid === 1'b1) begin
        address_edges++;
        expect_known("fab_araddr", fab_araddr, 32);
        expect_known("fab_arlen", fab_arlen, 8);
      end
      if (rec_tvalid === 1'b1)
        expect_known("rec_tdata", rec_tdata, 64);
      if (core_rst_n === 1'b0) begin
        expect_low("fab_arvalid", fab_arvalid);
        expect_low("fab_rready", fab_rready);
        expect_low("cap_tready", cap_tready);
        expect_low("rec_tvalid", rec_tvalid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_edges_checked++;
      expect_known("ring_out_valid", ring_out_valid, 1);
      expect_known("ring_out_sop", ring_out_sop, 1);
      expect_known("scan_out[7]", scan_out[7], 1);
      if (ring_out_valid === 1'b1)
        expect_known("ring_out_data", ring_out_data, 32);
      if (ring_rst_n === 1'b0)
        expect_low("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // STIMULUS
  task automatic send_beat(bit first, bit last, logic [63:0] data);
    int waited = 0;
    cap_tvalid = 1'b1;
    cap_tuser = first;
    cap_tlast = last;
    cap_tdata = data;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cap_tready !== 1'b1 && waited < READY_TIMEOUT_CYCLES);
    @(negedge core_clk);
    cap_tvalid = 1'b0;
    cap_tuser = 1'b0;
    cap_tlast = 1'b0;
    if (waited >= READY_TIMEOUT_CYCLES)
      $error("RESET X FAIL: a capture beat waited %0d cycles", waited);
  endtask

  initial begin
    bit frame_start;
    frame_start = !$test$plusargs("no_frame");

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fab_arready = 1'b1;
    rec_tready = 1'b1;
    cap_tvalid = 1'b0;
    cap_tdata = '0;
    cap_tlast = 1'b0;
    cap_tuser = 1'b0;

    // both resets with the clocks running
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    repeat (IDLE_CORE_CYCLES) @(negedge core_clk);

    // first macroblock of a frame, then the fabric never answers
    if (frame_start) begin
      for (int beat = 0; beat < MACROBLOCK_BEATS; beat++)
        send_beat(beat == 0, beat == MACROBLOCK_BEATS - 1, {8{8'(beat * 8 + 1)}});
      repeat (FRAME_CORE_CYCLES) @(negedge core_clk);
    end

    // RESULT
    $display("%0d core and %0d ring edges checked, fab_arvalid high at %0d", core_edges_checked,
             ring_edges_checked, address_edges);
    foreach (unknown_count[name])
      $display("%s unknown at %0d edges, first at %0.3f ns", name, unknown_count[name],
               first_unknown_ns[name]);
    foreach (high_in_reset_count[name])
      $display("%s high at %0d edges in reset", name, high_in_reset_count[name]);
    if (unknown_count.size() != 0 || high_in_reset_count.size() != 0)
      $error("RESET X FAIL: %0d outputs unknown, %0d high in reset", unknown_count.size(),
             high_in_reset_count.size());
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
