// Model of the 32x46 register file
module fakeregfile_32x46 (
  input  logic            rclk,
  input  logic            ren_in,
  input  logic [4:0]      raddr_in,
  output logic [45:0]     rdata_out,
  input  logic            wclk,
  input  logic            wen_in,
  input  logic [4:0]      waddr_in,
  input  logic [45:0]     wdata_in,
  input  logic [45:0]     wmask_in
);

  logic [45:0]     memory [31:0];

  // Planted fault for a BIST run. +fault_32x46=KIND:WORD:BIT:TEXT acts on the instance whose
  // path contains TEXT. KIND 0 or 1 holds bit BIT of word WORD at that value on every read,
  // and KIND 2 holds address bit BIT at 0, so that two words share one row.
  int fault_kind = -1;
  int fault_word;
  int fault_bit;

  function automatic bit path_contains(input string path, input string text);
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string setting;
    string text;
    int    fields;
    if ($value$plusargs("fault_32x46=%s", setting)) begin
      fields = $sscanf(setting, "%d:%d:%d:%s", fault_kind, fault_word, fault_bit, text);
      if (fields == 4 && path_contains($sformatf("%m"), text)) begin
        $display("%m: fault %0d planted, word %0d, bit %0d", fault_kind, fault_word, fault_bit);
      end
      else begin
        fault_kind = -1;
      end
    end
  end

  function automatic logic [4:0] row_of(input logic [4:0] address);
    if (fault_kind == 2) begin
      address[fault_bit] = 1'b0;
    end
    return address;
  endfunction

  function automatic logic [45:0] read_of(input logic [4:0] row);
    logic [45:0] word;
    word = memory[row];
    if ((fault_kind == 0 || fault_kind == 1) && (row == 5'(fault_word))) begin
      word[fault_bit] = fault_kind[0];
    end
    return word;
  endfunction

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[row_of(waddr_in)] <= (memory[row_of(waddr_in)] & ~wmask_in) | (wdata_in & wmask_in);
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
        rdata_out <= read_of(row_of(raddr_in));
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
    else $error("fakeregfile_32x46: read and write of word %0d on one edge", raddr_in);

endmodule
