-- Slice ordering and fill messages

const
  -- sizes
  PRIMITIVES: 4;
  TABLE_ENTRIES: 3;
  HOLD_SLOTS: 2;
  SEQUENCE_MODULUS: 2;
  LINES: 2;
  ONE_SET: true;
  QUEUE_DEPTH: 4;
  COMMANDS: 2;

  -- rules under test, true is the specified rule
  ALIAS_WAITS: true;
  PIPELINE_QUAD_PARKS: true;
  RETIRE_KILLED_QUAD: true;
  CREDIT_COUNTS_PIPELINE: true;
  PINNED_SET_TOKEN_ENTERS: true;
  CLEAR_CLOSES_ORDER_PORT: true;
  COMMAND_CLOSES_PORT_FIRST: true;
  FILL_PINS_SET: true;
  MISS_RESERVES_SLOT: true;
  PENDING_FILL_IS_MISS: true;
  BIST_REQUIRES_CLEAN: true;

  GARBAGE: PRIMITIVES + 1;

type
  primitive_t: 1..PRIMITIVES;
  primitive0_t: 0..PRIMITIVES;
  value_t: 0..PRIMITIVES + 1;
  line_t: 0..LINES - 1;
  set_t: 0..1;
  sample_t: 0..1;
  sequence_t: 0..SEQUENCE_MODULUS - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  release_index_t: 0..PRIMITIVES - 1;
  count_t: 0..PRIMITIVES;
  command_count_t: 0..COMMANDS;

  token_state_t: enum { T_UNSENT, T_PIPELINE, T_LIVE, T_RETIRED };
  quad_state_t: enum { Q_SHADER, Q_INPUT, Q_AMBIGUOUS, Q_PENDING, Q_PARKED, Q_RELEASED, Q_KILLED };
  owner_t: enum { OWNER_L2, OWNER_SLICE };
  command_t: enum { C_IDLE, C_FLUSH_CLOSE, C_FLUSH_WALK, C_FLUSH_DRAIN, C_BIST_CLOSE, C_BIST_RUN };
  evict_phase_t: enum { FE_IDLE, FE_VICTIM, FE_FILL };

  token_t: record
    state: token_state_t;
    position: line_t;
    coverage: array[sample_t] of boolean;
    previous: array[sample_t] of primitive0_t;
    resident: boolean;
    reserved: boolean;
    waiting_allocation: boolean;
    quad: quad_state_t;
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
    write: boolean;
    line: line_t;
    beat: sample_t;
    data: value_t;
  end;

  beat_t: record
    beat: sample_t;
    data: value_t;
  end;

  fill_t: record
    set: set_t;
    line: line_t;
  end;

var
  -- rasterizer and token table
  token: array[primitive_t] of token_t;
  sent: count_t;
  order_ready: boolean;
  accepted_since_update: boolean;

  -- quad link and release
  quad_input: primitive0_t;
  release_queue: array[release_index_t] of primitive_t;
  release_count: count_t;

  -- tag array and data
  tag: array[set_t] of tag_entry_t;
  fill_pending: array[set_t] of boolean;
  data: array[set_t] of array[sample_t] of value_t;
  clearing: boolean;
  clear_index: set_t;
  command: command_t;
  walk_index: set_t;
  clean: boolean;
  commands_left: command_count_t;

  -- fill and evict
  allocation: array[queue_index_t] of allocation_t;
  allocation_count: queue_count_t;
  evict_phase: evict_phase_t;
  evict_beat: sample_t;
  fill: array[queue_index_t] of fill_t;
  fill_count: queue_count_t;

  -- L2
  request: array[queue_index_t] of request_t;
  request_count: queue_count_t;
  response: array[queue_index_t] of beat_t;
  response_count: queue_count_t;
  memory: array[line_t] of array[sample_t] of value_t;
  owner: array[line_t] of owner_t;

  -- reference results
  expected: array[line_t] of array[sample_t] of primitive0_t;
  written: array[line_t] of array[sample_t] of primitive0_t;
  finished: boolean;
  allocation_passed: boolean;

-- Helpers

-- with two sets, the last line has set 1 to itself and the others share set 0
function set_of(line: line_t): set_t;
begin
  if ONE_SET | line < LINES - 1 then
    return 0;
  endif;
  return 1;
