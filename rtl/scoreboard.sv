// Token table, match and release
module scoreboard
  import ordering_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // order skid
  input  logic         order_ready,
  input  logic         order_accepted,
  output logic         order_credit,
  output logic         order_port_open,

  // tag decision stage
  input  logic         lookup_valid,
  input  logic         lookup_replay,
  input  logic [11:0]  lookup_qx,
  input  logic [11:0]  lookup_qy,
  input  logic [7:0]   lookup_sequence,
  input  line_state_t  lookup_state,
  output logic         lookup_set_pinned,

  // replay lookups
  output logic         replay_valid,
  output logic [11:0]  replay_qx,
  output logic [11:0]  replay_qy,
  input  logic         replay_take,
  output logic         replay_cancel,

  // allocation handshake, observed
  input  logic         alloc_valid,
  input  logic         alloc_ready,

  // quad skid head
  input  logic         quad_head_valid,
  input  logic [183:0] quad_head_data,
  input  logic [11:0]  quad_head_qx,
  input  logic [11:0]  quad_head_qy,
  input  logic [7:0]   quad_head_sequence,
  input  logic [15:0]  quad_head_coverage,
  input  logic         quad_head_killed,
  output logic         quad_head_pop,

  // hold buffer
  output logic         park_valid,
  input  logic [4:0]   park_slot,
  input  logic         park_slot_available,
  output logic [183:0] stage_data,
  output logic         unpark_valid,
  output logic [4:0]   unpark_slot,
  input  logic [183:0] hold_read_data,
  output logic         slot_free_valid,
  output logic [4:0]   slot_free,

  // release port
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_color,
  output logic [15:0]  rel_cov,
  output logic [11:0]  rel_qx,
  output logic [11:0]  rel_qy,
  output logic [2:0]   rel_state,
  output logic [5:0]   rel_token,

  // retire port
  input  logic         retire_valid,
  input  logic [5:0]   retire_token,

  // fill_evict
  input  logic         fill_done_valid,
  input  logic [5:0]   fill_done_set,
  input  logic         fe_idle,

  // control and status
  input  logic         clear_done,
  input  logic         flush_start,
  input  logic         flush_busy,
  input  logic         bist_busy,
  input  logic         tag_idle,
  output logic         drained,
  output logic         idle,
  output logic         error_no_token
);

  localparam int ENTRIES = 64;
  localparam int SLOTS   = 32;

  // Token table

  logic [63:0] live;
  logic [63:0] claimed;
  logic [63:0] arrived;
  logic [63:0] parked;
  logic [63:0] released;
  logic [63:0] reserved;
  logic [63:0] alias_mark;
  logic [63:0] recheck;
  logic [63:0] ambiguous;

  logic [11:0] entry_qx       [ENTRIES];
  logic [11:0] entry_qy       [ENTRIES];
  logic [7:0]  entry_sequence [ENTRIES];
  line_state_t entry_state    [ENTRIES];
  logic [15:0] entry_coverage [ENTRIES];
  logic [4:0]  entry_slot     [ENTRIES];
  logic [4:0]  entry_high     [ENTRIES];
  logic [5:0]  entry_wait     [ENTRIES];
  logic [5:0]  entry_set      [ENTRIES];

  logic [63:0] waiting;
  logic [63:0] resident;

  // circular allocation, with a wrap bit
  logic [6:0]  head;
  logic [6:0]  tail;
  logic [5:0]  head_index;
  logic [63:0] head_mask;
  logic [6:0]  occupancy;
  logic [6:0]  in_flight;
  logic [5:0]  reserved_count;
  logic        reservation_dropped;
  logic        older_reserve_counted;
  logic        entered;
  logic        entered_reserve;
  logic [7:0]  tokens_ahead;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_set[i] = set_of(entry_qx[i], entry_qy[i]);
      waiting[i]   = live[i] && (entry_state[i] == LINE_WAITING);
      resident[i]  = (entry_state[i] == LINE_RESIDENT);
    end
  end

  assign head_index = head[5:0];
  assign occupancy  = tail - head;

  // Entry of a looked-up token

  logic [5:0]  lookup_set;
  logic [63:0] lookup_near;
  logic [63:0] lookup_alias;
  logic [63:0] lookup_pinning;
  logic        enter;
  logic        enter_reserve;
  logic        enter_alias;
  logic [63:0] enter_vector;

  assign lookup_set = set_of(lookup_qx, lookup_qy);

  // A live token in the same set and the same quad of the line stands for one at the same
  // position. Live tokens that hold a line in one set share that line, so this only adds
  // tokens that wait for allocation, and the reservation stays on the safe side.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_near[i]    = live[i] && (entry_set[i] == lookup_set)
                          && (entry_qx[i][0] == lookup_qx[0]) && (entry_qy[i][0] == lookup_qy[0]);
      lookup_alias[i]   = lookup_near[i] && (entry_sequence[i] == lookup_sequence);
      lookup_pinning[i] = live[i] && !waiting[i] && (entry_set[i] == lookup_set);
    end
  end

  assign lookup_set_pinned = (lookup_pinning != 64'd0);
  assign enter             = lookup_valid && !lookup_replay;
  assign enter_reserve     = (lookup_near != 64'd0) || (lookup_state != LINE_RESIDENT);
  assign enter_alias       = (lookup_alias != 64'd0);
  assign enter_vector      = enter ? decode_index(tail[5:0]) : 64'd0;

  // Table read port, used by the pick of a parked quad and by the replay pick

  logic [63:0] candidates;
  logic        pick_allowed;
  logic        pick_load;
  logic [63:0] pick_choice;
  logic [63:0] pick_rotate;

  logic [63:0] replay_pending;
  logic        replay_busy;
  logic        replay_pick;
  logic [63:0] replay_choice;
  logic [63:0] replay_rotate;
  logic [5:0]  replay_index;

  logic [63:0] read_choice;
  logic [11:0] read_qx;
  logic [11:0] read_qy;
  logic [15:0] read_coverage;
  logic [4:0]  read_slot;
  logic        s1_resolving;
  logic [63:0] s1_match;

  // decision registers used by the pick rules
  logic        pick_valid;
  logic        s1_valid;
  logic        s1_redecide;
  logic        s1_multiple;
  logic        s1_ambiguous;
  logic        rel_from_hold;

  assign candidates = live & parked & recheck;

  // Only one decision of a parked quad is in flight, and none while a release from the hold
  // buffer waits, because the hold capture flops are the release data.
  assign pick_allowed = !pick_valid && !(s1_valid && s1_redecide) && !(rel_valid && rel_from_hold)
                        && !s1_resolving;
  assign pick_load    = pick_allowed && (candidates != 64'd0);

  // The lowest request above the rotation and the lowest of all are found side by side and
  // chosen after, so that the zero test does not sit in front of the prefix tree.
  logic [63:0] pick_upper;
  logic [63:0] replay_request;
  logic [63:0] replay_upper;

  assign pick_upper  = candidates & pick_rotate;
  assign pick_choice = (pick_upper != 64'd0) ? lowest_one(pick_upper) : lowest_one(candidates);

  // a quad being resolved may move a parked quad's record, which takes the read port
  assign replay_pick   = !replay_busy && ((replay_pending & waiting) != 64'd0) && !pick_load && !s1_resolving;
  assign replay_request = replay_pending & waiting;
  assign replay_upper   = replay_request & replay_rotate;
  assign replay_choice  = (replay_upper != 64'd0) ? lowest_one(replay_upper) : lowest_one(replay_request);

  // the three sources are exclusive
  assign read_choice = (s1_resolving ? s1_match : 64'd0)
                       | ((!s1_resolving && pick_load) ? pick_choice : 64'd0)
                       | ((!s1_resolving && !pick_load) ? replay_choice : 64'd0);

  // One OR reduction per read bit keeps the 64-way select a balanced tree.
  logic [44:0] read_column [64];
  logic [44:0] read_word;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_column[i] = {entry_slot[i], entry_coverage[i], entry_qy[i], entry_qx[i]};
    end
    for (int b = 0; b < 45; b++) begin
      logic [63:0] column;
      for (int i = 0; i < ENTRIES; i++) begin
        column[i] = read_column[i][b];
      end
      read_word[b] = |(read_choice & column);
    end
  end

  assign read_qx       = read_word[11:0];
  assign read_qy       = read_word[23:12];
  assign read_coverage = read_word[39:24];
  assign read_slot     = read_word[44:40];

  // Decision stage 0: parked quad picked, hold read issued

  logic [5:0]  pick_index;
  logic [11:0] pick_qx;
  logic [11:0] pick_qy;
  logic [15:0] pick_coverage;
  logic [4:0]  pick_slot;

  assign unpark_valid = pick_load;
  assign unpark_slot  = read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid  <= 1'b0;
      pick_rotate <= {64{1'b1}};
    end
    else begin
      pick_valid <= pick_load;
      if (pick_load) begin
        pick_rotate <= above_lowest(pick_choice);
      end
    end
    if (pick_load) begin
      pick_index    <= encode_one_hot(pick_choice);
      pick_qx       <= read_qx;
      pick_qy       <= read_qy;
      pick_coverage <= read_coverage;
      pick_slot     <= read_slot;
    end
  end

  // Decision stage 1: match

  logic [11:0] match_qx;
  logic [11:0] match_qy;
  logic [63:0] match_same;
  logic [63:0] match_tokens;
  logic        match_found;
  logic        match_multiple;
  logic        tokens_in_flight;
  logic        s1_free;
  logic        s1_complete;
  logic        new_blocked;
  logic        new_advance;
  logic        new_drop;
  logic        pick_advance;
  logic        pick_abort;

  assign match_qx = pick_valid ? pick_qx : quad_head_qx;
  assign match_qy = pick_valid ? pick_qy : quad_head_qy;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match_same[i]   = live[i] && (entry_qx[i] == match_qx) && (entry_qy[i] == match_qy);
      match_tokens[i] = match_same[i] && !claimed[i] && (entry_sequence[i] == quad_head_sequence);
    end
  end

  assign match_found    = (match_tokens != 64'd0);
  assign match_multiple = count_over(match_tokens)[0];

  assign tokens_in_flight = (in_flight != 7'd0) || order_accepted;
  assign s1_free          = !s1_valid || s1_complete;

  // Parked quads are decided ahead of new quads, so that a stream of arrivals cannot hold
  // them back. A quad behind a multiple match waits until the ambiguous quad is parked, so
  // that it sees the pair.
  assign new_blocked  = pick_valid || (candidates != 64'd0) || (s1_valid && (s1_multiple || s1_ambiguous));

  assign new_advance  = quad_head_valid && !new_blocked && match_found && s1_free;
  assign new_drop     = quad_head_valid && !new_blocked && !match_found && !tokens_in_flight;
  assign pick_advance = pick_valid && s1_free;
  assign pick_abort   = pick_valid && !s1_free;

  assign quad_head_pop = new_advance || new_drop;

  // Decision stage 2: release, park, retire a killed quad

  logic [5:0]   s1_partner;
  logic         s1_killed;
  logic [63:0]  s1_same;
  logic [5:0]   s1_index;
  logic [15:0]  s1_coverage;
  logic [183:0] s1_data;
  logic [4:0]   s1_slot;

  logic [63:0]  s1_older;
  logic [63:0]  s1_younger;
  logic [63:0]  overlap;
  logic [63:0]  blockers;
  logic         blocked;
  logic         s1_resident;
  logic         s1_reserved;
  logic         s1_ready;
  logic         s1_new;
  logic         s1_again;
  logic         rel_free;
  logic         resolve_analyse;
  logic         resolve_apply;
  logic [63:0]  resolve_upper;
  logic [63:0]  resolve_choice;
  logic [63:0]  resolve_rest;
  logic         resolve_three;
  logic         resolve_pair;
  logic         ambiguous_park;
  logic [63:0]  pair_hits;
  logic [63:0]  pair_plain;
  logic         pair_hits_single;
  logic         pair_plain_single;
  logic         pair_plain_older;
  logic [4:0]   pair_high;
  logic [15:0]  pair_coverage;
  logic [4:0]   pair_slot;
  logic [15:0]  move_coverage;
  logic [4:0]   move_slot;
  logic [4:0]   pair_distance;
  logic         pair_quad_older;
  logic         s1_analysed;
  logic [1:0]   s1_resolution;
  logic [63:0]  partner_vector;
  logic         older_reserved;
  logic         ambiguity_room;
  logic         s1_room;
  logic         create;
  logic         create_fallback;
  logic         reserve_older;
  logic         pair_keep;
  logic         pair_move;
  logic [63:0]  pair_vector;
  logic         kill;
  logic         direct_release;
  logic         park;
  logic         new_decided;
  logic         hold_release;
  logic         redecide_abort;
  logic         still_blocked;
  logic         reservation_drop;

  // entries from head up to stage 1's token, from the registered head mask
  logic [63:0] below_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      below_index[i] = (6'(i) < s1_index);
    end
  end

  assign s1_older = (head_index <= s1_index) ? (head_mask & below_index) : (head_mask | below_index);

  assign s1_younger = live & ~s1_older & ~s1_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      overlap[i] = ((entry_coverage[i] & s1_coverage) != 16'd0);
    end
  end

  assign blockers    = s1_older & s1_same & live & (~arrived | overlap);
  assign blocked     = (blockers != 64'd0);
  assign s1_resident = ((s1_match & resident) != 64'd0);
  assign s1_reserved = ((s1_match & reserved) != 64'd0);
  assign s1_ready    = s1_resident && !blocked;
  assign rel_free    = !rel_valid || rel_ready;

  // Several live tokens with one position and sequence and no quad yet (sequence alias).
  // The quad's owner is known only from the full sequence number of the other quad, so
  // the first of two such quads parks under the younger token's entry, marked ambiguous,
  // and the second is paired with it: the older primitive takes the older token. With three
  // or more such tokens, or a killed quad, the oldest token takes the quad. The resolution
  // takes two cycles, an analysis and an update of the table.
  localparam logic [1:0] RESOLVE_OLDEST = 2'd0;
  localparam logic [1:0] RESOLVE_CREATE = 2'd1;
  localparam logic [1:0] RESOLVE_KEEP   = 2'd2;
  localparam logic [1:0] RESOLVE_MOVE   = 2'd3;

  assign s1_resolving    = s1_valid && s1_multiple;
  assign resolve_analyse = s1_resolving && !s1_analysed;
  assign resolve_apply   = s1_resolving && s1_analysed;

  // analysis: oldest token, count of tokens, and a quad parked as ambiguous
  assign resolve_upper  = s1_match & head_mask;
  assign resolve_choice = (resolve_upper != 64'd0) ? lowest_one(resolve_upper) : lowest_one(s1_match);
  assign resolve_rest   = s1_match & ~resolve_choice;
  assign resolve_three  = count_over(s1_match)[1];

  assign pair_hits         = s1_match & ambiguous;
  assign pair_plain        = s1_match & ~ambiguous;
  assign pair_hits_single  = (pair_hits != 64'd0) && !count_over(pair_hits)[0];
  assign pair_plain_single = (pair_plain != 64'd0) && !count_over(pair_plain)[0];
  assign pair_plain_older  = (((pair_plain & head_mask) != 64'd0) && ((pair_hits & head_mask) == 64'd0))
                             || ((((pair_plain & head_mask) != 64'd0) == ((pair_hits & head_mask) != 64'd0))
                                 && ((lowest_one(pair_hits | pair_plain) & pair_plain) != 64'd0));
  assign resolve_pair      = pair_hits_single && pair_plain_single && pair_plain_older;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      logic [63:0] column;
      for (int i = 0; i < ENTRIES; i++) begin
        column[i] = entry_high[i][b];
      end
      pair_high[b] = |(pair_hits & column);
    end
    for (int b = 0; b < 16; b++) begin
      logic [63:0] column;
      for (int i = 0; i < ENTRIES; i++) begin
        column[i] = entry_coverage[i][b];
      end
      pair_coverage[b] = |(pair_hits & column);
    end
    for (int b = 0; b < 5; b++) begin
      logic [63:0] column;
      for (int i = 0; i < ENTRIES; i++) begin
        column[i] = entry_slot[i][b];
      end
      pair_slot[b] = |(pair_hits & column);
    end
  end

  // Capture the ambiguous quad's record in the analysis, so that a pair move does not use
  // the shared read port, which is steered by the pick.
  always_ff @(posedge clk) begin
    if (resolve_analyse) begin
      move_coverage <= pair_coverage;
      move_slot     <= pair_slot;
    end
  end

  assign pair_distance   = pair_high - s1_data[180:176];
  assign pair_quad_older = (pair_distance != 5'd0) && !pair_distance[4];

  // Update. Either token of a new ambiguous pair may end up holding the parked quad, so the
  // older token gets a reservation too if it has none. That reservation needs one slot
  // beyond the tokens in flight, which the credit keeps free; without it the oldest token
  // takes the quad. The room is checked in the analysis cycle with two slots of margin,
  // for a token accepted before the update and one accepted before the count includes it.
  assign partner_vector  = decode_index(s1_partner);
  assign older_reserved  = ((decode_index(s1_index) & reserved) != 64'd0);
  assign ambiguity_room  = (8'(reserved_count) + tokens_ahead + 8'd3) <= 8'(SLOTS);
  assign create          = resolve_apply && (s1_resolution == RESOLVE_CREATE) && (older_reserved || s1_room);
  assign create_fallback = resolve_apply && (s1_resolution == RESOLVE_CREATE) && !create;
  assign reserve_older   = create && !older_reserved;
  assign pair_keep       = resolve_apply && (s1_resolution == RESOLVE_KEEP);
  assign pair_move       = resolve_apply && (s1_resolution == RESOLVE_MOVE);
  assign pair_vector     = (pair_keep || pair_move) ? partner_vector : 64'd0;

  // A new quad waits here for a free release register whether it is released or parked, so
  // that the stall does not depend on the blocker search.
  assign s1_new         = s1_valid && !s1_multiple && !s1_redecide && !s1_ambiguous;
  assign s1_again       = s1_valid && s1_redecide;
  assign kill           = s1_new && s1_killed;
  assign new_decided    = s1_new && (s1_killed || rel_free);
  assign direct_release = s1_new && !s1_killed && rel_free && s1_ready;
  assign park           = s1_new && !s1_killed && rel_free && !s1_ready;
  assign hold_release   = s1_again && s1_ready && rel_free;
  assign redecide_abort = s1_again && s1_ready && !rel_free;
  assign still_blocked  = (park || (s1_again && !s1_ready)) && blocked;
  assign ambiguous_park = s1_valid && s1_ambiguous && rel_free;
  assign s1_complete    = new_decided || s1_again || ambiguous_park;

  assign reservation_drop = (kill || direct_release || hold_release) && s1_reserved;


  // stage 1 registers
  logic s1_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid     <= 1'b0;
      s1_multiple  <= 1'b0;
      s1_analysed  <= 1'b0;
      s1_ambiguous <= 1'b0;
    end
    else if (s1_free) begin
      s1_valid     <= pick_advance || new_advance;
      s1_multiple  <= !pick_valid && new_advance && match_multiple;
      s1_analysed  <= 1'b0;
      s1_ambiguous <= 1'b0;
    end
    else if (resolve_analyse) begin
      s1_analysed <= 1'b1;
    end
    else if (resolve_apply) begin
      s1_multiple  <= 1'b0;
      s1_analysed  <= 1'b0;
      s1_ambiguous <= create;
    end

    if (s1_free) begin
      if (pick_valid) begin
        s1_redecide <= 1'b1;
        s1_match    <= decode_index(pick_index);
        s1_index    <= pick_index;
        s1_coverage <= pick_coverage;
        s1_slot     <= pick_slot;
        s1_killed   <= 1'b0;
      end
      else begin
        s1_redecide <= 1'b0;
        s1_match    <= match_tokens;
        s1_index    <= encode_one_hot(match_tokens);
        s1_coverage <= quad_head_coverage;
        s1_killed   <= quad_head_killed;
      end
      s1_same <= match_same;
    end
    else if (resolve_analyse) begin
      s1_room <= ambiguity_room;
      if (resolve_pair && pair_quad_older) begin
        s1_resolution <= RESOLVE_KEEP;
        s1_match      <= pair_plain;
        s1_index      <= encode_one_hot(pair_plain);
        s1_partner    <= encode_one_hot(pair_hits);
      end
      else if (resolve_pair) begin
        s1_resolution <= RESOLVE_MOVE;
        s1_match      <= pair_hits;
        s1_index      <= encode_one_hot(pair_hits);
        s1_partner    <= encode_one_hot(pair_plain);
      end
      else if (!s1_killed && (pair_hits == 64'd0) && !resolve_three) begin
        s1_resolution <= RESOLVE_CREATE;
        s1_match      <= s1_match;
        s1_index      <= encode_one_hot(resolve_choice);
        s1_partner    <= encode_one_hot(resolve_rest);
      end
      else begin
        s1_resolution <= RESOLVE_OLDEST;
        s1_match      <= resolve_choice;
        s1_index      <= encode_one_hot(resolve_choice);
      end
    end
    else if (create_fallback) begin
      s1_match <= decode_index(s1_index);
    end
  end

  icg u_s1_data_gate (
    .clk       (clk),
    .enable    (new_advance),
    .scan_en   (scan_en),
    .gated_clk (s1_data_clk)
  );

  always_ff @(posedge s1_data_clk) begin
    s1_data <= quad_head_data;
  end

  // Release register and park data

  logic stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid     <= 1'b0;
      rel_from_hold <= 1'b0;
    end
    else if (direct_release || hold_release) begin
      rel_valid     <= 1'b1;
      rel_from_hold <= hold_release;
    end
    else if (rel_ready) begin
      rel_valid <= 1'b0;
    end

    if (direct_release || hold_release) begin
      rel_token <= s1_index;
    end
  end

  icg u_stage_gate (
    .clk       (clk),
    .enable    (direct_release || park || ambiguous_park),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= s1_data;
  end

  // the sequence number is not released
  /* verilator lint_off UNUSEDSIGNAL */
  logic [183:0] rel_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rel_word  = rel_from_hold ? hold_read_data : stage_data;
  assign rel_color = rel_word[127:0];
  assign rel_cov   = rel_word[143:128];
  assign rel_qx    = rel_word[155:144];
  assign rel_qy    = rel_word[167:156];
  assign rel_state = rel_word[183:181];

  assign park_valid      = park || ambiguous_park;
  assign slot_free_valid = hold_release;
  assign slot_free       = s1_slot;

  // Blocker that a parked quad waits on

  // The blocker is chosen a cycle after the decision and written a cycle after that, to keep
  // the search and the encoder off the decision path and apart. A blocker that has retired
  // by the write wakes the quad at once.
  logic        wait_request;
  logic [5:0]  wait_entry;
  logic [63:0] wait_blockers;
  logic [63:0] wait_choice;
  logic        wait_write;
  logic [5:0]  wait_write_entry;
  logic [63:0] wait_write_choice;
  logic [5:0]  wait_index;
  logic        wait_gone;
  logic [63:0] retire_vector;

  assign retire_vector = retire_valid ? decode_index(retire_token) : 64'd0;
  assign wait_choice   = lowest_one(wait_blockers);
  assign wait_index    = encode_one_hot(wait_write_choice);
  assign wait_gone     = wait_write && ((wait_write_choice & live & ~retire_vector) == 64'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_request <= 1'b0;
      wait_write   <= 1'b0;
    end
    else begin
      wait_request <= still_blocked;
      wait_write   <= wait_request;
    end
    wait_entry        <= s1_index;
    wait_blockers     <= blockers;
    wait_write_entry  <= wait_entry;
    wait_write_choice <= wait_choice;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (wait_write && (wait_write_entry == 6'(i))) begin
        entry_wait[i] <= wait_index;
      end
    end
  end

  // Replay lookups of tokens waiting for allocation

  logic [63:0] replay_vector;
  logic        replay_result;
  logic        replay_apply;
  logic        replay_wake_event;

  assign replay_result = lookup_valid && lookup_replay;
  assign replay_apply  = replay_result && !replay_cancel;
  assign replay_vector = replay_apply ? decode_index(replay_index) : 64'd0;

  // Any event that can unpin a set, free the allocation register or allocate a line makes
  // every waiting token due for one more replay.
  assign replay_wake_event = retire_valid || kill || fill_done_valid || (alloc_valid && alloc_ready)
                             || (replay_apply && (lookup_state != LINE_WAITING));

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_pending <= 64'd0;
      replay_busy    <= 1'b0;
      replay_valid   <= 1'b0;
      replay_cancel  <= 1'b0;
      replay_rotate  <= {64{1'b1}};
    end
    else begin
      if (replay_wake_event) begin
        replay_pending <= waiting | enter_vector;
      end
      else begin
        replay_pending <= (replay_pending & ~(replay_pick ? replay_choice : 64'd0))
                          | ((lookup_state == LINE_WAITING) ? enter_vector : 64'd0);
      end

      // a killed quad retires its token, so a replay of that token must not apply
      if (replay_pick) begin
        replay_busy    <= 1'b1;
        replay_valid   <= 1'b1;
        replay_cancel  <= kill && ((replay_choice & s1_match) != 64'd0);
        replay_rotate  <= above_lowest(replay_choice);
      end
      else begin
        if (replay_result) begin
          replay_busy <= 1'b0;
        end
        if (replay_take) begin
          replay_valid <= 1'b0;
        end
        if (kill && replay_busy && (s1_index == replay_index)) begin
          replay_cancel <= 1'b1;
        end
      end
    end

    if (replay_pick) begin
      replay_index <= encode_one_hot(replay_choice);
      replay_qx    <= read_qx;
      replay_qy    <= read_qy;
    end
  end

  // Table update

  logic [63:0] claim_vector;
  logic [63:0] decide_vector;
  logic [63:0] kill_vector;
  logic [63:0] park_vector;
  logic [63:0] fill_vector;
  logic [63:0] pick_vector;
  logic [63:0] wake_arrival;
  logic [63:0] wake_retire;
  logic [63:0] wake_replay;
  logic [63:0] wake_gone;
  logic [63:0] wake_pair;
  logic [63:0] ambiguous_vector;
  logic [63:0] move_vector;
  logic [63:0] abort_vector;
  logic [63:0] wake;

  always_comb begin
    if (new_advance && !match_multiple) begin
      claim_vector = match_tokens;
    end
    else if (pair_keep || pair_move) begin
      claim_vector = s1_match | partner_vector;
    end
    else if (resolve_apply && (s1_resolution == RESOLVE_OLDEST)) begin
      claim_vector = s1_match;
    end
    else if (create_fallback) begin
      claim_vector = decode_index(s1_index);
    end
    else begin
      claim_vector = 64'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_vector[i] = fill_done_valid && live[i] && (entry_set[i] == fill_done_set);
      wake_retire[i] = retire_valid && parked[i] && (entry_wait[i] == retire_token);
    end
  end

  assign decide_vector = new_decided ? s1_match : 64'd0;
  assign kill_vector   = kill ? s1_match : 64'd0;
  assign park_vector   = park ? s1_match : 64'd0;
  assign pick_vector   = pick_load ? pick_choice : 64'd0;
  assign abort_vector  = (redecide_abort ? s1_match : 64'd0) | (pick_abort ? decode_index(pick_index) : 64'd0);
  assign wake_arrival  = new_decided ? (s1_same & s1_younger) : 64'd0;
  assign wake_replay   = (lookup_state == LINE_RESIDENT) ? replay_vector : 64'd0;
  assign wake_gone     = wait_gone ? decode_index(wait_write_entry) : 64'd0;
  assign wake_pair     = (pair_keep || pair_move) ? ((s1_same & parked) | pair_vector) : 64'd0;
  assign ambiguous_vector = ambiguous_park ? decode_index(s1_partner) : 64'd0;
  assign move_vector   = pair_move ? partner_vector : 64'd0;
  assign wake          = (wake_arrival | (wake_retire & live) | fill_vector | wake_replay | wake_gone
                          | wake_pair | abort_vector) & ~enter_vector;

  // flags
  always_ff @(posedge clk) begin
    if (rst) begin
      live       <= 64'd0;
      claimed    <= 64'd0;
      arrived    <= 64'd0;
      parked     <= 64'd0;
      released   <= 64'd0;
      reserved   <= 64'd0;
      alias_mark <= 64'd0;
      recheck    <= 64'd0;
      ambiguous  <= 64'd0;
    end
    else begin
      live       <= (live & ~retire_vector & ~kill_vector) | enter_vector;
      claimed    <= (claimed | claim_vector) & ~enter_vector;
      arrived    <= (arrived | decide_vector | pair_vector) & ~enter_vector;
      parked     <= (parked | park_vector | pair_vector) & ~(hold_release ? s1_match : 64'd0)
                    & ~enter_vector;
      released   <= (released | (direct_release || hold_release ? s1_match : 64'd0)) & ~enter_vector;
      reserved   <= (reserved & ~(reservation_drop ? s1_match : 64'd0) & ~enter_vector)
                    | (enter_reserve ? enter_vector : 64'd0) | (reserve_older ? decode_index(s1_index) : 64'd0);
      ambiguous  <= (ambiguous | ambiguous_vector) & ~(pair_keep ? partner_vector : 64'd0)
                    & ~(pair_move ? s1_match : 64'd0) & ~enter_vector;
      alias_mark <= (alias_mark & ~claim_vector & ~enter_vector) | (enter_alias ? enter_vector : 64'd0);
      recheck    <= wake | (recheck & ~pick_vector & ~park_vector & ~enter_vector);
    end
  end

  // Entry fields, each group on its own clock gate: position and sequence at entry;
  // coverage, hold slot and the upper sequence bits of an ambiguous quad at the decision.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        enter_clk;
    logic        decide_clk;
    logic [11:0] qx;
    logic [11:0] qy;
    logic [7:0]  sequence_low;
    logic [15:0] coverage;
    logic [4:0]  slot;
    logic [4:0]  high;

    icg u_enter_gate (
      .clk       (clk),
      .enable    (enter_vector[i]),
      .scan_en   (scan_en),
      .gated_clk (enter_clk)
    );

    icg u_decide_gate (
      .clk       (clk),
      .enable    (decide_vector[i] || ambiguous_vector[i] || move_vector[i]),
      .scan_en   (scan_en),
      .gated_clk (decide_clk)
    );

    always_ff @(posedge enter_clk) begin
      qx           <= lookup_qx;
      qy           <= lookup_qy;
      sequence_low <= lookup_sequence;
    end

    // a pair move copies the parked quad's record from the younger token's entry
    always_ff @(posedge decide_clk) begin
      coverage <= pair_move ? move_coverage : s1_coverage;
      slot     <= pair_move ? move_slot : park_slot;
      high     <= s1_data[180:176];
    end

    assign entry_qx[i]       = qx;
    assign entry_qy[i]       = qy;
    assign entry_sequence[i] = sequence_low;
    assign entry_coverage[i] = coverage;
    assign entry_slot[i]     = slot;
    assign entry_high[i]     = high;
  end

  // Line state: entry first, then a replay result, then a fill that completes. The lookup
  // decision already accounts for a fill that completes on its own edge.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (enter_vector[i] || replay_vector[i]) begin
        entry_state[i] <= lookup_state;
      end
      else if (fill_vector[i] && (entry_state[i] == LINE_FILLING)) begin
        entry_state[i] <= LINE_RESIDENT;
      end
    end
  end

  // Pointers and counts

  logic [6:0] head_plus_one;
  logic       head_step;
  logic       head_double_step;
  logic [6:0] head_next;

  assign head_plus_one    = head + 7'd1;
  assign head_step        = (head != tail) && !live[head_index];
  assign head_double_step = head_step && (head_plus_one != tail) && !live[head_plus_one[5:0]];
  assign head_next        = head + (head_double_step ? 7'd2 : (head_step ? 7'd1 : 7'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      head           <= 7'd0;
      head_mask      <= {64{1'b1}};
      tail           <= 7'd0;
      in_flight      <= 7'd0;
      reserved_count <= 6'd0;
      reservation_dropped <= 1'b0;
      older_reserve_counted <= 1'b0;
      entered        <= 1'b0;
      entered_reserve <= 1'b0;
    end
    else begin
      head           <= head_next;
      head_mask      <= ~older_than(6'd0, head_next[5:0]);
      tail           <= tail + 7'(enter);
      // The counts follow entries and drops a cycle late, which keeps the tag decision off
      // the adders. An entered token stays in in_flight until its reservation is counted.
      entered             <= enter;
      entered_reserve     <= enter && enter_reserve;
      reservation_dropped <= reservation_drop;
      older_reserve_counted <= reserve_older;
      in_flight           <= in_flight + 7'(order_accepted) - 7'(entered);
      reserved_count      <= reserved_count + 6'(entered_reserve) + 6'(older_reserve_counted)
                             - 6'(reservation_dropped);
    end
  end

  // Order credit

  logic       entries_available;
  logic       slots_available;
  logic       any_alias;
  logic       port_open;

  assign tokens_ahead      = 8'(in_flight) + 8'(order_accepted) + 8'(order_ready) + 8'd1;
  assign entries_available = (8'(occupancy) + tokens_ahead) <= 8'(ENTRIES);
  assign slots_available   = (8'(reserved_count) + tokens_ahead) <= 8'(SLOTS - 1);
  assign any_alias         = ((live & alias_mark) != 64'd0);
  assign port_open         = clear_done && !flush_start && !flush_busy && !bist_busy;

  assign order_credit = port_open && (waiting == 64'd0) && !any_alias
                        && entries_available && slots_available;

  // Status

  assign drained = (live == 64'd0) && !tokens_in_flight && !quad_head_valid && !pick_valid
                   && !s1_valid && !rel_valid && !replay_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle            <= 1'b0;
      error_no_token  <= 1'b0;
      order_port_open <= 1'b0;
    end
    else begin
      idle            <= drained && tag_idle && fe_idle && !flush_start;
      error_no_token  <= new_drop;
      order_port_open <= port_open;
    end
  end

`ifndef SYNTHESIS
  // Checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(enter && (occupancy == 7'(ENTRIES))))
        else $error("scoreboard: token table overflow");
      assert (!(park && !park_slot_available))
        else $error("scoreboard: quad parked with no free hold slot");
      assert (!(retire_valid && !(live[retire_token] && released[retire_token])))
        else $error("scoreboard: retire of token %0d that was not released", retire_token);
      assert (!((park || ambiguous_park) && !s1_reserved))
        else $error("scoreboard: quad parked without a reservation");
      assert (!(ambiguous_park && ((s1_match & ~decode_index(s1_index) & reserved) == 64'd0)))
        else $error("scoreboard: ambiguous quad parked under a token with no reservation");
      assert (reserved_count <= 6'(SLOTS))
        else $error("scoreboard: more than %0d hold-slot reservations", SLOTS);
    end
  end
`endif

endmodule
