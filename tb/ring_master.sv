// Register ring master for the slice testbench
`timescale 1ns/1ps

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int MAX_PACKETS = 16384;
  localparam int RETRIES = 400;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_OK = 2'd2;
  localparam logic [1:0] OP_NOT_READY = 2'd3;

  localparam int PENDING = 0;
  localparam int ANSWERED = 1;
  localparam int LOST = 2;

  // Flits waiting to be driven, one per ring edge
  logic [16:0] transmit_flit [$];
  int          transmit_packet [$];
  int          transmit_position [$];

  // Flit on ring_in, and the one the station took on the last edge
  int          in_packet = -1;
  int          in_position;
  bit          last_valid;
  int          last_packet = -1;
  int          last_position;
  bit          last_uncertain;

  // Packets
  int          packet_count;
  logic [15:0] packet_header [MAX_PACKETS];
  logic [31:0] packet_data [MAX_PACKETS];
  int          packet_state [MAX_PACKETS];
  logic [1:0]  packet_answer [MAX_PACKETS];
  logic [31:0] packet_answer_data [MAX_PACKETS];
  longint      packet_header_edge [MAX_PACKETS];
  int          packet_seen [MAX_PACKETS];
  int          packet_missed [MAX_PACKETS];
  bit          packet_after_release [MAX_PACKETS];

  // Reset tracking
  longint edge_count;
  int     reset_low_edges;
  int     edges_since_release = 1000;
  bit     started;

  int     errors;
  string  first_error;
  realtime first_error_time;
  int     not_ready_answers;

  logic [31:0] random_state = 32'h1357_9bdf;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h85eb_ca6b;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic void error(input string message);
    $display("ERROR ring at %0.1f ns: %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
      first_error_time = $realtime;
    end
    errors++;
  endfunction

  function automatic logic [15:0] header(input logic [1:0] op, input int hop, input int address);
    return {op, 6'(hop), 8'(address)};
  endfunction

  // What the station must put out for the flit it took
  function automatic void check_flit(input int packet, input int position, input bit present,
                                     input logic [15:0] data, input bit uncertain);
    logic [15:0] sent_header;
    logic [15:0] sent;
    logic [1:0]  op;
    logic [5:0]  hop;
    sent_header = packet_header[packet];
    op = sent_header[15:14];
    hop = sent_header[13:8];
    sent = position == 0 ? sent_header
         : position == 1 ? packet_data[packet][15:0] : packet_data[packet][31:16];
    if (!present) begin
      packet_missed[packet]++;
      if (!uncertain) begin
        error($sformatf("flit %0d of packet %0d (header %h) was dropped", position, packet,
                        sent_header));
      end
      else if (packet_seen[packet] > 0 && packet_after_release[packet]) begin
        error($sformatf("packet %0d (header %h) sent after ring reset lost flit %0d of 3",
                        packet, sent_header, position));
      end
      return;
    end
    if (packet_missed[packet] > 0) begin
      error($sformatf("packet %0d (header %h) lost its first flits but flit %0d came out as %h",
                      packet, sent_header, position, data));
    end
    packet_seen[packet]++;
    if (position == 0) begin
      if (op == OP_READ || op == OP_WRITE) begin
        if (hop != 0) begin
          if (data !== {op, hop - 6'd1, sent_header[7:0]}) begin
            error($sformatf("header %h with hop %0d came out as %h, not forwarded with hop %0d",
                            sent_header, hop, data, hop - 1));
          end
          packet_answer[packet] = op;
        end
        else begin
          if (data[13:0] !== sent_header[13:0] || (data[15:14] != OP_OK
                                                    && data[15:14] != OP_NOT_READY)) begin
            error($sformatf("header %h for this station came out as %h, not as an answer",
                            sent_header, data));
          end
          packet_answer[packet] = data[15:14];
          if (data[15:14] == OP_NOT_READY) begin
            not_ready_answers++;
          end
        end
      end
      else begin
        if (data !== sent_header) begin
          error($sformatf("answer header %h came out changed as %h", sent_header, data));
        end
        packet_answer[packet] = op;
      end
    end
    else begin
      if (op == OP_READ && hop == 0) begin
        if (position == 1) begin
          packet_answer_data[packet][15:0] = data;
        end
        else begin
          packet_answer_data[packet][31:16] = data;
        end
      end
      else if (data !== sent) begin
        error($sformatf("data flit %0d of packet %0d (header %h) came out as %h, sent %h",
                        position, packet, sent_header, data, sent));
      end
    end
  endfunction

  function automatic void settle(input int packet);
    if (packet_seen[packet] == 3) begin
      packet_state[packet] = ANSWERED;
    end
    else begin
      packet_state[packet] = LOST;
    end
  endfunction

  // Monitor and sender
  always @(posedge ring_clk) begin
    bit uncertain;
    edge_count++;
    if (!ring_rst_n) begin
      reset_low_edges++;
      edges_since_release = 0;
    end
    else begin
      if (reset_low_edges > 0) begin
        started = 1'b1;
      end
      reset_low_edges = 0;
      if (edges_since_release < 1000) begin
        edges_since_release++;
      end
    end

    // the station's output for the flit it took on the last edge
    if (reset_low_edges >= 4 && ring_out_valid) begin
      error("ring_out_valid high while the ring is in reset");
    end
    if (started && last_valid) begin
      check_flit(last_packet, last_position, ring_out_valid, ring_out_data, last_uncertain);
      if (last_position == 2) begin
        settle(last_packet);
      end
    end
    else if (started && ring_out_valid && (reset_low_edges == 0 || reset_low_edges >= 4)) begin
      error($sformatf("flit %h came out with no flit sent", ring_out_data));
    end

    // the flit the station takes on this edge
    uncertain = !ring_rst_n || reset_low_edges > 0 || edges_since_release <= 3;
    last_valid = ring_in_valid;
    last_packet = in_packet;
    last_position = in_position;
    last_uncertain = uncertain;
    if (ring_in_valid && in_position == 0) begin
      packet_header_edge[in_packet] = edge_count;
      packet_after_release[in_packet] = ring_rst_n && edges_since_release <= 3;
    end

    // the next flit
    if (transmit_flit.size() > 0) begin
      ring_in_valid <= transmit_flit[0][16];
      ring_in_data <= transmit_flit[0][15:0];
      in_packet = transmit_packet[0];
      in_position = transmit_position[0];
      void'(transmit_flit.pop_front());
      void'(transmit_packet.pop_front());
      void'(transmit_position.pop_front());
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(next_random());
      in_packet = -1;
    end
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Packet interface

  function automatic int queue_packet(input logic [1:0] op, input int hop, input int address,
                                      input logic [31:0] data, input int gap);
    int packet;
    packet = packet_count % MAX_PACKETS;
    packet_count++;
    packet_header[packet] = header(op, hop, address);
    packet_data[packet] = data;
    packet_state[packet] = PENDING;
    packet_seen[packet] = 0;
    packet_missed[packet] = 0;
    packet_answer_data[packet] = 'x;
    packet_after_release[packet] = 1'b0;
    for (int index = 0; index < gap; index++) begin
      transmit_flit.push_back({1'b0, 16'(next_random())});
      transmit_packet.push_back(-1);
      transmit_position.push_back(0);
    end
    transmit_flit.push_back({1'b1, packet_header[packet]});
    transmit_flit.push_back({1'b1, data[15:0]});
    transmit_flit.push_back({1'b1, data[31:16]});
    for (int position = 0; position < 3; position++) begin
      transmit_packet.push_back(packet);
      transmit_position.push_back(position);
    end
    return packet;
  endfunction

  task automatic wait_packet(input int packet);
    longint limit;
    limit = edge_count + 12 + 3 * transmit_flit.size();
    while (packet_state[packet] == PENDING) begin
      @(posedge ring_clk);
      if (edge_count > limit) begin
        error($sformatf("packet %0d (header %h) never came back", packet,
                        packet_header[packet]));
        packet_state[packet] = LOST;
      end
    end
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    int packet;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      packet = queue_packet(OP_WRITE, 0, address, data, next_random() % 3);
      wait_packet(packet);
      if (packet_state[packet] == ANSWERED && packet_answer[packet] == OP_OK) begin
        return;
      end
      repeat (next_random() % 4) @(posedge ring_clk);
    end
    error($sformatf("write of register %02h was never answered ok", address));
  endtask

  task automatic read_register(input int address, output logic [31:0] data);
    int packet;
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      packet = queue_packet(OP_READ, 0, address, 32'(next_random()), next_random() % 3);
      wait_packet(packet);
      if (packet_state[packet] == ANSWERED && packet_answer[packet] == OP_OK) begin
        data = packet_answer_data[packet];
        return;
      end
      repeat (next_random() % 4) @(posedge ring_clk);
    end
    error($sformatf("read of register %02h was never answered ok", address));
    data = 'x;
  endtask

  function automatic bit queue_empty();
    return transmit_flit.size() == 0;
  endfunction

endmodule
