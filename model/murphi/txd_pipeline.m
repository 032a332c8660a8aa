-- SIZES
const
  BANKS: 2;
  TAGS: 2;
  SLOTS: 4;
  LANES: 2;
  GROUPS: 2;
  LANE_STAGES: 5;                       -- lane registers E3 to E7
  QUEUE: 2;
  BUFFER: 2;
  OUTSTANDING: 4;
  EPOCHS: 2;

  -- Environment budget for one run
  REQUESTS: 3;
  EVENTS: 1;
  CHECK_DRAIN: false;

  -- Fault switch for the mutant runs, 0 in the real model.
  -- 1: advance counts free entries only, 2: clear applied at a squashed load,
  -- 4: no pass split
  MUTANT: 0;

type
  bank_t: scalarset(BANKS);
  tag_t: scalarset(TAGS);
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  group_t: 0..GROUPS-1;
  stage_t: 0..LANE_STAGES-1;
  seq_t: 0..REQUESTS;
  epoch_t: 0..EPOCHS-1;
  queue_count_t: 0..QUEUE;
  buffer_count_t: 0..BUFFER;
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
    clear_first: boolean;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    data: block_t;
    epoch: epoch_t;
  end;

  macro_out_t: record
    tag: tag_t;
    data: block_t;
    epoch: epoch_t;
  end;

  read_t: record                        -- address registers (E1) and read (E2)
    valid: boolean;
    pass: slot_t;
  end;

  held_t: record                        -- second group of a pass that hit
    valid: boolean;
    request: request_t;
    pass: slot_t;
  end;

  group_record_t: record                -- one issue group in a lane register
    valid: boolean;
    seq: seq_t;
    group: group_t;
    last: boolean;                      -- from the last pass of the quad
    lane_valid: array[lane_t] of boolean;
  end;

  assembly_t: record                    -- one output buffer entry
    seq: seq_t;
    group: group_t;
    have: array[lane_t] of boolean;
    complete: boolean;
  end;

var
  -- ENVIRONMENT
  requests_offered: seq_t;
  events_left: 0..EVENTS;
  offer_valid: boolean;
  offer: request_t;
  tu_seq_expect: seq_t;
  tu_group_expect: group_t;

  -- INTAKE
  req_ready: boolean;
  event_clear: boolean;
  intake_epoch: epoch_t;
  queue_count: queue_count_t;
  queue: array[0..QUEUE-1] of request_t;

  -- LOOKUP
  pass: slot_t;
  replay: boolean;
  waiting: boolean;
  ask: array[slot_t] of boolean;
  await: array[slot_t] of boolean;
  lookup_epoch: epoch_t;
  valid_bits: array[bank_t] of boolean;
  cache: array[bank_t] of entry_t;
  macro_out: array[bank_t] of macro_out_t;
  address: read_t;                      -- E1
  reading: read_t;                      -- E2
  held: held_t;

  -- MISS STREAM, L1 AND UNPACK
  owed_count: depth_t;
  owed: array[0..OUTSTANDING-1] of block_t;

  -- LANES AND OUTPUT
  lane: array[stage_t] of group_record_t;
  buffer_count: buffer_count_t;
  buffer: array[0..BUFFER-1] of assembly_t;
  advance: boolean;
  run_end: boolean;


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
  if MUTANT = 4 then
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

function texel_slot(r: request_t; t: slot_t): slot_t;
var column: 0..1;
var row: 0..1;
begin
  column := 0;
  row := 0;
  if t % 2 = 1 & r.x_next then column := 1; end;
  if t >= 2 & r.y_next then row := 1; end;
  return row * 2 + column;
end;