end;

function sequence_of(k: primitive_t): sequence_t;
begin
  return k % SEQUENCE_MODULUS;
end;

function is_live(k: primitive_t): boolean;
begin
  return token[k].state = T_LIVE;
end;

function live_count(): count_t;
var n: count_t;
begin
  n := 0;
  for k: primitive_t do
    if token[k].state = T_LIVE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pipeline_count(): count_t;
var n: count_t;
begin
  n := 0;
  for k: primitive_t do
    if token[k].state = T_PIPELINE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pipeline_unreserved(): count_t;
var n: count_t;
begin
  n := 0;
  for k: primitive_t do
    if token[k].state = T_PIPELINE & !token[k].reserved then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reserved_count(): count_t;
var n: count_t;
begin
  n := 0;
  for k: primitive_t do
    if (token[k].state = T_PIPELINE | token[k].state = T_LIVE) & token[k].reserved then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pipeline_head(): primitive0_t;
begin
  for k: primitive_t do
    if token[k].state = T_PIPELINE then
      return k;
    endif;
  endfor;
  return 0;
end;

function quad_is(k: primitive_t; q: quad_state_t): boolean;
begin
  if token[k].state != T_PIPELINE & token[k].state != T_LIVE then
    return false;
  endif;
  return token[k].quad = q;
end;

function arrived(k: primitive_t): boolean;
begin
  return token[k].quad = Q_PARKED | token[k].quad = Q_RELEASED | token[k].quad = Q_KILLED;
end;

function disjoint(j: primitive_t; k: primitive_t): boolean;
begin
  for s: sample_t do
    if token[j].coverage[s] & token[k].coverage[s] then
      return false;
    endif;
  endfor;
  return true;
end;

function killed(k: primitive_t): boolean;
begin
  for s: sample_t do
    if token[k].coverage[s] then
      return false;
    endif;
  endfor;
  return true;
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

function releasable(k: primitive_t): boolean;
begin
  if !is_live(k) | !token[k].resident then
    return false;
  endif;
  for j: primitive_t do
    if j < k & is_live(j) then
      if token[j].position = token[k].position then
        if !arrived(j) | !disjoint(j, k) then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function credit(): boolean;
var entries_needed: 0..PRIMITIVES + 1;
var slots_needed: 0..PRIMITIVES + 1;
begin
  if CREDIT_COUNTS_PIPELINE then
    entries_needed := pipeline_count() + 1;
    slots_needed := pipeline_unreserved() + 1;
  else
    entries_needed := 1;
    slots_needed := 1;
  endif;
  if CLEAR_CLOSES_ORDER_PORT & clearing then
    return false;
  endif;
  return command = C_IDLE
       & !waiting_allocation_any()
       & live_count() + entries_needed <= TABLE_ENTRIES
       & reserved_count() + slots_needed <= HOLD_SLOTS;
end;

function slice_idle(): boolean;
begin
  if live_count() != 0 | allocation_count != 0 | evict_phase != FE_IDLE then
    return false;
  endif;
  for s: set_t do
    if fill_pending[s] then
      return false;
    endif;
  endfor;
  return true;
end;

function drained(): boolean;
begin
  return slice_idle() & pipeline_count() = 0;
end;

-- candidate live token for a quad, 0 when none, error when two
function live_match(k: primitive_t): primitive0_t;
var found: primitive0_t;
begin
  found := 0;
  for j: primitive_t do
    if is_live(j) then
      if token[j].position = token[k].position & sequence_of(j) = sequence_of(k) & !arrived(j) then
        if found != 0 then
          error "quad matches two live tokens";
        endif;
        found := j;
      endif;
    endif;
  endfor;
  return found;
end;

-- n-th oldest token, live or in the pipeline, that a quad could belong to
function candidate(k: primitive_t; n: count_t): primitive0_t;
var seen: count_t;
begin
  seen := 0;
  for j: primitive_t do
    if token[j].state = T_LIVE | token[j].state = T_PIPELINE then
      if token[j].position = token[k].position & sequence_of(j) = sequence_of(k) then
        if (token[j].state = T_LIVE & !arrived(j)) | (token[j].state = T_PIPELINE & token[j].quad != Q_PENDING) then
          seen := seen + 1;
          if seen = n then
            return j;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return 0;
