// Ordering cluster types and helpers
package ordering_pkg;

  // line state of a token in the table
  typedef enum logic [1:0] {
    LINE_WAITING  = 2'd0,
    LINE_FILLING  = 2'd1,
    LINE_RESIDENT = 2'd2
  } line_state_t;

  // Bits above the lowest set bit of a 64-bit vector. The prefix OR is written as a
  // log-depth tree so that synthesis does not build a ripple chain.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [63:0] above_lowest (input logic [63:0] vector);
    logic [63:0] below;
    below = {vector[62:0], 1'b0};
    for (int span = 1; span < 64; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // lowest set bit of a 64-bit vector, as a one-hot vector
  function automatic logic [63:0] lowest_one (input logic [63:0] vector);
    return vector & ~above_lowest(vector);
  endfunction

  // At least three and at least two set bits of a 64-bit vector, as a balanced tree
  function automatic logic [1:0] count_over (input logic [63:0] vector);
    logic [63:0] any;
    logic [63:0] two;
    logic [63:0] three;
    any   = vector;
    two   = 64'd0;
    three = 64'd0;
    for (int width = 64; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        three[i] = three[2*i] | three[2*i+1] | (two[2*i] & any[2*i+1]) | (any[2*i] & two[2*i+1]);
        two[i]   = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i]   = any[2*i] | any[2*i+1];
      end
    end
    return {three[0], two[0]};
  endfunction

  // one-hot vector of a 6-bit index
  function automatic logic [63:0] decode_index (input logic [5:0] index);
    return 64'd1 << index;
  endfunction

  // Index of a one-hot 64-bit vector. Each index bit is one OR reduction, so that the
  // encoder is a balanced tree.
  function automatic logic [5:0] encode_one_hot (input logic [63:0] one_hot);
    logic [5:0]  index;
    logic [63:0] positions;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int i = 0; i < 64; i++) begin
        positions[i] = ((i >> bit_index) & 1) != 0;
      end
      index[bit_index] = |(one_hot & positions);
    end
    return index;
  endfunction

  // Pick from a request vector, starting above the previous pick (rotate marks the entries
  // above it).
  function automatic logic [63:0] pick_from (input logic [63:0] request, input logic [63:0] rotate);
    logic [63:0] upper;
    upper = request & rotate;
    return lowest_one((upper != 64'd0) ? upper : request);
  endfunction

  // Entries older than the one at index, in the circular table that starts at head
  function automatic logic [63:0] older_than (input logic [5:0] head, input logic [5:0] index);
    logic [63:0] from_head;
    logic [63:0] below_index;
    for (int i = 0; i < 64; i++) begin
      from_head[i]   = (6'(i) >= head);
      below_index[i] = (6'(i) < index);
    end
    return (head <= index) ? (from_head & below_index) : (from_head | below_index);
  endfunction

  // set index and tag of a quad position
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] set_of (input logic [11:0] qx, input logic [11:0] qy);
    return {qy[3:1], qx[3:1]};
  endfunction

  function automatic logic [15:0] tag_of (input logic [11:0] qx, input logic [11:0] qy);
    return {qy[11:4], qx[11:4]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