-- GROUP CAPTURE
-- A lane takes its texel when the texel's block belongs to this pass. The
-- macro outputs must still hold the pass's read.
function capture(r: request_t; p: slot_t; g: group_t): group_record_t;
var result: group_record_t;
var s: slot_t;
begin
  result.valid := true;
  result.seq := r.seq;
  result.group := g;
  result.last := p = last_pass(r);
  for l: lane_t do
    s := texel_slot(r, g * LANES + l);
    result.lane_valid[l] := in_pass(r, representative(r, s), p);
    if result.lane_valid[l] then
      alias out: macro_out[r.slot[s].bank] do
        if out.tag != r.slot[s].tag then
          error "lane takes a block that is not its slot's";
        end;
        if out.data != r.slot[s] then
          error "texel from the wrong block";
        end;
        if out.epoch != r.epoch then
          error "texel from a block filled before the clear";
        end;
      end;
    end;
  end;
  return result;
end;


-- OUTPUT ASSEMBLY
function merges(g: group_record_t): boolean;
begin
  return exists i: 0..BUFFER-1 do
    i < buffer_count & buffer[i].seq = g.seq & buffer[i].group = g.group
  end;
end;

procedure assemble(g: group_record_t);
var found: boolean;
var index: 0..BUFFER-1;
begin
  found := false;
  for i: 0..BUFFER-1 do
    if i < buffer_count & buffer[i].seq = g.seq & buffer[i].group = g.group then
      found := true;
      index := i;
    end;
  end;
  if !found then
    if buffer_count = BUFFER then
      error "output buffer overflow";
    end;
    index := buffer_count;
    buffer[index].seq := g.seq;
    buffer[index].group := g.group;
    buffer[index].complete := false;
    for l: lane_t do
      buffer[index].have[l] := false;
    end;
    buffer_count := buffer_count + 1;
  end;
  for l: lane_t do
    if g.lane_valid[l] then
      if buffer[index].have[l] then
        error "texel delivered twice";
      end;
      buffer[index].have[l] := true;
    end;
  end;
  if g.last then
    for l: lane_t do
      if !buffer[index].have[l] then
        error "group complete with a texel missing";
      end;
    end;
    buffer[index].complete := true;
  end;
end;


