// Color blend slice
module rop_slice #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [183:0] quad_data,

  input  logic         order_valid,
  output logic         order_ready,
  input  logic [31:0]  order_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [21:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic [255:0] l2_rsp_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // chains are stitched in placement order by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import ordering_pkg::*;

  assign scan_out = '0;

  // reset synchronizers
  logic rst;
  logic rst_early;
  logic ring_rst;

  // the link handshakes clear one edge ahead of the core
  sync_reset #(
    .EARLY_STAGE (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset       (rst),
    .reset_early (rst_early)
  );

  sync_reset u_ring_reset (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (test_mode),
    .reset       (ring_rst),
    .reset_early ()
  );

  // ordering cluster nets
  logic         order_credit;
  logic         order_accepted;
  logic         token_valid;
  logic [11:0]  token_qx;
  logic [11:0]  token_qy;
  logic [7:0]   token_sequence;
  logic         token_take;
  logic [3:0]   stored_valid;
  logic [127:0] stored_tokens;
  logic [1:0]   early_valid;
  logic [63:0]  early_tokens;
  logic         replay_valid;
  logic [11:0]  replay_qx;
  logic [11:0]  replay_qy;
  logic         replay_take;
  logic         replay_cancel;
  logic         lookup_valid;
  logic         lookup_replay;
  logic [11:0]  lookup_qx;
  logic [11:0]  lookup_qy;
  logic [7:0]   lookup_sequence;
  logic         lookup_set_pinned;
  line_state_t  lookup_state;
  logic         quad_head_valid;
  logic [183:0] quad_head_data;
  logic [11:0]  quad_head_qx;
  logic [11:0]  quad_head_qy;
  logic [7:0]   quad_head_sequence;
  logic [15:0]  quad_head_coverage;
  logic         quad_head_killed;
  logic         quad_head_pop;
  logic         park_valid;
  logic [4:0]   park_slot;
  logic         park_slot_available;
  logic [183:0] stage_data;
  logic         unpark_valid;
  logic [4:0]   unpark_slot;
  logic [183:0] hold_read_data;
  logic         slot_free_valid;
  logic [4:0]   slot_free;
  logic         clear_done;
  logic         drained;
  logic         tag_idle;
  logic         cache_empty;
  logic         idle;
  logic         quad_error;
  logic [27:0]  tag_read_data;

  // release, retire and allocation nets
  logic         rel_valid;
  logic         rel_ready;
  logic [127:0] rel_color;
  logic [15:0]  rel_cov;
  logic [11:0]  rel_qx;
  logic [11:0]  rel_qy;
  logic [2:0]   rel_state;
  logic [5:0]   rel_token;
  logic         retire_valid;
  logic [5:0]   retire_token;
  logic         alloc_valid;
  logic         alloc_ready;
  logic         alloc_fill;
  logic [5:0]   alloc_set;
  logic [15:0]  alloc_tag;
  logic         alloc_victim;
  logic [15:0]  alloc_victim_tag;
  logic         fill_done_valid;
  logic [5:0]   fill_done_set;
  logic         fe_idle;

  // control nets
  logic         flush_start;
  logic         flush_busy;
  logic         flush_done;
  logic         bist_start;
  logic         bist_refused;
  logic         bist_busy;
  logic         bist_done;
  logic [20:0]  bist_result;
  logic         bist_active;
  logic         bist_data_read_enable;
  logic         bist_data_write_enable;
  logic [6:0]   bist_data_address;
  logic         bist_data_pattern;
  logic         bist_hold_read_enable;
  logic         bist_hold_write_enable;
  logic [4:0]   bist_hold_address;
  logic         bist_hold_pattern;
  logic         bist_tag_enable;
  logic         bist_tag_write_enable;
  logic [5:0]   bist_tag_address;
  logic         bist_tag_pattern;
  logic         state_write_enable;
  logic [3:0]   state_write_address;
  logic [31:0]  state_write_data;
  logic [3:0]   state_read_address;
  logic [31:0]  state_read_data;
  logic [255:0] state_control;
  logic [255:0] state_constant;
  logic         request;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic         acknowledge;
  logic [31:0]  acknowledge_data;
  logic         core_in_reset;

  // datapath nets
  logic [LANES-1:0]   slot_lane_valid;
  logic [3*LANES-1:0] slot_lane_bank;
  logic [2*LANES-1:0] slot_lane_sample;
  logic [6:0]         slot_word;
  logic [127:0]       slot_color;
  logic [2:0]         slot_state;
  logic [7:0]         bank_read_low;
  logic [7:0]         bank_read_high;
  logic [55:0]        bank_read_word;
  logic [1023:0]      bank_read_data;
  logic [7:0]         bank_write_low;
  logic [7:0]         bank_write_high;
  logic [6:0]         bank_write_word;
  logic [1023:0]      bank_write_data;
  logic [127:0]       bank_write_byte_mask;
  logic [7:0]         bank_written_low;
  logic [7:0]         bank_written_high;
  logic [55:0]        bank_written_word;
  logic               victim_read_valid;
  logic [2:0]         victim_read_beat;
  logic [5:0]         victim_read_set;
  logic               victim_read_urgent;
  logic               victim_read_grant;
  logic [7:0]         write_claim;
  logic [7:0]         fill_write_bank;
  logic [6:0]         fill_write_word;
  logic [255:0]       fill_write_data;
  logic               fill_write_urgent;
  logic [1:0]         fill_write_pair;
  logic [LANES-1:0]   lane_valid;
  logic [32*LANES-1:0] lane_source;
  logic [32*LANES-1:0] lane_destination;
  logic [26:0]        lane_control;
  logic [31:0]        lane_constant;
  logic [LANES-1:0]   lane_result_valid;
  logic [32*LANES-1:0] lane_result;
  logic [4*LANES-1:0] lane_write_mask;

  // quad and order links
  quad_in u_quad_in (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .clear_done    (clear_done),
    .head_valid    (quad_head_valid),
    .head_data     (quad_head_data),
    .head_qx       (quad_head_qx),
    .head_qy       (quad_head_qy),
    .head_sequence (quad_head_sequence),
    .head_coverage (quad_head_coverage),
    .head_killed   (quad_head_killed),
    .head_pop      (quad_head_pop)
  );

  order_in u_order_in (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .order_valid    (order_valid),
    .order_ready    (order_ready),
    .order_data     (order_data),
    .credit         (order_credit),
    .accepted       (order_accepted),
    .token_valid    (token_valid),
    .token_qx       (token_qx),
    .token_qy       (token_qy),
    .token_sequence (token_sequence),
    .token_take     (token_take),
    .stored_valid   (stored_valid),
    .stored_tokens  (stored_tokens)
  );

  // tag lookup
  tag u_tag (
    .clk               (clk),
    .rst               (rst),
    .token_valid       (token_valid),
    .token_qx          (token_qx),
    .token_qy          (token_qy),
    .token_sequence    (token_sequence),
    .token_take        (token_take),
    .replay_valid      (replay_valid),
    .replay_qx         (replay_qx),
    .replay_qy         (replay_qy),
    .replay_take       (replay_take),
    .replay_cancel     (replay_cancel),
    .lookup_valid      (lookup_valid),
    .lookup_replay     (lookup_replay),
    .lookup_qx         (lookup_qx),
    .lookup_qy         (lookup_qy),
    .lookup_sequence   (lookup_sequence),
    .lookup_set_pinned (lookup_set_pinned),
    .lookup_state      (lookup_state),
    .early_valid       (early_valid),
    .early_tokens      (early_tokens),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_fill        (alloc_fill),
    .alloc_set         (alloc_set),
    .alloc_tag         (alloc_tag),
    .alloc_victim      (alloc_victim),
    .alloc_victim_tag  (alloc_victim_tag),
    .fill_done_valid   (fill_done_valid),
    .fill_done_set     (fill_done_set),
    .fe_idle           (fe_idle),
    .clear_done        (clear_done),
    .flush_start       (flush_start),
    .drained           (drained),
    .flush_busy        (flush_busy),
    .flush_done        (flush_done),
    .tag_idle          (tag_idle),
    .cache_empty       (cache_empty),
    .bist_active       (bist_active),
    .bist_enable       (bist_tag_enable),
    .bist_write_enable (bist_tag_write_enable),
    .bist_address      (bist_tag_address),
    .bist_pattern      (bist_tag_pattern),
    .tag_read_data     (tag_read_data)
  );

  // token table and release decision
  scoreboard u_scoreboard (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .order_ready         (order_ready),
    .order_accepted      (order_accepted),
    .order_credit        (order_credit),
    .order_port_open     (),
    .lookup_valid        (lookup_valid),
    .lookup_replay       (lookup_replay),
    .lookup_qx           (lookup_qx),
    .lookup_qy           (lookup_qy),
    .lookup_sequence     (lookup_sequence),
    .lookup_state        (lookup_state),
    .lookup_set_pinned   (lookup_set_pinned),
    .pending_valid       ({early_valid, stored_valid}),
    .pending_tokens      ({early_tokens, stored_tokens}),
    .replay_valid        (replay_valid),
    .replay_qx           (replay_qx),
    .replay_qy           (replay_qy),
    .replay_take         (replay_take),
    .replay_cancel       (replay_cancel),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .quad_head_valid     (quad_head_valid),
    .quad_head_data      (quad_head_data),
    .quad_head_qx        (quad_head_qx),
    .quad_head_qy        (quad_head_qy),
    .quad_head_sequence  (quad_head_sequence),
    .quad_head_coverage  (quad_head_coverage),
    .quad_head_killed    (quad_head_killed),
    .quad_head_pop       (quad_head_pop),
    .park_valid          (park_valid),
    .park_slot           (park_slot),
    .park_slot_available (park_slot_available),
    .stage_data          (stage_data),
    .unpark_valid        (unpark_valid),
    .unpark_slot         (unpark_slot),
    .hold_read_data      (hold_read_data),
    .slot_free_valid     (slot_free_valid),
    .slot_free           (slot_free),
    .rel_valid           (rel_valid),
    .rel_ready           (rel_ready),
    .rel_color           (rel_color),
    .rel_cov             (rel_cov),
    .rel_qx              (rel_qx),
    .rel_qy              (rel_qy),
    .rel_state           (rel_state),
    .rel_token           (rel_token),
    .retire_valid        (retire_valid),
    .retire_token        (retire_token),
    .fill_done_valid     (fill_done_valid),
    .fill_done_set       (fill_done_set),
    .fe_idle             (fe_idle),
    .clear_done          (clear_done),
    .flush_start         (flush_start),
    .flush_busy          (flush_busy),
    .bist_busy           (bist_busy),
    .tag_idle            (tag_idle),
    .drained             (drained),
    .idle                (idle),
    .error_no_token      (quad_error)
  );

  // parked quads
  hold_buffer u_hold_buffer (
    .clk                 (clk),
    .rst                 (rst),
    .park_valid          (park_valid),
    .park_slot           (park_slot),
    .park_slot_available (park_slot_available),
    .write_data          (stage_data),
    .read_valid          (unpark_valid),
    .read_slot           (unpark_slot),
    .read_data           (hold_read_data),
    .free_valid          (slot_free_valid),
    .free_slot           (slot_free),
    .bist_active         (bist_active),
    .bist_read_enable    (bist_hold_read_enable),
    .bist_write_enable   (bist_hold_write_enable),
    .bist_address        (bist_hold_address),
    .bist_pattern        (bist_hold_pattern)
  );

  // slots and bank schedule
  issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_color          (rel_color),
    .rel_cov            (rel_cov),
    .rel_qx             (rel_qx),
    .rel_qy             (rel_qy),
    .rel_state          (rel_state),
    .rel_token          (rel_token),
    .slot_lane_valid    (slot_lane_valid),
    .slot_lane_bank     (slot_lane_bank),
    .slot_lane_sample   (slot_lane_sample),
    .slot_word          (slot_word),
    .slot_color         (slot_color),
    .slot_state         (slot_state),
    .bank_read_low      (bank_read_low),
    .bank_read_high     (bank_read_high),
    .bank_read_word     (bank_read_word),
    .victim_read_valid  (victim_read_valid),
    .victim_read_beat   (victim_read_beat),
    .victim_read_set    (victim_read_set),
    .victim_read_urgent (victim_read_urgent),
    .victim_read_grant  (victim_read_grant),
    .write_claim        (write_claim),
    .fill_write_urgent  (fill_write_urgent),
    .fill_write_pair    (fill_write_pair),
    .retire_valid       (retire_valid),
    .retire_token       (retire_token),
    .bank_write_low     (bank_written_low),
    .bank_write_high    (bank_written_high),
    .bank_write_word    (bank_written_word)
  );

  // crossbars
  xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .slot_lane_valid      (slot_lane_valid),
    .slot_lane_bank       (slot_lane_bank),
    .slot_lane_sample     (slot_lane_sample),
    .slot_word            (slot_word),
    .slot_color           (slot_color),
    .slot_state           (slot_state),
    .state_control        (state_control),
    .state_constant       (state_constant),
    .bank_read_data       (bank_read_data),
    .lane_valid           (lane_valid),
    .lane_source          (lane_source),
    .lane_destination     (lane_destination),
    .lane_control         (lane_control),
    .lane_constant        (lane_constant),
    .lane_result_valid    (lane_result_valid),
    .lane_result          (lane_result),
    .lane_write_mask      (lane_write_mask),
    .bank_write_low       (bank_write_low),
    .bank_write_high      (bank_write_high),
    .bank_write_word      (bank_write_word),
    .bank_write_data      (bank_write_data),
    .bank_write_byte_mask (bank_write_byte_mask)
  );

  // color banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank u_bank (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .read_low             (bank_read_low[b]),
      .read_high            (bank_read_high[b]),
      .read_word            (bank_read_word[7*b+6:7*b]),
      .lane_write_low       (bank_write_low[b]),
      .lane_write_high      (bank_write_high[b]),
      .lane_write_word      (bank_write_word),
      .lane_write_data      (bank_write_data[128*b+127:128*b]),
      .lane_write_byte_mask (bank_write_byte_mask[16*b+15:16*b]),
      .fill_write           (fill_write_bank[b]),
      .fill_write_word      (fill_write_word),
      .fill_write_data      (fill_write_data[128*(b%2)+127:128*(b%2)]),
      .bist_active          (bist_active),
      .bist_read_enable     (bist_data_read_enable),
      .bist_write_enable    (bist_data_write_enable),
      .bist_address         (bist_data_address),
      .bist_pattern         (bist_data_pattern),
      .read_data_low        (bank_read_data[128*b+63:128*b]),
      .read_data_high       (bank_read_data[128*b+127:128*b+64]),
      .write_low            (bank_written_low[b]),
      .write_high           (bank_written_high[b]),
      .write_word           (bank_written_word[7*b+6:7*b])
    );
  end

  // blend lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    blend_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (lane_valid[l]),
      .source      (lane_source[32*l+31:32*l]),
      .destination (lane_destination[32*l+31:32*l]),
      .control     (lane_control),
      .constant    (lane_constant),
      .out_valid   (lane_result_valid[l]),
      .result      (lane_result[32*l+31:32*l]),
      .write_mask  (lane_write_mask[4*l+3:4*l])
    );
  end

  // L2 fills and write-backs
  fill_evict u_fill_evict (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_write       (l2_req_write),
    .l2_req_addr        (l2_req_addr),
    .l2_req_data        (l2_req_data),
    .l2_rsp_valid       (l2_rsp_valid),
    .l2_rsp_ready       (l2_rsp_ready),
    .l2_rsp_data        (l2_rsp_data),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_fill         (alloc_fill),
    .alloc_set          (alloc_set),
    .alloc_tag          (alloc_tag),
    .alloc_victim       (alloc_victim),
    .alloc_victim_tag   (alloc_victim_tag),
    .fill_done_valid    (fill_done_valid),
    .fill_done_set      (fill_done_set),
    .fe_idle            (fe_idle),
    .victim_read_valid  (victim_read_valid),
    .victim_read_beat   (victim_read_beat),
    .victim_read_set    (victim_read_set),
    .victim_read_urgent (victim_read_urgent),
    .victim_read_grant  (victim_read_grant),
    .bank_read_data     (bank_read_data),
    .write_claim        (write_claim),
    .fill_write_bank    (fill_write_bank),
    .fill_write_word    (fill_write_word),
    .fill_write_data    (fill_write_data),
    .fill_write_urgent  (fill_write_urgent),
    .fill_write_pair    (fill_write_pair)
  );

  // blend state entries
  blend_state u_blend_state (
    .clk            (clk),
    .rst            (rst),
    .write_enable   (state_write_enable),
    .write_address  (state_write_address),
    .write_data     (state_write_data),
    .read_address   (state_read_address),
    .read_data      (state_read_data),
    .state_control  (state_control),
    .state_constant (state_constant)
  );

  // register ring
  ring_station u_ring_station (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .core_in_reset    (core_in_reset)
  );

  ring_core_port u_ring_core_port (
    .clk                 (clk),
    .rst                 (rst),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .acknowledge_data    (acknowledge_data),
    .core_in_reset       (core_in_reset),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .state_read_address  (state_read_address),
    .state_read_data     (state_read_data),
    .bist_start          (bist_start),
    .flush_start         (flush_start),
    .bist_refused        (bist_refused),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_result         (bist_result),
    .flush_busy          (flush_busy),
    .flush_done          (flush_done),
    .idle                (idle),
    .cache_empty         (cache_empty),
    .quad_error          (quad_error)
  );

  // memory BIST
  bist u_bist (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .start                  (bist_start),
    .idle                   (idle),
    .cache_empty            (cache_empty),
    .refused                (bist_refused),
    .busy                   (bist_busy),
    .done                   (bist_done),
    .result                 (bist_result),
    .bist_active            (bist_active),
    .bist_data_read_enable  (bist_data_read_enable),
    .bist_data_write_enable (bist_data_write_enable),
    .bist_data_address      (bist_data_address),
    .bist_data_pattern      (bist_data_pattern),
    .data_read_data         (bank_read_data),
    .bist_hold_read_enable  (bist_hold_read_enable),
    .bist_hold_write_enable (bist_hold_write_enable),
    .bist_hold_address      (bist_hold_address),
    .bist_hold_pattern      (bist_hold_pattern),
    .hold_read_data         (hold_read_data),
    .bist_tag_enable        (bist_tag_enable),
    .bist_tag_write_enable  (bist_tag_write_enable),
    .bist_tag_address       (bist_tag_address),
    .bist_tag_pattern       (bist_tag_pattern),
    .tag_read_data          (tag_read_data)
  );

endmodule
