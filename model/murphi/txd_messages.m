-- SIZES
const
  BANKS: 2;
  TAGS: 2;
  SLOTS: 4;
  OUTSTANDING: 4;
  EPOCHS: 2;

  -- Environment budget for one run
  REQUESTS: 2;
  EVENTS: 1;
  CORE_RESETS: 1;

  -- The liveness search takes over five minutes at two banks and two tags,
  -- so that size relies on the deadlock search alone.
  CHECK_DRAIN: true;

  -- Fault switch for the mutant runs, 0 in the real model.
  -- 1: no pass split, 2: clear applied at acceptance, 3: L1 keeps owed blocks
  -- over a core reset, 4: misses asked in reverse slot order,
  -- 5: a profile change does not clear the cache
  MUTANT: 0;

type
  bank_t: scalarset(BANKS);
  tag_t: scalarset(TAGS);
  slot_t: 0..SLOTS-1;
  seq_t: 0..REQUESTS;
  epoch_t: 0..EPOCHS-1;
  depth_t: 0..OUTSTANDING;

  block_t: record
    bank: bank_t;
    tag: tag_t;
  end;

  request_t: record
    x_next: boolean;
    y_next: boolean;
    slot: array[slot_t] of block_t;     -- untouched slots undefined
    seq: seq_t;
    epoch: epoch_t;
    profile: boolean;                   -- profile this request must see
    clear_first: boolean;
    profile_load: boolean;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    data: block_t;                      -- block the decoded record came from
    epoch: epoch_t;
    profile: boolean;                   -- profile it was decoded under
  end;

  phase_t: enum { IDLE, WAIT };

var
  -- ENVIRONMENT BUDGET
  events_left: 0..EVENTS;
  core_resets_left: 0..CORE_RESETS;

  -- TEXTURE UNIT
  tu_seq: seq_t;
  tu_expect: seq_t;

  -- INTAKE
  core_in_reset: boolean;
  profile_known: boolean;
  event_clear: boolean;
  event_profile: boolean;
  event_value: boolean;
  intake_epoch: epoch_t;
  intake_profile: boolean;
  head_valid: boolean;
  head: request_t;

  -- LOOKUP
  phase: phase_t;
  current: request_t;
  pass: slot_t;
  replay: boolean;
  ask: array[slot_t] of boolean;
  await: array[slot_t] of boolean;
  texel_done: array[slot_t] of boolean;
  lookup_epoch: epoch_t;
  lookup_profile: boolean;
  cache: array[bank_t] of entry_t;

  -- MISS STREAM, L1 AND BLOCK FIFO
  owed_count: depth_t;
  owed: array[0..OUTSTANDING-1] of block_t;

  -- OUTPUT
  quad_valid: boolean;
  quad_seq: seq_t;

  -- APB SIDE
  apb_profile: boolean;
  apb_profile_send: boolean;


-- PASSES
function touched(r: request_t; s: slot_t): boolean;
begin
  switch s
    case 0: return true;
    case 1: return r.x_next;
    case 2: return r.y_next;
  else
    return r.x_next & r.y_next;
  end;
end;

function representative(r: request_t; s: slot_t): slot_t;
begin
  for lower: slot_t do
    if lower < s & touched(r, lower) & r.slot[lower] = r.slot[s] then
      return lower;
    end;
  end;
  return s;
end;

function distinct(r: request_t; s: slot_t): boolean;
begin
  return touched(r, s) & representative(r, s) = s;
end;

function pass_of(r: request_t; s: slot_t): slot_t;
var count: slot_t;
begin
  if MUTANT = 1 then
    return 0;
  end;
  count := 0;
  for lower: slot_t do
    if lower < s & distinct(r, lower) & r.slot[lower].bank = r.slot[s].bank then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_pass(r: request_t; s: slot_t; p: slot_t): boolean;
begin
  return distinct(r, s) & pass_of(r, s) = p;
end;

function last_pass(r: request_t): slot_t;
var last: slot_t;
begin
  last := 0;
  for s: slot_t do
    if distinct(r, s) & pass_of(r, s) > last then
      last := pass_of(r, s);
    end;
  end;
  return last;
end;

function hits(b: block_t): boolean;
begin
  return cache[b.bank].valid & cache[b.bank].tag = b.tag;
end;


-- RESET
procedure reset_core();
begin
  core_in_reset := true;
  profile_known := false;
  event_clear := false;
  event_profile := false;
  undefine event_value;
  intake_epoch := 0;
  undefine intake_profile;
  head_valid := false;
  undefine head;

  phase := IDLE;
  undefine current;
  pass := 0;
  replay := false;
  for s: slot_t do
    ask[s] := false;
    await[s] := false;
    texel_done[s] := false;
  end;
  lookup_epoch := 0;
  undefine lookup_profile;
  for b: bank_t do
    cache[b].valid := false;
    undefine cache[b].tag;
    undefine cache[b].data;
    undefine cache[b].epoch;
    undefine cache[b].profile;
  end;
  quad_valid := false;
  undefine quad_seq;

  -- The L1 shares rst_n and drops the blocks it owes.
  if MUTANT != 3 then
    owed_count := 0;
    undefine owed;
  end;

  -- The texture unit shares rst_n and forgets its quads.
  tu_expect := tu_seq;
