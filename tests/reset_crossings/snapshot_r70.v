// Bad input of the reset crossing check, a netlist drawn for the test: the ring
// half of release 1.7's snapshot handshake. The request synchronizer and the
// acknowledge are cleared by the ring's view of the core reset, and the load
// they make feeds snapshot_loaded, on the ring reset alone, and the holding
// registers' clock gate. The check must report exactly those two
// destinations, each with both sources (expected.txt).
module snapshot_r70(core_clk, ring_clk, core_rst_n, ring_rst_n, request_core, hold, holding_in, holding);
  input core_clk;
  input ring_clk;
  input core_rst_n;
  input ring_rst_n;
  input request_core;
  input hold;
  input holding_in;
  output holding;
  wire core_reset_first;
  wire core_reset_n;
  wire ring_reset_first;
  wire ring_reset_n;
  wire running_pin_n;
  wire running_first;
  wire core_running;
  wire request_first;
  wire request_synced;
  wire acknowledge;
  wire loaded;
  wire not_acknowledge;
  wire hold_loaded_n;
  wire request_new;
  wire load;
  wire loaded_next;
  wire gated_clock;
  wire tie_low;
  sg13g2_tielo u_tie (.L_LO(tie_low));
  sg13g2_dfrbpq_1 \u_core_reset.first_stage  (.Q(core_reset_first), .CLK(core_clk), .D(1'b1), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 \u_core_reset.second_stage  (.Q(core_reset_n), .CLK(core_clk), .D(core_reset_first), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 \u_ring_reset.first_stage  (.Q(ring_reset_first), .CLK(ring_clk), .D(1'b1), .RESET_B(ring_rst_n));
  sg13g2_dfrbpq_1 \u_ring_reset.second_stage  (.Q(ring_reset_n), .CLK(ring_clk), .D(ring_reset_first), .RESET_B(ring_rst_n));
  sg13g2_and2_1 u_running_pin (.X(running_pin_n), .A(core_reset_n), .B(ring_reset_n));
  sg13g2_dfrbpq_1 \u_core_running_reset.first_stage  (.Q(running_first), .CLK(ring_clk), .D(1'b1), .RESET_B(running_pin_n));
  sg13g2_dfrbpq_1 \u_core_running_reset.second_stage  (.Q(core_running), .CLK(ring_clk), .D(running_first), .RESET_B(running_pin_n));
  sg13g2_dfrbpq_1 \u_request_sync.first_stage  (.Q(request_first), .CLK(ring_clk), .D(request_core), .RESET_B(core_running));
  sg13g2_dfrbpq_1 \u_request_sync.synced  (.Q(request_synced), .CLK(ring_clk), .D(request_first), .RESET_B(core_running));
  sg13g2_dfrbpq_1 acknowledge_reg (.Q(acknowledge), .CLK(ring_clk), .D(request_synced), .RESET_B(core_running));
  sg13g2_inv_1 u_not_acknowledge (.Y(not_acknowledge), .A(acknowledge));
  sg13g2_and2_1 u_request_new (.X(request_new), .A(request_synced), .B(not_acknowledge));
  sg13g2_nand2_1 u_hold_loaded (.Y(hold_loaded_n), .A(hold), .B(loaded));
  sg13g2_and2_1 u_load (.X(load), .A(request_new), .B(hold_loaded_n));
  sg13g2_or2_1 u_loaded_next (.X(loaded_next), .A(load), .B(loaded));
  sg13g2_dfrbpq_1 loaded_reg (.Q(loaded), .CLK(ring_clk), .D(loaded_next), .RESET_B(ring_reset_n));
  sg13g2_slgcp_1 \u_gate.u_cell  (.GCLK(gated_clock), .CLK(ring_clk), .GATE(load), .SCE(tie_low));
  sg13g2_dfrbpq_1 holding_reg (.Q(holding), .CLK(gated_clock), .D(holding_in), .RESET_B(1'b1));
endmodule
