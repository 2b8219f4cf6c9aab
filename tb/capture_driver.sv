`timescale 1ns/1ps

module capture_driver (
  input  logic        core_clk,
  output logic        cap_tvalid,
  input  logic        cap_tready,
  output logic [63:0] cap_tdata,
  output logic        cap_tlast,
  output logic        cap_tuser
);

  int unsigned     gap_percent;
  longint unsigned beats_accepted;
  bit              last_beat_waited;            // cap_tready was low at the first edge it was offered

  initial begin
    gap_percent = 0;
    void'($value$plusargs("cap_gap=%d", gap_percent));
    if (gap_percent > 95)
      gap_percent = 95;
    beats_accepted = 0;
    last_beat_waited = 1'b0;
    cap_tvalid = 1'b0;
    cap_tdata = '0;
    cap_tlast = 1'b0;
    cap_tuser = 1'b0;
  end

  // The caller is between rising edges, and beats change only there, because
  // in Verilator a waiting process's nonblocking writes land before the
  // clocked logic of the same edge runs. Returns at the accepting edge.
  task automatic send(logic [63:0] data, bit last, bit user, bit no_gap);
    if (!no_gap) begin
      while ($urandom_range(99) < gap_percent) begin
        cap_tvalid = 1'b0;
        cap_tdata = {2{$urandom()}};
        @(negedge core_clk);
      end
    end

    cap_tvalid = 1'b1;
    cap_tdata = data;
    cap_tlast = last;
    cap_tuser = user;
    last_beat_waited = 1'b0;
    forever begin
      @(posedge core_clk);
      if (cap_tready === 1'b1)
        break;
      last_beat_waited = 1'b1;
    end
    beats_accepted++;
  endtask

  // Ends a beat at the falling edge after it was accepted. A following beat
  // takes the bus again at the same moment, so beats can go back to back.
  task automatic drop();
    @(negedge core_clk);
    cap_tvalid = 1'b0;
    cap_tlast = 1'b0;
    cap_tuser = 1'b0;
  endtask

endmodule
