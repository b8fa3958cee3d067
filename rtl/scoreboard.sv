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

  // tokens accepted and not yet in the table
  input  logic [5:0]   pending_valid,
  input  logic [191:0] pending_tokens,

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
  logic [63:0] head_mask;
  logic [6:0]  occupancy;
  logic [6:0]  in_flight;
  logic [5:0]  reserved_count;
  logic        reservation_dropped;
  logic        entered;
  logic        entered_reserve;
  logic        entered_alias;
  logic [5:0]  entered_index;
  logic [63:0] entered_vector;
  logic [7:0]  tokens_ahead;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_set[i] = set_of(entry_qx[i], entry_qy[i]);
      waiting[i]   = live[i] && (entry_state[i] == LINE_WAITING);
      resident[i]  = (entry_state[i] == LINE_RESIDENT);
    end
  end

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

  // The reservation and alias bits of an entered token load one edge after its entry, from
  // registered results of the lookup compare. Its quad is decided two edges after the entry
  // at the earliest.
  assign entered_vector = decode_index(entered_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      entered_alias <= 1'b0;
    end
    else begin
      entered_alias <= enter && enter_alias;
    end
    entered_index <= tail[5:0];
  end

  // Stage 1 and 2 registers that the pick and read stages look at
  logic        s1_valid;
  logic        s1_redecide;
  logic        s1_ambiguous;
  logic        s1_retrying;
  logic [3:0]  resolve_state;
  logic        s1_resolving;
  logic        rel_from_hold;
  logic [63:0] s1_match;
  logic        kill;
  logic        kill_hint;

  // one-hot, so that each step is a flop
  localparam logic [3:0] RESOLVE_IDLE    = 4'b0000;
  localparam logic [3:0] RESOLVE_REDUCE  = 4'b0001;
  localparam logic [3:0] RESOLVE_COMPARE = 4'b0010;
  localparam logic [3:0] RESOLVE_CHOOSE  = 4'b0100;
  localparam logic [3:0] RESOLVE_APPLY   = 4'b1000;

  assign s1_resolving = s1_valid && (resolve_state != RESOLVE_IDLE);

  // Pick stage: one parked quad due for a recheck, or one waiting token due for a replay

  logic [63:0] update_vector;
  logic [63:0] candidates;
  logic        pick_allowed;
  logic        pick_load;
  logic [63:0] pick_choice;
  logic [63:0] pick_rotate;
  logic        pick_valid;
  logic [63:0] pick_select;
  logic        read_valid;
  logic [5:0]  pick_index;

  logic [63:0] replay_pending;
  logic        replay_busy;
  logic        replay_pick;
  logic [63:0] replay_request;
  logic [63:0] replay_choice;
  logic [63:0] replay_rotate;
  logic [63:0] replay_select;
  logic        replay_reading;
  logic [5:0]  replay_index;

  // A parked token is always live. A quad released from the hold buffer keeps its parked
  // bit until the update edge, and the pick is held off meanwhile by the release register.
  assign candidates = parked & recheck;

  // Only one decision of a parked quad is in flight, and none while a release from the hold
  // buffer waits, because the hold capture flops are the release data.
  assign pick_allowed = !pick_valid && !read_valid && !(s1_valid && s1_redecide)
                        && !(rel_valid && rel_from_hold) && !s1_resolving && !s1_retrying;
  assign pick_load    = pick_allowed && (candidates != 64'd0);
  assign pick_rotate  = above_index(pick_index);
  assign pick_choice  = pick_from(candidates, pick_rotate);

  // The replay requests are registered, since a replay may wait a cycle. A token whose quad
  // is killed in stage 2 is not picked, and a pick whose token has retired since is
  // cancelled on the read edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_request <= 64'd0;
    end
    else begin
      replay_request <= replay_pending & waiting & ~(kill_hint ? s1_match : 64'd0);
    end
  end

  assign replay_pick    = !replay_busy && (replay_request != 64'd0) && !pick_load;
  assign replay_rotate  = above_index(replay_index);
  assign replay_choice  = pick_from(replay_request, replay_rotate);

  // The one-hot picks are registered, so the read port below starts from flops. A pick
  // register is zero in every cycle in which it holds no pick, and an empty request vector
  // picks nothing, so the zero tests only steer the valid bits. Each search starts above the
  // index of the last pick, which is held until the next one is read. The index resets to 63,
  // whose empty rotation picks the lowest request as a full one would.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid      <= 1'b0;
      pick_select     <= 64'd0;
      replay_reading  <= 1'b0;
      replay_select   <= 64'd0;
    end
    else begin
      pick_valid      <= pick_load;
      pick_select     <= pick_allowed ? pick_choice : 64'd0;
      replay_reading  <= replay_pick;
      replay_select   <= (!replay_busy && !pick_load) ? replay_choice : 64'd0;
    end
  end

  // Read stage: table read port driven by the registered pick

  logic [63:0] read_select;
  logic [5:0]  read_index;
  logic [11:0] read_qx;
  logic [11:0] read_qy;
  logic [15:0] read_coverage;
  logic [4:0]  read_slot;

  // The pick registers are never both set, so one encoder serves both indices.
  assign read_select = pick_select | replay_select;
  assign read_index  = encode_one_hot(read_select);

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
      read_word[b] = |(read_select & column);
    end
  end

  assign read_qx       = read_word[11:0];
  assign read_qy       = read_word[23:12];
  assign read_coverage = read_word[39:24];
  assign read_slot     = read_word[44:40];

  // the hold buffer loads its read address on the read edge
  assign unpark_valid = pick_valid;
  assign unpark_slot  = read_slot;

  logic [11:0] pick_qx;
  logic [11:0] pick_qy;
  logic [15:0] pick_coverage;
  logic [4:0]  pick_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= pick_valid;
    end
    if (rst) begin
      pick_index <= 6'd63;
    end
    else if (pick_valid) begin
      pick_index <= read_index;
    end
    if (pick_valid) begin
      pick_qx       <= read_qx;
      pick_qy       <= read_qy;
      pick_coverage <= read_coverage;
      pick_slot     <= read_slot;
    end
  end

  // Stage 1: compare of one quad with every entry

  logic [183:0] s1_data;
  logic [15:0]  s1_coverage;
  logic         s1_killed;
  logic [4:0]   s1_slot;
  logic [63:0]  s1_same;
  logic [63:0]  s1_conflict;
  logic         s1_new;
  logic         s1_free;
  logic         s1_load_new;
  logic         s1_load_read;
  logic         read_abort;
  logic         new_blocked;
  logic         pick_refused;
  logic         tokens_in_flight;
  logic         spare_in_use;

  logic [63:0] claim_pending;
  logic [63:0] holding;
  logic        head_deciding_overlap;
  logic        read_deciding_overlap;
  logic [63:0] head_same;
  logic [63:0] head_conflict;
  logic [63:0] read_same;
  logic [63:0] read_conflict;
  logic [63:0] match_tokens;
  logic [15:0] match_place;
  logic        alias_seen;

  // The token of the quad in stage 2 counts as claimed, and as arrived with that quad's
  // coverage, since its bits load on every edge while the quad is there.
  assign claim_pending         = (s1_valid && !s1_redecide) ? s1_match : 64'd0;
  assign head_deciding_overlap = ((s1_coverage & quad_head_coverage) != 16'd0);
  assign read_deciding_overlap = ((s1_coverage & pick_coverage) != 16'd0);

  // One comparator bank for the quad at the head and one for the read registers, so that
  // no operand select lies in front of the 64 compares. Stage 1 takes the bank of the
  // source that it loads.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic head_overlap;
      logic read_overlap;
      head_overlap     = ((entry_coverage[i] & quad_head_coverage) != 16'd0);
      read_overlap     = ((entry_coverage[i] & pick_coverage) != 16'd0);
      head_same[i]     = live[i] && (entry_qx[i] == quad_head_qx) && (entry_qy[i] == quad_head_qy);
      read_same[i]     = live[i] && (entry_qx[i] == pick_qx) && (entry_qy[i] == pick_qy);
      match_tokens[i]  = head_same[i] && !claimed[i] && !claim_pending[i]
                         && (entry_sequence[i] == quad_head_sequence);
      head_conflict[i] = head_same[i]
                         && (holding[i] ? head_deciding_overlap : (!arrived[i] || head_overlap));
      read_conflict[i] = read_same[i]
                         && (holding[i] ? read_deciding_overlap : (!arrived[i] || read_overlap));
    end
  end

  assign match_place      = group_column(match_tokens);
  assign tokens_in_flight = (in_flight != 7'd0) || order_accepted;

  // A token that enters the table on the edge on which stage 1 loads, or while stage 1
  // holds a quad without a token, is compared with that quad here, since the table compare
  // did not see it. Such a token is older than the quad's own token or is that token.
  logic        entry_same_head;
  logic        entry_match_head;
  logic        entry_same_held;
  logic        entry_match_held;
  logic [63:0] entry_same_head_vector;
  logic [63:0] entry_same_held_vector;

  assign entry_same_head  = (lookup_qx == quad_head_qx) && (lookup_qy == quad_head_qy);
  assign entry_match_head = entry_same_head && (lookup_sequence == quad_head_sequence);
  assign entry_same_held  = (lookup_qx == s1_data[155:144]) && (lookup_qy == s1_data[167:156]);
  assign entry_match_held = entry_same_held && (lookup_sequence == s1_data[175:168]);

  // A token still in the order skid or the first lookup stages with the quad's position and
  // sequence bits may be an alias of the token that the quad matched, so the quad waits for
  // it to enter the table before it is decided.
  logic [31:0] head_key;
  logic [31:0] held_key;
  logic        head_pending;
  logic        held_pending;

  assign head_key = {quad_head_sequence, quad_head_qy, quad_head_qx};
  assign held_key = {s1_data[175:168], s1_data[167:156], s1_data[155:144]};

  always_comb begin
    head_pending = 1'b0;
    held_pending = 1'b0;
    for (int k = 0; k < 6; k++) begin
      head_pending = head_pending || (pending_valid[k] && (pending_tokens[32*k +: 32] == head_key));
      held_pending = held_pending || (pending_valid[k] && (pending_tokens[32*k +: 32] == held_key));
    end
  end

  // New quads are decided as they arrive, and wait at the head only while a pick is read, or
  // once a waiting pick has been refused for new-quad work. A quad behind an ambiguous quad
  // waits until that one is parked, so that it sees the pair.
  assign new_blocked  = pick_valid || read_valid || pick_refused || (s1_valid && s1_ambiguous)
                        || spare_in_use;
  assign s1_load_read = read_valid && s1_free;
  assign s1_load_new  = quad_head_valid && !new_blocked && s1_free;
  assign read_abort   = read_valid && !s1_load_read;

  // Hold new quads from a refused pick to the next pick, or until no candidate is left. A pick
  // is refused by new-quad work while stage 2 resolves an alias or waits for a token, and a
  // read is aborted while stage 2 still holds a new quad, and a stream of arrivals could
  // otherwise repeat either for ever. A re-decision in flight does not hold them. The refused
  // candidates can leave without a pick, for example a quad woken on its own pick edge and then
  // released by that re-decision, and the hold then ends, since no pick can come.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_refused <= 1'b0;
    end
    else begin
      pick_refused <= (pick_refused && !pick_load && (candidates != 64'd0)) || read_abort
                      || ((candidates != 64'd0) && (s1_resolving || s1_retrying));
    end
  end

  assign quad_head_pop = s1_load_new;

  // Stage 2: decision, release, park, retire a killed quad

  logic [5:0]   s1_partner;
  logic         s1_found;
  logic         s1_new_flag;
  logic         holds_next;
  logic         found_next;
  logic         s1_alias_free;
  logic         s1_holds;
  logic [15:0]  s1_place;
  logic         s1_plain;
  logic         s1_no_token;
  logic         s1_late_token;
  logic         s1_pending;
  logic         s1_waits;
  logic [5:0]   s1_late_index;
  logic         new_drop;
  logic         s1_retry_next;
  logic         s1_complete;
  logic [5:0]   match_index;

  logic [63:0]  below_index;
  logic         head_below;
  logic [63:0]  s1_older;
  logic [63:0]  blockers;
  logic         blocked;
  logic         s1_resident;
  logic         s1_reserved;
  logic         s1_ready;
  logic         s1_again;
  logic         rel_free;
  logic         new_decided;
  logic         direct_release;
  logic         park;
  logic         hold_release;
  logic         redecide_abort;
  logic         still_blocked;
  logic         reservation_drop;
  logic         ambiguous_park;

  // A new quad in its decision cycle, outside an alias resolution. While a token marked as
  // an alias is live, a quad may match several tokens, and it goes through the resolution
  // even with one match, so that no count of matches lies on the decision path. A quad
  // without a token, or with a token of its key still to enter, waits here.
  assign s1_plain      = s1_valid && !s1_redecide && !s1_ambiguous && (resolve_state == RESOLVE_IDLE);
  assign s1_waits      = s1_pending || s1_late_token;
  assign s1_new        = s1_new_flag;
  assign s1_no_token   = s1_plain && (!s1_found || s1_waits);
  assign new_drop      = s1_no_token && !s1_found && !tokens_in_flight && !s1_late_token;
  assign s1_retry_next = s1_no_token && !new_drop;
  assign match_index   = encode_one_hot(s1_match);
  assign kill_hint     = s1_valid && !s1_redecide && !s1_ambiguous && s1_killed;

  // Entries from the head up to stage 1's token, from the registered head mask and the
  // token's place (group and column of eight). The blocker test is reduced on both sides of
  // the head comparison and chosen after, so that the comparison does not sit in front of
  // the reduction.
  logic [63:0] conflict_live;
  logic        blocked_inside;
  logic        blocked_wrapped;

  // The token is at or above the head when the head mask has its bit.
  logic [7:0] head_place_group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      head_place_group[g] = s1_place[8 + g] && ((s1_place[7:0] & head_mask[8*g +: 8]) != 8'd0);
    end
  end

  assign head_below = (head_place_group != 8'd0);

  // The blocker reductions are formed per group of eight: groups wholly below the token,
  // and the entries below it in its own group.
  logic [7:0]  group_below;
  logic [7:0]  column_below;
  logic [63:0] conflict_upper;
  logic [7:0]  upper_whole;
  logic [7:0]  upper_part;
  logic [7:0]  live_whole;
  logic [7:0]  live_part;
  logic [7:0]  upper_any;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      group_below[k]  = 1'b0;
      column_below[k] = 1'b0;
      for (int m = k + 1; m < 8; m++) begin
        group_below[k]  = group_below[k] | s1_place[8 + m];
        column_below[k] = column_below[k] | s1_place[m];
      end
    end
  end

  assign below_index    = below_entry(s1_place);
  assign conflict_live  = s1_conflict & live;
  assign conflict_upper = conflict_live & head_mask;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      upper_any[g]   = (conflict_upper[8*g +: 8] != 8'd0);
      upper_whole[g] = group_below[g] && upper_any[g];
      upper_part[g]  = s1_place[8 + g] && ((conflict_upper[8*g +: 8] & column_below) != 8'd0);
      live_whole[g]  = group_below[g] && (conflict_live[8*g +: 8] != 8'd0);
      live_part[g]   = s1_place[8 + g] && ((conflict_live[8*g +: 8] & column_below) != 8'd0);
    end
  end

  // inside: entries from the head up to the token; wrapped: from the head to the end and
  // from entry 0 up to the token
  assign blocked_inside  = ((upper_whole | upper_part) != 8'd0);
  assign blocked_wrapped = ((upper_any | live_whole | live_part) != 8'd0);
  assign blocked         = head_below ? blocked_inside : blocked_wrapped;
  assign s1_older        = head_below ? (head_mask & below_index) : (head_mask | below_index);
  assign blockers        = conflict_live & s1_older;

  assign s1_resident = ((s1_match & resident) != 64'd0);
  assign s1_reserved = ((s1_match & reserved) != 64'd0);
  assign s1_ready    = s1_resident && !blocked;
  assign rel_free    = !rel_valid || rel_ready;

  // A new quad waits here for a free release register whether it is released or parked, so
  // that the stall does not depend on the blocker search.
  assign s1_again       = s1_valid && s1_redecide;
  assign kill           = s1_new && s1_killed;
  assign new_decided    = s1_new && (s1_killed || rel_free);

  // A new quad with one match claims its token, marks it arrived and writes its coverage and
  // hold slot on every edge while it is in stage 2, so that the bits do not wait for the
  // release register or the blocker search. The last write, on the decision edge, stands.
  // No other quad is decided meanwhile.
  assign holding = s1_holds ? s1_match : 64'd0;
  assign direct_release = s1_new && !s1_killed && rel_free && s1_ready;
  assign park           = s1_new && !s1_killed && rel_free && !s1_ready;
  assign hold_release   = s1_again && s1_ready && rel_free;
  assign redecide_abort = s1_again && s1_ready && !rel_free;
  assign still_blocked  = (park || (s1_again && !s1_ready)) && blocked;
  assign ambiguous_park = s1_valid && s1_ambiguous && rel_free;
  assign s1_complete    = new_decided || s1_again || ambiguous_park || new_drop;
  assign s1_free        = !s1_valid || s1_complete;

  assign reservation_drop = (kill || direct_release || hold_release) && s1_reserved;

  // Sequence alias: several live tokens with one position and sequence and no quad yet.
  // The quad's owner is known only from the full sequence number of the other quad, so
  // the first of two such quads parks under the younger token's entry, marked ambiguous,
  // and the second is paired with it: the older primitive takes the older token. With three
  // or more such tokens, or a killed quad, the oldest token takes the quad. The resolution
  // takes three cycles: the reductions are registered, the resolution is chosen from them,
  // and the table is updated.
  localparam logic [1:0] RESOLVE_OLDEST = 2'd0;
  localparam logic [1:0] RESOLVE_CREATE = 2'd1;
  localparam logic [1:0] RESOLVE_KEEP   = 2'd2;
  localparam logic [1:0] RESOLVE_MOVE   = 2'd3;

  logic         resolve_start;
  logic         resolve_reduce;
  logic         resolve_compare;
  logic         resolve_choose;
  logic         resolve_apply;
  logic         apply_keep;
  logic         apply_move;
  logic         apply_create;
  logic         apply_oldest;
  logic [63:0]  pair_hits;
  logic [63:0]  pair_plain;
  logic [4:0]   pair_high;
  logic [15:0]  pair_coverage;
  logic [4:0]   pair_slot;

  // registered reductions
  logic [63:0]  reduced_choice;
  logic [63:0]  reduced_upper_lowest;
  logic [63:0]  reduced_all_lowest;
  logic         reduced_upper_any;
  logic         reduced_three;
  logic         reduced_hits_any;
  logic         reduced_hits_single;
  logic         reduced_plain_single;
  logic         reduced_hits_upper;
  logic         reduced_plain_upper;
  logic [5:0]   reduced_hits_index;
  logic [5:0]   reduced_plain_index;
  logic [4:0]   reduced_high;
  logic [15:0]  move_coverage;
  logic [4:0]   move_slot;

  logic         pair_plain_older;
  logic         resolve_pair;
  logic [4:0]   pair_distance;
  logic         pair_quad_older;
  logic [1:0]   s1_resolution;
  logic [63:0]  resolve_vector;
  logic [63:0]  partner_vector;
  logic         partner_reserved;
  logic         create;
  logic         pair_keep;
  logic         pair_move;
  logic [63:0]  pair_vector;

  assign resolve_start  = s1_plain && s1_found && !s1_waits && !s1_alias_free;
  assign resolve_reduce  = s1_valid && resolve_state[0];
  assign resolve_compare = s1_valid && resolve_state[1];
  assign resolve_choose  = s1_valid && resolve_state[2];
  assign resolve_apply   = s1_valid && resolve_state[3];

  // reductions: oldest token, count of tokens, and a quad parked as ambiguous
  assign pair_hits  = s1_match & ambiguous;
  assign pair_plain = s1_match & ~ambiguous;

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

  // Capture the ambiguous quad's record with the reductions, so that a pair move does not
  // use the read port, which is steered by the pick.
  always_ff @(posedge clk) begin
    if (resolve_reduce) begin
      reduced_upper_lowest <= lowest_one(s1_match & head_mask);
      reduced_all_lowest   <= lowest_one(s1_match);
      reduced_upper_any    <= ((s1_match & head_mask) != 64'd0);
      reduced_three        <= count_over(s1_match)[1];
      reduced_hits_any     <= (pair_hits != 64'd0);
      reduced_hits_single  <= (pair_hits != 64'd0) && !count_over(pair_hits)[0];
      reduced_plain_single <= (pair_plain != 64'd0) && !count_over(pair_plain)[0];
      reduced_hits_upper   <= ((pair_hits & head_mask) != 64'd0);
      reduced_plain_upper  <= ((pair_plain & head_mask) != 64'd0);
      reduced_hits_index   <= encode_one_hot(pair_hits);
      reduced_plain_index  <= encode_one_hot(pair_plain);
      reduced_high         <= pair_high;
      move_coverage        <= pair_coverage;
      move_slot            <= pair_slot;
    end
  end

  // The pair qualifies with one ambiguous and one plain token, the plain one older.
  assign pair_plain_older = (reduced_plain_upper && !reduced_hits_upper)
                            || ((reduced_plain_upper == reduced_hits_upper)
                                && (reduced_plain_index < reduced_hits_index));
  assign resolve_pair     = reduced_hits_single && reduced_plain_single && pair_plain_older;
  assign pair_distance    = reduced_high - s1_data[180:176];
  assign pair_quad_older  = (pair_distance != 5'd0) && !pair_distance[4];

  // Update. A pair move gives the parked quad to the older token. If that token has no
  // reservation, its quad takes the hold slot that the credit keeps out, and new quads are
  // held until it leaves, so that a second such quad cannot need the slot.
  assign partner_vector  = decode_index(s1_partner);
  assign create          = apply_create;
  assign pair_keep       = apply_keep;
  assign pair_move       = apply_move;
  assign pair_vector     = (pair_keep || pair_move) ? partner_vector : 64'd0;

  // Stage 1 registers
  logic s1_data_clk;

  // Next values of the hold flag and the match flag. Their product is a flop of its own
  // (s1_new), so that the completion of stage 2 starts from one flop.
  always_comb begin
    holds_next = s1_holds;
    if (s1_free) begin
      holds_next = s1_load_new && !s1_load_read && !alias_seen && !head_pending
                   && !(enter && entry_match_head);
    end
    else if (s1_no_token) begin
      holds_next = !alias_seen && !held_pending && !(enter && entry_match_held);
    end
    else if (resolve_reduce) begin
      holds_next = !count_over(s1_match)[0];
    end
    else if (resolve_apply) begin
      holds_next = !create;
    end
  end

  always_comb begin
    found_next = s1_found;
    if (s1_free && s1_load_read) begin
      found_next = 1'b1;
    end
    else if (s1_free && s1_load_new) begin
      found_next = (match_place[15:8] != 8'd0);
    end
    else if (s1_no_token) begin
      found_next = s1_found || s1_late_token;
    end
    else if (resolve_choose && (s1_resolution != RESOLVE_CREATE)) begin
      found_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_new_flag <= 1'b0;
    end
    else begin
      s1_new_flag <= holds_next && found_next;
    end
    s1_found <= found_next;
  end

  // s1_holds is s1_plain && s1_alias_free with no token of the quad's key still to enter,
  // kept as a flop of its own because it steers the table bits of all 64 entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid      <= 1'b0;
      s1_retrying   <= 1'b0;
      s1_ambiguous  <= 1'b0;
      s1_holds      <= 1'b0;
      resolve_state <= RESOLVE_IDLE;
    end
    else if (s1_free) begin
      s1_valid      <= s1_load_read || s1_load_new;
      s1_retrying   <= 1'b0;
      s1_ambiguous  <= 1'b0;
      s1_holds      <= holds_next;
      resolve_state <= RESOLVE_IDLE;
    end
    else begin
      s1_retrying <= s1_retry_next;
      s1_holds    <= holds_next;
      if (resolve_start) begin
        resolve_state <= RESOLVE_REDUCE;
      end
      else if (resolve_reduce) begin
        resolve_state <= count_over(s1_match)[0] ? RESOLVE_COMPARE : RESOLVE_IDLE;
      end
      else if (resolve_compare) begin
        resolve_state <= RESOLVE_CHOOSE;
      end
      else if (resolve_choose) begin
        resolve_state <= RESOLVE_APPLY;
      end
      else if (resolve_apply) begin
        resolve_state <= RESOLVE_IDLE;
        s1_ambiguous  <= create;
      end
    end

    // A token that enters for a quad without one is taken on the next edge, when its table
    // bits are complete. It joins any token that the quad matched already.
    if (s1_free) begin
      s1_late_token <= s1_load_new && enter && entry_match_head;
      s1_pending    <= s1_load_new && head_pending;
    end
    else if (s1_no_token) begin
      s1_late_token <= enter && entry_match_held;
      s1_pending    <= held_pending;
    end
    if (enter) begin
      s1_late_index <= tail[5:0];
    end

    // the place of the matched token goes with every new value of s1_match
    if (s1_free && s1_load_read) begin
      s1_redecide <= 1'b1;
      s1_match    <= decode_index(pick_index);
      s1_place    <= place_of(pick_index);
      s1_alias_free <= 1'b1;
      s1_coverage <= pick_coverage;
      s1_slot     <= pick_slot;
      s1_killed   <= 1'b0;
      s1_same     <= read_same;
      s1_conflict <= read_conflict;
    end
    else if (s1_free && s1_load_new) begin
      s1_redecide <= 1'b0;
      s1_match    <= match_tokens;
      s1_place    <= match_place;
      s1_alias_free <= !alias_seen;
      s1_coverage <= quad_head_coverage;
      s1_killed   <= quad_head_killed;
      s1_same     <= head_same | entry_same_head_vector;
      s1_conflict <= head_conflict | entry_same_head_vector;
    end
    else if (s1_no_token) begin
      s1_match    <= s1_match | (s1_late_token ? decode_index(s1_late_index) : 64'd0);
      s1_place    <= s1_place | (s1_late_token ? place_of(s1_late_index) : 16'd0);
      s1_alias_free <= !alias_seen;
      s1_same     <= s1_same | entry_same_held_vector;
      s1_conflict <= s1_conflict | entry_same_held_vector;
    end
    else if (resolve_reduce) begin
      s1_alias_free <= !count_over(s1_match)[0];
    end
    else if (resolve_compare) begin
      reduced_choice <= reduced_upper_any ? reduced_upper_lowest : reduced_all_lowest;
      if (resolve_pair && pair_quad_older) begin
        s1_resolution <= RESOLVE_KEEP;
      end
      else if (resolve_pair) begin
        s1_resolution <= RESOLVE_MOVE;
      end
      else if (!s1_killed && !reduced_hits_any && !reduced_three) begin
        s1_resolution <= RESOLVE_CREATE;
      end
      else begin
        s1_resolution <= RESOLVE_OLDEST;
      end
    end
    else if (resolve_choose) begin
      partner_reserved <= ((pair_plain & reserved) != 64'd0);
      s1_alias_free    <= 1'b1;
      case (s1_resolution)
        RESOLVE_KEEP: begin
          s1_match       <= pair_plain;
          s1_place       <= place_of(reduced_plain_index);
          resolve_vector <= pair_plain;
          s1_partner     <= reduced_hits_index;
        end
        RESOLVE_MOVE: begin
          s1_match       <= pair_hits;
          s1_place       <= place_of(reduced_hits_index);
          resolve_vector <= pair_hits;
          s1_partner     <= reduced_plain_index;
        end
        RESOLVE_CREATE: begin
          resolve_vector <= reduced_choice;
          s1_partner     <= encode_one_hot(s1_match & ~reduced_choice);
        end
        default: begin
          s1_match       <= reduced_choice;
          s1_place       <= group_column(reduced_choice);
          resolve_vector <= reduced_choice;
        end
      endcase
    end
  end


  // The outcome of a resolution is decoded on the choose edge, so that the update edge's
  // table writes start from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_keep   <= 1'b0;
      apply_move   <= 1'b0;
      apply_create <= 1'b0;
      apply_oldest <= 1'b0;
    end
    else begin
      apply_keep   <= resolve_choose && (s1_resolution == RESOLVE_KEEP);
      apply_move   <= resolve_choose && (s1_resolution == RESOLVE_MOVE);
      apply_create <= resolve_choose && (s1_resolution == RESOLVE_CREATE);
      apply_oldest <= resolve_choose && (s1_resolution == RESOLVE_OLDEST);
    end
  end

  // Any live alias token, with one that enters now or entered on the last edge before its
  // mark is set
  always_ff @(posedge clk) begin
    if (rst) begin
      alias_seen <= 1'b0;
    end
    else begin
      alias_seen <= ((live & alias_mark) != 64'd0) || (enter && enter_alias) || entered_alias;
    end
  end

  // entering tokens for the quad that stage 1 loads or holds without a token
  assign entry_same_head_vector = (enter && entry_same_head) ? enter_vector : 64'd0;
  assign entry_same_held_vector = (enter && entry_same_held) ? enter_vector : 64'd0;

  icg u_s1_data_gate (
    .clk       (clk),
    .enable    (s1_load_new),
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
    else if (rel_free) begin
      rel_valid     <= direct_release || hold_release;
      rel_from_hold <= s1_again;
    end

    // the token loads whenever the register is free, so that the decision steers only the
    // valid bit
    if (rel_free) begin
      rel_token <= match_index;
    end
  end

  // a new quad that is released or parked, and an ambiguous quad
  icg u_stage_gate (
    .clk       (clk),
    .enable    ((s1_new && !s1_killed && rel_free) || ambiguous_park),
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

  // Outcome register: the table bits that depend on the blockers load one edge after the
  // decision, so that the blocker reduction does not drive 64 entries.
  logic update_park;
  logic update_unpark;
  logic update_release;
  logic update_drop;
  logic update_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_park    <= 1'b0;
      update_unpark  <= 1'b0;
      update_release <= 1'b0;
      update_drop    <= 1'b0;
      update_abort   <= 1'b0;
    end
    else begin
      update_park    <= park;
      update_unpark  <= hold_release;
      update_release <= direct_release || hold_release;
      update_drop    <= reservation_drop;
      update_abort   <= redecide_abort;
    end
    update_vector <= s1_match;
  end

  // The spare hold slot is in use from a pair move to an older token without a reservation
  // until that token's quad leaves the hold buffer. The quad has no older token at its
  // position and its line is resident, so its re-decision releases it.
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_in_use <= 1'b0;
    end
    else if (pair_move && !partner_reserved) begin
      spare_in_use <= 1'b1;
    end
    else if (hold_release && !s1_reserved) begin
      spare_in_use <= 1'b0;
    end
  end

  // Blocker that a parked quad waits on

  // A parked quad waits on its nearest older blocker, so that the quads of a chain at one
  // sample wake one at a time, each when the token ahead of it arrives or retires. The
  // blocker is chosen a cycle after the decision and written a cycle after that, to keep the
  // search and the encoder off the decision path and apart. A blocker that has retired by the
  // write wakes the quad at once, and so does one that arrives before the write.
  logic        wait_request;
  logic [5:0]  wait_entry;
  logic [63:0] wait_blockers;
  logic [7:0]  wait_group_below;
  logic [7:0]  wait_group;
  logic [7:0]  wait_column_below;
  logic [63:0] wait_below;
  logic [63:0] wait_below_blockers;
  logic [63:0] wait_side;
  logic [63:0] wait_choice;
  logic        wait_write;
  logic [5:0]  wait_write_entry;
  logic [63:0] wait_write_choice;
  logic [5:0]  wait_index;
  logic        wait_gone;
  logic [63:0] retire_vector;

  // entries below the token, from its registered place
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wait_below[i] = wait_group_below[i / 8] | (wait_group[i / 8] & wait_column_below[i % 8]);
    end
  end

  // Blockers below the token's entry are younger than those above it, which exist only when
  // the table wraps. One search serves both sides: it takes the blockers below the entry when
  // there are any.
  assign retire_vector       = retire_valid ? decode_index(retire_token) : 64'd0;
  assign wait_below_blockers = wait_blockers & wait_below;
  assign wait_side           = (wait_below_blockers != 64'd0) ? wait_below_blockers : wait_blockers;
  assign wait_choice         = highest_one(wait_side);
  assign wait_index          = encode_one_hot(wait_write_choice);
  assign wait_gone           = wait_write && ((wait_write_choice & live & ~retire_vector) == 64'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_request <= 1'b0;
      wait_write   <= 1'b0;
    end
    else begin
      wait_request <= still_blocked;
      wait_write   <= wait_request;
    end
    wait_entry        <= match_index;
    wait_blockers     <= blockers;
    wait_group_below  <= group_below;
    wait_group        <= s1_place[15:8];
    wait_column_below <= column_below;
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
  logic [63:0] kill_vector;

  assign kill_vector   = s1_killed ? holding : 64'd0;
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
    end
    else begin
      if (replay_wake_event) begin
        replay_pending <= waiting | enter_vector;
      end
      else begin
        // the picked token is cleared from the registered pick, while replay_busy holds
        // off the next pick
        replay_pending <= (replay_pending & ~replay_select)
                          | ((lookup_state == LINE_WAITING) ? enter_vector : 64'd0);
      end

      // A killed quad retires its token, so a replay of that token must not apply. A killed
      // quad in stage 2 is taken as a kill of every token it matched, which cancels at
      // worst a replay that the kill itself makes due again.
      if (replay_pick) begin
        replay_busy   <= 1'b1;
        replay_cancel <= 1'b0;
      end
      else if (replay_reading) begin
        replay_valid  <= 1'b1;
        replay_cancel <= ((replay_select & live) == 64'd0)
                         || (kill_hint && ((replay_select & s1_match) != 64'd0));
      end
      else begin
        if (replay_result) begin
          replay_busy <= 1'b0;
        end
        if (replay_take) begin
          replay_valid <= 1'b0;
        end
        if (kill_hint && replay_busy && ((decode_index(replay_index) & s1_match) != 64'd0)) begin
          replay_cancel <= 1'b1;
        end
      end
    end

    if (rst) begin
      replay_index <= 6'd63;
    end
    else if (replay_reading) begin
      replay_index <= read_index;
    end
    if (replay_reading) begin
      replay_qx    <= read_qx;
      replay_qy    <= read_qy;
    end
  end

  // Table update

  logic [63:0] claim_vector;
  logic [63:0] decide_vector;
  logic [63:0] fill_vector;
  logic [63:0] pick_vector;
  logic [63:0] wake_arrival;
  logic [63:0] arrival_waiters;
  logic [63:0] arrival_pending;
  logic [63:0] wake_retire;
  logic [63:0] wake_replay;
  logic [63:0] wake_gone;
  logic [63:0] wake_pair;
  logic [63:0] ambiguous_vector;
  logic [63:0] move_vector;
  logic [63:0] abort_vector;
  logic [63:0] update_park_vector;
  logic [63:0] update_unpark_vector;
  logic [63:0] update_release_vector;
  logic [63:0] update_drop_vector;
  logic [63:0] wake;
  logic [63:0] live_next;

  assign live_next = (live & ~retire_vector & ~kill_vector) | enter_vector;

  // the terms are exclusive: a quad in its decision cycle, or the update of an alias
  assign claim_vector = holding
                        | ((pair_keep || pair_move || apply_oldest)
                           ? s1_match : 64'd0)
                        | pair_vector;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_vector[i]     = fill_done_valid && live[i] && (entry_set[i] == fill_done_set);
      wake_retire[i]     = retire_valid && parked[i] && (entry_wait[i] == retire_token);
      arrival_waiters[i] = parked[i] && (entry_wait[i] == match_index);
    end
  end

  // An arrival wakes a quad that waits on its token, or one whose wait entry is not yet written
  // and that is blocked by its token, unless the arriving quad shares a sample with it and so
  // still blocks it until its retirement. The waiting quads are at the arriving quad's position
  // and have arrived, so their stage-1 conflict bits are that overlap. A quad is parked or
  // re-decided with one matched token, so the outcome register's vector is the one-hot of
  // wait_entry.
  assign arrival_pending = ((wait_request && ((wait_blockers & s1_match) != 64'd0))
                            ? update_vector : 64'd0)
                           | ((wait_write && ((wait_write_choice & s1_match) != 64'd0))
                              ? decode_index(wait_write_entry) : 64'd0);

  assign update_park_vector    = update_park ? update_vector : 64'd0;
  assign update_unpark_vector  = update_unpark ? update_vector : 64'd0;
  assign update_release_vector = update_release ? update_vector : 64'd0;
  assign update_drop_vector    = update_drop ? update_vector : 64'd0;

  assign decide_vector = holding;
  assign pick_vector   = pick_load ? pick_choice : 64'd0;
  assign abort_vector  = (update_abort ? update_vector : 64'd0) | (read_abort ? decode_index(pick_index) : 64'd0);
  assign wake_arrival  = new_decided ? ((arrival_waiters | arrival_pending) & ~s1_conflict) : 64'd0;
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
      live       <= live_next;
      claimed    <= (claimed | claim_vector) & ~enter_vector;
      arrived    <= (arrived | decide_vector | pair_vector) & ~enter_vector;
      parked     <= (parked | update_park_vector | pair_vector) & ~update_unpark_vector & ~enter_vector;
      released   <= (released | update_release_vector) & ~enter_vector;
      reserved   <= (reserved & ~update_drop_vector & ~enter_vector)
                    | (entered_reserve ? entered_vector : 64'd0);
      ambiguous  <= (ambiguous | ambiguous_vector) & ~(pair_keep ? partner_vector : 64'd0)
                    & ~(pair_move ? s1_match : 64'd0) & ~enter_vector;
      alias_mark <= (alias_mark & ~claim_vector & ~enter_vector) | (entered_alias ? entered_vector : 64'd0);
      recheck    <= wake | (recheck & ~pick_vector & ~decide_vector & ~enter_vector);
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

  // The head advances over at most two retired entries per cycle. The head mask is updated
  // from registered one-hot vectors of the head and the entry after it, so that no index
  // decode lies between the live bits and the mask.
  logic [63:0] head_one;
  logic [63:0] head_two;
  logic [63:0] head_three;
  logic [63:0] head_four;
  logic [3:0]  head_live_ahead;
  logic [1:0]  head_moved;
  logic        head_live;
  logic        head_two_live;
  logic        head_step;
  logic        head_double_step;
  logic [6:0]  head_next;
  logic        head_wraps;
  logic [63:0] head_cleared;
  logic [63:0] head_mask_next;
  logic        head_at_tail;
  logic        head_two_at_tail;

  assign head_two   = {head_one[62:0], head_one[63]};
  assign head_three = {head_one[61:0], head_one[63:62]};
  assign head_four  = {head_one[60:0], head_one[63:61]};

  // The live bits of the head and the three entries after it are registered from the next
  // value of live, with the step taken on the same edge, so that the step below selects
  // among four flops instead of reading 64 live bits.
  always_comb begin
    case (head_moved)
      2'd0: begin
        head_live     = head_live_ahead[0];
        head_two_live = head_live_ahead[1];
      end
      2'd1: begin
        head_live     = head_live_ahead[1];
        head_two_live = head_live_ahead[2];
      end
      default: begin
        head_live     = head_live_ahead[2];
        head_two_live = head_live_ahead[3];
      end
    endcase
  end

  assign head_at_tail     = (head == tail);
  assign head_two_at_tail = ((head + 7'd1) == tail);
  assign head_step        = !head_at_tail && !head_live;
  assign head_double_step = head_step && !head_two_at_tail && !head_two_live;
  assign head_next        = head + (head_double_step ? 7'd2 : (head_step ? 7'd1 : 7'd0));
  assign head_cleared     = (head_step ? head_one : 64'd0) | (head_double_step ? head_two : 64'd0);
  assign head_wraps       = (head_step && head_one[63]) || (head_double_step && head_one[62]);
  assign head_mask_next   = head_wraps ? ~(head_cleared & ~head_mask) : (head_mask & ~head_cleared);

  always_ff @(posedge clk) begin
    if (rst) begin
      head           <= 7'd0;
      head_one       <= 64'd1;
      head_mask      <= {64{1'b1}};
      head_live_ahead <= 4'd0;
      head_moved     <= 2'd0;
      tail           <= 7'd0;
      in_flight      <= 7'd0;
      reserved_count <= 6'd0;
      reservation_dropped <= 1'b0;
      entered        <= 1'b0;
      entered_reserve <= 1'b0;
    end
    else begin
      head           <= head_next;
      head_one       <= head_double_step ? head_three : (head_step ? head_two : head_one);
      head_mask      <= head_mask_next;
      head_live_ahead <= {((head_four & live_next) != 64'd0), ((head_three & live_next) != 64'd0),
                          ((head_two & live_next) != 64'd0), ((head_one & live_next) != 64'd0)};
      head_moved     <= {head_double_step, head_step && !head_double_step};
      tail           <= tail + 7'(enter);
      // The counts follow entries and drops a cycle late, which keeps the tag decision off
      // the adders. An entered token stays in in_flight until its reservation is counted.
      entered             <= enter;
      entered_reserve     <= enter && enter_reserve;
      reservation_dropped <= reservation_drop;
      in_flight           <= in_flight + 7'(order_accepted) - 7'(entered);
      reserved_count      <= reserved_count + 6'(entered_reserve) - 6'(reservation_dropped);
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
                   && !read_valid && !s1_valid && !rel_valid && !replay_busy;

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

  // Count the cycles that a parked quad due for a re-decision waits with no pick. The bound
  // covers one re-decision in flight and one new quad in stage 2, each behind a busy release
  // register.
  localparam int PICK_WAIT_LIMIT = 64;

  int pick_wait;

  always_ff @(posedge clk) begin
    if (rst || pick_load || (candidates == 64'd0)) begin
      pick_wait <= 0;
    end
    else begin
      pick_wait <= pick_wait + 1;
    end
  end

  // Count the cycles that a quad at the head waits while stage 1 is free and no alias pair or
  // spare slot holds it. Such a wait ends with the next pick and its read.
  localparam int HEAD_WAIT_LIMIT = PICK_WAIT_LIMIT + 8;

  int head_wait;

  always_ff @(posedge clk) begin
    if (rst || !quad_head_valid || !s1_free || s1_load_new || spare_in_use
        || (s1_valid && s1_ambiguous)) begin
      head_wait <= 0;
    end
    else begin
      head_wait <= head_wait + 1;
    end
  end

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
      assert (!(ambiguous_park && ((s1_match & ~resolve_vector & reserved) == 64'd0)))
        else $error("scoreboard: ambiguous quad parked under a token with no reservation");
      assert (s1_new_flag == (s1_holds && s1_found))
        else $error("scoreboard: stage-2 decision flag out of step with its hold and match flags");
      assert (!s1_valid || (s1_found == (s1_place[15:8] != 8'd0)))
        else $error("scoreboard: stage-2 match flag out of step with the match place");
      assert (s1_holds == (s1_plain && s1_alias_free && !s1_waits))
        else $error("scoreboard: stage-2 hold flag out of step with the stage state");
      assert (reserved_count <= 6'(SLOTS))
        else $error("scoreboard: more than %0d hold-slot reservations", SLOTS);
      assert (!((pick_select != 64'd0) && (replay_select != 64'd0)))
        else $error("scoreboard: parked quad and replay picked on one edge");
      assert (!still_blocked || $onehot(s1_match))
        else $error("scoreboard: blocked quad without exactly one matched token");
      assert (!count_over(parked & ~reserved)[0])
        else $error("scoreboard: two parked quads without a reservation use the spare hold slot");
      assert (pick_wait < PICK_WAIT_LIMIT)
        else $error("scoreboard: a parked quad due for a re-decision waited %0d cycles for a pick",
                    pick_wait);
      assert (head_wait < HEAD_WAIT_LIMIT)
        else $error("scoreboard: a quad at the head waited %0d cycles with stage 1 free", head_wait);
    end
  end
`endif

endmodule
