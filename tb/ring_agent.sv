`timescale 1ns/1ps

module ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_sop,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sop,
  input  logic [31:0] ring_out_data
);

  import hoarfrost_tb_pkg::*;

  localparam logic [3:0] OWN_NODE = 4'h3;
  localparam logic [3:0] OTHER_NODE = 4'h5;
  localparam logic [7:0] CURSOR_SHAPE = 8'h06;
  localparam int SERVED_BIT = 26;
  localparam int REFUSED_BIT = 25;
  localparam int RETURN_TIMEOUT = 64;           // ring_clk cycles
  localparam int SEND_LIMIT = 64;               // sends of one shape write before the run fails

  // What the refused bit of an own header must be on return.
  typedef enum int {
    NEVER_REFUSED,
    MUST_BE_REFUSED,
    RESEND_REFUSED                              // either, and the packet goes again when refused
  } refusal_t;

  typedef struct {
    bit              sop;
    logic [31:0]     data;
    logic [31:0]     mask;                      // bits compared on return
    longint unsigned due;                       // edge at which the word must come out
    bit              capture;                   // read data to hand back
    bit              own_header;
    refusal_t        refusal;
    int unsigned     packet;                    // index in the access or burst
    bit              shape;                     // header of a shape write
    logic [31:0]     value;                     // its data
  } ring_word_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] value;
    refusal_t    refusal;
  } ring_packet_t;

  ring_word_t      outstanding[$];
  longint unsigned edge_count;
  int unsigned     edges_since_release;
  int unsigned     reset_generation;
  int unsigned     access_generation;
  int unsigned     accesses;
  longint unsigned words_returned;
  longint unsigned headers_sent;                // own packets whose first word went onto ring_in
  logic [31:0]     captured;
  logic [31:0]     read_words[$];               // read data of the current access, in order
  ring_packet_t    burst_packets[$];            // queued for the next burst
  int unsigned     refused_packets[$];          // resend candidates seen refused, by index
  longint unsigned shape_resends;
  longint unsigned refusals_seen;
  int unsigned     most_sends;                  // of one packet
  bit              reset_seen;

  // SENDER RULE
  // A refused shape write is owed until it is sent again and accepted, and no
  // other shape write may go before that. A shape write also waits until the
  // refused bit of the one before it has come back, since only then does the
  // sender know whether it owes a repeat.
  bit              shape_unresolved;            // a shape header is out and its refused bit not back
  bit              owed_valid;
  logic [31:0]     owed_value;
  longint unsigned deferred_packets;            // packets sent between a refusal and its repeat
  bit              last_header_refused;         // refused bit of the last own header returned

  // REFUSED BIT ON ARRIVAL
  longint unsigned own_headers;
  longint unsigned own_typed_headers[2];        // own reads and writes sent
  longint unsigned own_arrived_refused[2];      // own headers sent with bit 25 set, reads and writes
  longint unsigned other_arrived_refused;       // other nodes' headers sent with bit 25 set

  initial begin
    edge_count = 0;
    edges_since_release = 0;
    reset_generation = 0;
    access_generation = 0;
    accesses = 0;
    words_returned = 0;
    headers_sent = 0;
    captured = '0;
    shape_resends = 0;
    refusals_seen = 0;
    most_sends = 0;
    reset_seen = 1'b0;
    shape_unresolved = 1'b0;
    owed_valid = 1'b0;
    owed_value = '0;
    deferred_packets = 0;
    last_header_refused = 1'b0;
    own_headers = 0;
    own_typed_headers = '{0, 0};
    own_arrived_refused = '{0, 0};
    other_arrived_refused = 0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
  end

  // EDGE BOOKKEEPING
  always @(posedge ring_clk)
    edge_count <= edge_count + 1;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;
  end

  // A ring reset loses every word in the node. A shape write whose refused bit
  // was lost counts as accepted; one owed stays owed.
  always @(negedge ring_rst_n) begin
    reset_generation++;
    outstanding.delete();
    refused_packets.delete();
    shape_unresolved = 1'b0;
  end

  // DRIVER
  // Words change at falling edges, because in Verilator a waiting process's
  // nonblocking writes land before the clocked logic of the same edge runs.

  // Waits for the falling edge after which a driven word is sampled at an
  // accepting edge, which right after a release is the third rising edge,
  // and tells whether this access follows a release.
  task automatic wait_accepting(output bit fresh);
    fresh = 1'b0;
    forever begin
      @(posedge ring_clk);
      if (!ring_rst_n || edges_since_release < 2)
        fresh = 1'b1;
      if (ring_rst_n && edges_since_release >= 1)
        break;
    end
    @(negedge ring_clk);
  endtask

  // Once a ring reset has cut the access, the rest of it is not sent.
  task automatic drive_word(bit sop, logic [31:0] data, logic [31:0] returned, logic [31:0] mask, bit capture,
                            bit own_header = 1'b0, refusal_t refusal = NEVER_REFUSED, int unsigned packet = 0,
                            bit shape = 1'b0, logic [31:0] value = '0);
    if (ring_rst_n && reset_generation == access_generation) begin
      ring_in_valid = 1'b1;
      ring_in_sop = sop;
      ring_in_data = data;
      outstanding.push_back('{sop, returned, mask, edge_count + 1, capture, own_header, refusal, packet, shape, value});
    end else begin
      ring_in_valid = 1'b0;
    end
    @(negedge ring_clk);
  endtask

  function automatic bit is_shape_write(ring_packet_t packet);
    return packet.write && packet.address == CURSOR_SHAPE;
  endfunction

  // Every shape write that the agent sends passes here.
  function automatic void check_sender_rule(ring_packet_t packet);
    if (shape_unresolved)
      fail($sformatf("sender rule: shape write %08h sent before the refused bit of the one before it came back",
                     packet.value));
    if (owed_valid && packet.value != owed_value)
      fail($sformatf("sender rule: shape write %08h sent while the refused write %08h is not yet repeated",
                     packet.value, owed_value));
  endfunction

  // An own packet, header and data. The node writes the refused bit, so it is
  // compared on its own: the first own read and write and every second one
  // after them arrive with it set, and leave with the node's decision. The
  // served bit arrives at random.
  task automatic drive_packet(ring_packet_t packet, int unsigned index, bit gap);
    logic [31:0] header;
    logic [31:0] payload;
    logic [31:0] returned;
    bit          sending;
    bit          arrived_refused;

    sending = ring_rst_n && reset_generation == access_generation;
    arrived_refused = own_typed_headers[packet.write] % 2 == 0;
    header = {OWN_NODE, packet.write, 1'($urandom_range(1)), arrived_refused, 17'($urandom()), packet.address};
    payload = packet.write ? packet.value : $urandom();
    returned = (header & ~(32'd1 << REFUSED_BIT)) | (32'd1 << SERVED_BIT)
               | (32'(packet.refusal == MUST_BE_REFUSED) << REFUSED_BIT);
    if (sending) begin
      headers_sent++;
      own_headers++;
      own_typed_headers[packet.write]++;
      if (arrived_refused)
        own_arrived_refused[packet.write]++;
      if (is_shape_write(packet)) begin
        check_sender_rule(packet);
        shape_unresolved = 1'b1;
      end
    end
    drive_word(1'b1, header, returned, ~(32'd1 << REFUSED_BIT), 1'b0, 1'b1, packet.refusal, index,
               is_shape_write(packet), packet.value);
    if (gap)
      random_idle();
    drive_word(1'b0, payload, payload, packet.write ? '1 : '0, !packet.write);
  endtask

  function automatic refusal_t write_refusal(logic [7:0] address, bit refused);
    if (refused)
      return MUST_BE_REFUSED;
    return address == CURSOR_SHAPE ? RESEND_REFUSED : NEVER_REFUSED;
  endfunction

  task automatic idle_cycles(int unsigned count);
    repeat (count) begin
      ring_in_valid = 1'b0;
      ring_in_sop = 1'($urandom_range(1));
      ring_in_data = $urandom();
      @(negedge ring_clk);
    end
  endtask

  task automatic random_idle();
    if ($urandom_range(3) == 0)
      idle_cycles($urandom_range(1, 2));
  endtask

  // One register access. A shape write that comes back refused goes again,
  // unless the script expects the refusal.
  task automatic access(bit write, logic [7:0] address, logic [31:0] value, bit refused,
                        output logic [31:0] read_value, output bit delivered);
    ring_packet_t packet;
    bit           again;
    int unsigned  sends;

    packet = '{write, address, value, write ? write_refusal(address, refused) : NEVER_REFUSED};
    sends = 0;
    do begin
      send_once(packet, read_value, delivered, again);
      sends++;
      if (sends > most_sends)
        most_sends = sends;
      if (again && sends == SEND_LIMIT) begin
        fail($sformatf("write of %08h to register %02h refused %0d times", value, address, sends));
        again = 1'b0;
      end
      if (again)
        shape_resends++;
    end while (again);
  endtask

  // An access starts at an accepting edge, and a ring reset after that cuts it.
  task automatic start_access(output bit fresh, output int unsigned generation);
    wait_accepting(fresh);
    generation = reset_generation;
    access_generation = generation;
    read_words.delete();
    refused_packets.delete();
  endtask

  // Every second packet has one for another node first, back to back, which
  // must come back untouched. Right after a release the packet goes alone
  // and starts at the first accepting edge.
  task automatic send_once(ring_packet_t packet, output logic [31:0] read_value, output bit delivered,
                           output bit refused);
    bit          fresh;
    int unsigned generation;
    logic [31:0] header;
    logic [31:0] payload;

    start_access(fresh, generation);

    accesses++;
    if (!fresh && accesses % 2 == 0) begin
      header = {OTHER_NODE, 1'($urandom_range(1)), 1'(accesses % 4 == 0), 1'(accesses % 8 < 4), 17'($urandom()),
                8'($urandom())};
      payload = $urandom();
      if (header[REFUSED_BIT])
        other_arrived_refused++;
      drive_word(1'b1, header, header, '1, 1'b0);
      random_idle();
      drive_word(1'b0, payload, payload, '1, 1'b0);
    end

    drive_packet(packet, 0, !fresh);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;

    await_return(generation, packet.address);
    delivered = (reset_generation == generation);
    refused = delivered && refused_packets.size() != 0;
    read_value = captured;
  endtask

  // An access that starts at once: the caller is at a falling edge with the
  // ring out of reset and nothing outstanding, and the header is sampled at
  // the next rising edge, the data word at the one after. Whether the write
  // must come back refused is given; it is not sent again.
  task automatic access_now(bit write, logic [7:0] address, logic [31:0] value, refusal_t refusal,
                            output logic [31:0] read_value, output bit delivered, output bit refused);
    ring_packet_t packet;
    int unsigned  generation;

    if (outstanding.size() != 0 || !ring_rst_n)
      fail("timed ring access started with words outstanding or the ring in reset");
    generation = reset_generation;
    access_generation = generation;
    read_words.delete();
    refused_packets.delete();
    packet = '{write, address, value, refusal};
    accesses++;
    drive_packet(packet, 0, 1'b0);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    await_return(generation, address);
    delivered = (reset_generation == generation);
    refused = delivered && last_header_refused;
    read_value = captured;
  endtask

  // BURST
  // The queued packets go out back to back, with no idle word and no other
  // node's packet between them, so each data word reaches the node two
  // ring_clk cycles after the one before.
  task automatic queue_packet(bit write, logic [7:0] address, logic [31:0] value, bit refused);
    burst_packets.push_back('{write, address, value, write ? write_refusal(address, refused) : NEVER_REFUSED});
  endtask

  // With resend set, a shape write that comes back refused is owed: the
  // packets that are not shape writes and wait before the next shape write go
  // first, then the repeat, and the next shape write only once the repeat is
  // accepted. So the repeat goes behind other packets but always before any
  // later shape write, and shape writes are accepted in the order queued.
  // Without resend the refused bit of each packet must be what the script says.
  task automatic burst(bit resend, output bit delivered);
    bit          fresh;
    int unsigned generation;
    int unsigned waiting[$];
    int unsigned sends[$];
    int unsigned index;
    int          owed;                          // index of the refused shape write, or -1
    logic [7:0]  last_address;

    start_access(fresh, generation);
    last_address = 8'd0;
    owed = -1;
    foreach (burst_packets[i]) begin
      if (!resend && burst_packets[i].refusal == RESEND_REFUSED)
        burst_packets[i].refusal = NEVER_REFUSED;
      waiting.push_back(i);
      sends.push_back(0);
    end

    while ((waiting.size() != 0 || owed >= 0 || outstanding.size() != 0) && reset_generation == generation) begin
      while (refused_packets.size() != 0) begin
        index = refused_packets.pop_front();
        if (sends[index] == SEND_LIMIT) begin
          fail($sformatf("write of %08h to register %02h refused %0d times in a burst",
                         burst_packets[index].value, burst_packets[index].address, sends[index]));
        end else begin
          owed = index;
          shape_resends++;
        end
      end
      index = waiting.size() != 0 ? waiting[0] : 0;
      if (waiting.size() != 0 && !is_shape_write(burst_packets[index])) begin
        if (owed >= 0)
          deferred_packets++;
        void'(waiting.pop_front());
      end else if (!shape_unresolved && owed >= 0) begin
        index = owed;
        owed = -1;
      end else if (!shape_unresolved && waiting.size() != 0) begin
        void'(waiting.pop_front());
      end else begin
        ring_in_valid = 1'b0;
        ring_in_sop = 1'b0;
        @(negedge ring_clk);
        continue;
      end
      drive_packet(burst_packets[index], index, 1'b0);
      sends[index]++;
      if (sends[index] > most_sends)
        most_sends = sends[index];
      last_address = burst_packets[index].address;
    end
    burst_packets.delete();
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;

    await_return(generation, last_address);
    delivered = (reset_generation == generation);
  endtask

  task automatic await_return(int unsigned generation, logic [7:0] address);
    int unsigned waited;

    waited = 0;
    while (outstanding.size() != 0 && reset_generation == generation) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RETURN_TIMEOUT) begin
        fail($sformatf("ring packet for register %02h did not return within %0d ring cycles", address, RETURN_TIMEOUT));
        outstanding.delete();
      end
    end
  endtask

  // MONITOR
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      reset_seen <= 1'b1;

    if (ring_rst_n && reset_seen) begin
      if (ring_out_valid) begin
        if (outstanding.size() == 0) begin
          fail($sformatf("ring_out word %08h (sop %0b) with no word outstanding", ring_out_data, ring_out_sop));
        end else begin
          ring_word_t head;
          head = outstanding.pop_front();
          words_returned++;
          if (head.due != edge_count)
            fail($sformatf("ring word %08h came out %0d edges after it went in, not one",
                           ring_out_data, 64'(edge_count) - head.due + 1));
          if (ring_out_sop !== head.sop)
            fail($sformatf("ring word %08h returned with sop %0b, sent with %0b", ring_out_data, ring_out_sop, head.sop));
          if (((ring_out_data ^ head.data) & head.mask) != 0)
            fail($sformatf("ring word returned as %08h, expected %08h", ring_out_data, head.data));
          if (head.own_header) begin
            if (ring_out_data[REFUSED_BIT] === 1'b1)
              refusals_seen++;
            last_header_refused = ring_out_data[REFUSED_BIT] === 1'b1;
            if (head.shape) begin
              shape_unresolved = 1'b0;
              if (ring_out_data[REFUSED_BIT] === 1'b1) begin
                owed_valid = 1'b1;
                owed_value = head.value;
              end else if (owed_valid && owed_value == head.value) begin
                owed_valid = 1'b0;
              end
            end
            if (head.refusal == RESEND_REFUSED) begin
              if (ring_out_data[REFUSED_BIT] === 1'b1)
                refused_packets.push_back(head.packet);
              else if (ring_out_data[REFUSED_BIT] !== 1'b0)
                fail($sformatf("ring header %08h returned with the refused bit unknown", ring_out_data));
            end else if (ring_out_data[REFUSED_BIT] !== head.data[REFUSED_BIT]) begin
              fail($sformatf("ring header %08h for register %02h returned with the refused bit %b, expected %0b",
                             ring_out_data, ring_out_data[7:0], ring_out_data[REFUSED_BIT], head.data[REFUSED_BIT]));
            end
          end
          if (head.capture) begin
            captured = ring_out_data;
            read_words.push_back(ring_out_data);
          end
        end
      end else if (outstanding.size() != 0 && outstanding[0].due == edge_count) begin
        fail($sformatf("ring word %08h missing on ring_out one cycle after it went in", outstanding[0].data));
        void'(outstanding.pop_front());
      end
    end
  end

endmodule
