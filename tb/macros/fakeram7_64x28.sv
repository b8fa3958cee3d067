// Model of the 64x28 single-port RAM
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [63:0];

  // Planted fault for a BIST run. +fault_64x28=KIND:WORD:BIT:TEXT acts on the instance whose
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
    if ($value$plusargs("fault_64x28=%s", setting)) begin
      fields = $sscanf(setting, "%d:%d:%d:%s", fault_kind, fault_word, fault_bit, text);
      if (fields == 4 && path_contains($sformatf("%m"), text)) begin
        $display("%m: fault %0d planted, word %0d, bit %0d", fault_kind, fault_word, fault_bit);
      end
      else begin
        fault_kind = -1;
      end
    end
  end

  function automatic logic [5:0] row_of(input logic [5:0] address);
    if (fault_kind == 2) begin
      address[fault_bit] = 1'b0;
    end
    return address;
  endfunction

  function automatic logic [27:0] read_of(input logic [5:0] row);
    logic [27:0] word;
    word = memory[row];
    if ((fault_kind == 0 || fault_kind == 1) && (row == 6'(fault_word))) begin
      word[fault_bit] = fault_kind[0];
    end
    return word;
  endfunction

  // a write leaves the output unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[row_of(addr_in)] <= wd_in;
      end
      else begin
        rd_out <= read_of(row_of(addr_in));
      end
    end
  end

endmodule
