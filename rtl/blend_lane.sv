// Blend lane
module blend_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] source,
  input  logic [31:0] destination,
  input  logic [26:0] control,
  input  logic [31:0] constant,

  output logic        out_valid,
  output logic [31:0] result,
  output logic [3:0]  write_mask
);

  // factor codes
  localparam logic [3:0] FACTOR_ZERO                     = 4'd0;
  localparam logic [3:0] FACTOR_ONE                      = 4'd1;
  localparam logic [3:0] FACTOR_SRC_COLOR                = 4'd2;
  localparam logic [3:0] FACTOR_ONE_MINUS_SRC_COLOR      = 4'd3;
  localparam logic [3:0] FACTOR_DST_COLOR                = 4'd4;
  localparam logic [3:0] FACTOR_ONE_MINUS_DST_COLOR      = 4'd5;
  localparam logic [3:0] FACTOR_SRC_ALPHA                = 4'd6;
  localparam logic [3:0] FACTOR_ONE_MINUS_SRC_ALPHA      = 4'd7;
  localparam logic [3:0] FACTOR_DST_ALPHA                = 4'd8;
  localparam logic [3:0] FACTOR_ONE_MINUS_DST_ALPHA      = 4'd9;
  localparam logic [3:0] FACTOR_CONSTANT_COLOR           = 4'd10;
  localparam logic [3:0] FACTOR_ONE_MINUS_CONSTANT_COLOR = 4'd11;
  localparam logic [3:0] FACTOR_CONSTANT_ALPHA           = 4'd12;
  localparam logic [3:0] FACTOR_ONE_MINUS_CONSTANT_ALPHA = 4'd13;
  localparam logic [3:0] FACTOR_SRC_ALPHA_SATURATE       = 4'd14;

  // equation codes
  localparam logic [2:0] EQUATION_SUBTRACT         = 3'd1;
  localparam logic [2:0] EQUATION_REVERSE_SUBTRACT = 3'd2;
  localparam logic [2:0] EQUATION_MIN              = 3'd3;
  localparam logic [2:0] EQUATION_MAX              = 3'd4;

  // channel operation after the factors
  localparam logic [1:0] OPERATION_ADD              = 2'd0;
  localparam logic [1:0] OPERATION_SUBTRACT         = 2'd1;
  localparam logic [1:0] OPERATION_REVERSE_SUBTRACT = 2'd2;
  localparam logic [1:0] OPERATION_PASS             = 2'd3;

  // In the alpha channel the caller passes alpha components as the channel values,
  // so every *_COLOR code already selects alpha there.
  function automatic logic [7:0] factor_value(
    input logic [3:0] code,
    input logic       alpha_channel,
    input logic [7:0] source_channel,
    input logic [7:0] source_alpha,
    input logic [7:0] destination_channel,
    input logic [7:0] destination_alpha,
    input logic [7:0] constant_channel,
    input logic [7:0] constant_alpha,
    input logic [7:0] saturate
  );
    case (code)
      FACTOR_ZERO                     : factor_value = 8'h00;
      FACTOR_ONE                      : factor_value = 8'hff;
      FACTOR_SRC_COLOR                : factor_value = source_channel;
      FACTOR_ONE_MINUS_SRC_COLOR      : factor_value = ~source_channel;
      FACTOR_DST_COLOR                : factor_value = destination_channel;
      FACTOR_ONE_MINUS_DST_COLOR      : factor_value = ~destination_channel;
      FACTOR_SRC_ALPHA                : factor_value = source_alpha;
      FACTOR_ONE_MINUS_SRC_ALPHA      : factor_value = ~source_alpha;
      FACTOR_DST_ALPHA                : factor_value = destination_alpha;
      FACTOR_ONE_MINUS_DST_ALPHA      : factor_value = ~destination_alpha;
      FACTOR_CONSTANT_COLOR           : factor_value = constant_channel;
      FACTOR_ONE_MINUS_CONSTANT_COLOR : factor_value = ~constant_channel;
      FACTOR_CONSTANT_ALPHA           : factor_value = constant_alpha;
      FACTOR_ONE_MINUS_CONSTANT_ALPHA : factor_value = ~constant_alpha;
      FACTOR_SRC_ALPHA_SATURATE       : factor_value = alpha_channel ? 8'hff : saturate;
      default                         : factor_value = 8'h00;
    endcase
  endfunction

  function automatic logic [1:0] channel_operation(input logic enable, input logic [2:0] equation);
    if (!enable) begin
      channel_operation = OPERATION_PASS;
    end
    else begin
      case (equation)
        EQUATION_SUBTRACT         : channel_operation = OPERATION_SUBTRACT;
        EQUATION_REVERSE_SUBTRACT : channel_operation = OPERATION_REVERSE_SUBTRACT;
        EQUATION_MIN              : channel_operation = OPERATION_PASS;
        EQUATION_MAX              : channel_operation = OPERATION_PASS;
        default                   : channel_operation = OPERATION_ADD;
      endcase
    end
  endfunction

  // sum and carry rows of a 3:2 compressor level
  function automatic logic [31:0] carry_save(input logic [15:0] x, input logic [15:0] y,
                                             input logic [15:0] z);
    logic [15:0] sum;
    logic [14:0] carry;
    sum        = x ^ y ^ z;
    carry      = (x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]);
    carry_save = {carry, 1'b0, sum};
  endfunction

  // value * factor + 128 as a carry-save tree, nine rows in four levels
  function automatic logic [15:0] biased_product(input logic [7:0] value, input logic [7:0] factor);
    logic [15:0] row [9];
    logic [31:0] level [7];
    logic [8:0]  low;
    logic [7:0]  high;
    logic [7:0]  high_one;
    for (int i = 0; i < 8; i++) begin
      row[i] = factor[i] ? ({8'd0, value} << i) : 16'd0;
    end
    row[8] = 16'd128;

    level[0] = carry_save(row[0], row[1], row[2]);
    level[1] = carry_save(row[3], row[4], row[5]);
    level[2] = carry_save(row[6], row[7], row[8]);
    level[3] = carry_save(level[0][15:0], level[0][31:16], level[1][15:0]);
    level[4] = carry_save(level[1][31:16], level[2][15:0], level[2][31:16]);
    level[5] = carry_save(level[3][15:0], level[3][31:16], level[4][15:0]);
    level[6] = carry_save(level[5][15:0], level[5][31:16], level[4][31:16]);

    // carry-select final adder, high byte formed for both carries of the low byte
    low      = {1'b0, level[6][7:0]} + {1'b0, level[6][23:16]};
    high     = level[6][15:8] + level[6][31:24];
    high_one = level[6][15:8] + level[6][31:24] + 8'd1;
    biased_product = {low[8] ? high_one : high, low[7:0]};
  endfunction

  // The rounded product is (t + (t >> 8)) >> 8 with t = value * factor + 128, that is the
  // high byte of t plus the carry out of t's two bytes. The carry is taken as a compare.
  function automatic logic rounding_carry(input logic [15:0] biased);
    rounding_carry = biased[7:0] > ~biased[15:8];
  endfunction

  // control fields
  logic [3:0] color_source_factor;
  logic [3:0] color_destination_factor;
  logic [2:0] color_equation;
  logic [3:0] alpha_source_factor;
  logic [3:0] alpha_destination_factor;
  logic [2:0] alpha_equation;
  logic       blend_enable;
  logic [3:0] channel_mask;

  assign color_source_factor      = control[3:0];
  assign color_destination_factor = control[7:4];
  assign color_equation           = control[10:8];
  assign alpha_source_factor      = control[14:11];
  assign alpha_destination_factor = control[18:15];
  assign alpha_equation           = control[21:19];
  assign blend_enable             = control[22];
  assign channel_mask             = control[26:23];

  // stage 1: factors and pass values
  logic [7:0]  saturate;
  logic [31:0] source_factor;
  logic [31:0] destination_factor;
  logic [31:0] pass_value;
  logic [1:0]  color_operation;
  logic [1:0]  alpha_operation;

  assign saturate = (source[31:24] < ~destination[31:24]) ? source[31:24] : ~destination[31:24];

  for (genvar c = 0; c < 4; c++) begin : g_factor
    localparam bit ALPHA = (c == 3);

    logic [3:0] source_code;
    logic [3:0] destination_code;
    logic [2:0] equation;
    logic [7:0] source_channel;
    logic [7:0] destination_channel;
    logic       source_lower;

    assign source_code         = ALPHA ? alpha_source_factor : color_source_factor;
    assign destination_code    = ALPHA ? alpha_destination_factor : color_destination_factor;
    assign equation            = ALPHA ? alpha_equation : color_equation;
    assign source_channel      = source[8*c +: 8];
    assign destination_channel = destination[8*c +: 8];

    assign source_factor[8*c +: 8] = factor_value(source_code, ALPHA, source_channel, source[31:24],
                                                  destination_channel, destination[31:24],
                                                  constant[8*c +: 8], constant[31:24], saturate);

    assign destination_factor[8*c +: 8] = factor_value(destination_code, ALPHA, source_channel,
                                                       source[31:24], destination_channel,
                                                       destination[31:24], constant[8*c +: 8],
                                                       constant[31:24], saturate);

    // disabled blending and MIN/MAX bypass the multipliers
    assign source_lower = source_channel < destination_channel;

    always_comb begin
      if (!blend_enable) begin
        pass_value[8*c +: 8] = source_channel;
      end
      else if (equation == EQUATION_MIN) begin
        pass_value[8*c +: 8] = source_lower ? source_channel : destination_channel;
      end
      else begin
        pass_value[8*c +: 8] = source_lower ? destination_channel : source_channel;
      end
    end
  end

  assign color_operation = channel_operation(blend_enable, color_equation);
  assign alpha_operation = channel_operation(blend_enable, alpha_equation);

  logic        first_valid;
  logic        first_clk;
  logic [31:0] first_source;
  logic [31:0] first_destination;
  logic [31:0] first_source_factor;
  logic [31:0] first_destination_factor;
  logic [31:0] first_pass_value;
  logic [1:0]  first_color_operation;
  logic [1:0]  first_alpha_operation;
  logic [3:0]  first_channel_mask;

  icg u_first_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end
    else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    first_source             <= source;
    first_destination        <= destination;
    first_source_factor      <= source_factor;
    first_destination_factor <= destination_factor;
    first_pass_value         <= pass_value;
    first_color_operation    <= color_operation;
    first_alpha_operation    <= alpha_operation;
    first_channel_mask       <= channel_mask;
  end

  // stage 2: biased products
  logic [15:0] source_product      [4];
  logic [15:0] destination_product [4];

  for (genvar c = 0; c < 4; c++) begin : g_product
    assign source_product[c]      = biased_product(first_source[8*c +: 8],
                                                   first_source_factor[8*c +: 8]);
    assign destination_product[c] = biased_product(first_destination[8*c +: 8],
                                                   first_destination_factor[8*c +: 8]);
  end

  logic        second_valid;
  logic        second_clk;
  logic [15:0] second_source_product      [4];
  logic [15:0] second_destination_product [4];
  logic [31:0] second_pass_value;
  logic [1:0]  second_color_operation;
  logic [1:0]  second_alpha_operation;
  logic [3:0]  second_channel_mask;

  icg u_second_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge second_clk) begin
    second_source_product      <= source_product;
    second_destination_product <= destination_product;
    second_pass_value          <= first_pass_value;
    second_color_operation     <= first_color_operation;
    second_alpha_operation     <= first_alpha_operation;
    second_channel_mask        <= first_channel_mask;
  end

  // stage 3: rounding, equation and clamp
  logic [31:0] blended;

  for (genvar c = 0; c < 4; c++) begin : g_equation
    logic [1:0] operation;
    logic [7:0] source_high;
    logic [7:0] destination_high;
    logic       source_carry;
    logic       destination_carry;
    logic [8:0] sum_base;
    logic [8:0] difference_base;
    logic [8:0] sum;
    logic [8:0] source_minus_destination;
    logic [8:0] destination_minus_source;

    assign operation         = (c == 3) ? second_alpha_operation : second_color_operation;
    assign source_high       = second_source_product[c][15:8];
    assign destination_high  = second_destination_product[c][15:8];
    assign source_carry      = rounding_carry(second_source_product[c]);
    assign destination_carry = rounding_carry(second_destination_product[c]);

    // high bytes combined first, rounding carries added last to keep the compares off the
    // adder path
    assign sum_base                 = {1'b0, source_high} + {1'b0, destination_high};
    assign difference_base          = {1'b0, source_high} - {1'b0, destination_high};
    assign sum                      = sum_base + {8'd0, source_carry} + {8'd0, destination_carry};
    assign source_minus_destination = difference_base + {8'd0, source_carry}
                                    - {8'd0, destination_carry};
    assign destination_minus_source = {8'd0, destination_carry} - {8'd0, source_carry}
                                    - difference_base;

    always_comb begin
      case (operation)
        OPERATION_ADD : begin
          blended[8*c +: 8] = sum[8] ? 8'hff : sum[7:0];
        end
        OPERATION_SUBTRACT : begin
          blended[8*c +: 8] = source_minus_destination[8] ? 8'h00 : source_minus_destination[7:0];
        end
        OPERATION_REVERSE_SUBTRACT : begin
          blended[8*c +: 8] = destination_minus_source[8] ? 8'h00 : destination_minus_source[7:0];
        end
        default : begin
          blended[8*c +: 8] = second_pass_value[8*c +: 8];
        end
      endcase
    end
  end

  logic third_clk;

  icg u_third_gate (
    .clk       (clk),
    .enable    (second_valid),
    .scan_en   (scan_en),
    .gated_clk (third_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= second_valid;
    end
  end

  always_ff @(posedge third_clk) begin
    result     <= blended;
    write_mask <= second_channel_mask;
  end

endmodule
