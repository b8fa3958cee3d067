// Model of the 128x64 register file
module fakeregfile_128x64 (
  input  logic            rclk,
  input  logic            ren_in,
  input  logic [6:0]      raddr_in,
  output logic [63:0]     rdata_out,
  input  logic            wclk,
  input  logic            wen_in,
  input  logic [6:0]      waddr_in,
  input  logic [63:0]     wdata_in,
  input  logic [63:0]     wmask_in
);

  logic [63:0]     memory [127:0];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written on the same edge has no defined result, so the model
  // returns unknown data and flags the collision.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Collisions count once both ports have been idle for four cycles, which first happens in
  // reset: before that the driving flops hold a random start state.
  logic [2:0] idle_cycles = '0;
  logic       armed = 1'b0;

  always_ff @(posedge rclk) begin
    if (ren_in || wen_in) begin
      idle_cycles <= '0;
    end
    else if (idle_cycles != 3'd4) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
    if (idle_cycles == 3'd4) begin
      armed <= 1'b1;
    end
  end

  read_write_collision : assert property (@(posedge rclk) !(armed && ren_in && wen_in && (waddr_in == raddr_in)))
    else $error("fakeregfile_128x64: read and write of word %0d on one edge", raddr_in);

endmodule
