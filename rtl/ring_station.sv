// Register ring station
module ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        core_in_reset
);

  localparam logic [1:0] OP_READ      = 2'd0;
  localparam logic [1:0] OP_WRITE     = 2'd1;
  localparam logic [1:0] OP_ANSWER_OK = 2'd2;
  localparam logic [1:0] OP_NOT_READY = 2'd3;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_DATA_LOW,
    HANDSHAKE_DATA_HIGH,
    HANDSHAKE_REQUEST
  } handshake_state_t;

  handshake_state_t handshake_state;

  logic        acknowledge_sync;
  logic        core_in_reset_sync;

  logic [1:0]  flit_position;
  logic        framed;
  logic        answer_low;
  logic        answer_high;

  logic        fetched_valid;
  logic [7:0]  fetched_address;
  logic [31:0] fetched_data;

  logic        header;
  logic [1:0]  header_op;
  logic [5:0]  header_hop;
  logic [7:0]  header_address;
  logic        request_op;
  logic        for_station;
  logic        handshake_free;
  logic        write_accept;
  logic        read_hit;
  logic        read_fetch;
  logic [15:0] forward_data;

  // synchronize core-domain inputs
  sync_bit u_sync_acknowledge (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_bit u_sync_core_in_reset (
    .clk      (ring_clk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  // decode the header
  assign header         = ring_in_valid && framed && (flit_position == 2'd0);
  assign header_op      = ring_in_data[15:14];
  assign header_hop     = ring_in_data[13:8];
  assign header_address = ring_in_data[7:0];
  assign request_op     = (header_op == OP_READ) || (header_op == OP_WRITE);
  assign for_station    = header && request_op && (header_hop == 6'd0);

  // The handshake counts as busy until the core has dropped its acknowledge.
  assign handshake_free = (handshake_state == HANDSHAKE_IDLE) && !acknowledge_sync;

  // decide the answer
  assign write_accept = for_station && (header_op == OP_WRITE) && handshake_free && !core_in_reset_sync;
  assign read_hit     = for_station && (header_op == OP_READ) && handshake_free && fetched_valid
                        && (fetched_address == header_address);
  assign read_fetch   = for_station && (header_op == OP_READ) && handshake_free && !core_in_reset_sync
                        && !read_hit;

  // build the outgoing flit
  always_comb begin
    forward_data = ring_in_data;

    if (for_station) begin
      forward_data = {(write_accept || read_hit) ? OP_ANSWER_OK : OP_NOT_READY, 6'd0, header_address};
    end
    else if (header && request_op) begin
      forward_data = {header_op, header_hop - 6'd1, header_address};
    end
    else if (answer_low) begin
      forward_data = fetched_data[15:0];
    end
    else if (answer_high) begin
      forward_data = fetched_data[31:16];
    end
  end

  // forward one cycle later
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end
    else begin
      ring_out_valid <= ring_in_valid && framed;
      ring_out_data  <= forward_data;
    end
  end

  // After a ring reset the station drops flits until an idle cycle, so that the rest of a
  // packet cut by the reset is not decoded as a header.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      framed <= 1'b0;
    end
    else if (!ring_in_valid) begin
      framed <= 1'b1;
    end
  end

  // track flit positions
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flit_position <= 2'd0;
      answer_low    <= 1'b0;
      answer_high   <= 1'b0;
    end
    else begin
      if (!ring_in_valid || (flit_position == 2'd2)) begin
        flit_position <= 2'd0;
      end
      else begin
        flit_position <= flit_position + 2'd1;
      end

      answer_low  <= read_hit;
      answer_high <= answer_low && ring_in_valid;
    end
  end

  // run the core handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      handshake_state <= HANDSHAKE_IDLE;
      request         <= 1'b0;
    end
    else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (write_accept) begin
            handshake_state <= HANDSHAKE_DATA_LOW;
          end
          else if (read_fetch) begin
            handshake_state <= HANDSHAKE_REQUEST;
            request         <= 1'b1;
          end
        end

        // A core reset seen while the data flits arrive drops the write, because the
        // core may already be out of reset and would take a request raised now.
        HANDSHAKE_DATA_LOW: begin
          if (ring_in_valid && !core_in_reset_sync) begin
            handshake_state <= HANDSHAKE_DATA_HIGH;
          end
          else begin
            handshake_state <= HANDSHAKE_IDLE;
          end
        end

        HANDSHAKE_DATA_HIGH: begin
          if (ring_in_valid && !core_in_reset_sync) begin
            handshake_state <= HANDSHAKE_REQUEST;
            request         <= 1'b1;
          end
          else begin
            handshake_state <= HANDSHAKE_IDLE;
          end
        end

        HANDSHAKE_REQUEST: begin
          if (core_in_reset_sync || acknowledge_sync) begin
            handshake_state <= HANDSHAKE_IDLE;
            request         <= 1'b0;
          end
        end

        default: begin
          handshake_state <= HANDSHAKE_IDLE;
          request         <= 1'b0;
        end
      endcase
    end
  end

  // Request fields are not reset, so that a request withdrawn by a ring reset still
  // presents stable data to a core that has already begun to serve it.
  always_ff @(posedge ring_clk) begin
    if (write_accept || read_fetch) begin
      request_write   <= (header_op == OP_WRITE);
      request_address <= header_address;
    end

    if (handshake_state == HANDSHAKE_DATA_LOW) begin
      request_data[15:0] <= ring_in_data;
    end

    if (handshake_state == HANDSHAKE_DATA_HIGH) begin
      request_data[31:16] <= ring_in_data;
    end
  end

  // hold fetched read data
  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_in_reset_sync) begin
      fetched_valid <= 1'b0;
    end
    else if (read_hit || write_accept || read_fetch) begin
      fetched_valid <= 1'b0;
    end
    else if ((handshake_state == HANDSHAKE_REQUEST) && acknowledge_sync && !request_write) begin
      fetched_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((handshake_state == HANDSHAKE_REQUEST) && acknowledge_sync && !request_write) begin
      fetched_address <= request_address;
      fetched_data    <= acknowledge_data;
    end
  end

endmodule