end;

startstate "power_on"
begin
  tu_seq := 0;
  events_left := EVENTS;
  core_resets_left := CORE_RESETS;
  owed_count := 0;
  undefine owed;
  reset_core();
  core_in_reset := false;
  apb_profile := false;
  apb_profile_send := true;
end;

rule "core_reset"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_core();
end;

rule "core_reset_ends"
  core_in_reset
==>
begin
  core_in_reset := false;
  apb_profile_send := true;
end;


-- APB SIDE
-- An APB reset reaches the core as a profile transfer of LDR, which the
-- write of CTRL to 0 already covers.
ruleset value: boolean do
  rule "apb_write_ctrl"
    events_left > 0
  ==>
  begin
    events_left := events_left - 1;
    apb_profile := value;
    apb_profile_send := true;
  end;
end;

rule "profile_crosses"
  apb_profile_send & !core_in_reset
==>
begin
  event_profile := true;
  event_value := apb_profile;
  profile_known := true;
  apb_profile_send := false;
end;

-- An invalidate write completes once the core holds the event, and with an
-- error while the core is in reset, so only the first case is an event.
rule "invalidate_crosses"
  !core_in_reset & events_left > 0
==>
begin
  events_left := events_left - 1;
  event_clear := true;
end;


-- TEXTURE UNIT
procedure mark_and_queue();
begin
  head.clear_first := event_clear | event_profile;
  if MUTANT = 5 then
    head.clear_first := event_clear;
  end;
  head.profile_load := event_profile;
  if head.clear_first then
    intake_epoch := (intake_epoch + 1) % EPOCHS;
  end;
  if event_profile then
    intake_profile := event_value;
  end;
  head.epoch := intake_epoch;
  head.profile := intake_profile;
  event_clear := false;
  event_profile := false;
  undefine event_value;
  head.seq := tu_seq;
  tu_seq := tu_seq + 1;
  head_valid := true;

  -- Fault: the clear is applied as the request is accepted.
  if MUTANT = 2 & head.clear_first then
    for b: bank_t do
      cache[b].valid := false;
    end;
    lookup_epoch := (lookup_epoch + 1) % EPOCHS;
    head.clear_first := false;
  end;
end;

procedure take_slot(s: slot_t; bank: bank_t; tag: tag_t);
begin
  head.slot[s].bank := bank;
  head.slot[s].tag := tag;
end;

ruleset bank0: bank_t; tag0: tag_t do
  rule "request_one_block"
    !core_in_reset & !head_valid & profile_known & tu_seq < REQUESTS
  ==>
  begin
    undefine head;
    head.x_next := false;
    head.y_next := false;
    take_slot(0, bank0, tag0);
    mark_and_queue();
  end;
end;

ruleset y_next: boolean; bank0: bank_t; tag0: tag_t; bank1: bank_t; tag1: tag_t do
  rule "request_two_blocks"
    !core_in_reset & !head_valid & profile_known & tu_seq < REQUESTS
  ==>
  begin
    undefine head;
    head.x_next := !y_next;
    head.y_next := y_next;
    take_slot(0, bank0, tag0);
    take_slot(y_next ? 2 : 1, bank1, tag1);
    mark_and_queue();
  end;
end;

ruleset bank0: bank_t; tag0: tag_t; bank1: bank_t; tag1: tag_t;
        bank2: bank_t; tag2: tag_t; bank3: bank_t; tag3: tag_t do
  rule "request_four_blocks"
    !core_in_reset & !head_valid & profile_known & tu_seq < REQUESTS
  ==>
  begin
    undefine head;
    head.x_next := true;
    head.y_next := true;
    take_slot(0, bank0, tag0);
    take_slot(1, bank1, tag1);
    take_slot(2, bank2, tag2);
    take_slot(3, bank3, tag3);
    mark_and_queue();
  end;
end;

rule "quad_taken"
  quad_valid
==>
begin
  if quad_seq != tu_expect then
    error "quad out of order";
  end;
  tu_expect := tu_expect + 1;
  quad_valid := false;
  undefine quad_seq;
end;


