// Register ring node, configuration and status registers, and their crossings to the core.
module ring_regs
  import hoarfrost_pkg::*;
(
  // The ring reset is also sampled by a synchronizer in the core domain to
  // pass on its state, and the ring's view of the core reset is also read as
  // STATUS bit 21 and by the refusal, which lint reports as mixed use.
  /* verilator lint_off SYNCASYNCNET */
  input  logic          ring_clock,
  input  logic          ring_reset_n,
  input  logic          core_clock,
  input  logic          core_reset_n,
  input  logic          core_running,            // ring domain: low from the core reset until two ring edges after both resets
  /* verilator lint_on SYNCASYNCNET */
  input  logic          cursor_reset_n,          // core reset, asserted at a clock edge
  input  logic          scan_en,

  // ring port
  input  logic          ring_in_valid,
  input  logic          ring_in_sop,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_sop,
  output logic [31:0]   ring_out_data,

  // core status
  input  core_status_t  core_status,

  // frame start snapshot, core domain
  input  logic          snapshot_request,        // held until the snapshot is taken
  output logic          snapshot_done,           // high from the snapshot until the request falls
  output frame_config_t snapshot_config,         // valid with snapshot_done

  // cursor shape writes, core domain
  output logic          shape_valid,
  output logic [7:0]    shape_address,
  output logic [15:0]   shape_data,
  input  logic          shape_taken
);

  localparam logic [31:0] ID_VALUE = 32'h48460001;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_FRAME_SIZE = 8'h01;
  localparam logic [7:0] ADDRESS_REF_BASE = 8'h02;
  localparam logic [7:0] ADDRESS_REF_STRIDE = 8'h03;
  localparam logic [7:0] ADDRESS_SEARCH = 8'h04;
  localparam logic [7:0] ADDRESS_CURSOR = 8'h05;
  localparam logic [7:0] ADDRESS_CURSOR_SHAPE = 8'h06;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h07;
  localparam logic [7:0] ADDRESS_OSD = 8'h08;      // OSD_A(i) at 0x08 + 2i, OSD_B(i) at 0x09 + 2i
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;

  // SYNCHRONIZERS
  logic snapshot_request_core;                   // core side of each handshake
  logic snapshot_acknowledge_ring;               // ring side
  logic shape_request_ring;
  logic shape_acknowledge_core;
  logic status_request_core;
  logic status_acknowledge_ring;

  logic snapshot_request_synced;                 // seen in the ring domain
  logic snapshot_acknowledge_synced;             // seen in the core domain
  logic shape_request_synced;
  logic shape_acknowledge_synced;
  logic status_request_synced;
  logic status_acknowledge_synced;
  logic shape_idle_core;                         // core side of the shape handshake holds nothing
  logic shape_idle_synced;                       // seen in the ring domain
  logic ring_running;                            // ring out of reset, seen in the core domain

  // Holding registers on the sending side, no reset
  frame_config_t snapshot_holding;               // ring domain
  logic [23:0]   shape_holding;                  // ring domain
  core_status_t  status_holding;                 // core domain

  sync_bit u_snapshot_request_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data(snapshot_request_core),
    .synced(snapshot_request_synced)
  );

  sync_bit u_snapshot_acknowledge_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data(snapshot_acknowledge_ring),
    .synced(snapshot_acknowledge_synced)
  );

  // No reset here: the core side of the shape handshake must change only at
  // clock edges, because it decides the cursor SRAM's write.
  sync_bit u_shape_request_sync (
    .clock(core_clock),
    .reset_n(1'b1),
    .data(shape_request_ring),
    .synced(shape_request_synced)
  );

  sync_bit u_shape_acknowledge_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data(shape_acknowledge_core),
    .synced(shape_acknowledge_synced)
  );

  // The ring half of the status handshake is reset with the core, so that
  // both halves leave reset together.
  sync_bit u_status_request_sync (
    .clock(ring_clock),
    .reset_n(core_running),
    .data(status_request_core),
    .synced(status_request_synced)
  );

  sync_bit u_status_acknowledge_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data(status_acknowledge_ring),
    .synced(status_acknowledge_synced)
  );

  // No reset here: the core's state keeps crossing through a ring reset, so a
  // write that the core holds reads as pending as soon as the ring leaves it.
  sync_bit u_shape_idle_sync (
    .clock(ring_clock),
    .reset_n(1'b1),
    .data(shape_idle_core),
    .synced(shape_idle_synced)
  );

  sync_bit u_ring_running_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data(ring_reset_n),
    .synced(ring_running)
  );

  // ==========================================================================
  // RING DOMAIN
  // ==========================================================================

  // RING NODE
  logic       packet_ours;                       // header for this node seen, data word next
  logic       packet_write;
  logic       packet_refused;                    // the refusal, kept once ring_out_data moves on
  logic       header_out;                        // ring_out_data holds our header and its refusal
  logic       refused;                           // the refusal of the packet in progress
  logic [7:0] packet_address;
  logic       header_ours;
  logic       header_refused;
  logic       data_ours;
  logic       register_write;
  logic       shape_pending;
  logic [31:0] read_value;

  // A shape write is refused at its header while the previous one is pending
  // or the core is in reset, and the sender repeats it. core_running falls
  // at any time, so the refused bit of ring_out_data is the one decision: the
  // data word and STATUS bit 20 follow that register, never the inputs again.
  assign header_ours = ring_in_valid & ring_in_sop & (ring_in_data[31:28] == RING_NODE);
  assign header_refused = header_ours & ring_in_data[27] & (ring_in_data[7:0] == ADDRESS_CURSOR_SHAPE)
                          & (shape_pending | !core_running);
  assign data_ours = ring_in_valid & !ring_in_sop & packet_ours;
  assign register_write = data_ours & packet_write;
  assign refused = header_out ? ring_out_data[25] : packet_refused;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      packet_ours <= 1'b0;
      packet_write <= 1'b0;
      packet_refused <= 1'b0;
      packet_address <= 8'd0;
      header_out <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      if (ring_in_valid) begin
        packet_ours <= header_ours;
      end
      if (header_ours) begin
        packet_write <= ring_in_data[27];
        packet_address <= ring_in_data[7:0];
      end
      if (header_out) begin
        packet_refused <= ring_out_data[25];
      end
      header_out <= header_ours;
      ring_out_valid <= ring_in_valid;
      ring_out_sop <= ring_in_sop;
      if (header_ours) begin
        ring_out_data <= {ring_in_data[31:27], 1'b1, header_refused, ring_in_data[24:0]};
      end else if (data_ours && !packet_write) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // One clock gate per register word, opened by a write to it. The gates are
  // also open in reset, so that the defaults load even where the reset was
  // never seen to fall, as in a simulation that starts with it low.
  frame_config_t registers;
  logic [12:0]   word_write;
  logic [12:0]   word_clock;

  always_comb begin
    word_write = '0;
    word_write[0] = register_write & (packet_address == ADDRESS_FRAME_SIZE);
    word_write[1] = register_write & (packet_address == ADDRESS_REF_BASE);
    word_write[2] = register_write & (packet_address == ADDRESS_REF_STRIDE);
    word_write[3] = register_write & (packet_address == ADDRESS_SEARCH);
    word_write[4] = register_write & (packet_address == ADDRESS_CURSOR);
    for (int i = 0; i < 8; i++) begin
      word_write[5 + i] = register_write & (packet_address == ADDRESS_OSD + 8'(i));
    end
  end

  for (genvar w = 0; w < 13; w++) begin : g_word_gate
    clock_gate u_gate (
      .clock(ring_clock),
      .enable(word_write[w] | !ring_reset_n),
      .test_enable(scan_en),
      .gated_clock(word_clock[w])
    );
  end

  logic [6:0]  width_mb;
  logic [10:0] height;
  logic [27:0] ref_base;
  logic [11:0] ref_stride;
  logic [3:0]  lambda;
  logic [15:0] intra_bias;
  logic [10:0] cursor_x;
  logic [10:0] cursor_y;
  logic        cursor_enable;

  always_ff @(posedge word_clock[0] or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      width_mb <= CONFIG_DEFAULT.width_mb;
      height <= CONFIG_DEFAULT.height;
    end else begin
      width_mb <= ring_in_data[10:4];
      height <= ring_in_data[26:16];
    end
  end

  always_ff @(posedge word_clock[1] or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ref_base <= CONFIG_DEFAULT.ref_base;
    end else begin
      ref_base <= ring_in_data[31:4];
    end
  end

  always_ff @(posedge word_clock[2] or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ref_stride <= CONFIG_DEFAULT.ref_stride;
    end else begin
      ref_stride <= ring_in_data[15:4];
    end
  end

  always_ff @(posedge word_clock[3] or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      lambda <= CONFIG_DEFAULT.lambda;
      intra_bias <= CONFIG_DEFAULT.intra_bias;
    end else begin
      lambda <= ring_in_data[3:0];
      intra_bias <= ring_in_data[31:16];
    end
  end

  always_ff @(posedge word_clock[4] or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      cursor_x <= CONFIG_DEFAULT.cursor_x;
      cursor_y <= CONFIG_DEFAULT.cursor_y;
      cursor_enable <= CONFIG_DEFAULT.cursor_enable;
    end else begin
      cursor_x <= ring_in_data[10:0];
      cursor_y <= ring_in_data[26:16];
      cursor_enable <= ring_in_data[31];
    end
  end

  assign registers.width_mb = width_mb;
  assign registers.height = height;
  assign registers.ref_base = ref_base;
  assign registers.ref_stride = ref_stride;
  assign registers.lambda = lambda;
  assign registers.intra_bias = intra_bias;
  assign registers.cursor_x = cursor_x;
  assign registers.cursor_y = cursor_y;
  assign registers.cursor_enable = cursor_enable;

  for (genvar i = 0; i < 4; i++) begin : g_osd
    logic [10:0] x0;
    logic [10:0] y0;
    logic        enable;
    logic [10:0] x1;
    logic [10:0] y1;

    always_ff @(posedge word_clock[5 + 2 * i] or negedge ring_reset_n) begin
      if (!ring_reset_n) begin
        x0 <= CONFIG_DEFAULT.osd[i].x0;
        y0 <= CONFIG_DEFAULT.osd[i].y0;
        enable <= CONFIG_DEFAULT.osd[i].enable;
      end else begin
        x0 <= ring_in_data[10:0];
        y0 <= ring_in_data[26:16];
        enable <= ring_in_data[31];
      end
    end

    always_ff @(posedge word_clock[6 + 2 * i] or negedge ring_reset_n) begin
      if (!ring_reset_n) begin
        x1 <= CONFIG_DEFAULT.osd[i].x1;
        y1 <= CONFIG_DEFAULT.osd[i].y1;
      end else begin
        x1 <= ring_in_data[10:0];
        y1 <= ring_in_data[26:16];
      end
    end

    assign registers.osd[i].x0 = x0;
    assign registers.osd[i].y0 = y0;
    assign registers.osd[i].x1 = x1;
    assign registers.osd[i].y1 = y1;
    assign registers.osd[i].enable = enable;
  end

  // CONTROL
  logic hold;                                    // frame starts repeat the last set

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      hold <= 1'b0;
    end else if (register_write && packet_address == ADDRESS_CONTROL) begin
      hold <= ring_in_data[0];
    end
  end

  // STATUS
  core_status_t status_copy;                     // last status that crossed from the core
  logic         shape_overrun;

  // A write stays pending until the core side is idle again, so a ring reset
  // cannot let a second write overtake one that the core still holds.
  assign shape_pending = shape_request_ring | shape_acknowledge_synced | !shape_idle_synced;

  // REGISTER READ
  always_comb begin
    read_value = 32'd0;
    case (packet_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_FRAME_SIZE: begin
        read_value[10:4] = registers.width_mb;
        read_value[26:16] = registers.height;
      end
      ADDRESS_REF_BASE: begin
        read_value[31:4] = registers.ref_base;
      end
      ADDRESS_REF_STRIDE: begin
        read_value[15:4] = registers.ref_stride;
      end
      ADDRESS_SEARCH: begin
        read_value[3:0] = registers.lambda;
        read_value[31:16] = registers.intra_bias;
      end
      ADDRESS_CURSOR: begin
        read_value[10:0] = registers.cursor_x;
        read_value[26:16] = registers.cursor_y;
        read_value[31] = registers.cursor_enable;
      end
      ADDRESS_CONTROL: begin
        read_value[0] = hold;
      end
      ADDRESS_STATUS: begin
        read_value[18:0] = status_copy;
        read_value[19] = shape_pending;
        read_value[20] = shape_overrun;
        read_value[21] = !core_running;
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          if (packet_address == ADDRESS_OSD + 8'(2 * i)) begin
            read_value[10:0] = registers.osd[i].x0;
            read_value[26:16] = registers.osd[i].y0;
            read_value[31] = registers.osd[i].enable;
          end
          if (packet_address == ADDRESS_OSD + 8'(2 * i + 1)) begin
            read_value[10:0] = registers.osd[i].x1;
            read_value[26:16] = registers.osd[i].y1;
          end
        end
      end
    endcase
  end

  // SNAPSHOT, RING SIDE
  // The holding registers load when the request is first seen and have no
  // reset, so a ring reset after the acknowledge leaves the core a whole set.
  logic          snapshot_load;
  logic          snapshot_loaded;                // a set was loaded since the ring reset
  logic          snapshot_clock;

  assign snapshot_load = snapshot_request_synced & !snapshot_acknowledge_ring & !(hold & snapshot_loaded);

  clock_gate u_snapshot_gate (
    .clock(ring_clock),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clock(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_holding <= registers;
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      snapshot_acknowledge_ring <= 1'b0;
      snapshot_loaded <= 1'b0;
    end else begin
      snapshot_acknowledge_ring <= snapshot_request_synced;
      if (snapshot_load) begin
        snapshot_loaded <= 1'b1;
      end
    end
  end

  // CURSOR SHAPE, RING SIDE
  logic        shape_load;
  logic        shape_clock;

  assign shape_load = register_write & (packet_address == ADDRESS_CURSOR_SHAPE) & !refused;

  clock_gate u_shape_gate (
    .clock(ring_clock),
    .enable(shape_load),
    .test_enable(scan_en),
    .gated_clock(shape_clock)
  );

  always_ff @(posedge shape_clock) begin
    shape_holding <= ring_in_data[23:0];
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shape_request_ring <= 1'b0;
      shape_overrun <= 1'b0;
    end else begin
      if (shape_load) begin
        shape_request_ring <= 1'b1;
      end else if (shape_acknowledge_synced) begin
        shape_request_ring <= 1'b0;
      end
      if (header_out && ring_out_data[25]) begin
        shape_overrun <= 1'b1;
      end
    end
  end

  // STATUS, RING SIDE
  // Reset while the core is in reset as the ring sees it, so the counts read
  // 0 and no transfer is taken until the core has reloaded its holding
  // register.
  logic         status_load;

  assign status_load = status_request_synced & !status_acknowledge_ring;

  always_ff @(posedge ring_clock or negedge core_running) begin
    if (!core_running) begin
      status_acknowledge_ring <= 1'b0;
      status_copy <= '0;
    end else begin
      status_acknowledge_ring <= status_request_synced;
      if (status_load) begin
        status_copy <= status_holding;
      end
    end
  end

  // ==========================================================================
  // CORE DOMAIN
  // ==========================================================================

  // SNAPSHOT, CORE SIDE
  // A ring found in reset gives the defaults at once. A ring reset during the
  // request drops it, and the request is made again once the acknowledge is
  // low, which then gives the defaults too. The set received stays offered
  // until the core takes it, since the core may start the frame long after the
  // acceptance; the holding registers cannot move before the next request.
  typedef enum logic [2:0] {
    SNAPSHOT_IDLE,
    SNAPSHOT_REQUEST,
    SNAPSHOT_HELD,
    SNAPSHOT_DEFAULTS,
    SNAPSHOT_RELEASE
  } snapshot_state_t;

  snapshot_state_t snapshot_state;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      snapshot_state <= SNAPSHOT_IDLE;
      snapshot_request_core <= 1'b0;
    end else begin
      case (snapshot_state)
        SNAPSHOT_IDLE: begin
          if (snapshot_request && !ring_running) begin
            snapshot_state <= SNAPSHOT_DEFAULTS;
          end else if (snapshot_request && !snapshot_acknowledge_synced) begin
            snapshot_state <= SNAPSHOT_REQUEST;
            snapshot_request_core <= 1'b1;
          end
        end
        SNAPSHOT_REQUEST: begin
          if (snapshot_acknowledge_synced) begin
            snapshot_state <= SNAPSHOT_HELD;
            snapshot_request_core <= 1'b0;
          end else if (!ring_running) begin
            snapshot_state <= SNAPSHOT_RELEASE;
            snapshot_request_core <= 1'b0;
          end
        end
        SNAPSHOT_HELD, SNAPSHOT_DEFAULTS: begin
          if (!snapshot_request) begin
            snapshot_state <= SNAPSHOT_RELEASE;
          end
        end
        default: begin
          if (!snapshot_acknowledge_synced) begin
            snapshot_state <= SNAPSHOT_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    snapshot_done = 1'b0;
    snapshot_config = CONFIG_DEFAULT;
    if (snapshot_state == SNAPSHOT_DEFAULTS) begin
      snapshot_done = 1'b1;
    end
    if (snapshot_state == SNAPSHOT_HELD) begin
      snapshot_done = 1'b1;
      snapshot_config = snapshot_holding;
    end
  end

  // CURSOR SHAPE, CORE SIDE
  // The core copies a write when it first sees the request, writes u_cursor
  // from the copy, and acknowledges once the write is in u_cursor's pin
  // registers, which always complete it. It is idle again when the request
  // has fallen. On the synchronous reset of the cursor SRAM's access logic,
  // so that shape_valid changes only at clock edges. A core reset drops a
  // copy not yet written, and the request, still high, brings it again.
  logic [23:0] shape_copy;
  logic        shape_copy_load;

  assign shape_copy_load = shape_request_synced & shape_idle_core;
  assign shape_address = shape_copy[23:16];
  assign shape_data = shape_copy[15:0];

  always_ff @(posedge core_clock) begin
    if (shape_copy_load) begin
      shape_copy <= shape_holding;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!cursor_reset_n) begin
      shape_valid <= 1'b0;
      shape_acknowledge_core <= 1'b0;
      shape_idle_core <= 1'b1;
    end else if (shape_copy_load) begin
      shape_valid <= 1'b1;
      shape_idle_core <= 1'b0;
    end else if (shape_taken) begin
      shape_valid <= 1'b0;
      shape_acknowledge_core <= 1'b1;
    end else if (shape_acknowledge_core && !shape_request_synced) begin
      shape_acknowledge_core <= 1'b0;
      shape_idle_core <= 1'b1;
    end
  end

  // STATUS, CORE SIDE
  logic         status_start;
  logic         status_clock;

  assign status_start = !status_request_core & !status_acknowledge_synced;

  clock_gate u_status_gate (
    .clock(core_clock),
    .enable(status_start),
    .test_enable(scan_en),
    .gated_clock(status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_holding <= core_status;
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request_core <= 1'b0;
    end else if (status_start) begin
      status_request_core <= 1'b1;
    end else if (status_acknowledge_synced) begin
      status_request_core <= 1'b0;
    end
  end

  // CHECKS
  // Neither holding register may move while the other side can sample it.
  // Checks wait for the reset, since registers may start at any value.
  frame_config_t snapshot_previous;
  logic          snapshot_transfer_previous;
  core_status_t  status_previous;
  logic          status_transfer_previous;
  core_status_t  status_ring_previous;           // status_holding at the last ring edge
  logic          status_load_previous;
  logic          ring_reset_applied;
  logic          core_running_reset_applied;
  logic          core_reset_applied;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_reset_applied <= 1'b1;
    end else begin
      ring_reset_applied <= ring_reset_applied;
    end
  end

  always_ff @(posedge ring_clock) begin
    snapshot_previous <= snapshot_holding;
    snapshot_transfer_previous <= snapshot_acknowledge_ring;
    if (ring_reset_n && ring_reset_applied && snapshot_transfer_previous && snapshot_acknowledge_ring) begin
      assert (snapshot_holding == snapshot_previous)
        else $error("ring_regs: snapshot holding registers changed during a transfer");
    end
  end

  // The ring takes the status holding register only while it stands still
  // from the ring edge before the load to the ring edge after it.
  always_ff @(posedge ring_clock or negedge core_running) begin
    if (!core_running) begin
      core_running_reset_applied <= 1'b1;
    end else begin
      core_running_reset_applied <= core_running_reset_applied;
    end
  end

  always_ff @(posedge ring_clock) begin
    status_ring_previous <= status_holding;
    status_load_previous <= status_load;
    if (core_running && core_running_reset_applied && status_load) begin
      assert (status_holding == status_ring_previous)
        else $error("ring_regs: status holding register changed in the ring cycle before a status load");
    end
    if (core_running && core_running_reset_applied && status_load_previous) begin
      assert (status_holding == status_ring_previous)
        else $error("ring_regs: status holding register changed in the ring cycle after a status load");
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset_applied <= 1'b1;
    end else begin
      core_reset_applied <= core_reset_applied;
    end
  end

  always_ff @(posedge core_clock) begin
    status_previous <= status_holding;
    status_transfer_previous <= status_request_core;
    if (core_reset_n && core_reset_applied && status_transfer_previous && status_request_core) begin
      assert (status_holding == status_previous)
        else $error("ring_regs: status holding register changed during a transfer");
    end
  end

endmodule