-- CLOCK
-- One rising edge of clk. Every register takes its next value from the
-- values before the edge, so the stages are updated from the output back.
ruleset tex_ready: boolean; block_arrives: boolean do
  rule "clock"
    true
  ==>
  var compare_hit: boolean;
  var compare_miss: boolean;
  var old_address: read_t;
  var compared: read_t;
  var group: group_record_t;
  var arrived: block_t;
  var expected: slot_t;
  var found: boolean;
  begin
    -- Output handshake
    if buffer_count > 0 & buffer[0].complete & tex_ready then
      if buffer[0].seq != tu_seq_expect | buffer[0].group != tu_group_expect then
        error "texel pair out of order";
      end;
      if tu_group_expect = GROUPS - 1 then
        tu_group_expect := 0;
        tu_seq_expect := tu_seq_expect + 1;
      else
        tu_group_expect := tu_group_expect + 1;
      end;
      for i: 0..BUFFER-2 do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    end;

    -- Lanes, compare, read and address registers
    compare_hit := false;
    compare_miss := false;
    compared := reading;
    if advance then
      if lane[LANE_STAGES-1].valid then
        assemble(lane[LANE_STAGES-1]);
      end;
      for i: 1..LANE_STAGES-1 do
        lane[LANE_STAGES-i] := lane[LANE_STAGES-1-i];
      end;
      clear lane[0];
      undefine lane[0].seq;
      undefine lane[0].group;
      undefine lane[0].last;
      undefine lane[0].lane_valid;

      if held.valid then
        lane[0] := capture(held.request, held.pass, 1);
        held.valid := false;
        undefine held.request;
        undefine held.pass;
      elsif reading.valid then
        compare_hit := true;
        for s: slot_t do
          if in_pass(queue[0], s, reading.pass) then
            alias b: queue[0].slot[s] do
              if !(valid_bits[b.bank] & macro_out[b.bank].tag = b.tag) then
                compare_hit := false;
              end;
            end;
          end;
        end;
        if compare_hit then
          lane[0] := capture(queue[0], reading.pass, 0);
          held.valid := true;
          held.request := queue[0];
          held.pass := reading.pass;
        else
          -- Squash: no texels, and the misses go out in slot order.
          if replay then
            error "replay missed";
          end;
          compare_miss := true;
          waiting := true;
          replay := true;
          for s: slot_t do
            if in_pass(queue[0], s, reading.pass)
               & !(valid_bits[queue[0].slot[s].bank]
                   & macro_out[queue[0].slot[s].bank].tag = queue[0].slot[s].tag) then
              ask[s] := true;
            end;
          end;
        end;
      end;

      -- Macro read at E2
      old_address := address;
      reading := old_address;
      if old_address.valid then
        for b: bank_t do
          if cache[b].valid then
            macro_out[b].tag := cache[b].tag;
            macro_out[b].data := cache[b].data;
            macro_out[b].epoch := cache[b].epoch;
          else
            undefine macro_out[b];
          end;
        end;
      end;
      address.valid := false;
      undefine address.pass;

      -- Pass done: the next pass, or the next request, loads at this edge.
      if compare_hit then
        replay := false;
        if compared.pass = last_pass(queue[0]) then
          for i: 0..QUEUE-2 do
            if i + 1 < queue_count then
              queue[i] := queue[i + 1];
            end;
          end;
          queue_count := queue_count - 1;
          undefine queue[queue_count];
          pass := 0;
        else
          pass := pass + 1;
        end;
      end;
      if MUTANT = 2 & compare_miss & queue_count > 1 & pass = last_pass(queue[0])
         & queue[1].clear_first then
        -- Fault: the next request's clear is applied at the squashed load.
        for b: bank_t do
          valid_bits[b] := false;
        end;
        lookup_epoch := (lookup_epoch + 1) % EPOCHS;
        queue[1].clear_first := false;
      end;
      if (compare_hit | (!compared.valid & !old_address.valid))
         & !waiting & queue_count > 0 then
        if pass = 0 & queue[0].clear_first then
          for b: bank_t do
            valid_bits[b] := false;
          end;
          lookup_epoch := (lookup_epoch + 1) % EPOCHS;
          queue[0].clear_first := false;
        end;
        address.valid := true;
        address.pass := pass;
      end;
    end;

    -- Fill write, one record a clock, only while the pipeline advances
    if advance & waiting & owed_count > 0 & block_arrives then
      arrived := owed[0];
      for i: 0..OUTSTANDING-2 do
        if i + 1 < owed_count then
          owed[i] := owed[i + 1];
        end;
      end;
      owed_count := owed_count - 1;
      undefine owed[owed_count];
      found := false;
      for s: slot_t do
        if !found & await[s] then
          found := true;
          expected := s;
        end;
      end;
      if !found then
        error "block arrived that no pass asked for";
      end;
      if arrived != queue[0].slot[expected] then
        error "block paired with the wrong slot";
      end;
      alias b: arrived.bank do
        valid_bits[b] := true;
        cache[b].valid := true;
        cache[b].tag := arrived.tag;
        cache[b].data := arrived;
        cache[b].epoch := lookup_epoch;
        undefine macro_out[b];
      end;
      await[expected] := false;
    end;

    -- Miss register: the lowest slot still to ask, one a clock
    found := false;
    for s: slot_t do
      if !found & ask[s] then
        found := true;
        expected := s;
      end;
    end;
    if found then
      if owed_count = OUTSTANDING then
        error "a fifth miss outstanding";
      end;
      owed[owed_count] := queue[0].slot[expected];
      owed_count := owed_count + 1;
      ask[expected] := false;
      await[expected] := true;
    end;

    -- Replay once every record of the pass is written
    if waiting & !(exists s: slot_t do ask[s] | await[s] end) then
      waiting := false;
    end;

    -- Intake
    if offer_valid & req_ready then
      queue[queue_count] := offer;
      queue[queue_count].clear_first := event_clear;
      if event_clear then
        intake_epoch := (intake_epoch + 1) % EPOCHS;
      end;
      queue[queue_count].epoch := intake_epoch;
      event_clear := false;
      queue_count := queue_count + 1;
      offer_valid := false;
      undefine offer;
    end;
    req_ready := queue_count < QUEUE;

    -- Advance for the next edge: the group then in E7 needs a free entry
    -- unless it completes one that is already open.
    if MUTANT = 1 then
      advance := buffer_count < BUFFER;
    else
      advance := buffer_count < BUFFER | !lane[LANE_STAGES-1].valid
                 | merges(lane[LANE_STAGES-1]);
    end;
  end;
