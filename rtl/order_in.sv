// Order token skid buffer
module order_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  input  logic        order_valid,
  output logic        order_ready,
  input  logic [31:0] order_data,

  input  logic        credit,
  output logic        accepted,

  output logic        token_valid,
  output logic [11:0] token_qx,
  output logic [11:0] token_qy,
  output logic [7:0]  token_sequence,
  input  logic        token_take,

  output logic [3:0]   stored_valid,
  output logic [127:0] stored_tokens
);

  localparam int DEPTH = 4;

  logic [31:0] entry [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        push;
  logic        pop;
  logic [31:0] head;

  assign push = order_valid && order_ready;
  assign pop  = token_take && token_valid;

  // token storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= order_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 3'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Ready is registered, so it also covers the token that may arrive on the edge where it
  // loads: the room check ignores pops and counts the current ready as one more token. It
  // clears on the early reset, so that no token is taken on the edge that resets the skid.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      order_ready <= 1'b0;
    end
    else begin
      order_ready <= credit && ((4'(count) + 4'(order_ready) + 4'd1) <= 4'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end
    else begin
      accepted <= push;
    end
  end

  // head decode
  assign head           = entry[read_pointer];
  assign token_valid    = (count != 3'd0);
  assign token_qx       = head[11:0];
  assign token_qy       = head[23:12];
  assign token_sequence = head[31:24];

  // every stored token, for the scoreboard's alias check of quads
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [1:0] offset;
      offset                    = 2'(i) - read_pointer;
      stored_valid[i]           = (3'(offset) < count);
      stored_tokens[32*i +: 32] = entry[i];
    end
  end

endmodule