end;

function ambiguous_quad(k: primitive_t): primitive0_t;
begin
  for j: primitive_t do
    if quad_is(j, Q_AMBIGUOUS) & j != k then
      if token[j].position = token[k].position & sequence_of(j) = sequence_of(k) then
        return j;
      endif;
    endif;
  endfor;
  return 0;
end;

function input_waits(k: primitive_t): boolean;
begin
  if PIPELINE_QUAD_PARKS then
    return candidate(k, 1) = 0 & pipeline_count() != 0;
  endif;
  return live_match(k) = 0 & pipeline_count() != 0;
end;

-- Actions

procedure reserve(k: primitive_t);
begin
  if !token[k].reserved then
    if reserved_count() >= HOLD_SLOTS then
      error "no free hold slot to reserve";
    endif;
    token[k].reserved := true;
  endif;
end;

-- record an allocation made while an older token of the set waits, for a cover property
procedure note_passing(k: primitive_t; s: set_t);
begin
  for j: primitive_t do
    if j < k & is_live(j) then
      if token[j].waiting_allocation & set_of(token[j].position) = s then
        allocation_passed := true;
      endif;
    endif;
  endfor;
end;

procedure allocate(s: set_t; line: line_t);
var a: allocation_t;
begin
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

procedure retire(k: primitive_t);
begin
  undefine token[k];
  token[k].state := T_RETIRED;
end;

procedure release(k: primitive_t);
begin
  token[k].quad := Q_RELEASED;
  token[k].reserved := false;
  release_queue[release_count] := k;
  release_count := release_count + 1;
end;

procedure decide(k: primitive_t);
begin
  if killed(k) then
    if RETIRE_KILLED_QUAD then
      retire(k);
    else
      token[k].quad := Q_KILLED;
    endif;
  elsif releasable(k) then
    release(k);
  elsif token[k].reserved then
    token[k].quad := Q_PARKED;
  else
    error "parked quad has no reserved hold slot";
  endif;
end;

procedure invalidate(s: set_t);
begin
  tag[s].valid := false;
  tag[s].dirty := false;
  undefine tag[s].line;
end;

-- Reset with an unknown tag array

ruleset initial0: 0..LINES; initial1: 0..LINES do
startstate "reset"
  for k: primitive_t do
    undefine token[k];
    token[k].state := T_UNSENT;
  endfor;
  sent := 0;
  order_ready := false;
  accepted_since_update := false;
  quad_input := 0;
  undefine release_queue;
  release_count := 0;
  for s: set_t do
    fill_pending[s] := false;
    for b: sample_t do
      data[s][b] := GARBAGE;
    endfor;
  endfor;
  invalidate(0);
  invalidate(1);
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
  commands_left := COMMANDS;
  undefine walk_index;
  undefine allocation;
  allocation_count := 0;
  evict_phase := FE_IDLE;
  undefine evict_beat;
  undefine fill;
  fill_count := 0;
  undefine request;
  request_count := 0;
  undefine response;
  response_count := 0;
  for line: line_t do
    owner[line] := OWNER_L2;
    for b: sample_t do
      memory[line][b] := 0;
      expected[line][b] := 0;
      written[line][b] := 0;
    endfor;
  endfor;
  finished := false;
  allocation_passed := false;
end;
endruleset;

-- Order link credit, registered

rule "update order_ready"
  accepted_since_update | order_ready != credit()
==>
begin
  order_ready := credit();
  accepted_since_update := false;
end;

-- Rasterizer sends a token and dispatches its quad

ruleset position: line_t; cover0: boolean; cover1: boolean do
rule "send token"
  sent < PRIMITIVES & order_ready & !accepted_since_update
==>
var k: primitive_t;
begin
  k := sent + 1;
  token[k].state := T_PIPELINE;
  token[k].position := position;
  token[k].coverage[0] := cover0;
  token[k].coverage[1] := cover1;
  for s: sample_t do
    if token[k].coverage[s] then
      token[k].previous[s] := expected[position][s];
      expected[position][s] := k;
    else
      undefine token[k].previous[s];
    endif;
  endfor;
  token[k].resident := false;
  token[k].reserved := false;
  token[k].waiting_allocation := false;
  token[k].quad := Q_SHADER;
  sent := k;
  accepted_since_update := true;
