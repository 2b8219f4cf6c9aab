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

  // A ring reset loses every word in the node.
  always @(negedge ring_rst_n) begin
    reset_generation++;
    outstanding.delete();
    refused_packets.delete();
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
                            bit own_header = 1'b0, refusal_t refusal = NEVER_REFUSED, int unsigned packet = 0);
    if (ring_rst_n && reset_generation == access_generation) begin
      ring_in_valid = 1'b1;
      ring_in_sop = sop;
      ring_in_data = data;
      outstanding.push_back('{sop, returned, mask, edge_count + 1, capture, own_header, refusal, packet});
    end else begin
      ring_in_valid = 1'b0;
    end
    @(negedge ring_clk);
  endtask

  // An own packet, header and data. The node writes the refused bit, so it is
  // compared on its own.
  task automatic drive_packet(ring_packet_t packet, int unsigned index, bit gap);
    logic [31:0] header;
    logic [31:0] payload;
    logic [31:0] returned;

    header = {OWN_NODE, packet.write, 1'b0, 1'b0, 17'($urandom()), packet.address};
    payload = packet.write ? packet.value : $urandom();
    returned = header | (32'd1 << SERVED_BIT) | (32'(packet.refusal == MUST_BE_REFUSED) << REFUSED_BIT);
    if (ring_rst_n && reset_generation == access_generation)
      headers_sent++;
    drive_word(1'b1, header, returned, ~(32'd1 << REFUSED_BIT), 1'b0, 1'b1, packet.refusal, index);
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
      header = {OTHER_NODE, 1'($urandom_range(1)), 1'(accesses % 4 == 0), 18'($urandom()), 8'($urandom())};
      payload = $urandom();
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

  // BURST
  // The queued packets go out back to back, with no idle word and no other
  // node's packet between them, so each data word reaches the node two
  // ring_clk cycles after the one before.
  task automatic queue_packet(bit write, logic [7:0] address, logic [31:0] value, bit refused);
    burst_packets.push_back('{write, address, value, write ? write_refusal(address, refused) : NEVER_REFUSED});
  endtask

  // With resend set, a shape write that comes back refused goes again behind
  // the packets still waiting, and the burst ends once every one has landed.
  // Without it the refused bit of each packet must be what the script says.
  task automatic burst(bit resend, output bit delivered);
    bit          fresh;
    int unsigned generation;
    int unsigned waiting[$];
    int unsigned sends[$];
    int unsigned index;
    logic [7:0]  last_address;

    start_access(fresh, generation);
    last_address = 8'd0;
    foreach (burst_packets[i]) begin
      if (!resend && burst_packets[i].refusal == RESEND_REFUSED)
        burst_packets[i].refusal = NEVER_REFUSED;
      waiting.push_back(i);
      sends.push_back(0);
    end

    while ((waiting.size() != 0 || outstanding.size() != 0) && reset_generation == generation) begin
      while (refused_packets.size() != 0) begin
        index = refused_packets.pop_front();
        if (sends[index] == SEND_LIMIT) begin
          fail($sformatf("write of %08h to register %02h refused %0d times in a burst",
                         burst_packets[index].value, burst_packets[index].address, sends[index]));
        end else begin
          waiting.push_back(index);
          shape_resends++;
        end
      end
      if (waiting.size() != 0) begin
        index = waiting.pop_front();
        drive_packet(burst_packets[index], index, 1'b0);
        sends[index]++;
        if (sends[index] > most_sends)
          most_sends = sends[index];
        last_address = burst_packets[index].address;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_sop = 1'b0;
        @(negedge ring_clk);
      end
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
