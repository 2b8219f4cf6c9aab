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
  int unsigned  burst_lines[$];

  // RESET MONITOR STATE
  bit          core_reset_seen;
  bit          ring_reset_seen;
  int unsigned core_edges_since_release;
  int unsigned ring_edges_since_release;
  int unsigned ready_rise_edge;                 // 0 until cap_tready has risen after the last release
  bit          frame_started;                   // a cap_tuser beat was accepted since the last core reset
  int unsigned resets_in_ring_packet;           // core resets asserted while a ring word was outstanding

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
    while (ring_read_pending)
      @(negedge ring_clk);
    waiting_on_dut = 1'b0;
  endtask

  task automatic pulse_core_reset(int unsigned cycles, int unsigned next_record);
    @(posedge core_clk);
    #(random_phase());
    core_rst_n = 1'b0;
    if (u_ring.outstanding.size() != 0)
      resets_in_ring_packet++;
    u_records.jump(next_record);
    repeat (cycles) @(posedge core_clk);
    #(random_phase());
    core_rst_n = 1'b1;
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
              if (((u_ring.read_words[i] ^ burst_expected[i]) & burst_masks[i]) != 0)
                fail($sformatf("line %0d: register %02h read %08h, expected %08h under mask %08h",
                               burst_lines[i], burst_addresses[i], u_ring.read_words[i], burst_expected[i],
                               burst_masks[i]));
          burst_addresses.delete();
          burst_expected.delete();
          burst_masks.delete();
          burst_lines.delete();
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
      $display("%0d ring packets came back refused, %0d shape writes sent again, at most %0d sends of one",
               u_ring.refusals_seen, u_ring.shape_resends, u_ring.most_sends);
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
