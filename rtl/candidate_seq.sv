// Candidate sequencer: centers, area requests, and the read and write cycles of the window banks.
module candidate_seq
  import hoarfrost_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // items from the current-block input
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t         next_config,   // the sequencer keeps only the size and reference fields
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  item_valid,
  output logic                  item_ready,
  input  logic                  item_frame_end,
  input  logic                  item_first,
  input  logic                  item_slot,
  input  logic [6:0]            item_mb_x,
  input  logic [6:0]            item_mb_y,
  input  logic [15:0]           item_activity,
  input  logic                  item_framing,
  input  logic                  item_truncated,
  output logic                  slot_release,
  output logic                  release_slot,

  // current-block SRAM access
  input  logic                  cur_write_request,
  output logic                  cur_write_grant,
  output logic                  cur_read,
  output logic                  cur_read_slot,
  output logic [3:0]            cur_read_row,

  // frame in use, for the fetcher
  output logic [27:0]           ref_base,
  output logic [11:0]           ref_stride,
  output logic [10:0]           height,

  // area requests
  output logic                  request_valid,
  input  logic                  request_ready,
  output logic [1:0]            request_area,
  output logic                  request_parity,
  output logic                  request_tall,
  output logic [10:0]           request_line,
  output logic [7:0]            request_first_column,
  output logic [7:0]            request_last_column,
  output logic [7:1]            request_base_low,
  output logic [7:1]            request_base_high,

  // staging buffer
  input  logic                  offer_valid,
  input  logic                  offer_second,
  input  logic [1:0]            offer_area,
  input  logic                  offer_parity,
  input  logic                  offer_last,
  input  logic                  fetch_idle,
  input  logic                  error_beat,

  // window banks
  output logic                  bank_read,
  output logic                  bank_write,
  output logic [3:0][7:0]       read_address,

  // rows for the SAD array, valid in the cycle after edge 1
  output logic                  row_valid,
  output logic                  row_first,
  output logic                  row_last,
  output logic [1:0]            row_rotate,
  output logic [2:0]            row_offset,
  output logic [INDEX_BITS-1:0] row_zero_index,
  output logic [7:0]            row_tag,

  // group held for the decision unit from its last read to its result
  output logic                  group_sampled,
  output logic [VX_BITS-1:0]     group_vector_x,
  output logic                  group_zero,
  output logic                  group_last,
  output logic                  group_drag,

  // decision unit
  output logic                  info_request,
  output logic [6:0]            info_x,
  output logic [6:0]            info_y,
  input  logic                  info_valid,
  input  logic                  info_drag,
  input  logic [VX_BITS-1:0]     info_drag_x,
  input  logic [VY_BITS-1:0]     info_drag_y,
  input  logic [VX_BITS-1:0]     info_upper_x,
  input  logic [VY_BITS-1:0]     info_upper_y,
  input  logic                  decided,
  input  logic [VX_BITS-1:0]     decided_x,
  input  logic [VY_BITS-1:0]     decided_y,
  input  logic                  decision_idle,
  input  logic                  record_credit,
  output logic                  header_push,
  output logic                  header_frame_end,
  output logic                  header_first,
  output logic [6:0]            header_x,
  output logic [6:0]            header_y,
  output logic [15:0]           header_activity,
  output logic                  header_framing,
  output logic                  header_truncated,
  output logic                  header_fabric_error
);

  // AREAS
  localparam logic [1:0] AREA_ZERO = 2'd0;
  localparam logic [1:0] AREA_DRAG = 2'd1;
  localparam logic [1:0] AREA_UPPER = 2'd2;
  localparam logic [1:0] AREA_LEFT = 2'd3;

  // Word of row 0 in every bank. The sliding areas keep two columns a bank,
  // column c in slot c[2], so the slot-1 base follows the slot-0 rows.
  localparam logic [7:0] ZERO_BASE = 8'd0;      // 2 slots of 16 rows
  localparam logic [7:0] DRAG_BASE = 8'd32;     // 2 copies of 2 slots of 18 rows
  localparam logic [7:0] UPPER_BASE = 8'd104;   // 2 copies of 18 rows
  localparam logic [7:0] LEFT_BASE = 8'd140;    // 18 rows

  localparam logic signed [11:0] HALF_S = 12'(HALF);
  localparam logic signed [11:0] RIGHT_MARGIN = 12'(15 + POSITIONS - HALF);

  function automatic logic signed [11:0] clamp(input logic signed [11:0] value,
                                               input logic signed [11:0] low,
                                               input logic signed [11:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // FRAME CONFIGURATION
  logic        config_load;
  logic        config_clock;
  logic [6:0]  width_mb;
  logic [6:0]  rows_mb;
  logic [10:0] padded_height;
  logic [7:0]  last_column;

  clock_gate u_config_gate (
    .clock(clock),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clock(config_clock)
  );

  always_ff @(posedge config_clock) begin
    width_mb <= next_config.width_mb;
    height <= next_config.height;
    ref_base <= next_config.ref_base;
    ref_stride <= next_config.ref_stride;
  end

  assign rows_mb = height[10:4] + 7'(height[3:0] != 4'd0);
  assign padded_height = {rows_mb, 4'd0};
  assign last_column = {width_mb - 7'd1, 1'b1};

  // MACROBLOCK CONTEXTS
  // Two contexts, by macroblock parity: the one searched and the next one,
  // whose areas are fetched meanwhile.
  logic [1:0][6:0]        context_x;
  logic [1:0][6:0]        context_y;
  logic [1:0]             context_first;
  logic [1:0][8:0]        context_zero_x;
  logic [1:0]             context_drag_exists;
  logic [1:0][2:0]        context_drag_groups;    // dy -1, 0, +1 searched
  logic [1:0]             context_drag_on;
  logic [1:0][8:0]        context_drag_x;
  logic [1:0][7:0]        context_drag_y;
  logic [1:0]             context_drag_copy;
  logic [1:0][7:0]        context_drag_column;
  logic [1:0][2:0]        context_upper_groups;
  logic [1:0]             context_upper_on;
  logic [1:0][8:0]        context_upper_x;
  logic [1:0][7:0]        context_upper_y;
  logic [1:0][2:0]        context_left_groups;
  logic [1:0]             context_left_on;
  logic [1:0][8:0]        context_left_x;
  logic [1:0][7:0]        context_left_y;
  logic [1:0]             context_main_done;
  logic [1:0]             context_left_known;
  logic [1:0][3:0]        area_ready;

  for (genvar k = 0; k < 2; k++) begin : g_center_on
    assign context_drag_on[k] = |context_drag_groups[k];
    assign context_upper_on[k] = |context_upper_groups[k];
    assign context_left_on[k] = |context_left_groups[k];
  end

  // CURRENT MACROBLOCK
  logic       cur_present;                    // a macroblock of the frame has been taken
  logic       cur_active;                     // and has reads left
  logic       cur_parity;
  logic       cur_slot;
  logic       cur_zero_issued;
  logic       cur_last_in_frame;
  logic       next_started;                   // the next context is prepared or being prepared
  logic [6:0] next_x;
  logic [6:0] next_y;

  assign cur_last_in_frame = context_x[cur_parity] == width_mb - 7'd1 && context_y[cur_parity] == rows_mb - 7'd1;
  assign next_x = context_x[cur_parity] == width_mb - 7'd1 ? 7'd0 : context_x[cur_parity] + 7'd1;
  assign next_y = context_x[cur_parity] == width_mb - 7'd1 ? context_y[cur_parity] + 7'd1 : context_y[cur_parity];

  // PREPARATION OF A CONTEXT
  typedef enum logic [4:0] {
    PREPARE_IDLE,
    PREPARE_INFO,
    PREPARE_BOUNDS,
    PREPARE_LIMITS,
    PREPARE_ZERO,
    PREPARE_DRAG,
    PREPARE_UPPER,
    PREPARE_ZERO_WINDOW,
    PREPARE_ZERO_PLAN,
    PREPARE_ZERO_REQUEST,
    PREPARE_DRAG_WINDOW,
    PREPARE_DRAG_PLAN,
    PREPARE_DRAG_REQUEST,
    PREPARE_UPPER_WINDOW,
    PREPARE_UPPER_PLAN,
    PREPARE_UPPER_REQUEST,
    PREPARE_LEFT_WAIT,
    PREPARE_LEFT,
    PREPARE_LEFT_WINDOW,
    PREPARE_LEFT_PLAN,
    PREPARE_LEFT_REQUEST
  } prepare_state_t;

  prepare_state_t        prepare_state;
  logic               target;                  // parity of the context being prepared
  logic               predicting;              // the searched macroblock still uses the areas
  logic [10:0]        target_x0;
  logic [10:0]        target_y0;
  logic               info_drag_valid;
  logic [8:0]         drag_raw_x;
  logic [7:0]         drag_raw_y;
  logic [8:0]         upper_raw_x;
  logic [7:0]         upper_raw_y;
  logic signed [11:0] x_low;
  logic signed [11:0] x_high;
  logic signed [11:0] y_low;
  logic signed [11:0] y_high;
  logic [7:0]         window_first;
  logic [7:0]         window_last;
  logic [10:0]        window_line;
  logic               left_valid;               // the previous macroblock is decided
  logic [8:0]         left_raw_x;
  logic [7:0]         left_raw_y;

  assign target_x0 = {context_x[target], 4'd0};
  assign target_y0 = {context_y[target], 4'd0};

  // clamped centers of the state that computes them
  // Clamping runs at the bounds' width, and the bounds keep results in vector range.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] zero_clamped;
  logic signed [11:0] center_x;
  logic signed [11:0] center_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]         covered;               // groups dy -1, 0, +1 already covered

  // a row offset within one of the three groups of a center
  function automatic logic near_row(input logic signed [11:0] row, input logic [7:0] center_row);
    logic signed [11:0] offset;
    offset = row - 12'(signed'(center_row));
    return offset >= -12'sd1 && offset <= 12'sd1;
  endfunction

  always_comb begin
    zero_clamped = clamp(12'sd0, x_low, x_high);
    case (prepare_state)
      PREPARE_DRAG: begin
        center_x = clamp(12'(signed'(drag_raw_x)), x_low, x_high);
        center_y = clamp(12'(signed'(drag_raw_y)), y_low, y_high);
      end
      PREPARE_UPPER: begin
        center_x = clamp(12'(signed'(upper_raw_x)), x_low, x_high);
        center_y = clamp(12'(signed'(upper_raw_y)), y_low, y_high);
      end
      default: begin
        center_x = clamp(12'(signed'(left_raw_x)), x_low, x_high);
        center_y = clamp(12'(signed'(left_raw_y)), y_low, y_high);
      end
    endcase
    // A group is covered by the zero group or by any group of an earlier
    // center, searched or not, since an equal group always gives the same total.
    for (int d = 0; d < 3; d++) begin
      logic signed [11:0] row;
      row = center_y + 12'(d) - 12'sd1;
      covered[d] = center_x[8:0] == context_zero_x[target] && row == 12'sd0;
      if (prepare_state != PREPARE_DRAG && context_drag_exists[target] && center_x[8:0] == context_drag_x[target]) begin
        covered[d] = covered[d] | near_row(row, context_drag_y[target]);
      end
      if (prepare_state == PREPARE_LEFT && context_y[target] != 7'd0 && center_x[8:0] == context_upper_x[target]) begin
        covered[d] = covered[d] | near_row(row, context_upper_y[target]);
      end
    end
  end

  // window of a center: four bank columns from the one holding its first pixel
  logic [8:0]         window_center_x;
  logic [7:0]         window_center_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] window_start;          // never negative; the pixel offset is not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         window_column;

  always_comb begin
    case (prepare_state)
      PREPARE_ZERO_WINDOW: begin
        window_center_x = context_zero_x[target];
        window_center_y = 8'd0;
      end
      PREPARE_DRAG_WINDOW: begin
        window_center_x = context_drag_x[target];
        window_center_y = context_drag_y[target];
      end
      PREPARE_UPPER_WINDOW: begin
        window_center_x = context_upper_x[target];
        window_center_y = context_upper_y[target];
      end
      default: begin
        window_center_x = context_left_x[target];
        window_center_y = context_left_y[target];
      end
    endcase
    window_start = signed'({1'b0, target_x0}) + 12'(signed'(window_center_x)) - HALF_S;
    window_column = window_start[10:3];
  end

  // sliding areas: the columns held, and what one more window needs
  logic        zero_valid;
  logic [10:0] zero_line;
  logic [7:0]  zero_low;
  logic [7:0]  zero_high;
  logic [1:0]        drag_valid;
  logic [1:0][10:0]  drag_line;
  logic [1:0][7:0]   drag_low;
  logic [1:0][7:0]   drag_high;
  logic [7:0]  fetch_end;                       // last column of the whole beat that ends the window
  logic        zero_slide;
  logic        zero_new;
  logic [1:0]  drag_slide;
  logic [1:0]  drag_new;
  logic        drag_user;
  logic        drag_copy;

  assign fetch_end = window_last | 8'd1;
  assign zero_new = fetch_end > zero_high;
  assign zero_slide = zero_valid && zero_line == window_line && window_first >= zero_low
                      && (!zero_new || fetch_end - zero_high <= 8'd4);

  // A copy that the searched macroblock reads may slide only while the new
  // columns stay clear of the ring places of the columns it reads.
  for (genvar k = 0; k < 2; k++) begin : g_drag_copy
    logic user_clear;

    assign drag_new[k] = fetch_end > drag_high[k];
    assign user_clear = !(predicting && context_drag_on[cur_parity] && context_drag_copy[cur_parity] == 1'(k))
                        || fetch_end <= context_drag_column[cur_parity] + 8'd7;
    assign drag_slide[k] = drag_valid[k] && drag_line[k] == window_line && window_first >= drag_low[k]
                           && (!drag_new[k] || (fetch_end - drag_high[k] <= 8'd4 && user_clear));
  end

  assign drag_user = predicting && context_drag_on[cur_parity];
  assign drag_copy = drag_slide[0] ? 1'b0
                   : drag_slide[1] ? 1'b1
                   : drag_user ? !context_drag_copy[cur_parity]
                   : 1'b0;

  // GROUP ORDER OF THE CURRENT MACROBLOCK
  // Groups 0 zero, 1 to 3 drag, 4 to 6 upper, 7 to 9 left, each dy -1, 0, +1.
  logic [9:0] group_mask;
  logic [3:0] group;
  logic [3:0] row;
  logic       group_started;
  logic [9:0] later_mask;
  logic       more_groups;
  logic [3:0] following_group;
  logic       end_known;
  logic       left_known;

  assign left_known = context_left_known[cur_parity];
  assign group_mask = {context_left_groups[cur_parity] & {3{left_known}},
                       context_upper_groups[cur_parity],
                       context_drag_groups[cur_parity],
                       1'b1};

  always_comb begin
    later_mask = group_mask & ~((10'd2 << group) - 10'd1);
    following_group = group;
    for (int g = 9; g >= 0; g--) begin
      if (later_mask[g]) begin
        following_group = 4'(g);
      end
    end
  end

  assign more_groups = later_mask != 10'd0;
  assign end_known = more_groups || left_known;

  // GROUP SETUP
  // Two registered stages compute the bank words and shifts of the group that
  // starts next, while the group before it is read.
  logic       setup_valid;
  logic [3:0] setup_group;

  assign setup_group = group_started ? following_group : group;
  assign setup_valid = cur_active && context_main_done[cur_parity] && (!group_started || more_groups);

  logic               first_valid;
  logic [3:0]         first_group;
  logic               first_parity;
  logic [1:0]         first_area;
  logic               first_copy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] first_start;           // never negative after clamping
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]         first_vector_x;
  logic [7:0]         first_vector_y;
  logic [1:0]         first_row;               // area row of group row 0
  logic [8:0]         setup_center_x;
  logic [7:0]         setup_center_y;
  logic [1:0]         setup_dy_index;
  logic [1:0]         setup_area;

  always_comb begin
    setup_area = AREA_ZERO;
    setup_center_x = context_zero_x[cur_parity];
    setup_center_y = 8'd0;
    setup_dy_index = 2'd1;
    if (setup_group >= 4'd7) begin
      setup_area = AREA_LEFT;
      setup_center_x = context_left_x[cur_parity];
      setup_center_y = context_left_y[cur_parity];
      setup_dy_index = 2'(setup_group - 4'd7);
    end else if (setup_group >= 4'd4) begin
      setup_area = AREA_UPPER;
      setup_center_x = context_upper_x[cur_parity];
      setup_center_y = context_upper_y[cur_parity];
      setup_dy_index = 2'(setup_group - 4'd4);
    end else if (setup_group >= 4'd1) begin
      setup_area = AREA_DRAG;
      setup_center_x = context_drag_x[cur_parity];
      setup_center_y = context_drag_y[cur_parity];
      setup_dy_index = 2'(setup_group - 4'd1);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_group <= '0;
      first_parity <= 1'b0;
      first_area <= '0;
      first_copy <= 1'b0;
      first_start <= '0;
      first_vector_x <= '0;
      first_vector_y <= '0;
      first_row <= '0;
    end else begin
      first_valid <= setup_valid;
      first_group <= setup_group;
      first_parity <= cur_parity;
      first_area <= setup_area;
      first_copy <= setup_area == AREA_DRAG ? context_drag_copy[cur_parity] : cur_parity;
      first_start <= signed'({1'b0, context_x[cur_parity], 4'd0}) + 12'(signed'(setup_center_x)) - HALF_S;
      first_vector_x <= setup_center_x - 9'(HALF);
      first_vector_y <= setup_center_y + 8'(setup_dy_index) - 8'd1;
      first_row <= setup_area == AREA_ZERO ? 2'd0 : setup_dy_index;
    end
  end

  logic                  second_valid;
  logic [3:0]            second_group;
  logic                  second_parity;
  logic [1:0]            second_area;
  logic [1:0]            second_rotate;
  logic [2:0]            second_offset;
  logic [3:0][7:0]       second_address;
  logic [8:0]            second_vector_x;
  logic [7:0]            second_vector_y;
  logic [INDEX_BITS-1:0] second_zero_index;
  logic [7:0]            second_column;
  logic [7:0]            base_low;
  logic [7:0]            base_high;

  assign second_column = first_start[10:3];

  always_comb begin
    case (first_area)
      AREA_ZERO: begin
        base_low = ZERO_BASE;
        base_high = ZERO_BASE + 8'd16;
      end
      AREA_DRAG: begin
        base_low = first_copy ? DRAG_BASE + 8'd36 : DRAG_BASE;
        base_high = first_copy ? DRAG_BASE + 8'd54 : DRAG_BASE + 8'd18;
      end
      AREA_UPPER: begin
        base_low = first_copy ? UPPER_BASE + 8'd18 : UPPER_BASE;
        base_high = base_low;
      end
      default: begin
        base_low = LEFT_BASE;
        base_high = LEFT_BASE;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
      second_group <= '0;
      second_parity <= 1'b0;
      second_area <= '0;
      second_rotate <= '0;
      second_offset <= '0;
      second_address <= '0;
      second_vector_x <= '0;
      second_vector_y <= '0;
      second_zero_index <= '0;
    end else begin
      second_valid <= first_valid;
      second_group <= first_group;
      second_parity <= first_parity;
      second_area <= first_area;
      second_rotate <= second_column[1:0];
      second_offset <= first_start[2:0];
      second_vector_x <= first_vector_x;
      second_vector_y <= first_vector_y;
      second_zero_index <= INDEX_BITS'(9'd0 - first_vector_x);
      // bank b holds window column (b - rotate) mod 4, in ring slot column[2]
      for (int b = 0; b < 4; b++) begin
        if ((2'(b) < second_column[1:0]) != second_column[2]) begin
          second_address[b] <= base_high + 8'(first_row);
        end else begin
          second_address[b] <= base_low + 8'(first_row);
        end
      end
    end
  end

  logic setup_ready;

  assign setup_ready = second_valid && first_valid && second_group == setup_group && second_parity == cur_parity
                       && first_group == setup_group && first_parity == cur_parity;

  // CYCLE SCHEDULE
  // Bank writes go first, so the staging buffer never holds the fabric back
  // for long. Current-block writes take any cycle that is not a read.
  logic       write_next;
  logic       read_next;
  logic       group_ready;
  logic [1:0] group_rotate;
  logic [2:0] group_offset;
  logic       last_row;

  assign write_next = bank_write ? offer_second : offer_valid;
  assign last_row = row == 4'd15;
  assign group_ready = group_started || (setup_ready && area_ready[cur_parity][second_area]);
  assign read_next = !write_next && cur_active && context_main_done[cur_parity] && group_ready
                     && (!last_row || end_known);

  // ITEMS
  // The decision unit counts an item's credit and idle state one edge after
  // the take, so no item is taken while a header is still on its way.
  logic take_item;
  logic take_first;
  logic take_next;
  logic take_end;
  logic prepare_idle;
  logic frame_error;

  assign prepare_idle = prepare_state == PREPARE_IDLE;
  assign take_first = !header_push && item_valid && !item_frame_end && item_first && !cur_active && prepare_idle
                      && fetch_idle && decision_idle && record_credit;
  assign take_next = !header_push && item_valid && !item_frame_end && !item_first && !cur_active && next_started
                     && context_main_done[!cur_parity] && record_credit;
  assign take_end = !header_push && item_valid && item_frame_end && !cur_active && prepare_idle && fetch_idle && record_credit
                    && (!item_first || decision_idle);
  assign take_item = take_first || take_next || take_end;
  assign item_ready = take_item;
  assign config_load = take_item && item_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      header_push <= 1'b0;
      header_frame_end <= 1'b0;
      header_first <= 1'b0;
      header_x <= '0;
      header_y <= '0;
      header_activity <= '0;
      header_framing <= 1'b0;
      header_truncated <= 1'b0;
      header_fabric_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      header_push <= take_item;
      if (take_item) begin
        header_frame_end <= item_frame_end;
        header_first <= item_first;
        header_x <= item_mb_x;
        header_y <= item_mb_y;
        header_activity <= item_activity;
        header_framing <= item_framing;
        header_truncated <= item_truncated;
        header_fabric_error <= frame_error | error_beat;
      end
      if (take_end) begin
        frame_error <= 1'b0;
      end else if (error_beat) begin
        frame_error <= 1'b1;
      end
    end
  end

  // MAIN CONTROL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      context_x <= '0;
      context_y <= '0;
      context_first <= '0;
      context_zero_x <= '0;
      context_drag_exists <= '0;
      context_drag_groups <= '0;
      context_drag_x <= '0;
      context_drag_y <= '0;
      context_drag_copy <= '0;
      context_drag_column <= '0;
      context_upper_groups <= '0;
      context_upper_x <= '0;
      context_upper_y <= '0;
      context_left_groups <= '0;
      context_left_x <= '0;
      context_left_y <= '0;
      context_main_done <= '0;
      context_left_known <= '0;
      area_ready <= '0;
      cur_present <= 1'b0;
      cur_active <= 1'b0;
      cur_parity <= 1'b0;
      cur_slot <= 1'b0;
      cur_zero_issued <= 1'b0;
      next_started <= 1'b0;
      prepare_state <= PREPARE_IDLE;
      target <= 1'b0;
      predicting <= 1'b0;
      info_request <= 1'b0;
      info_drag_valid <= 1'b0;
      drag_raw_x <= '0;
      drag_raw_y <= '0;
      upper_raw_x <= '0;
      upper_raw_y <= '0;
      x_low <= '0;
      x_high <= '0;
      y_low <= '0;
      y_high <= '0;
      window_first <= '0;
      window_last <= '0;
      window_line <= '0;
      left_valid <= 1'b0;
      left_raw_x <= '0;
      left_raw_y <= '0;
      zero_valid <= 1'b0;
      zero_line <= '0;
      zero_low <= '0;
      zero_high <= '0;
      drag_valid <= '0;
      drag_line <= '0;
      drag_low <= '0;
      drag_high <= '0;
      request_valid <= 1'b0;
      request_area <= '0;
      request_parity <= 1'b0;
      request_tall <= 1'b0;
      request_line <= '0;
      request_first_column <= '0;
      request_last_column <= '0;
      request_base_low <= '0;
      request_base_high <= '0;
      group <= '0;
      row <= '0;
      group_started <= 1'b0;
      slot_release <= 1'b0;
      release_slot <= 1'b0;
    end else begin
      info_request <= 1'b0;
      slot_release <= 1'b0;

      // rows written into the banks
      if (bank_write && offer_last) begin
        area_ready[offer_parity][offer_area] <= 1'b1;
      end

      if (request_valid && request_ready) begin
        request_valid <= 1'b0;
      end

      // decided macroblocks give the next one its left center
      if (decided) begin
        left_valid <= 1'b1;
        left_raw_x <= decided_x;
        left_raw_y <= decided_y;
      end

      // TAKING ITEMS
      if (take_first) begin
        cur_present <= 1'b1;
        cur_active <= 1'b1;
        cur_parity <= !cur_parity;
        cur_slot <= item_slot;
        cur_zero_issued <= 1'b0;
        context_x[!cur_parity] <= item_mb_x;
        context_y[!cur_parity] <= item_mb_y;
        context_first[!cur_parity] <= 1'b1;
        context_main_done[!cur_parity] <= 1'b0;
        context_left_known[!cur_parity] <= 1'b0;
        next_started <= 1'b0;
        left_valid <= 1'b0;
        zero_valid <= 1'b0;
        drag_valid <= '0;
        group <= '0;
        row <= '0;
        group_started <= 1'b0;
      end

      if (take_next) begin
        cur_present <= 1'b1;
        cur_active <= 1'b1;
        cur_parity <= !cur_parity;
        cur_slot <= item_slot;
        cur_zero_issued <= 1'b0;
        next_started <= 1'b0;
        group <= '0;
        row <= '0;
        group_started <= 1'b0;
      end

      if (take_end) begin
        cur_present <= 1'b0;
        next_started <= 1'b0;
        zero_valid <= 1'b0;
        drag_valid <= '0;
      end

      // READS
      if (read_next) begin
        row <= row + 4'd1;
        if (!group_started) begin
          group_started <= 1'b1;
        end
        if (last_row) begin
          group_started <= 1'b0;
          if (group == 4'd0) begin
            cur_zero_issued <= 1'b1;
          end
          if (more_groups) begin
            group <= following_group;
          end else begin
            cur_active <= 1'b0;
            slot_release <= 1'b1;
            release_slot <= cur_slot;
          end
        end
      end

      // CONTEXT PREPARATION
      // A look-ahead must not start on the edge that takes a truncated frame's
      // end, or it would read for the dropped macroblock after the frame's
      // fabric error flag has been taken.
      case (prepare_state)
        PREPARE_IDLE: begin
          if (cur_active && !context_main_done[cur_parity]) begin
            target <= cur_parity;
            predicting <= 1'b0;
            area_ready[cur_parity] <= '0;
            info_request <= 1'b1;
            prepare_state <= PREPARE_INFO;
          end else if (cur_present && cur_zero_issued && !cur_last_in_frame && !next_started
                       && context_left_known[cur_parity] && !take_end) begin
            target <= !cur_parity;
            predicting <= 1'b1;
            next_started <= 1'b1;
            context_x[!cur_parity] <= next_x;
            context_y[!cur_parity] <= next_y;
            context_first[!cur_parity] <= 1'b0;
            context_main_done[!cur_parity] <= 1'b0;
            context_left_known[!cur_parity] <= 1'b0;
            area_ready[!cur_parity] <= '0;
            info_request <= 1'b1;
            prepare_state <= PREPARE_INFO;
          end
        end

        PREPARE_INFO: begin
          if (info_valid) begin
            info_drag_valid <= info_drag;
            drag_raw_x <= info_drag_x;
            drag_raw_y <= info_drag_y;
            upper_raw_x <= info_upper_x;
            upper_raw_y <= info_upper_y;
            prepare_state <= PREPARE_BOUNDS;
          end
        end

        // centers keep every position of every group inside the picture and the vector range
        PREPARE_BOUNDS: begin
          if (target_x0 < 11'd256) begin
            x_low <= HALF_S - signed'({1'b0, target_x0});
          end else begin
            x_low <= 12'(CENTER_X_MIN);
          end
          x_high <= signed'({1'b0, width_mb, 4'd0}) - signed'({1'b0, target_x0}) - RIGHT_MARGIN;
          if (target_y0 < 11'd128) begin
            y_low <= 12'sd1 - signed'({1'b0, target_y0});
          end else begin
            y_low <= 12'(CENTER_Y_MIN);
          end
          y_high <= signed'({1'b0, padded_height}) - signed'({1'b0, target_y0}) - 12'sd17;
          prepare_state <= PREPARE_LIMITS;
        end

        PREPARE_LIMITS: begin
          if (x_high > 12'(CENTER_X_MAX)) begin
            x_high <= 12'(CENTER_X_MAX);
          end
          if (y_high > 12'(CENTER_Y_MAX)) begin
            y_high <= 12'(CENTER_Y_MAX);
          end
          prepare_state <= PREPARE_ZERO;
        end

        PREPARE_ZERO: begin
          context_zero_x[target] <= zero_clamped[8:0];
          prepare_state <= PREPARE_DRAG;
        end

        PREPARE_DRAG: begin
          context_drag_exists[target] <= info_drag_valid;
          context_drag_x[target] <= center_x[8:0];
          context_drag_y[target] <= center_y[7:0];
          context_drag_groups[target] <= info_drag_valid ? ~covered : 3'b000;
          prepare_state <= PREPARE_UPPER;
        end

        PREPARE_UPPER: begin
          context_upper_x[target] <= center_x[8:0];
          context_upper_y[target] <= center_y[7:0];
          context_upper_groups[target] <= context_y[target] != 7'd0 ? ~covered : 3'b000;
          prepare_state <= PREPARE_ZERO_WINDOW;
        end

        // ZERO AREA
        PREPARE_ZERO_WINDOW: begin
          window_first <= window_column;
          window_last <= window_column + 8'd3 > last_column ? last_column : window_column + 8'd3;
          window_line <= target_y0;
          prepare_state <= PREPARE_ZERO_PLAN;
        end

        PREPARE_ZERO_PLAN: begin
          request_area <= AREA_ZERO;
          request_parity <= target;
          request_tall <= 1'b0;
          request_line <= window_line;
          request_base_low <= 7'(ZERO_BASE >> 1);
          request_base_high <= 7'((ZERO_BASE + 8'd16) >> 1);
          if (zero_slide) begin
            request_first_column <= zero_high + 8'd1;
            request_last_column <= fetch_end;
            if (zero_new) begin
              zero_high <= fetch_end;
              if (fetch_end > zero_low + 8'd7) begin
                zero_low <= fetch_end - 8'd7;
              end
            end
          end else begin
            request_first_column <= window_first;
            request_last_column <= window_last;
            zero_valid <= 1'b1;
            zero_line <= window_line;
            zero_low <= window_first;
            zero_high <= window_last;
          end
          if (zero_slide && !zero_new) begin
            area_ready[target][AREA_ZERO] <= 1'b1;
            prepare_state <= PREPARE_DRAG_WINDOW;
          end else begin
            request_valid <= 1'b1;
            prepare_state <= PREPARE_ZERO_REQUEST;
          end
        end

        PREPARE_ZERO_REQUEST: begin
          if (request_ready) begin
            prepare_state <= PREPARE_DRAG_WINDOW;
          end
        end

        // DRAG AREA
        PREPARE_DRAG_WINDOW: begin
          window_first <= window_column;
          window_last <= window_column + 8'd3 > last_column ? last_column : window_column + 8'd3;
          window_line <= 11'(target_y0 + 11'(signed'(window_center_y)) - 11'd1);
          prepare_state <= PREPARE_DRAG_PLAN;
        end

        PREPARE_DRAG_PLAN: begin
          request_area <= AREA_DRAG;
          request_parity <= target;
          request_tall <= 1'b1;
          request_line <= window_line;
          request_base_low <= 7'((drag_copy ? DRAG_BASE + 8'd36 : DRAG_BASE) >> 1);
          request_base_high <= 7'((drag_copy ? DRAG_BASE + 8'd54 : DRAG_BASE + 8'd18) >> 1);
          context_drag_copy[target] <= drag_copy;
          context_drag_column[target] <= window_first;
          if (drag_slide[drag_copy]) begin
            request_first_column <= drag_high[drag_copy] + 8'd1;
            request_last_column <= fetch_end;
            if (drag_new[drag_copy] && context_drag_on[target]) begin
              drag_high[drag_copy] <= fetch_end;
              if (fetch_end > drag_low[drag_copy] + 8'd7) begin
                drag_low[drag_copy] <= fetch_end - 8'd7;
              end
            end
          end else begin
            request_first_column <= window_first;
            request_last_column <= window_last;
            if (context_drag_on[target]) begin
              drag_valid[drag_copy] <= 1'b1;
              drag_line[drag_copy] <= window_line;
              drag_low[drag_copy] <= window_first;
              drag_high[drag_copy] <= window_last;
            end
          end
          if (!context_drag_on[target] || (drag_slide[drag_copy] && !drag_new[drag_copy])) begin
            area_ready[target][AREA_DRAG] <= 1'b1;
            prepare_state <= PREPARE_UPPER_WINDOW;
          end else begin
            request_valid <= 1'b1;
            prepare_state <= PREPARE_DRAG_REQUEST;
          end
        end

        PREPARE_DRAG_REQUEST: begin
          if (request_ready) begin
            prepare_state <= PREPARE_UPPER_WINDOW;
          end
        end

        // UPPER AREA, into the copy of the context's parity
        PREPARE_UPPER_WINDOW: begin
          window_first <= window_column;
          window_last <= window_column + 8'd3 > last_column ? last_column : window_column + 8'd3;
          window_line <= 11'(target_y0 + 11'(signed'(window_center_y)) - 11'd1);
          prepare_state <= PREPARE_UPPER_PLAN;
        end

        PREPARE_UPPER_PLAN: begin
          request_area <= AREA_UPPER;
          request_parity <= target;
          request_tall <= 1'b1;
          request_line <= window_line;
          request_first_column <= window_first;
          request_last_column <= window_last;
          request_base_low <= 7'((target ? UPPER_BASE + 8'd18 : UPPER_BASE) >> 1);
          request_base_high <= 7'((target ? UPPER_BASE + 8'd18 : UPPER_BASE) >> 1);
          context_main_done[target] <= 1'b1;
          if (!context_upper_on[target]) begin
            area_ready[target][AREA_UPPER] <= 1'b1;
            prepare_state <= PREPARE_LEFT_WAIT;
          end else begin
            request_valid <= 1'b1;
            prepare_state <= PREPARE_UPPER_REQUEST;
          end
        end

        PREPARE_UPPER_REQUEST: begin
          if (request_ready) begin
            prepare_state <= PREPARE_LEFT_WAIT;
          end
        end

        // LEFT AREA, once the previous macroblock is decided
        PREPARE_LEFT_WAIT: begin
          if (context_first[target]) begin
            context_left_groups[target] <= 3'b000;
            context_left_known[target] <= 1'b1;
            area_ready[target][AREA_LEFT] <= 1'b1;
            prepare_state <= PREPARE_IDLE;
          end else if (left_valid) begin
            left_valid <= 1'b0;
            prepare_state <= PREPARE_LEFT;
          end
        end

        PREPARE_LEFT: begin
          context_left_x[target] <= center_x[8:0];
          context_left_y[target] <= center_y[7:0];
          context_left_groups[target] <= context_x[target] != 7'd0 ? ~covered : 3'b000;
          prepare_state <= PREPARE_LEFT_WINDOW;
        end

        PREPARE_LEFT_WINDOW: begin
          window_first <= window_column;
          window_last <= window_column + 8'd3 > last_column ? last_column : window_column + 8'd3;
          window_line <= 11'(target_y0 + 11'(signed'(window_center_y)) - 11'd1);
          prepare_state <= PREPARE_LEFT_PLAN;
        end

        PREPARE_LEFT_PLAN: begin
          request_area <= AREA_LEFT;
          request_parity <= target;
          request_tall <= 1'b1;
          request_line <= window_line;
          request_first_column <= window_first;
          request_last_column <= window_last;
          request_base_low <= 7'(LEFT_BASE >> 1);
          request_base_high <= 7'(LEFT_BASE >> 1);
          context_left_known[target] <= 1'b1;
          if (!context_left_on[target]) begin
            area_ready[target][AREA_LEFT] <= 1'b1;
            prepare_state <= PREPARE_IDLE;
          end else begin
            request_valid <= 1'b1;
            prepare_state <= PREPARE_LEFT_REQUEST;
          end
        end

        PREPARE_LEFT_REQUEST: begin
          if (request_ready) begin
            prepare_state <= PREPARE_IDLE;
          end
        end

        default: begin
          prepare_state <= PREPARE_IDLE;
        end
      endcase
    end
  end

  assign info_x = context_x[target];
  assign info_y = context_y[target];

  // BANK AND CURRENT-BLOCK COMMANDS
  logic [7:0]            group_vector_y;
  logic [8:0]            group_vector_x_held;
  logic [INDEX_BITS-1:0] group_zero_index;
  logic                  group_is_zero;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      read_address <= '0;
      cur_read <= 1'b0;
      cur_read_slot <= 1'b0;
      cur_read_row <= '0;
      cur_write_grant <= 1'b0;
      group_rotate <= '0;
      group_offset <= '0;
      group_vector_x_held <= '0;
      group_vector_y <= '0;
      group_zero_index <= '0;
      group_is_zero <= 1'b0;
      group_vector_x <= '0;
      group_zero <= 1'b0;
      group_last <= 1'b0;
      group_drag <= 1'b0;
      row_tag <= '0;
      row_zero_index <= '0;
    end else begin
      bank_write <= write_next;
      bank_read <= read_next;
      cur_read <= read_next;
      cur_write_grant <= cur_write_request && !read_next && !cur_write_grant;
      if (read_next) begin
        cur_read_slot <= cur_slot;
        cur_read_row <= row;
        if (group_started) begin
          for (int b = 0; b < 4; b++) begin
            read_address[b] <= read_address[b] + 8'd1;
          end
        end else begin
          read_address <= second_address;
          group_rotate <= second_rotate;
          group_offset <= second_offset;
          group_vector_x_held <= second_vector_x;
          group_vector_y <= second_vector_y;
          group_zero_index <= second_zero_index;
          group_is_zero <= second_group == 4'd0;
        end

        // held from the last read until the result is registered 11 edges later
        if (last_row) begin
          group_vector_x <= group_vector_x_held;
          row_tag <= group_vector_y;
          row_zero_index <= group_zero_index;
          group_zero <= group_is_zero;
          group_last <= !more_groups;
          group_drag <= context_drag_exists[cur_parity];
        end
      end
    end
  end

  // ROW PIPELINE TO THE SAD ARRAY
  // The banks sample two edges after the command (edge 0) and capture at the
  // third (edge 1).
  logic [3:0]      meta_valid;
  logic [3:0]      meta_first;
  logic [3:0]      meta_last;
  logic [3:0][1:0] meta_rotate;
  logic [3:0][2:0] meta_offset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      meta_valid <= '0;
      meta_first <= '0;
      meta_last <= '0;
      meta_rotate <= '0;
      meta_offset <= '0;
    end else begin
      meta_valid[0] <= read_next;
      meta_first[0] <= !group_started;
      meta_last[0] <= last_row;
      meta_rotate[0] <= group_started ? group_rotate : second_rotate;
      meta_offset[0] <= group_started ? group_offset : second_offset;
      for (int s = 1; s < 4; s++) begin
        meta_valid[s] <= meta_valid[s - 1];
        meta_first[s] <= meta_first[s - 1];
        meta_last[s] <= meta_last[s - 1];
        meta_rotate[s] <= meta_rotate[s - 1];
        meta_offset[s] <= meta_offset[s - 1];
      end
    end
  end

  assign row_valid = meta_valid[3];
  assign row_first = meta_first[3];
  assign row_last = meta_last[3];
  assign row_rotate = meta_rotate[3];
  assign row_offset = meta_offset[3];
  assign group_sampled = meta_valid[2] & meta_last[2];

  // CHECKS
  logic [4:0] rows_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rows_seen <= '0;
    end else if (row_valid) begin
      rows_seen <= row_first ? 5'd1 : rows_seen + 5'd1;
    end
  end

  // Checks wait for the reset, since registers may start at any value. The
  // flag only ever sets, so it needs no other branch.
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
      assert (!(cur_read && cur_write_grant))
        else $error("candidate_seq: current-block read and write granted together");
      assert (!(bank_read && bank_write))
        else $error("candidate_seq: bank read and write in one cycle");
      if (row_valid && row_last) begin
        assert (!row_first && rows_seen == 5'd15)
          else $error("candidate_seq: group reached the SAD array with %0d rows", rows_seen + 5'd1);
      end
      assert (!(request_valid && !cur_present))
        else $error("candidate_seq: area requested with no macroblock of a frame present");
      if (take_next) begin
        assert (item_mb_x == context_x[!cur_parity] && item_mb_y == context_y[!cur_parity])
          else $error("candidate_seq: macroblock (%0d,%0d) taken for (%0d,%0d)",
                      item_mb_x, item_mb_y, context_x[!cur_parity], context_y[!cur_parity]);
      end

      // every position of a group lies inside the picture's columns and padded lines
      if (read_next && !group_started) begin
        assert ({second_column, second_offset} + 11'(POSITIONS + 14) < {width_mb, 4'd0})
          else $error("candidate_seq: group columns leave the picture");
        assert (signed'({2'b0, context_y[cur_parity], 4'd0}) + 13'(signed'(second_vector_y)) >= 13'sd0
                && signed'({2'b0, context_y[cur_parity], 4'd0}) + 13'(signed'(second_vector_y)) + 13'sd15
                   < signed'({2'b0, padded_height}))
          else $error("candidate_seq: group lines leave the padded picture");
      end
    end
  end

endmodule
