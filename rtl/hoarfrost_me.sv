// Hoarfrost-ME motion estimator, one flat level.
module hoarfrost_me
  import hoarfrost_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // fabric read port
  output logic         fab_arvalid,
  input  logic         fab_arready,
  output logic [31:0]  fab_araddr,
  output logic [7:0]   fab_arlen,
  input  logic         fab_rvalid,
  output logic         fab_rready,
  input  logic [127:0] fab_rdata,
  input  logic [1:0]   fab_rresp,
  input  logic         fab_rlast,

  // capture stream
  input  logic         cap_tvalid,
  output logic         cap_tready,
  input  logic [63:0]  cap_tdata,
  input  logic         cap_tlast,
  input  logic         cap_tuser,

  // record stream
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [63:0]  rec_tdata,
  output logic         rec_tlast,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,                // stitched to the chains after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement, so the scan data pins meet here only.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clock(core_clk),
    .reset_pin_n(core_rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  reset_sync u_ring_reset (
    .clock(ring_clk),
    .reset_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_n(ring_reset_n)
  );

  // The ring's view of the core: asserted by either reset at once, released
  // two ring edges after both have ended. It stops status transfers and shape
  // writes from the moment the core reset falls.
  logic core_running;
  logic core_running_pin_n;

  assign core_running_pin_n = core_reset_n & ring_reset_n;

  reset_sync u_core_running_reset (
    .clock(ring_clk),
    .reset_pin_n(core_running_pin_n),
    .test_mode(test_mode),
    .reset_n(core_running)
  );

  // The cursor SRAM keeps its shape across a core reset, so the logic that
  // drives it takes the core reset at a clock edge, two edges late.
  logic cursor_reset_n;

  sync_bit u_cursor_reset (
    .clock(core_clk),
    .reset_n(1'b1),
    .data(core_reset_n),
    .synced(cursor_reset_n)
  );

  // CONFIGURATION AND STATUS
  frame_config_t snapshot_config;
  logic          snapshot_request;
  logic          snapshot_done;
  frame_config_t next_config;
  logic          next_config_taken;
  core_status_t  core_status;
  logic          shape_valid;
  logic [7:0]    shape_address;
  logic [15:0]   shape_data;
  logic          shape_taken;

  // ITEMS AND CURRENT-BLOCK ROWS
  logic                  item_valid;
  logic                  item_ready;
  logic                  item_frame_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  item_frame_tag;        // the sequencer follows frames by item_first
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  item_first;
  logic                  item_slot;
  logic [6:0]            item_mb_x;
  logic [6:0]            item_mb_y;
  logic [15:0]           item_activity;
  logic                  item_framing;
  logic                  item_truncated;
  logic                  slot_release;
  logic                  release_slot;
  logic                  cur_write_request;
  logic                  cur_write_grant;
  logic                  cur_read;
  logic                  cur_read_slot;
  logic [3:0]            cur_read_row;
  logic [127:0]          cur_row;
  logic [15:0]           mask_row;
  logic                  dropped_beat;

  // FETCH
  logic [27:0]           ref_base;
  logic [11:0]           ref_stride;
  logic [10:0]           height;
  logic                  request_valid;
  logic                  request_ready;
  logic [1:0]            request_area;
  logic                  request_parity;
  logic                  request_tall;
  logic [10:0]           request_line;
  logic [7:0]            request_first_column;
  logic [7:0]            request_last_column;
  logic [7:1]            request_base_low;
  logic [7:1]            request_base_high;
  logic                  offer_valid;
  logic                  offer_second;
  logic [3:0]            offer_mask;
  logic [3:0][7:0]       offer_address;
  logic [3:0][63:0]      offer_data;
  logic [1:0]            offer_area;
  logic                  offer_parity;
  logic                  offer_last;
  logic                  fetch_idle;
  logic                  error_beat;

  // BANKS AND SAD ROWS
  logic                  bank_read;
  logic                  bank_write;
  logic [3:0][7:0]       read_address;
  logic [3:0][63:0]      bank_word;
  logic                  row_valid;
  logic                  row_first;
  logic                  row_last;
  logic [1:0]            row_rotate;
  logic [2:0]            row_offset;
  logic [INDEX_BITS-1:0] row_zero_index;
  logic [7:0]            row_tag;
  logic                  result_valid;
  logic [15:0]           result_sad;
  logic [INDEX_BITS-1:0] result_index;
  logic [15:0]           result_zero_sad;
  logic [7:0]            result_tag;

  // DECISION
  logic                  group_sampled;
  logic [VX_BITS-1:0]    group_vector_x;
  logic                  group_zero;
  logic                  group_last;
  logic                  group_drag;
  logic                  info_request;
  logic [6:0]            info_x;
  logic [6:0]            info_y;
  logic                  info_valid;
  logic                  info_drag;
  logic [VX_BITS-1:0]    info_drag_x;
  logic [VY_BITS-1:0]    info_drag_y;
  logic [VX_BITS-1:0]    info_upper_x;
  logic [VY_BITS-1:0]    info_upper_y;
  logic                  decided;
  logic [VX_BITS-1:0]    decided_x;
  logic [VY_BITS-1:0]    decided_y;
  logic                  decision_idle;
  logic                  record_credit;
  logic                  header_push;
  logic                  header_frame_end;
  logic                  header_first;
  logic [6:0]            header_x;
  logic [6:0]            header_y;
  logic [15:0]           header_activity;
  logic                  header_framing;
  logic                  header_truncated;
  logic                  header_fabric_error;

  // UNITS
  ring_regs u_ring (
    .ring_clock(ring_clk),
    .ring_reset_n(ring_reset_n),
    .core_clock(core_clk),
    .core_reset_n(core_reset_n),
    .cursor_reset_n(cursor_reset_n),
    .core_running(core_running),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .core_status(core_status),
    .snapshot_request(snapshot_request),
    .snapshot_done(snapshot_done),
    .snapshot_config(snapshot_config),
    .shape_valid(shape_valid),
    .shape_address(shape_address),
    .shape_data(shape_data),
    .shape_taken(shape_taken)
  );

  block_input u_input (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .cursor_reset_n(cursor_reset_n),
    .scan_en(scan_en),
    .cap_tvalid(cap_tvalid),
    .cap_tready(cap_tready),
    .cap_tdata(cap_tdata),
    .cap_tlast(cap_tlast),
    .cap_tuser(cap_tuser),
    .snapshot_request(snapshot_request),
    .snapshot_done(snapshot_done),
    .snapshot_config(snapshot_config),
    .shape_valid(shape_valid),
    .shape_address(shape_address),
    .shape_data(shape_data),
    .shape_taken(shape_taken),
    .next_config(next_config),
    .next_config_taken(next_config_taken),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_frame_end(item_frame_end),
    .item_frame_tag(item_frame_tag),
    .item_first(item_first),
    .item_slot(item_slot),
    .item_mb_x(item_mb_x),
    .item_mb_y(item_mb_y),
    .item_activity(item_activity),
    .item_framing(item_framing),
    .item_truncated(item_truncated),
    .slot_release(slot_release),
    .release_slot(release_slot),
    .cur_write_request(cur_write_request),
    .cur_write_grant(cur_write_grant),
    .cur_read(cur_read),
    .cur_read_slot(cur_read_slot),
    .cur_read_row(cur_read_row),
    .cur_row(cur_row),
    .mask_row(mask_row),
    .dropped_beat(dropped_beat)
  );

  window_fetch u_fetch (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .fab_arvalid(fab_arvalid),
    .fab_arready(fab_arready),
    .fab_araddr(fab_araddr),
    .fab_arlen(fab_arlen),
    .fab_rvalid(fab_rvalid),
    .fab_rready(fab_rready),
    .fab_rdata(fab_rdata),
    .fab_rresp(fab_rresp),
    .fab_rlast(fab_rlast),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .height(height),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_area(request_area),
    .request_parity(request_parity),
    .request_tall(request_tall),
    .request_line(request_line),
    .request_first_column(request_first_column),
    .request_last_column(request_last_column),
    .request_base_low(request_base_low),
    .request_base_high(request_base_high),
    .offer_valid(offer_valid),
    .offer_second(offer_second),
    .offer_mask(offer_mask),
    .offer_address(offer_address),
    .offer_data(offer_data),
    .offer_area(offer_area),
    .offer_parity(offer_parity),
    .offer_last(offer_last),
    .offer_take(bank_write),
    .idle(fetch_idle),
    .error_beat(error_beat)
  );

  window_banks u_banks (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .read_address(read_address),
    .write_mask(offer_mask),
    .write_address(offer_address),
    .write_data(offer_data),
    .bank_word(bank_word)
  );

  candidate_seq u_seq (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .next_config(next_config),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_frame_end(item_frame_end),
    .item_first(item_first),
    .item_slot(item_slot),
    .item_mb_x(item_mb_x),
    .item_mb_y(item_mb_y),
    .item_activity(item_activity),
    .item_framing(item_framing),
    .item_truncated(item_truncated),
    .slot_release(slot_release),
    .release_slot(release_slot),
    .cur_write_request(cur_write_request),
    .cur_write_grant(cur_write_grant),
    .cur_read(cur_read),
    .cur_read_slot(cur_read_slot),
    .cur_read_row(cur_read_row),
    .ref_base(ref_base),
    .ref_stride(ref_stride),
    .height(height),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_area(request_area),
    .request_parity(request_parity),
    .request_tall(request_tall),
    .request_line(request_line),
    .request_first_column(request_first_column),
    .request_last_column(request_last_column),
    .request_base_low(request_base_low),
    .request_base_high(request_base_high),
    .offer_valid(offer_valid),
    .offer_second(offer_second),
    .offer_area(offer_area),
    .offer_parity(offer_parity),
    .offer_last(offer_last),
    .fetch_idle(fetch_idle),
    .error_beat(error_beat),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .read_address(read_address),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_rotate(row_rotate),
    .row_offset(row_offset),
    .row_zero_index(row_zero_index),
    .row_tag(row_tag),
    .group_sampled(group_sampled),
    .group_vector_x(group_vector_x),
    .group_zero(group_zero),
    .group_last(group_last),
    .group_drag(group_drag),
    .info_request(info_request),
    .info_x(info_x),
    .info_y(info_y),
    .info_valid(info_valid),
    .info_drag(info_drag),
    .info_drag_x(info_drag_x),
    .info_drag_y(info_drag_y),
    .info_upper_x(info_upper_x),
    .info_upper_y(info_upper_y),
    .decided(decided),
    .decided_x(decided_x),
    .decided_y(decided_y),
    .decision_idle(decision_idle),
    .record_credit(record_credit),
    .header_push(header_push),
    .header_frame_end(header_frame_end),
    .header_first(header_first),
    .header_x(header_x),
    .header_y(header_y),
    .header_activity(header_activity),
    .header_framing(header_framing),
    .header_truncated(header_truncated),
    .header_fabric_error(header_fabric_error)
  );

  sad_array u_sad (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_last(row_last),
    .row_rotate(row_rotate),
    .row_offset(row_offset),
    .row_zero_index(row_zero_index),
    .row_tag(row_tag),
    .bank_word(bank_word),
    .cur_row(cur_row),
    .mask_row(mask_row),
    .result_valid(result_valid),
    .result_sad(result_sad),
    .result_index(result_index),
    .result_zero_sad(result_zero_sad),
    .result_tag(result_tag)
  );

  decision u_decision (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .next_config(next_config),
    .next_config_taken(next_config_taken),
    .header_push(header_push),
    .header_frame_end(header_frame_end),
    .header_first(header_first),
    .header_x(header_x),
    .header_y(header_y),
    .header_activity(header_activity),
    .header_framing(header_framing),
    .header_truncated(header_truncated),
    .header_fabric_error(header_fabric_error),
    .record_credit(record_credit),
    .decision_idle(decision_idle),
    .result_valid(result_valid),
    .result_sad(result_sad),
    .result_index(result_index),
    .result_zero_sad(result_zero_sad),
    .result_tag(result_tag),
    .group_sampled(group_sampled),
    .group_vector_x(group_vector_x),
    .group_zero(group_zero),
    .group_last(group_last),
    .group_drag(group_drag),
    .info_request(info_request),
    .info_x(info_x),
    .info_y(info_y),
    .info_valid(info_valid),
    .info_drag(info_drag),
    .info_drag_x(info_drag_x),
    .info_drag_y(info_drag_y),
    .info_upper_x(info_upper_x),
    .info_upper_y(info_upper_y),
    .decided(decided),
    .decided_x(decided_x),
    .decided_y(decided_y),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .dropped_beat(dropped_beat),
    .core_status(core_status)
  );

endmodule
