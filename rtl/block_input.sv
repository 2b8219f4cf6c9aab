// Capture stream input: framing, overlay mask, activity and the current-block SRAMs.
module block_input
  import hoarfrost_pkg::*;
(
  input  logic          clock,
  input  logic          reset_n,
  input  logic          cursor_reset_n,          // core reset, asserted at a clock edge
  input  logic          scan_en,

  // capture stream
  input  logic          cap_tvalid,
  output logic          cap_tready,
  input  logic [63:0]   cap_tdata,
  input  logic          cap_tlast,
  input  logic          cap_tuser,
  output logic          dropped_beat,            // a beat outside any frame was dropped

  // frame start snapshot
  output logic          snapshot_request,
  input  logic          snapshot_done,
  input  frame_config_t snapshot_config,
  output frame_config_t next_config,
  input  logic          next_config_taken,

  // cursor shape writes
  input  logic          shape_valid,
  input  logic [7:0]    shape_address,
  input  logic [15:0]   shape_data,
  output logic          shape_taken,

  // items
  output logic          item_valid,
  input  logic          item_ready,
  output logic          item_frame_end,
  output logic          item_frame_tag,
  output logic          item_first,
  output logic          item_slot,
  output logic [6:0]    item_mb_x,
  output logic [6:0]    item_mb_y,
  output logic [15:0]   item_activity,
  output logic          item_framing,
  output logic          item_truncated,
  input  logic          slot_release,
  input  logic          release_slot,

  // current-block access
  output logic          cur_write_request,
  input  logic          cur_write_grant,
  input  logic          cur_read,
  input  logic          cur_read_slot,
  input  logic [3:0]    cur_read_row,
  output logic [127:0]  cur_row,
  output logic [15:0]   mask_row
);

  // ==========================================================================
  // CAPTURE BUFFER
  // ==========================================================================

  // Two entries, so that the registered ready can stay high at one beat a cycle
  logic        accept;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_user;
  logic        spare_last;
  logic        head_pop;
  logic        head_load;
  logic        spare_load;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic        start_hold;                       // a cap_tuser beat was taken and its snapshot is not in
  logic        config_load;
  logic        head_clock;
  logic        spare_clock;

  assign accept = cap_tvalid & cap_tready;
  assign head_load = (!head_valid | head_pop) & (spare_valid | accept);
  assign spare_load = accept & !(head_load & !spare_valid);
  assign head_valid_next = head_load | (head_valid & !head_pop);
  assign spare_valid_next = spare_load | (spare_valid & !head_load);

  clock_gate u_head_gate (
    .clock(clock),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clock(head_clock)
  );

  clock_gate u_spare_gate (
    .clock(clock),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clock(spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid) begin
      head_data <= spare_data;
      head_user <= spare_user;
      head_last <= spare_last;
    end else begin
      head_data <= cap_tdata;
      head_user <= cap_tuser;
      head_last <= cap_tlast;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= cap_tdata;
    spare_user <= cap_tuser;
    spare_last <= cap_tlast;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      start_hold <= 1'b0;
      cap_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      start_hold <= (accept & cap_tuser) | (start_hold & !config_load);
      cap_tready <= !(head_valid_next & spare_valid_next) & !(accept & cap_tuser) & !(start_hold & !config_load);
    end
  end

  // ==========================================================================
  // FRAMING
  // ==========================================================================

  logic       in_frame;                          // macroblocks of the frame are still to come
  logic       skipping;                          // dropping the tail of a long macroblock
  logic       start_done;                        // the head's cap_tuser has been handled
  logic       config_untaken;
  logic       frame_tag;
  logic       frame_first;                       // no item of this frame queued yet
  logic       frame_framing;
  logic       end_pending;                       // a frame-end item waits for its last macroblock
  logic       end_truncated;
  logic       mb_open;                           // the current macroblock holds its slot
  logic       fill_slot;
  logic [4:0] beat;
  logic [6:0] mb_x;
  logic [6:0] mb_y;
  logic [1:0] slot_busy;
  logic [6:0] last_mb_x;
  logic [6:0] last_mb_y;
  logic [7:0] mb_rows;

  logic       head_start;
  logic       head_skip;
  logic       head_outside;
  logic       head_beat;
  logic       truncate;
  logic       acquire;
  logic       beat_taken;
  logic       mb_end;
  logic       frame_complete;
  logic [3:0] beat_row;
  logic       beat_right;
  logic       mask_ready;
  logic       row_full;
  logic       row_hold_for_close;
  logic       close_active;                      // a closed macroblock waits for its row and activity
  logic       close_wait_row;
  logic       close_wait_activity;
  logic       close_slot;
  logic       close_framing;
  logic       write_go;
  logic       activity_last;
  logic       token_push_mb;
  logic       token_push_end;

  assign mb_rows = 8'((12'(next_config.height) + 12'd15) >> 4);
  assign last_mb_x = next_config.width_mb - 7'd1;
  assign last_mb_y = 7'(mb_rows - 8'd1);

  assign head_start = head_valid & head_user & !start_done;
  assign head_skip = head_valid & !head_start & skipping;
  assign head_outside = head_valid & !head_start & !skipping & !in_frame;
  assign head_beat = head_valid & !head_start & !skipping & in_frame;
  assign truncate = head_start & in_frame;

  assign beat_row = beat[4:1];
  assign beat_right = beat[0];
  assign beat_taken = head_beat & mb_open & mask_ready & !row_full;
  assign mb_end = beat_taken & (head_last | (beat == 5'd31));
  assign frame_complete = (mb_x == last_mb_x) & (mb_y == last_mb_y);
  assign acquire = in_frame & !mb_open & !slot_busy[fill_slot] & !head_start;

  assign head_pop = head_skip | head_outside | beat_taken;
  assign config_load = snapshot_request & snapshot_done & head_start & !in_frame & !end_pending & !config_untaken;

  // A row that a closed macroblock left in the row register is still written
  // when the next macroblock is dropped by a frame start.
  assign row_hold_for_close = close_active & close_wait_row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      skipping <= 1'b0;
      start_done <= 1'b0;
      config_untaken <= 1'b0;
      frame_tag <= 1'b0;
      frame_first <= 1'b0;
      frame_framing <= 1'b0;
      end_pending <= 1'b0;
      end_truncated <= 1'b0;
      mb_open <= 1'b0;
      fill_slot <= 1'b0;
      beat <= 5'd0;
      slot_busy <= 2'b00;
      snapshot_request <= 1'b0;
      dropped_beat <= 1'b0;
      close_active <= 1'b0;
      close_wait_row <= 1'b0;
      close_wait_activity <= 1'b0;
      close_slot <= 1'b0;
      close_framing <= 1'b0;
    end else begin
      dropped_beat <= head_outside;

      // frame start
      if (head_pop) begin
        start_done <= 1'b0;
      end
      if (head_start) begin
        skipping <= 1'b0;
      end
      if (truncate) begin
        in_frame <= 1'b0;
        end_pending <= 1'b1;
        end_truncated <= 1'b1;
        mb_open <= 1'b0;
        beat <= 5'd0;
      end
      // The ring takes the snapshot at the acceptance and keeps it until the
      // frame can start here, so later register writes reach the next frame.
      if (accept && cap_tuser) begin
        snapshot_request <= 1'b1;
      end
      if (config_load) begin
        snapshot_request <= 1'b0;
        config_untaken <= 1'b1;
        start_done <= 1'b1;
        in_frame <= 1'b1;
        frame_tag <= !frame_tag;
        frame_first <= 1'b1;
        frame_framing <= 1'b0;
      end else if (next_config_taken) begin
        config_untaken <= 1'b0;
      end

      // slots
      for (int s = 0; s < 2; s++) begin
        if (acquire && fill_slot == 1'(s)) begin
          slot_busy[s] <= 1'b1;
        end
        if ((slot_release && release_slot == 1'(s)) || (truncate && mb_open && fill_slot == 1'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
      if (acquire) begin
        mb_open <= 1'b1;
      end

      // beats
      if (head_skip && head_last) begin
        skipping <= 1'b0;
      end
      if (beat_taken) begin
        beat <= beat + 5'd1;
      end
      if (mb_end) begin
        beat <= 5'd0;
        mb_open <= 1'b0;
        fill_slot <= !fill_slot;
        skipping <= !head_last;
        close_active <= 1'b1;
        close_wait_row <= 1'b1;
        close_wait_activity <= 1'b1;
        close_slot <= fill_slot;
        close_framing <= !(head_last && beat == 5'd31);
        if (frame_complete) begin
          in_frame <= 1'b0;
          end_pending <= 1'b1;
          end_truncated <= 1'b0;
        end
      end

      // closing macroblock and frame end
      if (write_go) begin
        close_wait_row <= 1'b0;
      end
      if (activity_last) begin
        close_wait_activity <= 1'b0;
      end
      if (token_push_mb) begin
        close_active <= 1'b0;
        frame_first <= 1'b0;
        frame_framing <= frame_framing | close_framing;
      end
      if (token_push_end) begin
        end_pending <= 1'b0;
      end
    end
  end

  // MACROBLOCK POSITION
  // The position addresses the cursor SRAM, so it takes the synchronous reset.
  always_ff @(posedge clock) begin
    if (!cursor_reset_n) begin
      mb_x <= 7'd0;
      mb_y <= 7'd0;
    end else if (config_load) begin
      mb_x <= 7'd0;
      mb_y <= 7'd0;
    end else if (mb_end && !frame_complete) begin
      if (mb_x == last_mb_x) begin
        mb_x <= 7'd0;
        mb_y <= mb_y + 7'd1;
      end else begin
        mb_x <= mb_x + 7'd1;
      end
    end
  end

  assign token_push_mb = close_active & !close_wait_row & !close_wait_activity;
  assign token_push_end = end_pending & !close_active;

  // NEXT CONFIGURATION
  logic config_clock;

  clock_gate u_config_gate (
    .clock(clock),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clock(config_clock)
  );

  always_ff @(posedge config_clock) begin
    next_config <= snapshot_config;
  end

  // SLOT RECORDS
  logic [1:0][6:0] record_mb_x;
  logic [1:0][6:0] record_mb_y;
  logic [1:0][5:0] record_beats;                 // beats received, the rest are masked

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_mb_x <= '0;
      record_mb_y <= '0;
      record_beats <= '0;
    end else begin
      if (acquire) begin
        record_mb_x[fill_slot] <= mb_x;
        record_mb_y[fill_slot] <= mb_y;
      end
      if (mb_end) begin
        record_beats[fill_slot] <= 6'(beat) + 6'd1;
      end
    end
  end

  // ==========================================================================
  // ROW REGISTER AND CURRENT-BLOCK SRAMS
  // ==========================================================================

  logic [63:0] row_left;                         // pixels 0 to 7, to u_cur0
  logic [63:0] row_right;                        // pixels 8 to 15, to u_cur1
  logic        row_slot;
  logic [3:0]  row_index;
  logic        left_clock;
  logic        right_clock;
  logic        left_load;
  logic        right_load;

  assign left_load = beat_taken & !beat_right;
  assign right_load = beat_taken & beat_right;

  clock_gate u_left_gate (
    .clock(clock),
    .enable(left_load),
    .test_enable(scan_en),
    .gated_clock(left_clock)
  );

  clock_gate u_right_gate (
    .clock(clock),
    .enable(right_load),
    .test_enable(scan_en),
    .gated_clock(right_clock)
  );

  always_ff @(posedge left_clock) begin
    row_left <= head_data;
  end

  always_ff @(posedge right_clock) begin
    row_right <= head_data;
  end

  assign write_go = cur_write_grant & row_full;
  assign cur_write_request = row_full;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_full <= 1'b0;
      row_slot <= 1'b0;
      row_index <= 4'd0;
    end else begin
      if (left_load) begin
        row_slot <= fill_slot;
        row_index <= beat_row;
      end
      if (right_load || mb_end) begin
        row_full <= 1'b1;
      end else if (write_go || (truncate && !row_hold_for_close)) begin
        row_full <= 1'b0;
      end
    end
  end

  // SRAM ports
  logic       cur_enable;
  logic       cur_write;
  logic [5:0] cur_address;
  logic       read_issued;                       // address register holds a read
  logic       read_sampled;                      // the SRAMs sampled a read at the last edge
  logic       read_slot;
  logic [3:0] read_row;
  logic [63:0] cur_left_data;
  logic [63:0] cur_right_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cur_enable <= 1'b0;
      cur_write <= 1'b0;
      cur_address <= 6'd0;
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      read_slot <= 1'b0;
      read_row <= 4'd0;
    end else begin
      cur_enable <= cur_read | write_go;
      cur_write <= !cur_read;
      if (cur_read) begin
        cur_address <= {1'b0, cur_read_slot, cur_read_row};
      end else if (write_go) begin
        cur_address <= {1'b0, row_slot, row_index};
      end
      read_issued <= cur_read;
      read_sampled <= read_issued;
      if (read_issued) begin
        read_slot <= cur_address[4];
        read_row <= cur_address[3:0];
      end
    end
  end

  sram_64x64 u_cur0 (
    .clock(clock),
    .enable(cur_enable),
    .write(cur_write),
    .address(cur_address),
    .write_data(row_left),
    .read_data(cur_left_data)
  );

  sram_64x64 u_cur1 (
    .clock(clock),
    .enable(cur_enable),
    .write(cur_write),
    .address(cur_address),
    .write_data(row_right),
    .read_data(cur_right_data)
  );

  // read capture, at the SRAM pins
  logic capture_clock;

  clock_gate u_capture_gate (
    .clock(clock),
    .enable(read_sampled),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    cur_row <= {cur_right_data, cur_left_data};
  end

  // ==========================================================================
  // OVERLAY MASK
  // ==========================================================================

  // Row masks are built ahead of the beats, two cycles a row, in the slot that
  // the open macroblock fills. Step 2r reads the cursor word under pixel 0 of
  // row r, step 2r + 1 the next word, and step 2r + 4 writes the row.
  localparam int LAST_STEP = 34;

  logic        mask_active;
  logic [5:0]  mask_step;
  logic [4:0]  mask_rows_done;
  logic [10:0] block_x;
  logic [10:0] block_y;
  logic [11:0] cursor_column;                    // cursor column under pixel 0, two's complement
  logic [7:0]  cursor_word_column;
  logic [3:0]  issue_row;
  logic [10:0] issue_line;
  logic [11:0] cursor_line;                      // cursor row of the issuing row
  logic [7:0]  issue_word;
  logic        cursor_read;
  logic [7:0]  cursor_read_address;
  logic [3:0]  combine_row;
  logic [10:0] combine_line;
  logic        combine;

  assign block_x = {mb_x, 4'd0};
  assign block_y = {mb_y, 4'd0};
  assign cursor_column = {1'b0, block_x} - {1'b0, next_config.cursor_x};
  assign cursor_word_column = cursor_column[11:4];

  assign issue_row = mask_step[4:1];
  assign issue_line = block_y + 11'(issue_row);
  assign cursor_line = {1'b0, issue_line} - {1'b0, next_config.cursor_y};
  assign issue_word = cursor_word_column + 8'(mask_step[0]);
  assign cursor_read = mask_active & (mask_step < 6'd32) & next_config.cursor_enable
                       & (cursor_line[11:6] == 6'd0) & (issue_word[7:2] == 6'd0);
  assign cursor_read_address = {cursor_line[5:0], issue_word[1:0]};

  assign combine = mask_active & (mask_step >= 6'd4) & !mask_step[0];
  assign combine_row = 4'((mask_step - 6'd4) >> 1);
  assign combine_line = block_y + 11'(combine_row);
  assign mask_ready = mask_rows_done > {1'b0, beat_row};

  // The mask sequencer decides the cursor SRAM's reads, so it takes the
  // synchronous reset.
  always_ff @(posedge clock) begin
    if (!cursor_reset_n) begin
      mask_active <= 1'b0;
      mask_step <= 6'd0;
      mask_rows_done <= 5'd0;
    end else begin
      if (acquire) begin
        mask_active <= 1'b1;
        mask_step <= 6'd0;
        mask_rows_done <= 5'd0;
      end else if (truncate || mb_end || (mask_active && mask_step == 6'(LAST_STEP))) begin
        mask_active <= 1'b0;
      end else if (mask_active) begin
        mask_step <= mask_step + 6'd1;
      end
      if (combine && !truncate && !mb_end) begin
        mask_rows_done <= 5'(combine_row) + 5'd1;
      end
    end
  end

  // OSD columns, one rectangle per step while the first cursor words are read
  logic [3:0][15:0] osd_columns;

  function automatic logic [4:0] clamp_column(input logic [10:0] edge_x, input logic [10:0] origin);
    logic [11:0] offset;
    offset = {1'b0, edge_x} - {1'b0, origin};
    if (offset[11])
      return 5'd0;
    if (offset > 12'd16)
      return 5'd16;
    return offset[4:0];
  endfunction

  function automatic logic [15:0] columns_between(input logic [4:0] low, input logic [4:0] high);
    logic [15:0] columns;
    for (int i = 0; i < 16; i++) begin
      columns[i] = (5'(i) >= low) & (5'(i) < high);
    end
    return columns;
  endfunction

  logic [1:0]  step_osd;
  logic [15:0] step_columns;

  assign step_osd = mask_step[1:0];
  assign step_columns = next_config.osd[step_osd].enable
                        ? columns_between(clamp_column(next_config.osd[step_osd].x0, block_x),
                                          clamp_column(next_config.osd[step_osd].x1, block_x))
                        : 16'd0;

  always_ff @(posedge clock) begin
    if (mask_active && mask_step < 6'd4) begin
      osd_columns[step_osd] <= step_columns;
    end
  end

  // cursor SRAM
  logic        cursor_enable;
  logic        cursor_write;
  logic [7:0]  cursor_address;
  logic [15:0] cursor_write_data;
  logic [15:0] cursor_data;
  logic        cursor_issued;
  logic        cursor_sampled;
  logic        cursor_word_valid;
  logic [15:0] cursor_word;                      // capture register at the SRAM pins
  logic [15:0] cursor_low_word;
  logic        cursor_capture_clock;

  assign shape_taken = shape_valid & !cursor_read;

  // The cursor shape survives a core reset, so no pin of u_cursor may change
  // in its hold window. Its pin registers take no asynchronous reset, and the
  // enables clear at the clock edge after the reset is seen.
  always_ff @(posedge clock) begin
    if (!cursor_reset_n) begin
      cursor_enable <= 1'b0;
      cursor_write <= 1'b0;
    end else begin
      cursor_enable <= cursor_read | shape_valid;
      cursor_write <= !cursor_read;
    end
  end

  always_ff @(posedge clock) begin
    if (cursor_read) begin
      cursor_address <= cursor_read_address;
    end else if (shape_valid) begin
      cursor_address <= shape_address;
      cursor_write_data <= shape_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cursor_issued <= 1'b0;
      cursor_sampled <= 1'b0;
      cursor_word_valid <= 1'b0;
      cursor_low_word <= 16'd0;
    end else begin
      cursor_issued <= cursor_read;
      cursor_sampled <= cursor_issued;
      cursor_word_valid <= cursor_sampled;
      if (mask_step[0]) begin
        cursor_low_word <= cursor_word_valid ? cursor_word : 16'd0;
      end
    end
  end

  sram_256x16 u_cursor (
    .clock(clock),
    .enable(cursor_enable),
    .write(cursor_write),
    .address(cursor_address),
    .write_data(cursor_write_data),
    .read_data(cursor_data)
  );

  clock_gate u_cursor_capture_gate (
    .clock(clock),
    .enable(cursor_sampled),
    .test_enable(scan_en),
    .gated_clock(cursor_capture_clock)
  );

  always_ff @(posedge cursor_capture_clock) begin
    cursor_word <= cursor_data;
  end

  // row mask
  logic [31:0] cursor_pair;
  logic [15:0] cursor_bits;
  logic [15:0] osd_bits;
  logic [15:0] combined_mask;

  always_comb begin
    cursor_pair = {cursor_word_valid ? cursor_word : 16'd0, cursor_low_word};
    cursor_bits = 16'(cursor_pair >> cursor_column[3:0]);
    osd_bits = 16'd0;
    for (int j = 0; j < 4; j++) begin
      if (combine_line >= next_config.osd[j].y0 && combine_line < next_config.osd[j].y1) begin
        osd_bits = osd_bits | osd_columns[j];
      end
    end
    combined_mask = cursor_bits | osd_bits;
    if (combine_line >= next_config.height) begin
      combined_mask = 16'hffff;
    end
  end

  // mask slots, one clock gate per row
  logic [1:0][15:0][15:0] mask_slots;

  for (genvar s = 0; s < 2; s++) begin : g_mask_slot
    for (genvar r = 0; r < 16; r++) begin : g_mask_row
      logic        row_clock;
      logic [15:0] row_mask;

      clock_gate u_gate (
        .clock(clock),
        .enable(combine && fill_slot == 1'(s) && combine_row == 4'(r)),
        .test_enable(scan_en),
        .gated_clock(row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_mask <= combined_mask;
      end

      assign mask_slots[s][r] = row_mask;
    end
  end

  // mask row for the SAD array, beside the current row capture
  logic [5:0]  read_beats;
  logic [15:0] missing;

  assign read_beats = record_beats[read_slot];
  assign missing = {{8{{1'b0, read_row, 1'b1} >= read_beats}}, {8{{1'b0, read_row, 1'b0} >= read_beats}}};

  always_ff @(posedge capture_clock) begin
    mask_row <= mask_slots[read_slot][read_row] | missing;
  end

  // ==========================================================================
  // ACTIVITY
  // ==========================================================================

  logic [15:0]     beat_mask;
  logic [8:0][7:0] pixel_run;                    // left neighbour, then the beat's pixels
  logic [8:0]      masked_run;
  logic            activity_valid_1;
  logic            activity_first_1;
  logic            activity_last_1;
  logic            activity_slot_1;
  logic [7:0][7:0] step_difference;
  logic            difference_clock;
  logic            activity_valid_2;
  logic            activity_first_2;
  logic            activity_last_2;
  logic            activity_slot_2;
  logic [10:0]     beat_activity;
  logic [1:0][15:0] activity;

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] forward;
    logic [7:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[8] ? backward : forward[7:0];
  endfunction

  always_comb begin
    beat_mask = mask_slots[fill_slot][beat_row];
    if (beat_right) begin
      pixel_run = {head_data, row_left[63:56]};
      masked_run = beat_mask[15:7];
    end else begin
      pixel_run = {head_data, 8'd0};
      masked_run = {beat_mask[7:0], 1'b1};
    end
  end

  clock_gate u_difference_gate (
    .clock(clock),
    .enable(beat_taken),
    .test_enable(scan_en),
    .gated_clock(difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    for (int j = 0; j < 8; j++) begin
      step_difference[j] <= (masked_run[j] | masked_run[j + 1])
                            ? 8'd0
                            : absolute_difference(pixel_run[j + 1], pixel_run[j]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      activity_valid_1 <= 1'b0;
      activity_first_1 <= 1'b0;
      activity_last_1 <= 1'b0;
      activity_slot_1 <= 1'b0;
      activity_valid_2 <= 1'b0;
      activity_first_2 <= 1'b0;
      activity_last_2 <= 1'b0;
      activity_slot_2 <= 1'b0;
      beat_activity <= 11'd0;
      activity <= '0;
    end else begin
      activity_valid_1 <= beat_taken;
      activity_first_1 <= beat == 5'd0;
      activity_last_1 <= mb_end;
      activity_slot_1 <= fill_slot;
      activity_valid_2 <= activity_valid_1;
      activity_first_2 <= activity_first_1;
      activity_last_2 <= activity_valid_1 & activity_last_1;
      activity_slot_2 <= activity_slot_1;
      if (activity_valid_1) begin
        beat_activity <= 11'(step_difference[0]) + 11'(step_difference[1])
                         + 11'(step_difference[2]) + 11'(step_difference[3])
                         + 11'(step_difference[4]) + 11'(step_difference[5])
                         + 11'(step_difference[6]) + 11'(step_difference[7]);
      end
      if (activity_valid_2) begin
        activity[activity_slot_2] <= (activity_first_2 ? 16'd0 : activity[activity_slot_2])
                                     + 16'(beat_activity);
      end
    end
  end

  assign activity_last = activity_valid_2 & activity_last_2;

  // ==========================================================================
  // ITEMS
  // ==========================================================================

  // Macroblock items queue once their rows are written and their activity is
  // summed, and a frame-end item queues behind its frame's last macroblock.
  typedef struct packed {
    logic frame_end;
    logic frame_tag;
    logic first;
    logic slot;
    logic framing;
    logic truncated;
  } token_t;

  token_t [3:0] tokens;
  logic [1:0]   token_write;
  logic [1:0]   token_read;
  logic [2:0]   token_count;
  logic         token_push;
  logic         token_pop;
  token_t       token_in;
  token_t       token_head;

  assign token_push = token_push_mb | token_push_end;
  assign token_pop = item_valid & item_ready;

  always_comb begin
    token_in.frame_end = !token_push_mb;
    token_in.frame_tag = frame_tag;
    token_in.first = frame_first;
    token_in.slot = close_slot;
    token_in.framing = token_push_mb ? close_framing : frame_framing;
    token_in.truncated = !token_push_mb & end_truncated;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tokens <= '0;
      token_write <= 2'd0;
      token_read <= 2'd0;
      token_count <= 3'd0;
    end else begin
      if (token_push) begin
        tokens[token_write] <= token_in;
        token_write <= token_write + 2'd1;
      end
      if (token_pop) begin
        token_read <= token_read + 2'd1;
      end
      token_count <= token_count + 3'(token_push) - 3'(token_pop);
    end
  end

  assign token_head = tokens[token_read];
  assign item_valid = token_count != 3'd0;
  assign item_frame_end = token_head.frame_end;
  assign item_frame_tag = token_head.frame_tag;
  assign item_first = token_head.first;
  assign item_slot = token_head.slot;
  assign item_mb_x = record_mb_x[token_head.slot];
  assign item_mb_y = record_mb_y[token_head.slot];
  assign item_activity = activity[token_head.slot];
  assign item_framing = token_head.framing;
  assign item_truncated = token_head.truncated;

  // ==========================================================================
  // CHECKS
  // ==========================================================================

  logic [1:0][15:0] rows_written;                // rows of each slot written since it was acquired
  logic [15:0]      rows_expected;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rows_written <= '0;
    end else begin
      if (acquire) begin
        rows_written[fill_slot] <= 16'd0;
      end
      if (write_go) begin
        rows_written[row_slot][row_index] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      rows_expected[r] = 6'(2 * r) < record_beats[item_slot];
    end
  end

  // Checks wait for the reset, since registers may start at any value.
  logic reset_applied;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end else begin
      reset_applied <= reset_applied;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && reset_applied) begin
      assert (!(write_go && cur_read))
        else $error("block_input: current-block write in a read cycle");
      assert (!(cur_write_grant && cur_read))
        else $error("block_input: write grant together with a read");
      if (item_valid && !item_frame_end) begin
        assert ((rows_written[item_slot] & rows_expected) == rows_expected)
          else $error("block_input: macroblock offered before all its rows are written");
      end
      assert (!(token_push && token_count == 3'd4 && !token_pop))
        else $error("block_input: item queue overflow");
      assert (!(accept && head_valid && spare_valid && !head_pop))
        else $error("block_input: capture buffer overflow");
      if (slot_release) begin
        assert (slot_busy[release_slot] && !(mb_open && fill_slot == release_slot))
          else $error("block_input: release of a slot that is not searched");
      end
      if (cur_read) begin
        assert (slot_busy[cur_read_slot] && !(mb_open && cur_read_slot == fill_slot))
          else $error("block_input: read of a slot that holds no offered macroblock");
      end
      if (mb_end) begin
        assert (!close_active)
          else $error("block_input: macroblock closed before the previous one is queued");
      end
    end
  end

endmodule
