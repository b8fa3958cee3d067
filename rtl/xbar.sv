// Bank and lane crossbars
module xbar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [LANES-1:0]      slot_lane_valid,
  input  logic [3*LANES-1:0]    slot_lane_bank,
  input  logic [2*LANES-1:0]    slot_lane_sample,
  input  logic [6:0]            slot_word,
  input  logic [127:0]          slot_color,
  input  logic [2:0]            slot_state,

  // control bits 31:27 of each entry read as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]          state_control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]          state_constant,

  input  logic [1023:0]         bank_read_data,

  output logic [LANES-1:0]      lane_valid,
  output logic [32*LANES-1:0]   lane_source,
  output logic [32*LANES-1:0]   lane_destination,
  output logic [26:0]           lane_control,
  output logic [31:0]           lane_constant,

  input  logic [LANES-1:0]      lane_result_valid,
  input  logic [32*LANES-1:0]   lane_result,
  input  logic [4*LANES-1:0]    lane_write_mask,

  output logic [7:0]            bank_write_low,
  output logic [7:0]            bank_write_high,
  output logic [6:0]            bank_write_word,
  output logic [1023:0]         bank_write_data,
  output logic [127:0]          bank_write_byte_mask
);

  // Stage k holds the slot that left the slot register k edges ago. Stages 1 to 3 carry the
  // source color and state index beside the bank read; routing stays until the write at 7.
  localparam int SOURCE_STAGES = 3;
  localparam int ROUTE_STAGES  = 7;

  // routing pipeline
  for (genvar k = 1; k <= ROUTE_STAGES; k++) begin : g_route
    logic               previous_valid;
    logic [3*LANES-1:0] previous_bank;
    logic [2*LANES-1:0] previous_sample;
    logic [6:0]         previous_word;
    logic               valid;
    logic [3*LANES-1:0] bank;
    logic [2*LANES-1:0] sample;
    logic [6:0]         word;
    logic               stage_clk;

    if (k == 1) begin : g_first
      assign previous_valid  = |slot_lane_valid;
      assign previous_bank   = slot_lane_bank;
      assign previous_sample = slot_lane_sample;
      assign previous_word   = slot_word;
    end
    else begin : g_next
      assign previous_valid  = g_route[k-1].valid;
      assign previous_bank   = g_route[k-1].bank;
      assign previous_sample = g_route[k-1].sample;
      assign previous_word   = g_route[k-1].word;
    end

    icg u_stage_gate (
      .clk       (clk),
      .enable    (previous_valid),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end
      else begin
        valid <= previous_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      bank   <= previous_bank;
      sample <= previous_sample;
      word   <= previous_word;
    end
  end

  // source color and state index beside the read
  for (genvar k = 1; k <= SOURCE_STAGES; k++) begin : g_source
    logic [LANES-1:0] previous_lanes;
    logic [127:0]     previous_color;
    logic [2:0]       previous_state;
    logic [LANES-1:0] lanes;
    logic [127:0]     color;
    logic [2:0]       state;

    if (k == 1) begin : g_first
      assign previous_lanes = slot_lane_valid;
      assign previous_color      = slot_color;
      assign previous_state      = slot_state;
    end
    else begin : g_next
      assign previous_lanes = g_source[k-1].lanes;
      assign previous_color      = g_source[k-1].color;
      assign previous_state      = g_source[k-1].state;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lanes <= '0;
      end
      else begin
        lanes <= previous_lanes;
      end
    end

    // same enable as the routing stage
    always_ff @(posedge g_route[k].stage_clk) begin
      color <= previous_color;
      state <= previous_state;
    end
  end

  logic               read_valid;
  logic [3*LANES-1:0] read_bank;
  logic [2*LANES-1:0] read_sample;
  logic [LANES-1:0]   read_lane_valid;
  logic [127:0]       read_color;
  logic [2:0]         read_state;
  logic [3*LANES-1:0] write_bank;
  logic [2*LANES-1:0] write_sample;

  assign read_valid      = g_route[SOURCE_STAGES].valid;
  assign read_bank       = g_route[SOURCE_STAGES].bank;
  assign read_sample     = g_route[SOURCE_STAGES].sample;
  assign read_lane_valid = g_source[SOURCE_STAGES].lanes;
  assign read_color      = g_source[SOURCE_STAGES].color;
  assign read_state      = g_source[SOURCE_STAGES].state;
  assign write_bank      = g_route[ROUTE_STAGES].bank;
  assign write_sample    = g_route[ROUTE_STAGES].sample;

  // blend state of the slot, shared by its lanes
  logic state_clk;

  icg u_state_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    lane_control  <= state_control[32*read_state +: 27];
    lane_constant <= state_constant[32*read_state +: 32];
  end

  // bank to lane, registered at the lane input
  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [2:0]   bank_index;
    logic [1:0]   sample_index;
    logic [127:0] bank_word;
    logic         lane_clk;
    logic [31:0]  destination;
    logic [31:0]  source;

    assign bank_index   = read_bank[3*l +: 3];
    assign sample_index = read_sample[2*l +: 2];
    assign bank_word    = bank_read_data[128*bank_index +: 128];

    icg u_lane_gate (
      .clk       (clk),
      .enable    (read_lane_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid[l] <= 1'b0;
      end
      else begin
        lane_valid[l] <= read_lane_valid[l];
      end
    end

    // the low two bank bits are the pixel
    always_ff @(posedge lane_clk) begin
      destination <= bank_word[32*sample_index +: 32];
      source      <= read_color[32*bank_index[1:0] +: 32];
    end

    assign lane_destination[32*l +: 32] = destination;
    assign lane_source[32*l +: 32]      = source;
  end

  // lane to bank, masks of one word merged
  for (genvar b = 0; b < 8; b++) begin : g_write
    logic [LANES-1:0] lane_to_bank [4];
    logic [127:0]     word_data;
    logic [15:0]      word_mask;

    always_comb begin
      word_data = '0;
      word_mask = '0;
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < LANES; l++) begin
          lane_to_bank[s][l] = lane_result_valid[l]
                             && (write_bank[3*l +: 3] == 3'(b))
                             && (write_sample[2*l +: 2] == 2'(s));
          if (lane_to_bank[s][l]) begin
            word_data[32*s +: 32] = word_data[32*s +: 32] | lane_result[32*l +: 32];
            word_mask[4*s +: 4]   = word_mask[4*s +: 4] | lane_write_mask[4*l +: 4];
          end
        end
      end
    end

    assign bank_write_low[b]              = |{lane_to_bank[0], lane_to_bank[1]};
    assign bank_write_high[b]             = |{lane_to_bank[2], lane_to_bank[3]};
    assign bank_write_data[128*b +: 128]  = word_data;
    assign bank_write_byte_mask[16*b +: 16] = word_mask;
  end

  assign bank_write_word = g_route[ROUTE_STAGES].word;

  // lane pipelines as deep as the routing
  lane_depth_match : assert property (@(posedge clk) disable iff (rst)
    !(|lane_result_valid) || g_route[ROUTE_STAGES].valid)
    else $error("xbar: lane result without routing");

  // one lane per sample of a word
  for (genvar l = 0; l < LANES; l++) begin : g_check
    for (genvar m = l + 1; m < LANES; m++) begin : g_pair
      lane_route_unique : assert property (@(posedge clk) disable iff (rst)
        !(lane_result_valid[l] && lane_result_valid[m]
          && write_bank[3*l +: 3] == write_bank[3*m +: 3]
          && write_sample[2*l +: 2] == write_sample[2*m +: 2]))
        else $error("xbar: lanes %0d and %0d write one sample", l, m);
    end
  end

endmodule
