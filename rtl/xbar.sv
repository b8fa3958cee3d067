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

  // Every slot lies in one half of the banks, so the lanes' bank is split into the common half
  // and a pixel per lane.
  logic [2*LANES-1:0] slot_lane_pixel;
  logic [LANES-1:0]   slot_lane_half;
  logic               slot_half;

  for (genvar l = 0; l < LANES; l++) begin : g_slot_lane
    assign slot_lane_pixel[2*l +: 2] = slot_lane_bank[3*l +: 2];
    assign slot_lane_half[l]         = slot_lane_valid[l] & slot_lane_bank[3*l+2];
  end

  assign slot_half = |slot_lane_half;

  // Stage k holds the slot that left the slot register k edges ago. Stages 1 to 3 carry the
  // source color and state index beside the bank read; routing stays until the write at 7.
  localparam int SOURCE_STAGES = 3;
  localparam int ROUTE_STAGES  = 7;

  // routing pipeline
  for (genvar k = 1; k <= ROUTE_STAGES; k++) begin : g_route
    logic               previous_valid;
    logic [2*LANES-1:0] previous_pixel;
    logic [2*LANES-1:0] previous_sample;
    logic [6:0]         previous_word;
    logic               previous_half;
    logic               valid;
    logic [2*LANES-1:0] pixel;
    logic [2*LANES-1:0] sample;
    logic [6:0]         word;
    logic               half;
    logic               stage_clk;

    if (k == 1) begin : g_first
      assign previous_valid  = |slot_lane_valid;
      assign previous_pixel  = slot_lane_pixel;
      assign previous_sample = slot_lane_sample;
      assign previous_word   = slot_word;
      assign previous_half   = slot_half;
    end
    else begin : g_next
      assign previous_valid  = g_route[k-1].valid;
      assign previous_pixel  = g_route[k-1].pixel;
      assign previous_sample = g_route[k-1].sample;
      assign previous_word   = g_route[k-1].word;
      assign previous_half   = g_route[k-1].half;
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
      pixel  <= previous_pixel;
      sample <= previous_sample;
      word   <= previous_word;
      half   <= previous_half;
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
      assign previous_color = slot_color;
      assign previous_state = slot_state;
    end
    else begin : g_next
      assign previous_lanes = g_source[k-1].lanes;
      assign previous_color = g_source[k-1].color;
      assign previous_state = g_source[k-1].state;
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
  logic [2*LANES-1:0] read_pixel;
  logic [2*LANES-1:0] read_sample;
  logic               read_half;
  logic [LANES-1:0]   read_lane_valid;
  logic [127:0]       read_color;
  logic [2:0]         read_state;
  logic [2*LANES-1:0] write_pixel;
  logic [2*LANES-1:0] write_sample;
  logic               write_half;

  assign read_valid      = g_route[SOURCE_STAGES].valid;
  assign read_pixel      = g_route[SOURCE_STAGES].pixel;
  assign read_sample     = g_route[SOURCE_STAGES].sample;
  assign read_half       = g_route[SOURCE_STAGES].half;
  assign read_lane_valid = g_source[SOURCE_STAGES].lanes;
  assign read_color      = g_source[SOURCE_STAGES].color;
  assign read_state      = g_source[SOURCE_STAGES].state;
  assign write_pixel     = g_route[ROUTE_STAGES].pixel;
  assign write_sample    = g_route[ROUTE_STAGES].sample;
  assign write_half      = g_route[ROUTE_STAGES].half;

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

  // each pixel's word picked from its two banks once, the lanes then choose among four words
  logic [127:0] pixel_word [4];

  for (genvar p = 0; p < 4; p++) begin : g_pixel_read
    assign pixel_word[p] = read_half ? bank_read_data[128*(p+4) +: 128] : bank_read_data[128*p +: 128];
  end

  // bank to lane, registered at the lane input
  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [1:0]   pixel_index;
    logic [1:0]   sample_index;
    logic [127:0] word;
    logic         lane_clk;
    logic [31:0]  destination;
    logic [31:0]  source;

    assign pixel_index  = read_pixel[2*l +: 2];
    assign sample_index = read_sample[2*l +: 2];
    assign word         = pixel_word[pixel_index];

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

    always_ff @(posedge lane_clk) begin
      destination <= word[32*sample_index +: 32];
      source      <= read_color[32*pixel_index +: 32];
    end

    assign lane_destination[32*l +: 32] = destination;
    assign lane_source[32*l +: 32]      = source;
  end

  // Lane to pixel word, masks of one word merged. Banks p and p+4 get the same word of
  // pixel p, and only their write enables carry the half.
  for (genvar p = 0; p < 4; p++) begin : g_write
    logic [LANES-1:0] lane_to_sample [4];
    logic [127:0]     word_data;
    logic [15:0]      word_mask;
    logic             low;
    logic             high;

    always_comb begin
      word_data = '0;
      word_mask = '0;
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < LANES; l++) begin
          lane_to_sample[s][l] = lane_result_valid[l]
                               && (write_pixel[2*l +: 2] == 2'(p))
                               && (write_sample[2*l +: 2] == 2'(s));
          if (lane_to_sample[s][l]) begin
            word_data[32*s +: 32] = word_data[32*s +: 32] | lane_result[32*l +: 32];
            word_mask[4*s +: 4]   = word_mask[4*s +: 4] | lane_write_mask[4*l +: 4];
          end
        end
      end
    end

    assign low  = |{lane_to_sample[0], lane_to_sample[1]};
    assign high = |{lane_to_sample[2], lane_to_sample[3]};

    assign bank_write_data[128*p +: 128]       = word_data;
    assign bank_write_data[128*(p+4) +: 128]   = word_data;
    assign bank_write_byte_mask[16*p +: 16]     = word_mask;
    assign bank_write_byte_mask[16*(p+4) +: 16] = word_mask;
    assign bank_write_low[p]                    = low && !write_half;
    assign bank_write_high[p]                   = high && !write_half;
    assign bank_write_low[p+4]                  = low && write_half;
    assign bank_write_high[p+4]                 = high && write_half;
  end

  assign bank_write_word = g_route[ROUTE_STAGES].word;

  // one half per slot
  slot_half_common : assert property (@(posedge clk) disable iff (rst)
    !(|slot_lane_half) || (slot_lane_half == slot_lane_valid))
    else $error("xbar: lanes of one slot in both bank halves");

  // lane pipelines as deep as the routing
  lane_depth_match : assert property (@(posedge clk) disable iff (rst)
    !(|lane_result_valid) || g_route[ROUTE_STAGES].valid)
    else $error("xbar: lane result without routing");

  // one lane per sample of a word
  for (genvar l = 0; l < LANES; l++) begin : g_check
    for (genvar m = l + 1; m < LANES; m++) begin : g_pair
      lane_route_unique : assert property (@(posedge clk) disable iff (rst)
        !(lane_result_valid[l] && lane_result_valid[m]
          && write_pixel[2*l +: 2] == write_pixel[2*m +: 2]
          && write_sample[2*l +: 2] == write_sample[2*m +: 2]))
        else $error("xbar: lanes %0d and %0d write one sample", l, m);
    end
  end

endmodule
