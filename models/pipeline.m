-- Slice scoreboard and release pipeline, one rule per clock edge

const
  -- sizes
  PRIMITIVES: 3;
  TABLE_ENTRIES: 2;
  HOLD_SLOTS: 2;
  -- line map: 0 two lines in set 0, 1 line n in set n, 2 lines 0 and 1 in set 0 and line 2 in set 1
  LINE_MAP: 2;
  LINES: 3;
  COMMANDS: 1;
  BIST_CYCLES: 2;
  L2_BEATS_QUEUED: 2;

  -- release schedule, in edges after the slot register loads
  READ_EDGE: 2;
  WRITE_EDGE: 9;
  RELEASE_TO_WRITE_LIMIT: 11;

  -- rules under test, true is the specified rule
  CREDIT_COUNTS_PIPELINE: true;
  CREDIT_COUNTS_SPAN: true;
  PINNED_SET_TOKEN_ENTERS: true;
  CLEAR_CLOSES_ORDER_PORT: true;
  COMMAND_CLOSES_PORT_FIRST: true;
  FILL_PINS_SET: true;
  MISS_RESERVES_SLOT: true;
  PIPELINE_QUAD_PARKS: true;
  PENDING_FILL_IS_MISS: true;
  RETIRE_KILLED_QUAD: true;
  SAME_WORD_HOLD: true;
  WAKE_COVERS_DECISION: true;
  WAIT_GONE_WAKES: true;
  ARRIVAL_WAKES_UNWRITTEN_WAIT: true;
  KILL_WAKES_WAITERS: true;
  WAIT_ON_NEAREST: true;
  FILL_YIELDS_TO_SLOTS: true;
  FILL_DONE_BYPASS: true;
  BIST_REQUIRES_CLEAN: true;

  GARBAGE: PRIMITIVES + 1;

type
  primitive_t: 1..PRIMITIVES;
  primitive0_t: 0..PRIMITIVES;
  value_t: 0..PRIMITIVES + 1;
  line_t: 0..LINES - 1;
  set_t: 0..1;
  sample_t: 0..1;
  coverage_t: array[sample_t] of boolean;
  entry_t: 0..TABLE_ENTRIES - 1;
  span_t: 0..TABLE_ENTRIES;
  age_t: 0..RELEASE_TO_WRITE_LIMIT;
  count_t: 0..PRIMITIVES;
  skid_index_t: 0..1;
  skid_count_t: 0..2;
  beat_index_t: 0..L2_BEATS_QUEUED - 1;
  beat_count_t: 0..L2_BEATS_QUEUED;
  allocation_index_t: 0..1;
  allocation_count_t: 0..2;
  bist_count_t: 0..BIST_CYCLES;
  command_count_t: 0..COMMANDS;

  token_state_t: enum { T_UNSENT, T_SKID, T_LOOKUP, T_LIVE, T_RETIRED };
  quad_state_t: enum { Q_SHADER, Q_SKID, Q_DECIDING, Q_PARKED, Q_ISSUE, Q_FLIGHT, Q_KILLED };
  owner_t: enum { OWNER_L2, OWNER_SLICE };
  command_t: enum { C_IDLE, C_FLUSH_CLOSE, C_FLUSH_WALK, C_FLUSH_DRAIN, C_BIST_CLOSE, C_BIST_RUN };
  evict_phase_t: enum { FE_IDLE, FE_VICTIM_READ, FE_VICTIM_SEND, FE_FILL_REQUEST };

  token_t: record
    state: token_state_t;
    position: line_t;
    coverage: coverage_t;
    previous: array[sample_t] of primitive0_t;
    entry: entry_t;
    resident: boolean;
    reserved: boolean;
    waiting_allocation: boolean;
    arrived: boolean;
    quad: quad_state_t;
    recheck: boolean;
    waits_on: primitive0_t;
    issued: array[sample_t] of boolean;
    age: array[sample_t] of age_t;
    value: array[sample_t] of value_t;
  end;

  tag_entry_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
  end;

  allocation_t: record
    set: set_t;
    line: line_t;
    victim: boolean;
    victim_line: line_t;
    fill: boolean;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
    beat: sample_t;
    data: value_t;
  end;

  beat_t: record
    valid: boolean;
    beat: sample_t;
    data: value_t;
  end;

  fill_t: record
    valid: boolean;
    set: set_t;
    line: line_t;
  end;

var
  -- order link, skid and lookup
  token: array[primitive_t] of token_t;
  sent: count_t;
  order_ready: boolean;
  tag_write_pending: boolean;

  -- token table in acceptance order
  table_head: entry_t;
  table_span: span_t;

  -- quad link, decision and issue
  quad_ready: boolean;
  quad_skid: array[skid_index_t] of primitive_t;
  quad_skid_count: skid_count_t;
  deciding: primitive0_t;
  deciding_again: boolean;
  picked: primitive0_t;
  reading: primitive0_t;
  parked_last: primitive0_t;
  candidates_seen: boolean;
  issuing: primitive0_t;

  -- blocker wait of a parked quad, written to the quad two edges after its decision
  wait_request: primitive0_t;
  wait_blockers: array[primitive_t] of boolean;
  wait_nearest: primitive0_t;
  wait_write: primitive0_t;
  wait_write_nearest: primitive0_t;

  -- tags and data
  tag: array[set_t] of tag_entry_t;
  fill_pending: array[set_t] of boolean;
  data: array[set_t] of array[sample_t] of value_t;
  clearing: boolean;
  clear_index: set_t;
  clean: boolean;

  -- commands
  command: command_t;
  walk_index: set_t;
  bist_count: bist_count_t;
  commands_left: command_count_t;

  -- fill and evict
  allocation: array[allocation_index_t] of allocation_t;
  allocation_count: allocation_count_t;
  evict_phase: evict_phase_t;
  victim_data: array[sample_t] of value_t;
  victim_beat: sample_t;
  fill: fill_t;
  fill_buffer: beat_t;

  -- L2
  request: request_t;
  l2_beats: array[beat_index_t] of beat_t;
  l2_beat_count: beat_count_t;
  memory: array[line_t] of array[sample_t] of value_t;
  owner: array[line_t] of owner_t;

  -- reference results
  expected: array[line_t] of array[sample_t] of primitive0_t;
  written: array[line_t] of array[sample_t] of primitive0_t;
  finished: boolean;
  heartbeat: boolean;

