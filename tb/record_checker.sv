`timescale 1ns/1ps

module record_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rec_tvalid,
  output logic        rec_tready,
  input  logic [63:0] rec_tdata,
  input  logic        rec_tlast
);

  import hoarfrost_tb_pkg::*;

  localparam int LINES = 65536;
  localparam logic [6:0] KIND_RECORD = 7'h00;
  localparam logic [6:0] KIND_BLOCK = 7'h01;
  localparam logic [6:0] KIND_OR = 7'h02;
  localparam logic [6:0] KIND_END = 7'h03;
  localparam logic [6:0] KIND_TIMED_BLOCK = 7'h04;   // either-or block whose alternative the bench judges
  localparam logic [6:0] KIND_TERMINATOR = 7'h7f;
  localparam int WORKLOAD_START = 16;           // first macroblock record of the measurement

  logic [71:0] expected [LINES];
  int unsigned stall_percent;

  // position in the expected list
  int unsigned line;
  bit          in_block;
  bit          block_failed;
  int unsigned block_position;
  int unsigned block_end;
  int unsigned alternative_first[$];
  int unsigned alternative_length[$];
  bit          alternative_live[$];
  bit          block_timed;
  int          timed_outcomes[$];               // alternative each timed block matched, -1 for none

  // progress seen by the script runner
  longint unsigned received_count;
  longint unsigned passed_count;                // received, plus records dropped by a core reset
  bit              complete;
  longint unsigned frame_ends;                  // frame-end records received

  // throughput
  longint unsigned cycle;
  longint unsigned macroblock_count;
  longint unsigned measure_start_cycle;
  longint unsigned measure_last_cycle;

  bit reset_seen;

  initial begin
    stall_percent = 0;
    void'($value$plusargs("rec_stall=%d", stall_percent));
    if (stall_percent > 95)
      stall_percent = 95;
    received_count = 0;
    passed_count = 0;
    frame_ends = 0;
    cycle = 0;
    macroblock_count = 0;
    measure_start_cycle = 0;
    measure_last_cycle = 0;
    reset_seen = 1'b0;
    rec_tready = 1'b0;
  end

  function automatic logic [6:0] kind_at(int unsigned index);
    if (index >= LINES)
      return KIND_TERMINATOR;
    return expected[index][71:65];
  endfunction

  // EXPECTED LIST
  // Called by the script runner at time zero, so the list state is set here
  // and not in an initial block that may run after it.
  task automatic load(string directory);
    foreach (expected[i])
      expected[i] = '1;
    $readmemh({directory, "/records.hex"}, expected);
    block_failed = 1'b0;
    block_position = 0;
    block_end = 0;
    jump(0);
  endtask

  // Opens an either-or block when the list has arrived at one.
  function automatic void enter_line();
    int unsigned index;

    in_block = 1'b0;
    if (kind_at(line) == KIND_BLOCK || kind_at(line) == KIND_TIMED_BLOCK) begin
      block_timed = kind_at(line) == KIND_TIMED_BLOCK;
      alternative_first.delete();
      alternative_length.delete();
      alternative_live.delete();
      index = line + 1;
      alternative_first.push_back(index);
      while (kind_at(index) != KIND_END) begin
        if (kind_at(index) == KIND_TERMINATOR) begin
          fail($sformatf("records.hex: either-or block at line %0d has no end", line));
          return;
        end
        if (kind_at(index) == KIND_OR) begin
          alternative_length.push_back(index - alternative_first[$]);
          alternative_first.push_back(index + 1);
        end
        index++;
      end
      alternative_length.push_back(index - alternative_first[$]);
      foreach (alternative_first[i])
        alternative_live.push_back(1'b1);
      block_end = index + 1;
      block_position = 0;
      block_failed = 1'b0;
      in_block = 1'b1;
    end
    complete = !in_block && kind_at(line) == KIND_TERMINATOR;
  endfunction

  // Records that come before a line, with an either-or block counted by its
  // first alternative.
  function automatic longint unsigned records_before(int unsigned index);
    longint unsigned count;
    bit              skipping;

    count = 0;
    skipping = 1'b0;
    for (int unsigned i = 0; i < index && kind_at(i) != KIND_TERMINATOR; i++) begin
      case (kind_at(i))
        KIND_RECORD: if (!skipping) count++;
        KIND_OR: skipping = 1'b1;
        KIND_END: skipping = 1'b0;
        default: ;
      endcase
    end
    return count;
  endfunction

  // A core reset drops the rest of the frame's records, and the list goes on
  // at the given line. The dropped records count as passed, so a later wait
  // for a total does not depend on how many of them left the design first.
  function automatic void jump(int unsigned index);
    line = index;
    passed_count = records_before(index);
    enter_line();
  endfunction

  function automatic bit record_matches(int unsigned index, logic last, logic [63:0] data);
    return kind_at(index) == KIND_RECORD && expected[index][64] == last && expected[index][63:0] == data;
  endfunction

  function automatic void report(int unsigned index, logic last, logic [63:0] data, string title);
    logic [63:0] want;
    logic        want_last;

    want = expected[index][63:0];
    want_last = expected[index][64];
    $display("%s, record %0d of the run against line %0d of records.hex", title, received_count, index);
    if (kind_at(index) == KIND_RECORD) begin
      $display("  expected: tlast %0b data %016h  %s", want_last, want, describe_record(want_last, want));
      if (want_last == last)
        $display("  differing:%s", record_differences(want, data, last));
    end else begin
      $display("  expected: no record (line kind %02h)", kind_at(index));
    end
    $display("  got:      tlast %0b data %016h  %s", last, data, describe_record(last, data));
  endfunction

  // RECORD CHECK
  function automatic void check_record(logic last, logic [63:0] data);
    bit finished;
    bit live;
    bit was_live[$];

    if (!in_block) begin
      if (kind_at(line) == KIND_TERMINATOR) begin
        report(line, last, data, "Extra record");
        fail($sformatf("record %0d arrived after the last expected one", received_count));
        return;
      end
      if (!record_matches(line, last, data)) begin
        report(line, last, data, "Record mismatch");
        fail($sformatf("record %0d does not match line %0d of records.hex", received_count, line));
      end
      line++;
      enter_line();
      return;
    end

    // either-or block, one alternative per way the frame may run; the bench
    // judges which one a timed block matched
    was_live = alternative_live;
    finished = 1'b0;
    live = 1'b0;
    foreach (alternative_first[i]) begin
      if (alternative_live[i]) begin
        if (block_position < alternative_length[i] && record_matches(alternative_first[i] + block_position, last, data)) begin
          live = 1'b1;
          if (block_position + 1 == alternative_length[i])
            finished = 1'b1;
        end else begin
          alternative_live[i] = 1'b0;
        end
      end
    end

    if (!live && !block_failed) begin
      foreach (alternative_first[i])
        if (was_live[i] && block_position < alternative_length[i])
          report(alternative_first[i] + block_position, last, data,
                 $sformatf("Record mismatch in alternative %0d of an either-or block", i));
      fail($sformatf("record %0d matches no alternative of the either-or block at line %0d", received_count, line));
      block_failed = 1'b1;
    end

    block_position++;
    if (finished || (block_failed && last)) begin
      if (block_timed) begin
        automatic int matched = -1;
        foreach (alternative_live[i])
          if (alternative_live[i] && matched < 0 && block_position == alternative_length[i])
            matched = i;
        timed_outcomes.push_back(block_failed ? -1 : matched);
      end
      line = block_end;
      enter_line();
    end
  endfunction

  // FIELD RULES
  function automatic void check_fields(logic last, logic [63:0] data);
    int vx;
    int vy;

    vx = $signed(data[8:0]);
    vy = $signed(data[16:9]);
    if (last != data[63])
      fail($sformatf("record %016h has rec_tlast %0b but bit 63 %0b", data, last, data[63]));
    if (last) begin
      if (data[62:26] != 0)
        fail($sformatf("frame-end record %016h has reserved bits set", data));
      return;
    end
    if (vx < -256 || vx > 255 || vy < -128 || vy > 127)
      fail($sformatf("record %016h has vector (%0d,%0d) outside the range", data, vx, vy));
    if (data[18:17] > 2'd2)
      fail($sformatf("record %016h has mode 3", data));
    if (data[52:49] < 4'd1 || data[52:49] > 4'd10)
      fail($sformatf("record %016h has %0d groups searched", data, data[52:49]));
    if (data[18:17] == 2'd1 && (data[16:0] != 0 || data[34:19] != 0))
      fail($sformatf("unchanged record %016h has a vector or SAD", data));
    if (data[41:35] > 7'd119 || data[48:42] > 7'd74)
      fail($sformatf("record %016h has macroblock (%0d,%0d) outside 1920x1200", data, data[41:35], data[48:42]));
  endfunction

  // STREAM SLAVE
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    rec_tready <= ($urandom_range(99) >= stall_percent);
    if (!core_rst_n)
      reset_seen <= 1'b1;

    if (reset_seen && core_rst_n && rec_tvalid && rec_tready) begin
      check_fields(rec_tlast, rec_tdata);
      check_record(rec_tlast, rec_tdata);
      received_count <= received_count + 1;
      passed_count <= passed_count + 1;
      if (rec_tlast)
        frame_ends <= frame_ends + 1;
      if (!rec_tlast) begin
        macroblock_count <= macroblock_count + 1;
        if (macroblock_count + 1 == WORKLOAD_START)
          measure_start_cycle <= cycle;
        measure_last_cycle <= cycle;
      end
    end
  end

  property record_held;
    @(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      rec_tvalid && !rec_tready |=> rec_tvalid && $stable(rec_tdata) && $stable(rec_tlast);
  endproperty

  assert property (record_held)
    else fail("rec_tvalid dropped or rec_tdata/rec_tlast changed while rec_tready was low");

  // THROUGHPUT
  function automatic void print_workload();
    real mean;

    if (macroblock_count <= WORKLOAD_START) begin
      fail($sformatf("only %0d macroblock records, too few for the workload figure", macroblock_count));
      return;
    end
    mean = real'(measure_last_cycle - measure_start_cycle) / real'(macroblock_count - WORKLOAD_START);
    $display("FIGURE mb_cycles %0.1f", mean);
  endfunction

endmodule