end;
endruleset;

-- Tag clear after reset

rule "clear tag set"
  clearing
==>
begin
  invalidate(clear_index);
  if clear_index = 1 then
    clearing := false;
    clean := true;
    undefine clear_index;
  else
    clear_index := clear_index + 1;
  endif;
end;

-- Tag lookup of the oldest token in the pipeline

function lookup_can_enter(): boolean;
var k: primitive0_t;
var s: set_t;
begin
  k := pipeline_head();
  if k = 0 | allocation_count >= QUEUE_DEPTH then
    return false;
  endif;
  s := set_of(token[k].position);
  if ALIAS_WAITS then
    for j: primitive_t do
      if is_live(j) then
        if token[j].position = token[k].position & sequence_of(j) = sequence_of(k) then
          return false;
        endif;
      endif;
    endfor;
  endif;
  return PINNED_SET_TOKEN_ENTERS | holds_line(s, token[k].position) | !set_pinned(s);
end;

rule "look up token"
  lookup_can_enter()
==>
var k: primitive_t;
var s: set_t;
var older: boolean;
begin
  k := pipeline_head();
  s := set_of(token[k].position);

  if live_count() >= TABLE_ENTRIES then
    error "token table overflow";
  endif;

  if holds_line(s, token[k].position) then
    token[k].resident := !(PENDING_FILL_IS_MISS & fill_pending[s]);
  elsif !set_pinned(s) then
    note_passing(k, s);
    allocate(s, token[k].position);
  else
    token[k].waiting_allocation := true;
  endif;

  older := false;
  for j: primitive_t do
    if is_live(j) then
      if token[j].position = token[k].position then
        older := true;
      endif;
    endif;
  endfor;
  if older | (MISS_RESERVES_SLOT & !token[k].resident) | token[k].quad = Q_PENDING then
    reserve(k);
  endif;

  token[k].state := T_LIVE;
  if token[k].quad = Q_PENDING then
    token[k].quad := Q_PARKED;
  endif;
end;

-- Allocation that waited for its set to unpin

function allocation_can_proceed(k: primitive_t): boolean;
var s: set_t;
begin
  if !is_live(k) then
    return false;
  endif;
  if !token[k].waiting_allocation | allocation_count >= QUEUE_DEPTH then
    return false;
  endif;
  -- Waiting tokens are replayed in table order from a rotating start, not in age order.
  s := set_of(token[k].position);
  return holds_line(s, token[k].position) | !set_pinned(s);
end;

ruleset k: primitive_t do
rule "allocate waiting token"
  allocation_can_proceed(k)
==>
var s: set_t;
begin
  s := set_of(token[k].position);
  if holds_line(s, token[k].position) then
    token[k].resident := !(PENDING_FILL_IS_MISS & fill_pending[s]);
  else
    note_passing(k, s);
    allocate(s, token[k].position);
  endif;
  token[k].waiting_allocation := false;
end;
endruleset;

-- Shader crossbar delivers any dispatched quad

ruleset k: primitive_t do
rule "deliver quad"
  quad_input = 0 & quad_is(k, Q_SHADER)
==>
begin
  token[k].quad := Q_INPUT;
  quad_input := k;
end;
endruleset;

-- Quad match and decision

rule "decide arriving quad"
  quad_input != 0 & !input_waits(quad_input)