end;


-- ENVIRONMENT
procedure offer_request(x_next: boolean; y_next: boolean; b0: block_t; b1: block_t);
begin
  undefine offer;
  offer.x_next := x_next;
  offer.y_next := y_next;
  offer.slot[0] := b0;
  if x_next then offer.slot[1] := b1; end;
  if y_next then offer.slot[2] := b1; end;
  offer.seq := requests_offered;
  offer.clear_first := false;
  offer.epoch := 0;
  offer_valid := true;
  requests_offered := requests_offered + 1;
end;

ruleset bank0: bank_t; tag0: tag_t do
  rule "offer_one_block"
    !offer_valid & requests_offered < REQUESTS
  ==>
  var b: block_t;
  begin
    b.bank := bank0;
    b.tag := tag0;
    offer_request(false, false, b, b);
  end;
end;

ruleset y_next: boolean; bank0: bank_t; tag0: tag_t; bank1: bank_t; tag1: tag_t do
  rule "offer_two_blocks"
    !offer_valid & requests_offered < REQUESTS
  ==>
  var b0: block_t;
  var b1: block_t;
  begin
    b0.bank := bank0;
    b0.tag := tag0;
    b1.bank := bank1;
    b1.tag := tag1;
    offer_request(!y_next, y_next, b0, b1);
  end;
end;

rule "invalidate_arrives"
  events_left > 0
==>
begin
  events_left := events_left - 1;
  event_clear := true;
end;


startstate "reset_done"
begin
  requests_offered := 0;
  events_left := EVENTS;
  offer_valid := false;
  undefine offer;
  tu_seq_expect := 0;
  tu_group_expect := 0;

  req_ready := true;
  event_clear := false;
  intake_epoch := 0;
  queue_count := 0;
  undefine queue;

  pass := 0;
  replay := false;
  waiting := false;
  for s: slot_t do
    ask[s] := false;
    await[s] := false;
  end;
  lookup_epoch := 0;
  for b: bank_t do
    valid_bits[b] := false;
    cache[b].valid := false;
    undefine cache[b].tag;
    undefine cache[b].data;
    undefine cache[b].epoch;
    undefine macro_out[b];
  end;
  address.valid := false;
  undefine address.pass;
  reading.valid := false;
  undefine reading.pass;
  held.valid := false;
  undefine held.request;
  undefine held.pass;

  owed_count := 0;
  undefine owed;

  for i: stage_t do
    lane[i].valid := false;
    undefine lane[i].seq;
    undefine lane[i].group;
    undefine lane[i].last;
    undefine lane[i].lane_valid;
  end;
  buffer_count := 0;
  undefine buffer;
  advance := true;
  run_end := false;
end;


-- PROPERTIES
invariant "cache tag and valid flop agree"
  forall b: bank_t do valid_bits[b] -> cache[b].valid end;

function finished(): boolean;
begin
  return requests_offered = REQUESTS & !offer_valid & queue_count = 0
         & tu_seq_expect = REQUESTS & buffer_count = 0;
end;

-- The clock leaves a finished run unchanged, which the deadlock search would
-- report, so the end of the run toggles a flag of its own.
rule "run_finished"
  finished()
==>
begin
  run_end := !run_end;
end;

liveness "every request delivered"
  !CHECK_DRAIN | finished();

-- Cases the run must reach
cover "next read loads at E3 of a hit"
  held.valid & address.valid;

cover "second pass completes an open entry"
  lane[LANE_STAGES-1].valid & merges(lane[LANE_STAGES-1]);

cover "miss with the next request queued behind it"
  waiting & queue_count = QUEUE;

cover "marked request queued behind a miss"
  waiting & queue_count = QUEUE & queue[1].clear_first;

cover "output buffer full"
  buffer_count = BUFFER;