-- Helpers

function set_of(line: line_t): set_t;
begin
  if LINE_MAP = 0 then
    return 0;
  elsif LINE_MAP = 1 then
    return line;
  endif;
  return line / 2;
end;

function is_live(k: primitive_t): boolean;
begin
  return token[k].state = T_LIVE;
end;

function quad_is(k: primitive_t; q: quad_state_t): boolean;
begin
  if token[k].state != T_SKID & token[k].state != T_LOOKUP & token[k].state != T_LIVE then
    return false;
  endif;
  return token[k].quad = q;
end;

function in_flight(k: primitive_t; s: sample_t): boolean;
begin
  if !quad_is(k, Q_ISSUE) & !quad_is(k, Q_FLIGHT) then
    return false;
  endif;
  return !isundefined(token[k].age[s]);
end;

function count_state(t: token_state_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: primitive_t do
    if token[k].state = t then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_pipeline(k: primitive_t): boolean;
begin
  return token[k].state = T_SKID | token[k].state = T_LOOKUP;
end;

function reserved_count(): count_t;
var n: count_t;
begin
  n := 0;
  for k: primitive_t do
    if is_live(k) | in_pipeline(k) then
      if token[k].reserved then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function pipeline_unreserved(): count_t;
var n: count_t;
begin
  n := 0;
  for k: primitive_t do
    if in_pipeline(k) then
      if !token[k].reserved then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function first_in_state(t: token_state_t): primitive0_t;
begin
  for k: primitive_t do
    if token[k].state = t then
      return k;
    endif;
  endfor;
  return 0;
end;

function killed(k: primitive_t): boolean;
begin
  return !token[k].coverage[0] & !token[k].coverage[1];
end;

function disjoint(j: primitive_t; k: primitive_t): boolean;
begin
  return !(token[j].coverage[0] & token[k].coverage[0]) & !(token[j].coverage[1] & token[k].coverage[1]);
end;

function holds_line(s: set_t; line: line_t): boolean;
begin
  return tag[s].valid & tag[s].line = line;
end;

function set_pinned(s: set_t): boolean;
begin
  if FILL_PINS_SET & fill_pending[s] then
    return true;
  endif;
  if !tag[s].valid then
    return false;
  endif;
  for k: primitive_t do
    if is_live(k) then
      if set_of(token[k].position) = s & token[k].position = tag[s].line & !token[k].waiting_allocation then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function waiting_allocation_any(): boolean;
begin
  for k: primitive_t do
    if is_live(k) then
      if token[k].waiting_allocation then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- age of a live token, as distance from the table head
function age_of(k: primitive_t): span_t;
begin
  return (token[k].entry + TABLE_ENTRIES - table_head) % TABLE_ENTRIES;
end;

function older(j: primitive_t; k: primitive_t): boolean;
begin
  return age_of(j) < age_of(k);
end;

-- per-sample blocking and residency
function blocks(j: primitive_t; k: primitive_t): boolean;
begin
  if j = k | !is_live(j) then
    return false;
  endif;
  if token[j].position != token[k].position | !older(j, k) then
    return false;
  endif;
  return !token[j].arrived | !disjoint(j, k);
end;

function blocked(k: primitive_t): boolean;
begin
  for j: primitive_t do
    if blocks(j, k) then
      return true;
    endif;
  endfor;
  return false;
end;

function releasable(k: primitive_t): boolean;
begin
  return token[k].resident & !blocked(k);
end;

-- youngest of the older tokens that block a quad, or the one in the lowest table entry
function nearest_blocker(k: primitive_t): primitive0_t;
var nearest: primitive0_t;
begin
  nearest := 0;
  for j: primitive_t do
    if blocks(j, k) then
      if nearest = 0 then
        nearest := j;
      elsif WAIT_ON_NEAREST & older(nearest, j) then
        nearest := j;
      elsif !WAIT_ON_NEAREST & token[j].entry < token[nearest].entry then
        nearest := j;
      endif;
    endif;
  endfor;
  return nearest;
end;

-- whether a token younger than the one that a quad waits on still blocks it, with tokens numbered
-- in acceptance order
function nearer_blocker(k: primitive_t; w: primitive_t): boolean;
begin
  for j: primitive_t do
    if j > w & blocks(j, k) then
      return true;
    endif;
  endfor;
  return false;
end;

-- whether an arriving quad of the given coverage shares no covered sample with a parked quad
function apart(k: primitive_t; coverage: coverage_t): boolean;
begin
  return !(token[k].coverage[0] & coverage[0]) & !(token[k].coverage[1] & coverage[1]);
end;

function entry_in_use(e: entry_t): boolean;
begin
  for k: primitive_t do
    if is_live(k) then
      if token[k].entry = e then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function live_count(): count_t;
begin
  return count_state(T_LIVE);
end;

function credit(): boolean;
var pipeline: count_t;
var unreserved: count_t;
var entries_free: span_t;
var slots_free: count_t;
begin
  pipeline := count_state(T_SKID) + count_state(T_LOOKUP);
  unreserved := pipeline_unreserved();
  if CREDIT_COUNTS_SPAN then
    entries_free := TABLE_ENTRIES - table_span;
  else
    entries_free := TABLE_ENTRIES - live_count();
  endif;
  slots_free := HOLD_SLOTS - reserved_count();
  if !CREDIT_COUNTS_PIPELINE then
    pipeline := 0;
    unreserved := 0;
  endif;
  if CLEAR_CLOSES_ORDER_PORT & clearing then
    return false;
  endif;
  return command = C_IDLE
       & !waiting_allocation_any()
       & count_state(T_SKID) <= 1
       & entries_free >= pipeline + 1
       & slots_free >= unreserved + 1;
end;

function slice_idle(): boolean;
begin
  return live_count() = 0 & !fill_pending[0] & !fill_pending[1]
       & allocation_count = 0 & evict_phase = FE_IDLE;
end;

function drained(): boolean;
begin
  return slice_idle() & count_state(T_SKID) = 0 & count_state(T_LOOKUP) = 0
       & !request.valid & l2_beat_count = 0 & !fill_buffer.valid;
end;

function all_retired(): boolean;
begin
  return count_state(T_RETIRED) = PRIMITIVES;
end;

function final_flush_due(): boolean;
begin
  return all_retired() & (tag[0].valid | tag[1].valid);
end;

-- Actions

procedure invalidate(s: set_t);
begin
  tag[s].valid := false;
  tag[s].dirty := false;
  undefine tag[s].line;
end;

procedure allocate(s: set_t; line: line_t);
var a: allocation_t;
begin
  if allocation_count = 2 then
    error "allocation queue overflow";
  endif;
  a.set := s;
  a.line := line;
  a.fill := true;
  a.victim := tag[s].valid & tag[s].dirty;
  if a.victim then
    a.victim_line := tag[s].line;
  else
    undefine a.victim_line;
  endif;
  allocation[allocation_count] := a;
  allocation_count := allocation_count + 1;
  tag[s].valid := true;
  tag[s].dirty := true;
  tag[s].line := line;
  fill_pending[s] := true;
  clean := false;
end;

procedure pop_allocation();
begin
  if allocation_count = 2 then
    allocation[0] := allocation[1];
  endif;
  allocation_count := allocation_count - 1;
  undefine allocation[allocation_count];
end;

procedure retire(k: primitive_t);
begin
  undefine token[k];
  token[k].state := T_RETIRED;
end;

-- Reset with an unknown tag array

ruleset initial0: 0..2; initial1: 0..2 do
startstate "reset"
  for k: primitive_t do
    undefine token[k];
    token[k].state := T_UNSENT;
  endfor;
  sent := 0;
  order_ready := false;
  tag_write_pending := false;
  table_head := 0;
  table_span := 0;
  quad_ready := false;
  undefine quad_skid;
  quad_skid_count := 0;
  deciding := 0;
  deciding_again := false;
  picked := 0;
  reading := 0;
  parked_last := 0;
  candidates_seen := false;
  issuing := 0;
  wait_request := 0;
  undefine wait_blockers;
  undefine wait_nearest;
  wait_write := 0;
  undefine wait_write_nearest;
  for s: set_t do
    fill_pending[s] := false;
    invalidate(s);
    for b: sample_t do
      data[s][b] := GARBAGE;
    endfor;
  endfor;
  if initial0 != 0 then
    tag[0].valid := true;
    tag[0].dirty := true;
    tag[0].line := initial0 - 1;
  endif;
  if initial1 != 0 then
    tag[1].valid := true;
    tag[1].dirty := true;
    tag[1].line := initial1 - 1;
  endif;
  clearing := true;
  clear_index := 0;
  clean := false;
  command := C_IDLE;
  undefine walk_index;
  undefine bist_count;
  commands_left := COMMANDS;
  undefine allocation;
  allocation_count := 0;
  evict_phase := FE_IDLE;
  undefine victim_data;
  undefine victim_beat;
  fill.valid := false;
  undefine fill.set;
  undefine fill.line;
  fill_buffer.valid := false;
  undefine fill_buffer.beat;
  undefine fill_buffer.data;
  request.valid := false;
  undefine request.write;
  undefine request.line;
  undefine request.beat;
  undefine request.data;
  undefine l2_beats;
  l2_beat_count := 0;
  for line: line_t do
    owner[line] := OWNER_L2;
    for b: sample_t do
      memory[line][b] := 0;
      expected[line][b] := 0;
      written[line][b] := 0;
    endfor;
  endfor;
  finished := false;
  heartbeat := false;
end;
endruleset;

-- Environment choices for one edge

function token_choice_valid(choice: 0..4 * LINES): boolean;
begin
  if choice = 0 then
    return true;
  endif;
  return sent < PRIMITIVES & order_ready;
end;

function quad_choice_valid(choice: primitive0_t): boolean;
begin
  if choice = 0 then
    return true;
  endif;
  return quad_ready & quad_is(choice, Q_SHADER);
end;

function command_choice_valid(choice: 0..2): boolean;
begin
  if choice = 0 then
    return true;
  endif;
  if command != C_IDLE | clearing then
    return false;
  endif;
  if choice = 1 & final_flush_due() then
    return true;
  endif;
  return commands_left != 0;
end;

ruleset token_choice: 0..4 * LINES; quad_choice: primitive0_t; l2_take: boolean; l2_respond: boolean; command_choice: 0..2 do
rule "clock edge"
  !finished
  & token_choice_valid(token_choice)
  & quad_choice_valid(quad_choice)
  & (!l2_take | request.valid)
  & (!l2_respond | (l2_beat_count != 0 & !fill_buffer.valid))
  & command_choice_valid(command_choice)
==>
var write_primitive: primitive0_t;
var write_sample: sample_t;
var read_primitive: primitive0_t;
var read_sample: sample_t;
var fill_write: boolean;
var victim_read: boolean;
var victim_waiting: boolean;
var leave_sample: sample_t;
var slot_leaves: boolean;
var issue_free: boolean;
var decide_killed: boolean;
var decide_pending: boolean;
var decide_releasable: boolean;
var pending_before: array[set_t] of boolean;
var load_primitive: primitive0_t;
var pick_busy: boolean;
var again_busy: boolean;
var seen_before: boolean;
var pick_primitive: primitive0_t;
var filled_position: array[line_t] of boolean;
var waiting_primitive: primitive0_t;
var tag_port_used: boolean;
var k: primitive0_t;
var s: set_t;
var has_older: boolean;
var a: allocation_t;
var r: request_t;
var e: entry_t;
var done: boolean;
var parked_now: primitive0_t;
var decide_blockers: array[primitive_t] of boolean;
var decide_nearest: primitive0_t;
var retired_now: primitive0_t;
var arrival: primitive0_t;
var arrival_coverage: coverage_t;
var arrival_killed: boolean;
var wait_gone: boolean;
var wait_new: primitive0_t;
var woken: boolean;
begin
  -- State seen by this edge's logic
  for p: line_t do
    filled_position[p] := false;
  endfor;
  parked_now := 0;
  retired_now := 0;
  arrival := 0;
  undefine arrival_coverage;
  arrival_killed := false;
  wait_new := 0;
  wait_gone := false;
  if wait_write != 0 then
    wait_gone := !is_live(wait_write_nearest);
  endif;
  for b: set_t do
    pending_before[b] := fill_pending[b];
  endfor;
  pick_busy := picked != 0 | reading != 0;
  again_busy := deciding != 0 & deciding_again;
  seen_before := candidates_seen;
  candidates_seen := false;
  for j: primitive_t do
    if is_live(j) & quad_is(j, Q_PARKED) then
      if token[j].recheck & j != parked_last then
        candidates_seen := true;
      endif;
    endif;
  endfor;
  victim_waiting := evict_phase = FE_VICTIM_READ;
  decide_killed := false;
  decide_releasable := false;
  decide_pending := false;
  undefine decide_blockers;
  decide_nearest := 0;
  if deciding != 0 then
    if is_live(deciding) then
      decide_killed := killed(deciding);
      decide_releasable := releasable(deciding);
      -- The nearest blocker is taken here from the decision's own table state, which is what
      -- the RTL's search sees in its registered copy of the blockers one edge later.
      for j: primitive_t do
        decide_blockers[j] := blocks(j, deciding);
      endfor;
      decide_nearest := nearest_blocker(deciding);
    else
      decide_pending := true;
    endif;
  endif;

  -- Bank ports at this edge
  write_primitive := 0;
  undefine write_sample;
  read_primitive := 0;
  undefine read_sample;
  for j: primitive_t do
    for b: sample_t do
      if in_flight(j, b) then
        if token[j].age[b] >= WRITE_EDGE - 1 then
          if write_primitive = 0 then
            write_primitive := j;
            write_sample := b;
          elsif token[j].age[b] > token[write_primitive].age[write_sample] then
            write_primitive := j;
            write_sample := b;
          endif;
        endif;
        if token[j].age[b] = READ_EDGE - 1 then
          read_primitive := j;
          read_sample := b;
        endif;
      endif;
    endfor;
  endfor;
  fill_write := false;
  if fill_buffer.valid then
    if FILL_YIELDS_TO_SLOTS then
      fill_write := write_primitive = 0;
    else
      fill_write := true;
      write_primitive := 0;
      undefine write_sample;
    endif;
  endif;
  victim_read := victim_waiting & read_primitive = 0;

  -- Same-word collisions on the 1R1W macros
  if read_primitive != 0 then
    s := set_of(token[read_primitive].position);
    if write_primitive != 0 then
      if set_of(token[write_primitive].position) = s then
        error "a slot read meets a slot write of the same bank word";
      endif;
    endif;
    if fill_write then
      if fill.set = s then
        error "a slot read meets a fill write of the same bank word";
      endif;
    endif;
  endif;
  if victim_read & fill_write then
    if fill.set = allocation[0].set then
      error "a victim read meets a fill write of the same bank word";
    endif;
  endif;
  if victim_read & write_primitive != 0 then
    if set_of(token[write_primitive].position) = allocation[0].set then
      error "a victim read meets a slot write of the same bank word";
    endif;
  endif;

  -- Slot read
  if read_primitive != 0 then
    s := set_of(token[read_primitive].position);
    if !holds_line(s, token[read_primitive].position) | fill_pending[s] then
      error "released quad's line is not resident";
    endif;
    token[read_primitive].value[read_sample] := data[s][read_sample];
  endif;

  -- Victim read
  if victim_read then
    for b: sample_t do
      victim_data[b] := data[allocation[0].set][b];
      if victim_data[b] = GARBAGE then
        error "victim read before its line was filled";
      endif;
    endfor;
  endif;

  -- Slot write, blend check and retirement
  if write_primitive != 0 then
    k := write_primitive;
    s := set_of(token[k].position);
    if token[k].age[write_sample] + 1 > WRITE_EDGE then
      error "release-to-write exceeds the 9-cycle schedule";
    endif;
    if written[token[k].position][write_sample] > k then
      error "quads wrote one sample out of token order";
    endif;
    if token[k].value[write_sample] != token[k].previous[write_sample] then
      error "quad blended against stale data";
    endif;
    data[s][write_sample] := k;
    written[token[k].position][write_sample] := k;
    tag[s].dirty := true;
    undefine token[k].age[write_sample];
    undefine token[k].value[write_sample];
    done := true;
    for b: sample_t do
      if token[k].coverage[b] & (!token[k].issued[b] | !isundefined(token[k].age[b])) then
        done := false;
      endif;
    endfor;
    if done then
      retired_now := k;
      retire(k);
    endif;
  endif;

  -- Fill beat write
  if fill_write then
    if !holds_line(fill.set, fill.line) then
      error "fill beat for a set that holds another line";
    endif;
    data[fill.set][fill_buffer.beat] := fill_buffer.data;
    if fill_buffer.beat = 1 then
      fill_pending[fill.set] := false;
      for j: primitive_t do
        if is_live(j) then
          if token[j].position = fill.line & !token[j].waiting_allocation then
            token[j].resident := true;
          endif;
        endif;
      endfor;
      for p: line_t do
        if set_of(p) = fill.set then
          filled_position[p] := true;
        endif;
      endfor;
      fill.valid := false;
      undefine fill.set;
      undefine fill.line;
    endif;
    fill_buffer.valid := false;
    undefine fill_buffer.beat;
    undefine fill_buffer.data;
  endif;

  -- Slots in flight age
  for j: primitive_t do
    for b: sample_t do
      if in_flight(j, b) then
        token[j].age[b] := token[j].age[b] + 1;
      endif;
    endfor;
  endfor;

  -- Issue one slot, held for a same-word write two edges ahead or a waiting victim read
  issue_free := issuing = 0;
  if issuing != 0 then
    k := issuing;
    if token[k].coverage[0] & !token[k].issued[0] then
      leave_sample := 0;
    else
      leave_sample := 1;
    endif;
    slot_leaves := !victim_waiting;
    if SAME_WORD_HOLD then
      for j: primitive_t do
        for b: sample_t do
          if in_flight(j, b) then
            if token[j].age[b] = WRITE_EDGE - READ_EDGE
               & set_of(token[j].position) = set_of(token[k].position) then
              slot_leaves := false;
            endif;
          endif;
        endfor;
      endfor;
    endif;
    if slot_leaves then
      token[k].issued[leave_sample] := true;
      token[k].age[leave_sample] := 0;
      if leave_sample = 0 & token[k].coverage[1] then
        token[k].quad := Q_ISSUE;
      else
        token[k].quad := Q_FLIGHT;
        issuing := 0;
        issue_free := true;
      endif;
    endif;
  endif;

  -- Decision commit, two edges after the quad entered the decision
  if deciding != 0 then
    k := deciding;
    if decide_pending then
      if !token[k].reserved then
        if reserved_count() >= HOLD_SLOTS then
          error "no free hold slot for a quad whose token is in the lookup pipeline";
        endif;
        token[k].reserved := true;
      endif;
      token[k].quad := Q_PARKED;
      token[k].recheck := false;
      deciding := 0;
      deciding_again := false;
    elsif decide_killed then
      arrival := k;
      arrival_killed := true;
      for b: sample_t do
        arrival_coverage[b] := false;
      endfor;
      if RETIRE_KILLED_QUAD then
        retire(k);
      else
        token[k].quad := Q_KILLED;
      endif;
      deciding := 0;
      deciding_again := false;
    elsif decide_releasable then
      if issue_free then
        if !deciding_again then
          arrival := k;
          arrival_coverage := token[k].coverage;
        endif;
        token[k].reserved := false;
        token[k].quad := Q_ISSUE;
        issuing := k;
        deciding := 0;
        deciding_again := false;
      elsif deciding_again then
        token[k].quad := Q_PARKED;
        token[k].recheck := true;
        parked_now := k;
        deciding := 0;
        deciding_again := false;
      endif;
    else
      if !token[k].reserved then
        error "parked quad has no reserved hold slot";
      endif;
      if !deciding_again then
        arrival := k;
        arrival_coverage := token[k].coverage;
      endif;
      if decide_nearest != 0 then
        wait_new := k;
      endif;
      token[k].quad := Q_PARKED;
      token[k].recheck := false;
      parked_now := k;
      deciding := 0;
      deciding_again := false;
    endif;
  endif;

  -- Read stage to stage 1: the parked quad read on the last edge takes the decision if it is
  -- free after the commit, or is put back for its recheck
  if reading != 0 then
    k := reading;
    if deciding = 0 then
      deciding := k;
      deciding_again := true;
      token[k].quad := Q_DECIDING;
      undefine token[k].waits_on;
    else
      token[k].recheck := true;
    endif;
  endif;
  reading := picked;
  picked := 0;

  -- Pick of one parked quad due for its recheck, the oldest first. A quad parked on this edge
  -- or the last one has no parked bit yet, since that bit loads one edge after the decision.
  if !pick_busy & !again_busy then
    pick_primitive := 0;
    for j: primitive_t do
      if is_live(j) & quad_is(j, Q_PARKED) & j != parked_now & j != parked_last then
        if token[j].recheck then
          if pick_primitive = 0 then
            pick_primitive := j;
          elsif older(j, pick_primitive) then
            pick_primitive := j;
          endif;
        endif;
      endif;
    endfor;
    if pick_primitive != 0 then
      picked := pick_primitive;
      token[pick_primitive].recheck := false;
    endif;
  endif;
  parked_last := parked_now;

  -- Decision load of a new quad, held while a pick is in flight or a candidate was seen
  load_primitive := 0;
  if deciding = 0 & !pick_busy & !seen_before then
    if quad_skid_count != 0 then
      if is_live(quad_skid[0]) | (PIPELINE_QUAD_PARKS & in_pipeline(quad_skid[0])) then
        load_primitive := quad_skid[0];
      endif;
    endif;
  endif;
  if load_primitive != 0 then
    k := load_primitive;
    deciding := k;
    deciding_again := false;
    token[k].arrived := true;
    if quad_skid_count = 2 then
      quad_skid[0] := quad_skid[1];
    endif;
    quad_skid_count := quad_skid_count - 1;
    undefine quad_skid[quad_skid_count];
    token[k].quad := Q_DECIDING;
  endif;

  -- Quad link
  if quad_choice != 0 then
    quad_skid[quad_skid_count] := quad_choice;
    quad_skid_count := quad_skid_count + 1;
    token[quad_choice].quad := Q_SKID;
  endif;

  -- Wake parked quads on a fill done at their position, or on the retirement or the arrival of
  -- the token that they wait on. An arrival that shares a sample with the quad does not wake it,
  -- since that token still blocks it until its retirement.
  for j: primitive_t do
    if is_live(j) & quad_is(j, Q_PARKED) then
      if filled_position[token[j].position] & (j != parked_now | WAKE_COVERS_DECISION) then
        token[j].recheck := true;
      endif;
      if !isundefined(token[j].waits_on) then
        woken := false;
        if token[j].waits_on = retired_now then
          woken := true;
        endif;
        if token[j].waits_on = arrival & (KILL_WAKES_WAITERS | !arrival_killed) then
          if apart(j, arrival_coverage) then
            woken := true;
          endif;
        endif;
        if woken then
          if nearer_blocker(j, token[j].waits_on) then
            error "a parked quad is woken while a nearer blocker holds it";
          endif;
          token[j].recheck := true;
        endif;
      endif;
    endif;
  endfor;

  -- Wake a quad whose wait is not yet written when one of its blockers arrives
  if ARRIVAL_WAKES_UNWRITTEN_WAIT & wait_request != 0 & arrival != 0 then
    k := wait_request;
    if quad_is(k, Q_PARKED) & wait_blockers[arrival] then
      if apart(k, arrival_coverage) then
        token[k].recheck := true;
      endif;
    endif;
  endif;

  -- Write the wait, waking the quad if its blocker has retired by now or arrives on this edge
  if wait_write != 0 then
    k := wait_write;
    if quad_is(k, Q_PARKED) then
      if WAIT_GONE_WAKES & (wait_gone | wait_write_nearest = retired_now) then
        token[k].recheck := true;
      endif;
      if ARRIVAL_WAKES_UNWRITTEN_WAIT & wait_write_nearest = arrival then
        if apart(k, arrival_coverage) then
          token[k].recheck := true;
        endif;
      endif;
      token[k].waits_on := wait_write_nearest;
    endif;
  endif;

  -- Advance the wait registers
  wait_write := wait_request;
  if wait_request != 0 then
    wait_write_nearest := wait_nearest;
  else
    undefine wait_write_nearest;
  endif;
  wait_request := wait_new;
  if wait_new != 0 then
    wait_blockers := decide_blockers;
    wait_nearest := decide_nearest;
  else
    undefine wait_blockers;
    undefine wait_nearest;
  endif;

  -- Tag port, one access per edge: allocation write, clear, walk, waiting allocation, lookup read
  tag_port_used := tag_write_pending;
  tag_write_pending := false;

  if clearing & !tag_port_used then
    tag_port_used := true;
    invalidate(clear_index);
    if clear_index = 1 then
      clearing := false;
      clean := true;
      undefine clear_index;
    else
      clear_index := clear_index + 1;
    endif;
  endif;

  if command = C_FLUSH_WALK & !tag_port_used & allocation_count < 2 then
    tag_port_used := true;
    if tag[walk_index].valid & tag[walk_index].dirty then
      a.set := walk_index;
      a.line := tag[walk_index].line;
      a.victim := true;
      a.victim_line := tag[walk_index].line;
      a.fill := false;
      allocation[allocation_count] := a;
      allocation_count := allocation_count + 1;
    endif;
    invalidate(walk_index);
    if walk_index = 1 then
      command := C_FLUSH_DRAIN;
      undefine walk_index;
    else
      walk_index := walk_index + 1;
    endif;
  endif;

  -- Lookup compare and table entry
  k := first_in_state(T_LOOKUP);
  if k != 0 then
    s := set_of(token[k].position);
    if PINNED_SET_TOKEN_ENTERS | holds_line(s, token[k].position) | !set_pinned(s) then
      if table_span = TABLE_ENTRIES then
        error "token table overflow";
      endif;
      e := (table_head + table_span) % TABLE_ENTRIES;
      if entry_in_use(e) then
        error "token table entry still in use";
      endif;
      has_older := false;
      for j: primitive_t do
        if is_live(j) then
          if token[j].position = token[k].position then
            has_older := true;
          endif;
        endif;
      endfor;
      token[k].resident := false;
      token[k].waiting_allocation := false;
      if holds_line(s, token[k].position) then
        if FILL_DONE_BYPASS then
          token[k].resident := !(PENDING_FILL_IS_MISS & fill_pending[s]);
        else
          token[k].resident := !(PENDING_FILL_IS_MISS & pending_before[s]);
        endif;
      elsif !set_pinned(s) then
        allocate(s, token[k].position);
        tag_write_pending := true;
      else
        token[k].waiting_allocation := true;
      endif;
      if !token[k].reserved & (has_older | (MISS_RESERVES_SLOT & !token[k].resident)) then
        if reserved_count() >= HOLD_SLOTS then
          error "no free hold slot to reserve";
        endif;
        token[k].reserved := true;
      endif;
      token[k].entry := e;
      token[k].recheck := token[k].quad = Q_PARKED;
      token[k].state := T_LIVE;
      table_span := table_span + 1;
    endif;
  endif;

  -- Allocation that waited for its set to unpin
  waiting_primitive := 0;
  if !tag_port_used & !tag_write_pending & allocation_count < 2 then
    for j: primitive_t do
      if is_live(j) & waiting_primitive = 0 then
        if token[j].waiting_allocation then
          waiting_primitive := j;
        endif;
      endif;
    endfor;
    if waiting_primitive != 0 then
      k := waiting_primitive;
      s := set_of(token[k].position);
      if holds_line(s, token[k].position) then
        token[k].waiting_allocation := false;
        token[k].resident := !(PENDING_FILL_IS_MISS & fill_pending[s]);
      elsif !set_pinned(s) then
        token[k].waiting_allocation := false;
        allocate(s, token[k].position);
        tag_port_used := true;
      endif;
    endif;
  endif;

  -- Skid to lookup, reading the tag port
  if !tag_port_used & first_in_state(T_LOOKUP) = 0 then
    k := first_in_state(T_SKID);
    if k != 0 then
      token[k].state := T_LOOKUP;
    endif;
  endif;

  -- Order link
  if token_choice != 0 then
    k := sent + 1;
    sent := k;
    token[k].state := T_SKID;
    token[k].quad := Q_SHADER;
    token[k].position := (token_choice - 1) / 4;
    token[k].coverage[0] := (token_choice - 1) % 2 = 1;
    token[k].coverage[1] := ((token_choice - 1) / 2) % 2 = 1;
    for b: sample_t do
      if token[k].coverage[b] then
        token[k].previous[b] := expected[token[k].position][b];
        expected[token[k].position][b] := k;
      endif;
      token[k].issued[b] := false;
    endfor;
    token[k].reserved := false;
    token[k].arrived := false;
    token[k].recheck := false;
  endif;

  -- L2 request and response channels
  if l2_take then
    r := request;
    request.valid := false;
    undefine request.write;
    undefine request.line;
    undefine request.beat;
    undefine request.data;
    if r.write then
      if owner[r.line] != OWNER_SLICE then
        error "victim write of a line the slice does not own";
      endif;
      memory[r.line][r.beat] := r.data;
      if r.beat = 1 then
        owner[r.line] := OWNER_L2;
      endif;
    else
      if owner[r.line] != OWNER_L2 then
        error "fill of a line the slice still owns";
      endif;
      owner[r.line] := OWNER_SLICE;
      for b: sample_t do
        l2_beats[l2_beat_count].valid := true;
        l2_beats[l2_beat_count].beat := b;
        l2_beats[l2_beat_count].data := memory[r.line][b];
        l2_beat_count := l2_beat_count + 1;
      endfor;
    endif;
  endif;

  if l2_respond then
    fill_buffer := l2_beats[0];
    if l2_beat_count = 2 then
      l2_beats[0] := l2_beats[1];
    endif;
    l2_beat_count := l2_beat_count - 1;
    undefine l2_beats[l2_beat_count];
  endif;

  -- Fill and evict engine
  if !request.valid then
    if evict_phase = FE_VICTIM_SEND then
      request.valid := true;
      request.write := true;
      request.line := allocation[0].victim_line;
      request.beat := victim_beat;
      request.data := victim_data[victim_beat];
      if victim_beat = 1 then
        undefine victim_beat;
        undefine victim_data;
        if allocation[0].fill then
          evict_phase := FE_FILL_REQUEST;
        else
          pop_allocation();
          evict_phase := FE_IDLE;
        endif;
      else
        victim_beat := 1;
      endif;
    elsif evict_phase = FE_FILL_REQUEST & !fill.valid then
      request.valid := true;
      request.write := false;
      request.line := allocation[0].line;
      undefine request.beat;
      undefine request.data;
      fill.valid := true;
      fill.set := allocation[0].set;
      fill.line := allocation[0].line;
      pop_allocation();
      evict_phase := FE_IDLE;
    endif;
  endif;
  if victim_read then
    victim_beat := 0;
    evict_phase := FE_VICTIM_SEND;
  elsif evict_phase = FE_IDLE & allocation_count != 0 then
    if allocation[0].victim then
      evict_phase := FE_VICTIM_READ;
    else
      evict_phase := FE_FILL_REQUEST;
    endif;
  endif;

  -- Ring commands
  if command = C_FLUSH_DRAIN & allocation_count = 0 & evict_phase = FE_IDLE & !request.valid then
    command := C_IDLE;
    clean := true;
  elsif command = C_BIST_RUN then
    if bist_count = BIST_CYCLES then
      for b: set_t do
        invalidate(b);
        for c: sample_t do
          data[b][c] := GARBAGE;
        endfor;
      endfor;
      command := C_IDLE;
      clean := true;
      undefine bist_count;
    else
      bist_count := bist_count + 1;
    endif;
  elsif (command = C_FLUSH_CLOSE | command = C_BIST_CLOSE) & !order_ready then
    if !drained() then
      command := C_IDLE;
    elsif command = C_FLUSH_CLOSE then
      command := C_FLUSH_WALK;
      walk_index := 0;
    elsif clean | !BIST_REQUIRES_CLEAN then
      command := C_BIST_RUN;
      bist_count := 1;
    else
      command := C_IDLE;
    endif;
  endif;

  if command_choice != 0 then
    if commands_left != 0 then
      commands_left := commands_left - 1;
    endif;
    if COMMAND_CLOSES_PORT_FIRST then
      if command_choice = 1 then
        command := C_FLUSH_CLOSE;
      else
        command := C_BIST_CLOSE;
      endif;
    elsif slice_idle() then
      if command_choice = 1 then
        command := C_FLUSH_WALK;
        walk_index := 0;
      elsif clean | !BIST_REQUIRES_CLEAN then
        command := C_BIST_RUN;
        bist_count := 1;
      endif;
    endif;
  endif;

  -- Table head passes retired entries
  while table_span != 0 & !entry_in_use(table_head) do
    table_head := (table_head + 1) % TABLE_ENTRIES;
    table_span := table_span - 1;
  endwhile;

  -- Registered ready signals
  order_ready := credit();
  quad_ready := quad_skid_count <= 1;

  -- End of the run
  if all_retired() & command = C_IDLE & !clearing & !tag[0].valid & !tag[1].valid
     & allocation_count = 0 & evict_phase = FE_IDLE & !request.valid then
    for line: line_t do
      for b: sample_t do
        if memory[line][b] != expected[line][b] then
          error "L2 image after flush differs from the in-order result";
        endif;
      endfor;
    endfor;
    finished := true;
  endif;
end;
endruleset;

-- The finished state alternates so that the stutter check does not report it
rule "run finished"
  finished
==>
begin
  heartbeat := !heartbeat;
end;

-- Reachability of the cases the rules are for

cover "a quad is parked behind an older quad"
  exists k: primitive_t do is_live(k) & quad_is(k, Q_PARKED) & token[k].resident end;

cover "a quad is parked while its line fills"
  exists k: primitive_t do is_live(k) & quad_is(k, Q_PARKED) & !token[k].resident end;

cover "a parked quad waits for its recheck"
  exists k: primitive_t do quad_is(k, Q_PARKED) & token[k].recheck end;

cover "a parked quad waits on its nearest blocker"
  exists k: primitive_t do quad_is(k, Q_PARKED) & !isundefined(token[k].waits_on) end;

-- Two or more blockers need a third table entry
cover "a parked quad waits on the nearer of two blockers"
  TABLE_ENTRIES < 3
  | exists k: primitive_t do
      quad_is(k, Q_PARKED) & !isundefined(token[k].waits_on)
      & exists j: primitive_t do
          blocks(j, k) & j != token[k].waits_on
          & is_live(token[k].waits_on) & older(j, token[k].waits_on)
        end
    end;

cover "a woken quad holds back a quad that waits on its token"
  TABLE_ENTRIES < 3
  | exists j: primitive_t do
      exists k: primitive_t do
        quad_is(j, Q_PARKED) & token[j].recheck
        & quad_is(k, Q_PARKED) & !token[k].recheck
        & !isundefined(token[k].waits_on) & token[k].waits_on = j
      end
    end;

cover "a blocker is gone before the wait is written"
  wait_write != 0 & !is_live(wait_write_nearest);

cover "a new quad is in its decision before a wait is written"
  deciding != 0 & !deciding_again & (wait_request != 0 | wait_write != 0);

-- Only a token held before table entry lets its quad park first, so this is for the held-entry run
cover "a quad is parked while its token is in the lookup pipeline"
  PINNED_SET_TOKEN_ENTERS
  | exists k: primitive_t do in_pipeline(k) & token[k].quad = Q_PARKED end;

cover "a quad is in the decision while another issues"
  deciding != 0 & issuing != 0;

cover "a parked quad is re-decided"
  deciding != 0 & deciding_again;

cover "a slot is about to be held for a same-word write"
  issuing != 0
  & exists j: primitive_t do
      exists b: sample_t do
        in_flight(j, b) & token[j].age[b] = WRITE_EDGE - READ_EDGE - 1
      end
    end;

cover "a victim read waits for a free read edge"
  evict_phase = FE_VICTIM_READ
  & exists j: primitive_t do
      exists b: sample_t do in_flight(j, b) & token[j].age[b] = READ_EDGE - 1 end
    end;

cover "a fill beat waits for a slot write"
  fill_buffer.valid
  & exists j: primitive_t do
      exists b: sample_t do in_flight(j, b) & token[j].age[b] = WRITE_EDGE - 1 end
    end;

cover "a token waits for its pinned set"
  !PINNED_SET_TOKEN_ENTERS
  | exists k: primitive_t do is_live(k) & token[k].waiting_allocation end;

cover "a fill alone keeps its set pinned"
  exists s: set_t do
    fill_pending[s]
    & !exists k: primitive_t do
        is_live(k) & tag[s].valid & set_of(token[k].position) = s & token[k].position = tag[s].line
      end
  end;

cover "the table span holds a retired entry"
  table_span > live_count();

cover "the token table is full"
  table_span = TABLE_ENTRIES;

cover "every hold slot is reserved"
  reserved_count() = HOLD_SLOTS;

cover "a command is refused after the order port closes"
  (command = C_FLUSH_CLOSE | command = C_BIST_CLOSE) & !order_ready & !drained();

cover "a flush finds a dirty line"
  command = C_FLUSH_WALK & (tag[0].valid | tag[1].valid);

cover "BIST runs"
  command = C_BIST_RUN;

cover "a run finishes"
  finished;
