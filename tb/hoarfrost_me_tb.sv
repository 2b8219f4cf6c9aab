`timescale 1ns/1ps

module hoarfrost_me_tb;

  import hoarfrost_tb_pkg::*;

  localparam real RING_PERIOD_NS = 40.0;
  // At 7.518 ns every core_clk rising edge falls on an odd picosecond, and so
  // does a ring reset, which is asserted a quarter period after one. An even
  // phase keeps every ring_clk edge off both.
  localparam real RING_PHASE_NS = 13.378;
  localparam int SCRIPT_LINES = 262144;
  localparam int WATCHDOG_CYCLES = 200000;      // core cycles without progress
  localparam int DRAIN_CYCLES = 2000;           // core cycles watched for extra records at the end
  localparam int READY_EDGE = 3;

  // OPERATIONS
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_RING_WRITE = 8'h02;
  localparam logic [7:0] OP_RING_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_RING = 8'h04;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_RING_RESET = 8'h07;
  localparam logic [7:0] OP_RING_RESET_AT_SNAPSHOT = 8'h08;
  localparam logic [7:0] OP_CHECK_READY_EDGE = 8'h09;
  localparam logic [7:0] OP_RING_READ_START = 8'h0a;
  localparam logic [7:0] OP_WAIT_RING_READ = 8'h0b;
  localparam logic [7:0] OP_RING_QUEUE = 8'h0c;
  localparam logic [7:0] OP_RING_BURST = 8'h0d;
  localparam logic [7:0] OP_END = 8'h0f;
  localparam logic [7:0] OP_PHASED_CORE_RESET = 8'h10;
  localparam logic [7:0] OP_CORE_RESET_SHAPE = 8'h11;
  localparam logic [7:0] OP_SHAPE_RING_RESET = 8'h12;
  localparam logic [7:0] OP_TIMED_WRITE = 8'h13;

  localparam logic [7:0] CONTROL = 8'h07;
  localparam logic [7:0] CURSOR_SHAPE = 8'h06;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [31:0] CORE_STATUS_BITS = 32'h0007_ffff;    // frames, fabric, framing, truncated
  localparam int CORE_IN_RESET_BIT = 21;
  localparam real RESET_BEFORE_HEADER_NS = 6.0;  // a timed core reset falls this long before a ring edge

  // CLOCKS AND RESETS
  real  core_period_ns;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // DUT PORTS
  logic         fab_arvalid;
  logic         fab_arready;
  logic [31:0]  fab_araddr;
  logic [7:0]   fab_arlen;
  logic         fab_rvalid;
  logic         fab_rready;
  logic [127:0] fab_rdata;
  logic [1:0]   fab_rresp;
  logic         fab_rlast;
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
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // RUN SETTINGS
  string       case_name;
  string       case_directory;
  int unsigned seed;
  bit          workload;

  // SCRIPT STATE
  logic [127:0] script [SCRIPT_LINES];
  int unsigned  program_counter;
  bit           waiting_on_dut;
  bit           snapshot_reset_armed;
  int unsigned  snapshot_reset_delay;
  int unsigned  snapshot_reset_cycles;
  int unsigned  ring_reset_holds;
  bit           ring_read_pending;              // a started read has not returned yet
  logic [7:0]   burst_addresses[$];             // reads queued for the next burst
  logic [31:0]  burst_expected[$];
  logic [31:0]  burst_masks[$];
  logic [31:0]  burst_other[$];
  int unsigned  burst_lines[$];

  // RESET MONITOR STATE
  bit          core_reset_seen;
  bit          ring_reset_seen;
  int unsigned core_edges_since_release;
  int unsigned ring_edges_since_release;
  int unsigned ready_rise_edge;                 // 0 until cap_tready has risen after the last release
  bit          frame_started;                   // a cap_tuser beat was accepted since the last core reset
  int unsigned resets_in_ring_packet;           // core resets asserted while a ring word was outstanding

  // STATUS RULES AT A CORE RESET
  // A STATUS read's value is taken at the ring edge that samples its data
  // word, and comes out at the next one.
  bit              status_data_next;            // an own STATUS read header was sampled
  bit              status_out_next;             // the word leaving at this edge is a STATUS value
  bit              status_bit21_required;       // context of that value, taken at its sampling edge
  bit              status_new_period;           // no beat accepted since the last core reset fell
  longint unsigned status_frames_allowed;       // frame ends received since the last core reset fell
  int unsigned     ring_edges_since_core_rise;
  int unsigned     ring_edges_since_core_fall;
  bit              core_fell_since_edge;
  longint unsigned beats_at_core_fall;
  longint unsigned frame_ends_at_core_fall;
  int unsigned     phased_pulses;
  int unsigned     status_reads_first_edge;     // sampled at the first ring edge after a fall
  int unsigned     status_reads_pin_low;
  int unsigned     status_reads_after_rise;     // in the two ring edges after the pin rose
  int unsigned     status_reads_new_period;     // after those, before any beat of the new period

  // SHAPE WRITES AT A CORE RESET
  int unsigned     core_reset_shape_sends[2];   // refused and accepted
  bit              core_reset_pulse_done;

  // SHAPE WRITE CUT BY A RING RESET
  int unsigned     cut_shape_trials;
  int unsigned     cut_shape_after_wait;        // started right after a beat that waited for cap_tready

  // WRITE AT THE SNAPSHOT LOAD
  localparam int TIMED_EDGES = 5;               // data word edges swept after the frame start
  bit              timed_armed;
  int unsigned     timed_edge;                  // the data word is sampled at ring edge P0 + 1 + this
  logic [7:0]      timed_address;
  logic [31:0]     timed_value;
  bit              timed_write_pending;
  int              timed_trials[$];             // per timed frame: its edge, plus TIMED_EDGES for HOLD

  // WATCHDOG STATE
  int unsigned     idle_cycles;
  longint unsigned last_progress;
  longint unsigned core_cycles;

  // DESIGN UNDER TEST
  hoarfrost_me dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_arvalid(fab_arvalid),
    .fab_arready(fab_arready),
    .fab_araddr(fab_araddr),
    .fab_arlen(fab_arlen),
    .fab_rvalid(fab_rvalid),
    .fab_rready(fab_rready),
    .fab_rdata(fab_rdata),
    .fab_rresp(fab_rresp),
    .fab_rlast(fab_rlast),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH COMPONENTS
  fabric_slave u_fabric (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_arvalid(fab_arvalid),
    .fab_arready(fab_arready),
    .fab_araddr(fab_araddr),
    .fab_arlen(fab_arlen),
    .fab_rvalid(fab_rvalid),
    .fab_rready(fab_rready),
    .fab_rdata(fab_rdata),
    .fab_rresp(fab_rresp),
    .fab_rlast(fab_rlast)
  );

  capture_driver u_capture (
    .core_clk(core_clk),
    .cap_tvalid(cap_tvalid),
    .cap_tready(cap_tready),
    .cap_tdata(cap_tdata),
    .cap_tlast(cap_tlast),
    .cap_tuser(cap_tuser)
  );

  record_checker u_records (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast)
  );

  ring_agent u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data)
  );

  // CLOCK GENERATION
  initial begin
    core_period_ns = 7.518;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // RESET CONTROL
  // A release or an asynchronous assertion lands 10% to 90% into a core cycle.
  function automatic real random_phase();
    return core_period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
  endfunction

  // Overlapping holds keep the ring in reset until the last one ends. The
  // release falls on a falling edge so the third rising edge after it is clear.
  task automatic hold_ring_reset(int unsigned cycles);
    ring_reset_holds++;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_holds--;
    if (ring_reset_holds == 0)
      ring_rst_n = 1'b1;
  endtask

  // BACKGROUND RING READ
  // The value may be either of two, because a reset in the other domain can
  // land on either side of the moment the node samples the register.
  task automatic background_read(int unsigned line, logic [7:0] address, logic [31:0] expected,
                                 logic [31:0] other, logic [31:0] mask);
    logic [31:0] value;
    bit          delivered;

    u_ring.access(1'b0, address, 32'd0, 1'b0, value, delivered);
    if (!delivered)
      $display("line %0d: read of register %02h was cut by a ring reset", line, address);
    else if (((value ^ expected) & mask) != 0 && ((value ^ other) & mask) != 0)
      fail($sformatf("line %0d: register %02h read %08h, expected %08h or %08h under mask %08h",
                     line, address, value, expected, other, mask));
    else
      $display("line %0d: register %02h read %08h in the background", line, address, value);
    ring_read_pending = 1'b0;
  endtask

  task automatic settle_ring_read();
    waiting_on_dut = 1'b1;
    while (ring_read_pending || timed_write_pending)
      @(negedge ring_clk);
    waiting_on_dut = 1'b0;
  endtask

  task automatic pulse_core_reset(int unsigned cycles, int unsigned next_record);
    @(posedge core_clk);
    #(random_phase());
    assert_core_reset(next_record);
    release_core_reset(cycles);
  endtask

  function automatic void assert_core_reset(int unsigned next_record);
    core_rst_n = 1'b0;
    if (u_ring.outstanding.size() != 0)
      resets_in_ring_packet++;
    u_records.jump(next_record);
  endfunction

  task automatic release_core_reset(int unsigned cycles);
    repeat (cycles) @(posedge core_clk);
    #(random_phase());
    core_rst_n = 1'b1;
  endtask

  // A core reset that falls a given time after a ring rising edge, so that a
  // series of them sweeps the ring_clk period. The phase is an even number of
  // picoseconds, which keeps the fall off every core_clk rising edge.
  task automatic phased_core_reset(int unsigned edges, real phase_ns, int unsigned cycles, int unsigned next_record);
    repeat (edges) @(posedge ring_clk);
    #(phase_ns);
    $display("core reset falls %0.3f ns after a ring edge, held %0d core cycles", phase_ns, cycles);
    assert_core_reset(next_record);
    release_core_reset(cycles);
  endtask

  // SHAPE WRITE AT A CORE RESET
  // At a falling edge t0, the core reset falls at t0 + 60 ns less a little,
  // and the shape header goes out at falling edge t0 + 40 j ns, so it is
  // sampled at ring edge j after the fall; j = 0 samples it just before the
  // fall, with its data word after. A header sampled after the fall must come
  // back refused, one before it accepted.
  task automatic core_reset_shape(int unsigned cycles, int unsigned after_edges, logic [31:0] value,
                                  int unsigned next_record);
    logic [31:0] read_value;
    bit          delivered;
    bit          refused;

    @(negedge ring_clk);
    core_reset_pulse_done = 1'b0;
    fork
      begin
        #(60.0 - RESET_BEFORE_HEADER_NS);
        assert_core_reset(next_record);
        release_core_reset(cycles);
        core_reset_pulse_done = 1'b1;
      end
    join_none
    repeat (after_edges) @(negedge ring_clk);
    u_ring.access_now(1'b1, CURSOR_SHAPE, value, after_edges == 0 ? u_ring.NEVER_REFUSED : u_ring.MUST_BE_REFUSED,
                      read_value, delivered, refused);
    core_reset_shape_sends[after_edges == 0]++;
    $display("shape write %08h sampled at ring edge %0d after the core reset fell: %0s", value, after_edges,
             refused ? "refused" : "accepted");
    wait (core_reset_pulse_done);
  endtask

  // SHAPE WRITE CUT BY A RING RESET
  // The script stops the capture after a beat that waits for the
  // macroblock's mask rows, so the mask is reading u_cursor for that block.
  // The write goes out at the next falling ring edge; its data word is
  // sampled at the second ring edge after that, the request then reaches the
  // core two core_clk edges later, and the ring reset asserts the given
  // number of core cycles after that. With crossing set it asserts one core
  // cycle after the data word, while the request still crosses.
  task automatic shape_ring_reset(int unsigned delay, bit crossing, logic [31:0] value, int unsigned hold);
    logic [31:0] read_value;
    bit          delivered;
    bit          refused;

    cut_shape_trials++;
    if (!crossing && u_capture.last_beat_waited)
      cut_shape_after_wait++;
    @(negedge ring_clk);
    fork
      begin
        repeat (2) @(posedge ring_clk);
        repeat (crossing ? 1 : 2 + delay) @(posedge core_clk);
        #(core_period_ns / 4.0);
        $display("ring reset %0d core cycles after shape write %08h %0s, the beat before %0s",
                 crossing ? 1 : delay, value, crossing ? "was sampled" : "reached the core",
                 u_capture.last_beat_waited ? "waited for cap_tready" : "did not wait");
        hold_ring_reset(hold);
      end
      u_ring.access_now(1'b1, CURSOR_SHAPE, value, u_ring.NEVER_REFUSED, read_value, delivered, refused);
    join
  endtask

  // WRITE AT THE SNAPSHOT LOAD
  // The cap_tuser beat is offered 1 ns after ring edge P0, with the core
  // idle, so it is accepted within a core cycle and every core_clk edge up to
  // four after it lies inside P0's ring cycle: the frame start's load falls
  // on the same ring edge in every such frame. The write's data word is
  // sampled at ring edge P0 + 1 + edge. The record checker notes which
  // alternative each timed frame matched: 0 when the write was in time for
  // the load, 1 when it came at or after it.
  task automatic timed_write(int unsigned word_edge, logic [7:0] address, logic [31:0] value);
    logic [31:0] read_value;
    bit          delivered;
    bit          refused;

    repeat (word_edge) @(negedge ring_clk);
    u_ring.access_now(1'b1, address, value, u_ring.NEVER_REFUSED, read_value, delivered, refused);
    timed_write_pending = 1'b0;
  endtask

  // SCRIPT RUNNER
  initial begin : script_runner
    logic [127:0] word;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [63:0]  data;
    logic [31:0]  value;
    bit           delivered;
    bit           no_gap;

    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_reset_holds = 0;
    ring_read_pending = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    program_counter = 0;
    waiting_on_dut = 1'b0;
    snapshot_reset_armed = 1'b0;
    snapshot_reset_delay = 0;
    snapshot_reset_cycles = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    workload = $test$plusargs("workload");
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
      $finish;
    end
    case_directory = {"tests/cases/", case_name};
    void'($value$plusargs("case_dir=%s", case_directory));

    foreach (script[i])
      script[i] = {OP_END, 120'd0};
    $readmemh({case_directory, "/script.hex"}, script);
    u_records.load(case_directory);
    u_fabric.load(case_directory);

    // Both resets fall before the first clock edge, so that an asynchronous
    // reset acts even from a random start whose pins already read low.
    #1;
    core_rst_n = 1'b0;
    fork
      hold_ring_reset(4);
      begin
        repeat (8) @(posedge core_clk);
        #(random_phase());
        core_rst_n = 1'b1;
      end
    join
    $display("case %s: seed %0d, core_clk %0.3f ns", case_directory, seed, core_period_ns);

    no_gap = 1'b1;
    forever begin
      if (program_counter >= SCRIPT_LINES) begin
        fail("script ran past its last line without END");
        $finish;
      end
      word = script[program_counter];
      op = word[127:120];
      a = word[119:96];
      b = word[95:64];
      data = word[63:0];

      case (op)
        OP_BEAT: begin
          if (a[1] && timed_armed) begin
            automatic int unsigned word_edge = timed_edge;
            automatic logic [7:0] address = timed_address;
            automatic logic [31:0] value = timed_value;
            timed_armed = 1'b0;
            timed_write_pending = 1'b1;
            timed_trials.push_back(address == CONTROL ? TIMED_EDGES + word_edge : word_edge);
            @(negedge ring_clk);
            fork
              timed_write(word_edge, address, value);
            join_none
            @(posedge ring_clk);
            #1.0;
            if (cap_tready !== 1'b1)
              fail("cap_tready low when a timed frame's cap_tuser beat is offered");
          end
          waiting_on_dut = 1'b1;
          u_capture.send(data, a[0], a[1], no_gap);
          waiting_on_dut = 1'b0;
          no_gap = 1'b0;
          if (a[1] && snapshot_reset_armed) begin
            automatic real delay = core_period_ns * (real'(snapshot_reset_delay) + 0.25);
            automatic int unsigned cycles = snapshot_reset_cycles;
            snapshot_reset_armed = 1'b0;
            fork
              begin
                #(delay);
                hold_ring_reset(cycles);
              end
            join_none
          end
          u_capture.drop();
        end

        OP_RING_WRITE: begin
          settle_ring_read();
          waiting_on_dut = 1'b1;
          u_ring.access(1'b1, a[7:0], b, a[9], value, delivered);
          waiting_on_dut = 1'b0;
          if (!delivered)
            $display("line %0d: write of %08h to register %02h was cut by a ring reset", program_counter, b, a[7:0]);
        end

        OP_RING_READ: begin
          settle_ring_read();
          waiting_on_dut = 1'b1;
          u_ring.access(1'b0, a[7:0], 32'd0, 1'b0, value, delivered);
          waiting_on_dut = 1'b0;
          if (!delivered)
            $display("line %0d: read of register %02h was cut by a ring reset", program_counter, a[7:0]);
          else if (((value ^ b) & data[31:0]) != 0)
            fail($sformatf("line %0d: register %02h read %08h, expected %08h under mask %08h",
                           program_counter, a[7:0], value, b, data[31:0]));
        end

        OP_WAIT_RING: begin
          repeat (a) @(posedge ring_clk);
        end

        OP_WAIT_RECORDS: begin
          waiting_on_dut = 1'b1;
          while (u_records.passed_count < a)
            @(negedge core_clk);
          waiting_on_dut = 1'b0;
        end

        // The next beat goes out at once, in the first cycle after the release.
        // With data[0] the script goes on while the reset is held.
        OP_CORE_RESET: begin
          if (data[0]) begin
            automatic int unsigned cycles = a;
            automatic int unsigned next_record = b;
            fork
              pulse_core_reset(cycles, next_record);
            join_none
          end else begin
            pulse_core_reset(a, b);
            no_gap = 1'b1;
          end
        end

        OP_RING_RESET: begin
          @(posedge core_clk);
          #(core_period_ns / 4.0);
          if (a[0]) begin
            hold_ring_reset(b);
          end else begin
            automatic int unsigned cycles = b;
            fork
              hold_ring_reset(cycles);
            join_none
          end
        end

        OP_RING_RESET_AT_SNAPSHOT: begin
          snapshot_reset_armed = 1'b1;
          snapshot_reset_delay = a;
          snapshot_reset_cycles = b;
        end

        OP_CHECK_READY_EDGE: begin
          while (core_rst_n !== 1'b1 || core_edges_since_release <= READY_EDGE)
            @(posedge core_clk);
          if (ready_rise_edge != READY_EDGE)
            fail($sformatf("line %0d: cap_tready rose with core_clk edge %0d after the reset, not %0d",
                           program_counter, ready_rise_edge, READY_EDGE));
          @(negedge core_clk);
        end

        // The script goes on once the packet's first word is on ring_in, or
        // at once with a[8] set.
        OP_RING_READ_START: begin
          settle_ring_read();
          ring_read_pending = 1'b1;
          begin
            automatic longint unsigned headers = u_ring.headers_sent;
            automatic int unsigned line = program_counter;
            automatic logic [7:0] address = a[7:0];
            automatic logic [31:0] expected = b;
            automatic logic [31:0] other = data[63:32];
            automatic logic [31:0] mask = data[31:0];
            fork
              background_read(line, address, expected, other, mask);
            join_none
            if (!a[8])
              wait (u_ring.headers_sent != headers || !ring_read_pending);
          end
        end

        OP_WAIT_RING_READ: begin
          settle_ring_read();
        end

        OP_RING_QUEUE: begin
          u_ring.queue_packet(a[8], a[7:0], b, a[9]);
          if (!a[8]) begin
            burst_addresses.push_back(a[7:0]);
            burst_expected.push_back(b);
            burst_masks.push_back(data[31:0]);
            burst_other.push_back(data[63:32]);
            burst_lines.push_back(program_counter);
          end
        end

        OP_RING_BURST: begin
          settle_ring_read();
          waiting_on_dut = 1'b1;
          u_ring.burst(a[0], delivered);
          waiting_on_dut = 1'b0;
          if (!delivered)
            $display("line %0d: burst of ring packets was cut by a ring reset", program_counter);
          else if (u_ring.read_words.size() != burst_expected.size())
            fail($sformatf("line %0d: burst returned %0d reads, expected %0d",
                           program_counter, u_ring.read_words.size(), burst_expected.size()));
          else
            foreach (burst_expected[i])
              if (((u_ring.read_words[i] ^ burst_expected[i]) & burst_masks[i]) != 0
                  && ((u_ring.read_words[i] ^ burst_other[i]) & burst_masks[i]) != 0)
                fail($sformatf("line %0d: register %02h read %08h, expected %08h or %08h under mask %08h",
                               burst_lines[i], burst_addresses[i], u_ring.read_words[i], burst_expected[i],
                               burst_other[i], burst_masks[i]));
          burst_addresses.delete();
          burst_expected.delete();
          burst_masks.delete();
          burst_other.delete();
          burst_lines.delete();
        end

        // data[39:32] ring rising edges, then data[31:0] ps, then held a
        // core_clk cycles; the script goes on at once.
        OP_PHASED_CORE_RESET: begin
          automatic int unsigned cycles = a;
          automatic int unsigned next_record = b;
          automatic int unsigned edges = data[39:32];
          automatic real phase_ns = real'(data[31:0]) / 1000.0;
          phased_pulses++;
          fork
            phased_core_reset(edges, phase_ns, cycles, next_record);
          join_none
        end

        OP_CORE_RESET_SHAPE: begin
          settle_ring_read();
          waiting_on_dut = 1'b1;
          core_reset_shape(a[15:0], a[23:16], b, data[31:0]);
          waiting_on_dut = 1'b0;
          no_gap = 1'b1;
        end

        OP_SHAPE_RING_RESET: begin
          settle_ring_read();
          waiting_on_dut = 1'b1;
          shape_ring_reset(a[7:0], a[8], b, data[15:0]);
          waiting_on_dut = 1'b0;
        end

        OP_TIMED_WRITE: begin
          timed_armed = 1'b1;
          timed_edge = a[7:0];
          timed_address = a[15:8];
          timed_value = b;
        end

        OP_END: begin
          finish_run();
        end

        default: begin
          fail($sformatf("line %0d: unknown operation %02h", program_counter, op));
          $finish;
        end
      endcase

      program_counter++;
    end
  end

  // HOLD is sampled like any register at the load: at every data word edge
  // a HOLD write and a plain register write go the same way, and both turn
  // from in time to too late at one edge, the load's. The HOLD write at that
  // edge is the one in the same ring cycle as the load, and must be too late.
  // The load comes within 4 ring cycles of the acceptance, so by edge 3.
  function automatic void check_timed_writes();
    int outcome[2][TIMED_EDGES];
    int boundary[2];

    foreach (outcome[kind, word_edge])
      outcome[kind][word_edge] = -1;
    if (u_records.timed_outcomes.size() != timed_trials.size()) begin
      fail($sformatf("%0d timed writes but %0d timed frames checked", timed_trials.size(),
                     u_records.timed_outcomes.size()));
      return;
    end
    foreach (timed_trials[i]) begin
      automatic int kind = timed_trials[i] >= TIMED_EDGES;
      automatic int word_edge = timed_trials[i] % TIMED_EDGES;
      if (outcome[kind][word_edge] >= 0 && outcome[kind][word_edge] != u_records.timed_outcomes[i])
        fail($sformatf("%0s write at ring edge %0d after the frame start went both ways", kind ? "HOLD" : "plain", word_edge));
      outcome[kind][word_edge] = u_records.timed_outcomes[i];
    end
    for (int kind = 0; kind < 2; kind++) begin
      boundary[kind] = -1;
      for (int word_edge = 0; word_edge < TIMED_EDGES; word_edge++) begin
        $display("timed %0s write, data word at ring edge %0d after the frame start: %0s", kind ? "HOLD" : "plain",
                 word_edge + 1, outcome[kind][word_edge] == 0 ? "in time for the load" : outcome[kind][word_edge] == 1
                 ? "too late for the load" : "not run or no alternative matched");
        if (outcome[kind][word_edge] < 0)
          fail($sformatf("timed %0s write at edge %0d has no outcome", kind ? "HOLD" : "plain", word_edge + 1));
        if (outcome[kind][word_edge] == 1 && boundary[kind] < 0)
          boundary[kind] = word_edge;
        if (outcome[kind][word_edge] == 0 && boundary[kind] >= 0)
          fail($sformatf("timed %0s write in time at edge %0d after one too late", kind ? "HOLD" : "plain", word_edge + 1));
      end
    end
    for (int word_edge = 0; word_edge < TIMED_EDGES; word_edge++)
      if (outcome[0][word_edge] != outcome[1][word_edge])
        fail($sformatf("at ring edge %0d after the frame start a HOLD write went %0s and a plain write %0s",
                       word_edge + 1, outcome[1][word_edge] == 0 ? "in time" : "too late",
                       outcome[0][word_edge] == 0 ? "in time" : "too late"));
    if (boundary[0] <= 0)
      fail("the timed writes did not reach the load's ring edge from an edge before it");
    else if (boundary[0] > 3)
      fail($sformatf("the load came at ring edge %0d after the frame start, over 4 ring cycles after the acceptance",
                     boundary[0] + 1));
    else
      $display("the load is at ring edge %0d after the frame start; the HOLD write sampled there came %0s",
               boundary[0] + 1, outcome[1][boundary[0]] == 1 ? "too late, as it must" : "in time");
  endfunction

  // Timed cases must be seen to reach the moments they are there for.
  function automatic void finish_covers();
    if (phased_pulses != 0) begin
      $display("STATUS reads around %0d phased core resets: %0d at the first ring edge after the fall, %0d with the pin low, %0d in the two ring edges after the rise, %0d later before the first beat",
               phased_pulses, status_reads_first_edge, status_reads_pin_low, status_reads_after_rise,
               status_reads_new_period);
      if (status_reads_first_edge == 0 || status_reads_pin_low == 0 || status_reads_after_rise == 0
          || status_reads_new_period == 0)
        fail("the phased core resets left a STATUS read window unvisited");
    end
    if (core_reset_shape_sends[0] + core_reset_shape_sends[1] != 0)
      $display("shape writes at a core reset: %0d sampled after the fall, %0d just before it",
               core_reset_shape_sends[0], core_reset_shape_sends[1]);
    if (cut_shape_trials != 0) begin
      $display("shape writes cut by a ring reset: %0d, %0d of them right after a beat that waited for cap_tready",
               cut_shape_trials, cut_shape_after_wait);
      if (cut_shape_after_wait == 0)
        fail("no shape write went out right after a beat that waited for the macroblock's mask");
    end
    if (timed_trials.size() != 0)
      check_timed_writes();
  endfunction

  task automatic finish_run();
    settle_ring_read();
    waiting_on_dut = 1'b1;
    while (!u_records.complete)
      @(negedge core_clk);
    waiting_on_dut = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    $display("%0d records checked, %0d beats sent, %0d fabric bursts served, %0d of them ending at a 4 KB boundary",
             u_records.received_count, u_capture.beats_accepted, u_fabric.bursts_accepted, u_fabric.bursts_to_boundary);
    if (resets_in_ring_packet != 0)
      $display("%0d core resets asserted while a ring packet was in flight", resets_in_ring_packet);
    if (u_ring.refusals_seen != 0)
      $display("%0d ring packets came back refused, %0d shape writes sent again, at most %0d sends of one, %0d packets sent between a refusal and its repeat",
               u_ring.refusals_seen, u_ring.shape_resends, u_ring.most_sends, u_ring.deferred_packets);
    $display("headers arriving with the refused bit set: %0d own reads, %0d own writes, %0d for other nodes passed on",
             u_ring.own_arrived_refused[0], u_ring.own_arrived_refused[1], u_ring.other_arrived_refused);
    if ((u_ring.own_typed_headers[0] != 0 && u_ring.own_arrived_refused[0] == 0)
        || (u_ring.own_typed_headers[1] != 0 && u_ring.own_arrived_refused[1] == 0))
      fail("no own read or no own write arrived with the refused bit set");
    if (u_ring.owed_valid)
      $display("the refused shape write %08h was not sent again before the end", u_ring.owed_value);
    finish_covers();
    if (workload)
      u_records.print_workload();
    $display("FIGURE cycles %0d", core_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RESET RULES AT THE PORTS
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_edges_since_release <= 0;
    else if (core_edges_since_release < 1000)
      core_edges_since_release <= core_edges_since_release + 1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_edges_since_release <= 0;
    else if (ring_edges_since_release < 1000)
      ring_edges_since_release <= ring_edges_since_release + 1;
  end

  initial begin
    core_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
    ready_rise_edge = 0;
    frame_started = 1'b0;
    resets_in_ring_packet = 0;
    status_data_next = 1'b0;
    status_out_next = 1'b0;
    ring_edges_since_core_rise = 1000;
    ring_edges_since_core_fall = 1000;
    core_fell_since_edge = 1'b0;
    beats_at_core_fall = 0;
    frame_ends_at_core_fall = 0;
    phased_pulses = 0;
    status_reads_first_edge = 0;
    status_reads_pin_low = 0;
    status_reads_after_rise = 0;
    status_reads_new_period = 0;
    core_reset_shape_sends = '{0, 0};
    core_reset_pulse_done = 1'b1;
    cut_shape_trials = 0;
    cut_shape_after_wait = 0;
    timed_armed = 1'b0;
    timed_write_pending = 1'b0;
    idle_cycles = 0;
    last_progress = 0;
    core_cycles = 0;
  end

  // Edge k after a release is the one at which core_edges_since_release
  // still reads k - 1. A value sampled at edge k was set by edge k - 1.
  always @(posedge core_clk) begin
    int unsigned edge_number;

    edge_number = core_edges_since_release + 1;
    if (!core_rst_n) begin
      if (core_reset_seen && (cap_tready !== 1'b0 || fab_arvalid !== 1'b0 || fab_rready !== 1'b0 || rec_tvalid !== 1'b0))
        fail($sformatf("core outputs active during core reset: cap_tready %b fab_arvalid %b fab_rready %b rec_tvalid %b",
                       cap_tready, fab_arvalid, fab_rready, rec_tvalid));
      core_reset_seen <= 1'b1;
      ready_rise_edge <= 0;
      frame_started <= 1'b0;
    end else if (core_reset_seen) begin
      if ($isunknown({cap_tready, fab_arvalid, fab_rready, rec_tvalid}))
        fail("a core valid or ready output is unknown after reset");
      if (rec_tvalid === 1'b1 && $isunknown({rec_tdata, rec_tlast}))
        fail("rec_tdata is unknown while rec_tvalid is high");
      if (fab_arvalid === 1'b1 && $isunknown({fab_araddr, fab_arlen}))
        fail("fab_araddr is unknown while fab_arvalid is high");

      if (edge_number <= READY_EDGE) begin
        if (cap_tready !== 1'b0 || fab_rready !== 1'b0 || fab_arvalid !== 1'b0)
          fail($sformatf("core_clk edge %0d after the core reset: cap_tready %b fab_rready %b fab_arvalid %b, all must be low",
                         edge_number, cap_tready, fab_rready, fab_arvalid));
      end else if (edge_number == READY_EDGE + 1) begin
        if (cap_tready !== 1'b1 || fab_rready !== 1'b1)
          fail($sformatf("cap_tready %b and fab_rready %b did not rise with core_clk edge %0d after the core reset",
                         cap_tready, fab_rready, READY_EDGE));
      end
      if (ready_rise_edge == 0 && cap_tready === 1'b1)
        ready_rise_edge <= edge_number - 1;

      if (fab_arvalid === 1'b1 && !frame_started)
        fail("fab_arvalid high before any frame has started since the core reset");
      if (cap_tvalid && cap_tready === 1'b1 && cap_tuser)
        frame_started <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_reset_seen && ring_out_valid !== 1'b0)
        fail("ring_out_valid is high during ring reset");
      ring_reset_seen <= 1'b1;
    end else if (ring_reset_seen) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown after reset");
      if (ring_edges_since_release + 1 <= READY_EDGE && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high at ring_clk edge %0d after the ring reset", ring_edges_since_release + 1));
    end
  end

  // STATUS AT A CORE RESET
  // Bit 21 is set as soon as core_rst_n falls, and is still 1 at the second
  // ring edge after the pin rises, whichever way the release is counted.
  // While it is 1 the core's bits read 0, and after a core reset they read 0
  // until the new period has done something: no beat, no status. The frame
  // count never runs ahead of the frame-end records received.
  always @(negedge core_rst_n) begin
    core_fell_since_edge = 1'b1;
    beats_at_core_fall = u_capture.beats_accepted;
    frame_ends_at_core_fall = u_records.frame_ends;
  end

  always @(posedge core_rst_n)
    ring_edges_since_core_rise = 0;

  function automatic void check_status_value(logic [31:0] value);
    if (status_bit21_required && value[CORE_IN_RESET_BIT] !== 1'b1)
      fail($sformatf("STATUS read %08h: bit 21 clear at a ring edge after core_rst_n fell and before it may clear",
                     value));
    if (value[CORE_IN_RESET_BIT] === 1'b1 && (value & CORE_STATUS_BITS) != 0)
      fail($sformatf("STATUS read %08h: core bits not 0 while bit 21 is 1", value));
    if (status_new_period && (value & CORE_STATUS_BITS) != 0)
      fail($sformatf("STATUS read %08h: core bits from before the core reset, nothing done since", value));
    if (longint'(value[15:0]) > status_frames_allowed)
      fail($sformatf("STATUS read %08h: %0d frames counted, %0d frame-end records received since the core reset",
                     value, value[15:0], status_frames_allowed));
  endfunction

  always @(posedge ring_clk) begin
    if (core_fell_since_edge)
      ring_edges_since_core_fall = 1;
    else if (ring_edges_since_core_fall < 1000)
      ring_edges_since_core_fall++;
    core_fell_since_edge = 1'b0;
    if (core_rst_n && ring_edges_since_core_rise < 1000)
      ring_edges_since_core_rise++;

    if (!ring_rst_n) begin
      status_data_next = 1'b0;
      status_out_next = 1'b0;
    end else begin
      if (status_out_next) begin
        if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0)
          fail("STATUS read value missing on ring_out");
        else
          check_status_value(ring_out_data);
        status_out_next = 1'b0;
      end
      if (ring_in_valid === 1'b1) begin
        if (ring_in_sop) begin
          status_data_next = ring_in_data[31:28] == 4'h3 && !ring_in_data[27] && ring_in_data[7:0] == STATUS;
        end else if (status_data_next) begin
          status_data_next = 1'b0;
          status_out_next = 1'b1;
          status_bit21_required = !core_rst_n || ring_edges_since_core_rise <= 2;
          status_new_period = u_capture.beats_accepted == beats_at_core_fall;
          status_frames_allowed = u_records.frame_ends - frame_ends_at_core_fall;
          if (ring_edges_since_core_fall == 1)
            status_reads_first_edge++;
          if (!core_rst_n)
            status_reads_pin_low++;
          else if (ring_edges_since_core_rise <= 2)
            status_reads_after_rise++;
          else if (status_new_period && ring_edges_since_core_fall < 100)
            status_reads_new_period++;
        end
      end
    end
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    longint unsigned progress;

    core_cycles <= core_cycles + 1;
    progress = u_records.received_count + u_capture.beats_accepted + u_ring.words_returned;
    if (progress != last_progress || !waiting_on_dut) begin
      last_progress <= progress;
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles == WATCHDOG_CYCLES) begin
      $display("Watchdog: script line %0d (operation %02h) waiting, %0d records received, next expected at line %0d of records.hex",
               program_counter, script[program_counter][127:120], u_records.received_count, u_records.line);
      fail($sformatf("no progress for %0d core cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