==>
var k: primitive_t;
var first: primitive0_t;
var second: primitive0_t;
var other: primitive0_t;
begin
  k := quad_input;
  quad_input := 0;
  first := live_match(k);
  second := 0;
  if PIPELINE_QUAD_PARKS then
    first := candidate(k, 1);
    second := candidate(k, 2);
  endif;

  if first = 0 then
    error "quad arrived without a token";
  elsif second = 0 then
    if first != k then
      error "quad matched to another primitive's token";
    endif;
    if is_live(k) then
      decide(k);
    else
      reserve(k);
      token[k].quad := Q_PENDING;
    endif;
  else
    other := ambiguous_quad(k);
    if other = 0 then
      reserve(second);
      token[k].quad := Q_AMBIGUOUS;
    else
      -- pair by full sequence number, the smaller belongs to the older token
      if (other < k & (other != first | k != second)) | (k < other & (k != first | other != second)) then
        error "ambiguous quads paired to the wrong tokens";
      endif;
      token[second].quad := Q_PENDING;
      if !is_live(first) then
        reserve(first);
        token[first].quad := Q_PENDING;
      elsif first = k then
        decide(k);
      elsif token[first].reserved then
        token[first].quad := Q_PARKED;
      elsif releasable(first) then
        release(first);
      else
        error "paired quad has no hold slot";
      endif;
    endif;
  endif;
end;

ruleset k: primitive_t do
rule "release parked quad"
  quad_is(k, Q_PARKED) & ((RETIRE_KILLED_QUAD & killed(k)) | releasable(k))
==>
begin
  if RETIRE_KILLED_QUAD & killed(k) then
    retire(k);
  else
    release(k);
  endif;
end;
endruleset;

-- Bank read, blend and write of the oldest released quad

rule "write released quad"
  release_count != 0
==>
var k: primitive_t;
var s: set_t;
var line: line_t;
begin
  k := release_queue[0];
  for i: release_index_t do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine release_queue[release_count];

  line := token[k].position;
  s := set_of(line);
  if !holds_line(s, line) | fill_pending[s] then
    error "released quad's line is not resident";
  endif;
  for b: sample_t do
    if token[k].coverage[b] then
      if written[line][b] > k then
        error "quads wrote one sample out of token order";
      endif;
      if data[s][b] != token[k].previous[b] then
        error "quad blended against stale data";
      endif;
      data[s][b] := k;
      written[line][b] := k;
    endif;
  endfor;
  tag[s].dirty := true;
  retire(k);
end;

-- Fill and evict engine

rule "start allocation"
  evict_phase = FE_IDLE & allocation_count != 0
==>
begin
  if allocation[0].victim then
    evict_phase := FE_VICTIM;
    evict_beat := 0;
  else
    evict_phase := FE_FILL;
  endif;
end;

procedure pop_allocation();
begin
  for i: queue_index_t do
    if i + 1 < allocation_count then
      allocation[i] := allocation[i + 1];
    endif;
  endfor;
  allocation_count := allocation_count - 1;
  undefine allocation[allocation_count];
end;

rule "send victim beat"
  evict_phase = FE_VICTIM & request_count < QUEUE_DEPTH
==>
var r: request_t;
begin
  r.write := true;
  r.line := allocation[0].victim_line;
  r.beat := evict_beat;
  r.data := data[allocation[0].set][evict_beat];
  if r.data = GARBAGE then
    error "victim read before its line was filled";
  endif;
  request[request_count] := r;
  request_count := request_count + 1;
  if evict_beat = 1 then
    undefine evict_beat;
    if allocation[0].fill then
      evict_phase := FE_FILL;
    else
      pop_allocation();
      evict_phase := FE_IDLE;
    endif;
  else
    evict_beat := evict_beat + 1;
  endif;
end;

rule "send fill request"
  evict_phase = FE_FILL & request_count < QUEUE_DEPTH & fill_count < QUEUE_DEPTH
==>
var r: request_t;
begin
  r.write := false;
  r.line := allocation[0].line;
  undefine r.beat;
  undefine r.data;
  request[request_count] := r;
  request_count := request_count + 1;
  fill[fill_count].set := allocation[0].set;
  fill[fill_count].line := allocation[0].line;
  fill_count := fill_count + 1;
  pop_allocation();
  evict_phase := FE_IDLE;
end;

-- L2 serves requests in order

rule "L2 takes request"
  request_count != 0 & (request[0].write | response_count + 2 <= QUEUE_DEPTH)
