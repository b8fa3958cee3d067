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

  // highest set bit of a 64-bit vector, as a one-hot vector
  function automatic logic [63:0] highest_one (input logic [63:0] vector);
    logic [63:0] reversed;
    logic [63:0] lowest;
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      reversed[i] = vector[63 - i];
    end
    lowest = lowest_one(reversed);
    for (int i = 0; i < 64; i++) begin
      result[i] = lowest[63 - i];
    end
    return result;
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
  // above it). The requests above the rotation are put below all requests in one 128-bit
  // vector, so that one prefix search finds the pick and no zero test steers it. The search
  // looks ahead over groups of eight.
  function automatic logic [63:0] pick_from (input logic [63:0] request, input logic [63:0] rotate);
    logic [127:0] joined;
    logic [15:0]  group_any;
    logic [15:0]  group_before;
    logic [127:0] chosen;
    joined = {request, request & rotate};
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |joined[8*g +: 8];
    end
    group_before[0] = 1'b0;
    for (int g = 1; g < 16; g++) begin
      group_before[g] = group_before[g-1] | group_any[g-1];
    end
    for (int i = 0; i < 128; i++) begin
      logic inside_before;
      inside_before = 1'b0;
      for (int k = 8 * (i / 8); k < i; k++) begin
        inside_before = inside_before | joined[k];
      end
      chosen[i] = joined[i] && !inside_before && !group_before[i / 8];
    end
    return chosen[63:0] | chosen[127:64];
  endfunction

  // group and column one-hot vectors of a one-hot 64-bit vector, in groups of eight
  function automatic logic [15:0] group_column (input logic [63:0] one_hot);
    logic [7:0] group_any;
    logic [7:0] column_any;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |one_hot[8*g +: 8];
    end
    for (int c = 0; c < 8; c++) begin
      column_any[c] = 1'b0;
      for (int g = 0; g < 8; g++) begin
        column_any[c] = column_any[c] | one_hot[8*g + c];
      end
    end
    return {group_any, column_any};
  endfunction

  // Entries below an entry given by its group and column one-hot vectors
  function automatic logic [63:0] below_entry (input logic [15:0] place);
    logic [7:0]  group_below;
    logic [7:0]  column_below;
    logic [63:0] below;
    for (int k = 0; k < 8; k++) begin
      group_below[k]  = 1'b0;
      column_below[k] = 1'b0;
      for (int m = k + 1; m < 8; m++) begin
        group_below[k]  = group_below[k] | place[8 + m];
        column_below[k] = column_below[k] | place[m];
      end
    end
    for (int i = 0; i < 64; i++) begin
      below[i] = group_below[i / 8] | (place[8 + i / 8] & column_below[i % 8]);
    end
    return below;
  endfunction

  // group and column one-hot vectors of an index
  function automatic logic [15:0] place_of (input logic [5:0] index);
    return {8'd1 << index[5:3], 8'd1 << index[2:0]};
  endfunction

  // entries above an index
  function automatic logic [63:0] above_index (input logic [5:0] index);
    logic [63:0] above;
    for (int i = 0; i < 64; i++) begin
      above[i] = (6'(i) > index);
    end
    return above;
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
