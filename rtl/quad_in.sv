// Quad link skid buffer and decode
module quad_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [183:0] quad_data,

  input  logic         clear_done,

  output logic         head_valid,
  output logic [183:0] head_data,
  output logic [11:0]  head_qx,
  output logic [11:0]  head_qy,
  output logic [7:0]   head_sequence,
  output logic [15:0]  head_coverage,
  output logic         head_killed,
  input  logic         head_pop
);

  localparam int DEPTH = 3;

  logic [183:0] entry [DEPTH];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [1:0]   count;
  logic         push;
  logic         pop;
  logic         port_open;

  assign push = quad_valid && quad_ready;
  assign pop  = head_pop && head_valid;

  // Entries load from the link only, so the pop, which comes late from the match, steers
  // pointers alone and not the 184-bit data registers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_pointer == 2'(i))) begin
        entry[i] <= quad_data;
      end
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 2'd0;
      port_open     <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);

      // Only the tag clear closes the port. Flush and BIST leave it open, because the quads
      // of tokens taken before the order port closed must arrive for the slice to drain.
      port_open <= clear_done;
    end
  end

  // Ready ignores the pop, so that it does not wait for the match. The third entry keeps one
  // quad per cycle while the head is taken every cycle. It clears on the early reset, so that
  // no quad is taken on the edge that resets the skid.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      quad_ready <= 1'b0;
    end
    else begin
      quad_ready <= port_open && ((3'(count) + 3'(push)) < 3'(DEPTH));
    end
  end

  // field decode
  assign head_valid    = (count != 2'd0);
  assign head_data     = entry[read_pointer];
  assign head_coverage = head_data[143:128];
  assign head_qx       = head_data[155:144];
  assign head_qy       = head_data[167:156];
  assign head_sequence = head_data[175:168];
  assign head_killed   = (head_coverage == 16'd0);

endmodule