==>
var r: request_t;
begin
  r := request[0];
  for i: queue_index_t do
    if i + 1 < request_count then
      request[i] := request[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine request[request_count];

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
      response[response_count].beat := b;
      response[response_count].data := memory[r.line][b];
      response_count := response_count + 1;
    endfor;
  endif;
end;

-- Fill beats, in request order

rule "take fill beat"
  response_count != 0
==>
var r: beat_t;
var f: fill_t;
begin
  r := response[0];
  for i: queue_index_t do
    if i + 1 < response_count then
      response[i] := response[i + 1];
    endif;
  endfor;
  response_count := response_count - 1;
  undefine response[response_count];

  f := fill[0];
  if !holds_line(f.set, f.line) then
    error "fill beat for a set that holds another line";
  endif;
  data[f.set][r.beat] := r.data;

  if r.beat = 1 then
    for i: queue_index_t do
      if i + 1 < fill_count then
        fill[i] := fill[i + 1];
      endif;
    endfor;
    fill_count := fill_count - 1;
    undefine fill[fill_count];

    fill_pending[f.set] := false;
    for i: queue_index_t do
      if i < fill_count then
        if fill[i].set = f.set then
          fill_pending[f.set] := true;
        endif;
      endif;
    endfor;
    if !fill_pending[f.set] then
      for k: primitive_t do
        if is_live(k) then
          if token[k].position = f.line & !token[k].waiting_allocation then
            token[k].resident := true;
          endif;
        endif;
      endfor;
    endif;
  endif;
end;

-- Ring commands

function all_retired(): boolean;
begin
  for k: primitive_t do
    if token[k].state != T_RETIRED then
      return false;
    endif;
  endfor;
  return true;
end;

-- Commands are limited in number so that every run ends, except for the closing flush.
-- A command closes the order port and is refused unless the slice has drained once it is closed.
rule "ring flush"
  command = C_IDLE & !clearing & slice_idle()
  & (commands_left != 0 | (all_retired() & (tag[0].valid | tag[1].valid)))
==>
begin
  if commands_left != 0 then
    commands_left := commands_left - 1;
  endif;
  if COMMAND_CLOSES_PORT_FIRST then
    command := C_FLUSH_CLOSE;
  else
    command := C_FLUSH_WALK;
    walk_index := 0;
  endif;
end;

rule "ring BIST"
  command = C_IDLE & !clearing & slice_idle() & commands_left != 0
==>
begin
  commands_left := commands_left - 1;
  if COMMAND_CLOSES_PORT_FIRST then
    command := C_BIST_CLOSE;
  elsif clean | !BIST_REQUIRES_CLEAN then
    command := C_BIST_RUN;
  endif;
end;

rule "command checks the closed port"
  (command = C_FLUSH_CLOSE | command = C_BIST_CLOSE) & !order_ready
==>
begin
  if !drained() then
    command := C_IDLE;
  elsif command = C_FLUSH_CLOSE then
    command := C_FLUSH_WALK;
    walk_index := 0;
  elsif clean | !BIST_REQUIRES_CLEAN then
    command := C_BIST_RUN;
  else
    command := C_IDLE;
  endif;
end;

rule "flush walks one set"
  command = C_FLUSH_WALK & allocation_count < QUEUE_DEPTH
==>
var a: allocation_t;
begin
  if tag[walk_index].valid then
    a.set := walk_index;
    a.line := tag[walk_index].line;
    a.victim := tag[walk_index].dirty;
    a.victim_line := tag[walk_index].line;
    a.fill := false;
    if a.victim then
      allocation[allocation_count] := a;
      allocation_count := allocation_count + 1;
    endif;
  endif;
  invalidate(walk_index);
  if walk_index = 1 then
    command := C_FLUSH_DRAIN;
    undefine walk_index;
  else
    walk_index := walk_index + 1;
  endif;
end;

rule "flush done"
  command = C_FLUSH_DRAIN & allocation_count = 0 & evict_phase = FE_IDLE
==>
begin
  command := C_IDLE;
  clean := true;
end;

rule "BIST runs"
  command = C_BIST_RUN
==>
begin
  for s: set_t do
    invalidate(s);
    for b: sample_t do
      data[s][b] := GARBAGE;
    endfor;
  endfor;
  command := C_IDLE;
  clean := true;
end;

-- End of the run

rule "check flushed image"
  !finished & all_retired() & command = C_IDLE & !clearing
  & !tag[0].valid & !tag[1].valid & allocation_count = 0 & evict_phase = FE_IDLE & request_count = 0
==>
begin
  for line: line_t do
    for b: sample_t do
      if memory[line][b] != expected[line][b] then
        error "L2 image after flush differs from the in-order result";
      endif;
    endfor;
  endfor;
  finished := true;
end;

rule "run finished"
  finished
==>
begin
end;

-- Properties

invariant "a resident line is owned by the slice"
  clearing | forall s: set_t do
    (tag[s].valid & !fill_pending[s]) -> owner[tag[s].line] = OWNER_SLICE
  end;

-- Reachability of the cases the rules are for

-- Aliases need more primitives than sequence numbers
cover "a token waits for its live alias to retire"
  PRIMITIVES <= SEQUENCE_MODULUS
  | exists k: primitive_t do
    token[k].state = T_PIPELINE
    & exists j: primitive_t do
        is_live(j) & token[j].position = token[k].position & sequence_of(j) = sequence_of(k)
      end
  end;

cover "an ambiguous quad is parked against a live token"
  PRIMITIVES <= SEQUENCE_MODULUS
  | exists k: primitive_t do quad_is(k, Q_AMBIGUOUS) & is_live(candidate(k, 1)) end;

-- Two aliases in the pipeline need three tokens in it, and so a third hold slot for the credit
cover "an ambiguous quad is parked while both its tokens are in the pipeline"
  HOLD_SLOTS < 3 | PRIMITIVES <= SEQUENCE_MODULUS
  | exists k: primitive_t do quad_is(k, Q_AMBIGUOUS) & token[candidate(k, 1)].state = T_PIPELINE end;

cover "a quad is parked while its token is in the lookup pipeline"
  exists k: primitive_t do token[k].state = T_PIPELINE & quad_is(k, Q_PENDING) end;

-- Only lines that share a set can wait for each other
cover "a token waits for its pinned set"
  (!ONE_SET & LINES < 3)
  | exists k: primitive_t do is_live(k) & token[k].waiting_allocation end;

-- A waiting token can be passed by tokens already in the pipeline when it began to wait
cover "an older token waits for a set that a younger token pins"
  (!ONE_SET & LINES < 3)
  | exists j: primitive_t do exists k: primitive_t do
      j < k & is_live(j) & is_live(k)
      & token[j].waiting_allocation & !token[k].waiting_allocation
      & set_of(token[k].position) = set_of(token[j].position)
      & holds_line(set_of(token[k].position), token[k].position)
    end end;

cover "a younger token allocates the set that an older token waits for"
  (!ONE_SET & LINES < 3) | allocation_passed;

cover "a younger token of another set has its line while an older token waits"
  ONE_SET | LINES < 3
  | exists j: primitive_t do exists k: primitive_t do
      j < k & is_live(j) & is_live(k)
      & token[j].waiting_allocation & !token[k].waiting_allocation
      & set_of(token[k].position) != set_of(token[j].position)
      & holds_line(set_of(token[k].position), token[k].position)
    end end;

cover "a quad is parked while its line fills"
  exists k: primitive_t do quad_is(k, Q_PARKED) & !token[k].resident end;

cover "a quad is parked behind an older quad"
  exists k: primitive_t do quad_is(k, Q_PARKED) & token[k].resident end;

cover "a fill alone keeps its set pinned"
  exists s: set_t do
    fill_pending[s]
    & !exists k: primitive_t do
        is_live(k) & tag[s].valid & set_of(token[k].position) = s & token[k].position = tag[s].line
      end
  end;

cover "a command is refused after the order port closes"
  (command = C_FLUSH_CLOSE | command = C_BIST_CLOSE) & !order_ready & !drained();

cover "a flush finds a dirty line"
  command = C_FLUSH_WALK & (tag[0].valid | tag[1].valid);

cover "BIST runs"
  command = C_BIST_RUN;

cover "a victim write carries a blended value"
  exists i: queue_index_t do
    i < request_count & request[i].write & request[i].data != 0
  end;

cover "two fills are outstanding"
  ONE_SET | fill_count = 2;

cover "the token table is full"
  live_count() = TABLE_ENTRIES;

cover "every hold slot is reserved"
  reserved_count() = HOLD_SLOTS;

cover "a run finishes"
  finished;
