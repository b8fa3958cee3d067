// Sample slot issue
module issue #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 rel_valid,
  output logic                 rel_ready,
  input  logic [127:0]         rel_color,
  input  logic [15:0]          rel_cov,
  // only the low four bits of a position select the bank and word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          rel_qx,
  input  logic [11:0]          rel_qy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]           rel_state,
  input  logic [5:0]           rel_token,

  output logic [LANES-1:0]     slot_lane_valid,
  output logic [3*LANES-1:0]   slot_lane_bank,
  output logic [2*LANES-1:0]   slot_lane_sample,
  output logic [6:0]           slot_word,
  output logic [127:0]         slot_color,
  output logic [2:0]           slot_state,

  output logic [7:0]           bank_read_low,
  output logic [7:0]           bank_read_high,
  output logic [55:0]          bank_read_word,

  input  logic                 victim_read_valid,
  input  logic [2:0]           victim_read_beat,
  input  logic [5:0]           victim_read_set,
  input  logic                 victim_read_urgent,
  output logic                 victim_read_grant,

  output logic [7:0]           write_claim,
  input  logic                 fill_write_urgent,
  input  logic [1:0]           fill_write_pair,

  output logic                 retire_valid,
  output logic [5:0]           retire_token,

  input  logic [7:0]           bank_write_low,
  input  logic [7:0]           bank_write_high,
  input  logic [55:0]          bank_write_word
);

  // A slot stays in the schedule until its write edge. Its read edge comes 2 edges after it
  // leaves, so the write that could meet it belongs to the slot that left 7 edges earlier,
  // held in stage 6 while the decision is made.
  localparam int SCHEDULE        = 8;
  localparam int COLLISION_STAGE = 6;
  localparam int CLAIM_STAGE     = 5;

  // released quad, coverage in sample order
  logic [15:0] rel_order;
  logic [6:0]  rel_word;
  logic        rel_half;

  for (genvar s = 0; s < 4; s++) begin : g_order_sample
    for (genvar p = 0; p < 4; p++) begin : g_order_pixel
      assign rel_order[4*s+p] = rel_cov[4*p+s];
    end
  end

  assign rel_word = {rel_qy[3:1], rel_qx[3:1], rel_qy[0]};
  assign rel_half = rel_qx[0] ^ rel_qy[0];

  // pending quad with slots not yet issued
  logic         pending_valid;
  logic [15:0]  pending_order;
  logic [127:0] pending_color;
  logic [6:0]   pending_word;
  logic         pending_half;
  logic [2:0]   pending_state;
  logic [5:0]   pending_token;

  // schedule of claimed edges
  logic [3:0]  schedule_low    [1:SCHEDULE];
  logic [3:0]  schedule_high   [1:SCHEDULE];
  logic [6:0]  schedule_word   [1:SCHEDULE];
  logic        schedule_half   [1:SCHEDULE];
  logic        schedule_retire [1:SCHEDULE];
  logic [5:0]  schedule_token  [1:SCHEDULE];

  // pairs of the slot write that a read leaving now would meet
  logic [15:0] collision_pairs;
  logic [6:0]  collision_word;
  logic        collision_half;

  assign collision_pairs = {schedule_high[COLLISION_STAGE], schedule_high[COLLISION_STAGE],
                            schedule_low[COLLISION_STAGE], schedule_low[COLLISION_STAGE]};
  assign collision_word  = schedule_word[COLLISION_STAGE];
  assign collision_half  = schedule_half[COLLISION_STAGE];

  // Ranks are kept as saturating thermometer codes (bit k-1 set for a count of at least k),
  // which add in two gate levels where binary counts need a carry chain.
  localparam int RANKS = LANES + 1;

  function automatic logic [RANKS-1:0] count_at_least(input logic [3:0] bits, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count = count + int'(bits[i]);
    end
    for (int k = 1; k <= RANKS; k++) begin
      count_at_least[k-1] = count >= k;
    end
  endfunction

  function automatic logic [RANKS-1:0] rank_add(input logic [RANKS-1:0] a, input logic [RANKS-1:0] b);
    for (int k = 1; k <= RANKS; k++) begin
      rank_add[k-1] = a[k-1] | b[k-1];
      for (int i = 1; i < k; i++) begin
        rank_add[k-1] = rank_add[k-1] | (a[i-1] & b[k-i-1]);
      end
    end
  endfunction

  // Slot plans for the pending quad (0) and the released quad (1) are formed side by side
  // and chosen at the end, to keep the source choice off the rank logic.
  logic [15:0] plan_order [2];
  logic [6:0]  plan_word  [2];
  logic        plan_half  [2];

  assign plan_order[0] = pending_order;
  assign plan_word[0]  = pending_word;
  assign plan_half[0]  = pending_half;
  assign plan_order[1] = rel_order;
  assign plan_word[1]  = rel_word;
  assign plan_half[1]  = rel_half;

  for (genvar i = 0; i < 2; i++) begin : g_plan
    logic [RANKS-1:0] sample_count [4];
    logic [RANKS-1:0] earlier      [4];
    logic [RANKS-1:0] rank         [16];
    logic [RANKS-1:0] total;
    logic [15:0]      taken;
    logic [LANES-1:0] lane_valid;
    logic [1:0]       lane_pixel  [LANES];
    logic [1:0]       lane_sample [LANES];
    logic [3:0]       group_low;
    logic [3:0]       group_high;
    logic             more;
    logic             collision;
    logic             victim_hold;
    logic             fill_hold;
    logic             hold;

    // rank of each pair among the covered ones
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        sample_count[s] = count_at_least(plan_order[i][4*s +: 4], 4);
      end

      earlier[0] = '0;
      earlier[1] = sample_count[0];
      earlier[2] = rank_add(sample_count[0], sample_count[1]);
      earlier[3] = rank_add(earlier[2], sample_count[2]);
      total      = rank_add(earlier[3], sample_count[3]);

      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 4; p++) begin
          rank[4*s+p] = rank_add(earlier[s], count_at_least(plan_order[i][4*s +: 4], p));
        end
      end
    end

    // the first LANES pairs form the slot
    always_comb begin
      for (int j = 0; j < 16; j++) begin
        taken[j] = plan_order[i][j] && !rank[j][LANES-1];
      end

      for (int l = 0; l < LANES; l++) begin
        lane_valid[l]  = 1'b0;
        lane_pixel[l]  = '0;
        lane_sample[l] = '0;
        for (int j = 0; j < 16; j++) begin
          if (plan_order[i][j] && (l == 0 || rank[j][l-1]) && !rank[j][l]) begin
            lane_valid[l]  = 1'b1;
            lane_pixel[l]  = lane_pixel[l] | 2'(j % 4);
            lane_sample[l] = lane_sample[l] | 2'(j / 4);
          end
        end
      end
    end

    assign group_low  = taken[3:0] | taken[7:4];
    assign group_high = taken[11:8] | taken[15:12];
    assign more       = total[LANES];

    assign collision = (collision_word == plan_word[i])
                     && (collision_half == plan_half[i])
                     && |(taken & collision_pairs);

    // A bank pair that fill_evict has waited on too long is left free for a cycle.
    assign victim_hold = victim_read_urgent
                       && (plan_half[i] == victim_read_beat[2])
                       && |(taken & (victim_read_beat[1] ? 16'hcccc : 16'h3333));

    assign fill_hold = fill_write_urgent
                     && (plan_half[i] == fill_write_pair[1])
                     && |(taken & (fill_write_pair[0] ? 16'hcccc : 16'h3333));

    assign hold = collision | victim_hold | fill_hold;
  end

  // this cycle's source
  logic             accept;
  logic             source_valid;
  logic [15:0]      source_order;
  logic [127:0]     source_color;
  logic [6:0]       source_word;
  logic             source_half;
  logic [2:0]       source_state;
  logic [5:0]       source_token;
  logic [15:0]      taken;
  logic [LANES-1:0] lane_valid;
  logic [1:0]       lane_pixel  [LANES];
  logic [1:0]       lane_sample [LANES];
  logic [3:0]       group_low;
  logic [3:0]       group_high;
  logic             more;
  logic             hold;
  logic             leave;

  // rel_ready is low while a quad is pending, so the two sources never compete
  assign accept       = rel_valid & rel_ready;
  assign source_valid = pending_valid | accept;
  assign source_order = pending_valid ? pending_order : rel_order;
  assign source_color = pending_valid ? pending_color : rel_color;
  assign source_word  = pending_valid ? pending_word : rel_word;
  assign source_half  = pending_valid ? pending_half : rel_half;
  assign source_state = pending_valid ? pending_state : rel_state;
  assign source_token = pending_valid ? pending_token : rel_token;
  assign taken        = pending_valid ? g_plan[0].taken : g_plan[1].taken;
  assign lane_valid   = pending_valid ? g_plan[0].lane_valid : g_plan[1].lane_valid;
  assign lane_pixel   = pending_valid ? g_plan[0].lane_pixel : g_plan[1].lane_pixel;
  assign lane_sample  = pending_valid ? g_plan[0].lane_sample : g_plan[1].lane_sample;
  assign group_low    = pending_valid ? g_plan[0].group_low : g_plan[1].group_low;
  assign group_high   = pending_valid ? g_plan[0].group_high : g_plan[1].group_high;
  assign more         = pending_valid ? g_plan[0].more : g_plan[1].more;
  assign hold         = pending_valid ? g_plan[0].hold : g_plan[1].hold;
  assign leave        = source_valid & ~hold;

  // pending quad update
  logic        pending_next;
  logic [15:0] remaining;
  logic        pending_clk;

  assign remaining    = leave ? (source_order & ~taken) : source_order;
  assign pending_next = source_valid & (hold | more);

  icg u_pending_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      rel_ready     <= 1'b0;
    end
    else begin
      pending_valid <= pending_next;
      rel_ready     <= ~pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (source_valid) begin
      pending_order <= remaining;
    end
  end

  always_ff @(posedge pending_clk) begin
    pending_color <= rel_color;
    pending_word  <= rel_word;
    pending_half  <= rel_half;
    pending_state <= rel_state;
    pending_token <= rel_token;
  end

  // slot register
  logic       slot_clk;
  logic [3:0] slot_low;
  logic [3:0] slot_high;
  logic [3:0] slot_pixels;
  logic       slot_retire;
  logic       slot_half;
  logic [5:0] slot_token;
  logic [1:0] slot_pixel  [LANES];
  logic [1:0] slot_sample [LANES];

  icg u_slot_gate (
    .clk       (clk),
    .enable    (leave),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_lane_valid <= '0;
      slot_low        <= '0;
      slot_high       <= '0;
      slot_retire     <= 1'b0;
    end
    else begin
      slot_lane_valid <= leave ? lane_valid : '0;
      slot_low        <= leave ? group_low : '0;
      slot_high       <= leave ? group_high : '0;
      slot_retire     <= leave & ~more;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_pixel  <= lane_pixel;
    slot_sample <= lane_sample;
    slot_word   <= source_word;
    slot_half   <= source_half;
    slot_color  <= source_color;
    slot_state  <= source_state;
    slot_token  <= source_token;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_slot_lane
    assign slot_lane_bank[3*l +: 3]   = {slot_half, slot_pixel[l]};
    assign slot_lane_sample[2*l +: 2] = slot_sample[l];
  end

  assign slot_pixels = slot_low | slot_high;

  // bank reads of the slot register, and victim reads in banks it leaves free
  logic [1:0] victim_pair;
  logic [6:0] victim_word;

  assign victim_pair       = victim_read_beat[2:1];
  assign victim_word       = {victim_read_set, victim_read_beat[0]};
  assign victim_read_grant = victim_read_valid
                           && !((slot_half == victim_pair[1]) && |slot_pixels[2*victim_pair[0] +: 2]);

  for (genvar b = 0; b < 8; b++) begin : g_bank_read
    logic victim_bank;

    assign victim_bank                 = victim_read_grant && (victim_pair == 2'(b / 2));
    assign bank_read_low[b]            = victim_bank || ((slot_half == 1'(b / 4)) && slot_low[b % 4]);
    assign bank_read_high[b]           = victim_bank || ((slot_half == 1'(b / 4)) && slot_high[b % 4]);
    assign bank_read_word[7*b +: 7]    = victim_bank ? victim_word : slot_word;
  end

  // schedule shift
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= SCHEDULE; k++) begin
        schedule_low[k]    <= '0;
        schedule_high[k]   <= '0;
        schedule_retire[k] <= 1'b0;
      end
    end
    else begin
      schedule_low[1]    <= slot_low;
      schedule_high[1]   <= slot_high;
      schedule_retire[1] <= slot_retire;
      for (int k = 2; k <= SCHEDULE; k++) begin
        schedule_low[k]    <= schedule_low[k-1];
        schedule_high[k]   <= schedule_high[k-1];
        schedule_retire[k] <= schedule_retire[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    schedule_word[1]  <= slot_word;
    schedule_half[1]  <= slot_half;
    schedule_token[1] <= slot_token;
    for (int k = 2; k <= SCHEDULE; k++) begin
      schedule_word[k]  <= schedule_word[k-1];
      schedule_half[k]  <= schedule_half[k-1];
      schedule_token[k] <= schedule_token[k-1];
    end
  end

  // write register loads two edges after the coming one
  for (genvar b = 0; b < 8; b++) begin : g_claim
    assign write_claim[b] = (schedule_half[CLAIM_STAGE] == 1'(b / 4))
                          && (schedule_low[CLAIM_STAGE][b % 4] || schedule_high[CLAIM_STAGE][b % 4]);
  end

  // retire on the last slot's write edge
  assign retire_valid = schedule_retire[SCHEDULE];
  assign retire_token = schedule_token[SCHEDULE];

  // Release to write: the bank write register seen in stage 8 is written on the ninth edge
  // after the slot left, inside the 11-cycle budget.
  logic [6:0] written_word;
  logic       written_half;
  logic [3:0] written_low;
  logic [3:0] written_high;

  assign written_word = schedule_word[SCHEDULE];
  assign written_half = schedule_half[SCHEDULE];
  assign written_low  = schedule_low[SCHEDULE];
  assign written_high = schedule_high[SCHEDULE];

  for (genvar b = 0; b < 8; b++) begin : g_latency_check
    logic expect_low;
    logic expect_high;

    assign expect_low  = (written_half == 1'(b / 4)) && written_low[b % 4];
    assign expect_high = (written_half == 1'(b / 4)) && written_high[b % 4];

    release_to_write_low : assert property (@(posedge clk) disable iff (rst)
      !expect_low || (bank_write_low[b] && bank_write_word[7*b +: 7] == written_word))
      else $error("issue: low macro write of bank %0d not 9 edges after its slot left", b);

    release_to_write_high : assert property (@(posedge clk) disable iff (rst)
      !expect_high || (bank_write_high[b] && bank_write_word[7*b +: 7] == written_word))
      else $error("issue: high macro write of bank %0d not 9 edges after its slot left", b);
  end

  // killed quads retire in the decision and never reach issue
  covered_release : assert property (@(posedge clk) disable iff (rst)
    !rel_valid || (rel_cov != '0))
    else $error("issue: released quad without a covered sample");

endmodule
