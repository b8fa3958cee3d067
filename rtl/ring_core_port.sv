// Core side of the ring handshake
module ring_core_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  output logic        core_in_reset,

  output logic        state_write_enable,
  output logic [3:0]  state_write_address,
  output logic [31:0] state_write_data,
  output logic [3:0]  state_read_address,
  input  logic [31:0] state_read_data,

  output logic        bist_start,
  output logic        flush_start,
  input  logic        bist_refused,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [20:0] bist_result,
  input  logic        flush_busy,
  input  logic        flush_done,
  input  logic        idle,
  input  logic        cache_empty,
  input  logic        quad_error
);

  localparam logic [7:0] ADDRESS_COMMAND     = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h11;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h12;
  localparam logic [7:0] ADDRESS_ERROR_CLEAR = 8'h13;

  logic        request_sync;
  logic        armed;
  logic        execute;
  logic        captured_write;
  logic [7:0]  captured_address;
  logic [31:0] captured_data;

  logic        quad_error_sticky;
  logic        refused_sticky;

  logic        state_access;
  logic        command_write;
  logic        error_clear_write;
  logic        slice_idle;
  logic        flush_allowed;
  logic        command_refused;
  logic [31:0] status_word;
  logic [31:0] read_word;

  sync_bit u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request still high from before a core reset is ignored until request has been
  // seen low, because the ring side may already have withdrawn it.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed         <= 1'b0;
      core_in_reset <= 1'b1;
    end
    else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      core_in_reset <= !armed;
    end
  end

  // capture a new request
  always_ff @(posedge clk) begin
    if (rst) begin
      execute <= 1'b0;
    end
    else begin
      execute <= armed && request_sync && !acknowledge && !execute;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && request_sync && !acknowledge && !execute) begin
      captured_write   <= request_write;
      captured_address <= request_address;
      captured_data    <= request_data;
    end
  end

  // decode the register address
  assign state_access      = (captured_address[7:4] == 4'd0);
  assign command_write     = execute && captured_write && (captured_address == ADDRESS_COMMAND);
  assign error_clear_write = execute && captured_write && (captured_address == ADDRESS_ERROR_CLEAR);

  assign state_write_enable  = execute && captured_write && state_access;
  assign state_write_address = captured_address[3:0];
  assign state_write_data    = captured_data;
  assign state_read_address  = captured_address[3:0];

  // Flush is checked for idle here. BIST start is checked inside the engine.
  assign slice_idle      = idle && !bist_busy;
  assign flush_allowed   = slice_idle && !captured_data[0];
  assign command_refused = command_write && captured_data[1] && !flush_allowed;

  // pulse commands
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start  <= 1'b0;
      flush_start <= 1'b0;
    end
    else begin
      bist_start  <= command_write && captured_data[0] && !captured_data[1];
      flush_start <= command_write && captured_data[1] && flush_allowed;
    end
  end

  // set and clear sticky errors, a set winning
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_error_sticky <= 1'b0;
      refused_sticky    <= 1'b0;
    end
    else begin
      if (quad_error) begin
        quad_error_sticky <= 1'b1;
      end
      else if (error_clear_write && captured_data[8]) begin
        quad_error_sticky <= 1'b0;
      end

      if (bist_refused || command_refused) begin
        refused_sticky <= 1'b1;
      end
      else if (error_clear_write && captured_data[9]) begin
        refused_sticky <= 1'b0;
      end
    end
  end

  // select read data
  assign status_word = {22'd0, refused_sticky, quad_error_sticky, 2'd0, cache_empty, slice_idle, flush_done,
                        flush_busy, bist_done, bist_busy};

  always_comb begin
    if (state_access) begin
      read_word = state_read_data;
    end
    else if (captured_address == ADDRESS_STATUS) begin
      read_word = status_word;
    end
    else if (captured_address == ADDRESS_BIST_RESULT) begin
      read_word = {11'd0, bist_result};
    end
    else begin
      read_word = 32'd0;
    end
  end

  // Read data is loaded with the acknowledge and is not reset, so that it stays stable
  // while the ring side may still be sampling it around a core reset.
  always_ff @(posedge clk) begin
    if (execute) begin
      acknowledge_data <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end
    else if (execute) begin
      acknowledge <= 1'b1;
    end
    else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