-- LOOKUP
-- The miss stream and the L1 are not modelled apart: blocks return in the
-- order asked, so one queue holds the misses sent and the blocks owed.
procedure send_misses();
var chosen: slot_t;
begin
  while exists s: slot_t do ask[s] end do
    if MUTANT = 4 then
      for s: slot_t do
        if ask[s] then chosen := s; end;
      end;
    else
      for s: slot_t do
        if ask[SLOTS-1-s] then chosen := SLOTS-1-s; end;
      end;
    end;
    if hits(current.slot[chosen]) then
      error "miss request for a block that is in the cache";
    end;
    ask[chosen] := false;
    await[chosen] := true;
    if owed_count = OUTSTANDING then
      error "a fifth miss outstanding";
    end;
    owed[owed_count] := current.slot[chosen];
    owed_count := owed_count + 1;
  end;
end;

procedure read_pass();
var missing: boolean;
begin
  missing := false;
  for s: slot_t do
    if in_pass(current, s, pass) & !hits(current.slot[s]) then
      ask[s] := true;
      missing := true;
    end;
  end;
  if missing then
    if replay then
      error "replay missed";
    end;
    replay := true;
    send_misses();
    return;
  end;
  replay := false;

  -- Ownership and data of every texel the pass serves
  for s: slot_t do
    if touched(current, s) & in_pass(current, representative(current, s), pass) then
      alias entry: cache[current.slot[s].bank] do
        if !(entry.valid & entry.tag = current.slot[s].tag) then
          error "slot reads a block that is not its own";
        end;
        if entry.data != current.slot[s] then
          error "texel from the wrong block";
        end;
        if entry.epoch != current.epoch then
          error "texel from a block filled before the clear";
        end;
        if entry.profile != current.profile then
          error "texel decoded under the wrong profile";
        end;
      end;
      texel_done[s] := true;
    end;
  end;

  if pass = last_pass(current) then
    for s: slot_t do
      if touched(current, s) & !texel_done[s] then
        error "quad finished with a texel missing";
      end;
      texel_done[s] := false;
    end;
    quad_valid := true;
    quad_seq := current.seq;
    phase := IDLE;
    undefine current;
    pass := 0;
  else
    pass := pass + 1;
  end;
end;

rule "lookup_takes_head"
  !core_in_reset & head_valid & phase = IDLE & !quad_valid
==>
begin
  current := head;
  head_valid := false;
  undefine head;
  if current.clear_first then
    for b: bank_t do
      cache[b].valid := false;
      undefine cache[b].tag;
      undefine cache[b].data;
      undefine cache[b].epoch;
      undefine cache[b].profile;
    end;
    lookup_epoch := (lookup_epoch + 1) % EPOCHS;
  end;
  if current.profile_load then
    lookup_profile := current.profile;
  end;
  pass := 0;
  replay := false;
  phase := WAIT;
end;

rule "lookup_reads_pass"
  !core_in_reset & phase = WAIT & !quad_valid
  & !(exists s: slot_t do ask[s] | await[s] end)
==>
begin
  read_pass();
end;

rule "block_decoded_and_written"
  !core_in_reset & owed_count > 0
==>
var expected: slot_t;
var found: boolean;
var arrived: block_t;
begin
  arrived := owed[0];
  for i: 0..OUTSTANDING-2 do
    if i + 1 < owed_count then
      owed[i] := owed[i + 1];
    end;
  end;
  owed_count := owed_count - 1;
  undefine owed[owed_count];

  -- Blocks come back in miss order, which is slot order within the pass.
  found := false;
  for s: slot_t do
    if !found & await[s] then
      found := true;
      expected := s;
    end;
  end;
  if phase != WAIT | !found then
    error "block arrived that no pass asked for";
  end;
  if arrived != current.slot[expected] then
    error "block paired with the wrong slot";
  end;
  alias entry: cache[current.slot[expected].bank] do
    entry.valid := true;
    entry.tag := current.slot[expected].tag;
    entry.data := arrived;
    entry.epoch := lookup_epoch;
    entry.profile := lookup_profile;
  end;
  await[expected] := false;
end;


-- PROPERTIES
invariant "at most four misses outstanding"
  owed_count <= OUTSTANDING;

invariant "lookup and intake agree on the epoch"
  phase = IDLE | current.epoch = lookup_epoch;

function drained(): boolean;
begin
  return !head_valid & phase = IDLE & !quad_valid & owed_count = 0;
end;

-- A drained state may stay as it is. Any other state with no rule enabled
-- is a deadlock.
rule "drained"
  drained()
==>
begin
end;

liveness "pipeline drains"
  !CHECK_DRAIN | drained();

-- Cases the run must reach
-- Only one bank with four tags can reach a fourth pass.
cover "fourth pass"
  BANKS > 1 | TAGS < 4 | (phase = WAIT & pass = 3);

cover "misses outstanding with a core reset to come"
  !core_in_reset & core_resets_left > 0 & owed_count > 0;

cover "marked request behind a pending miss"
  phase = WAIT & (exists s: slot_t do await[s] end) & head_valid & head.clear_first;

-- A pass asks for one block a bank, so at most BANKS misses are outstanding.
cover "a miss outstanding in every bank"
  owed_count = BANKS;
