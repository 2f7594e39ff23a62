-- Engine register access handshake

const
  IDENTITIES: 5;

  -- Core resets at any time, and ring resets
  CORE_RESET: true;
  RING_RESET: false;

  -- Order the two resets. The core reset ends only after RELEASE_CORE_CYCLES core reset cycles and then
  -- RELEASE_RING_CYCLES ring cycles have passed since the last ring reset cycle, and no ring reset cycle follows in
  -- the first QUIET_RING_CYCLES ring cycles after it ends. The ring cycles are needed because a core reset copies a
  -- request pulse that a ring reset cut short into an acknowledge pulse, which can stop the address capture of the
  -- next frame partway.
  RESET_RULE: false;
  RELEASE_CORE_CYCLES: 3;
  RELEASE_RING_CYCLES: 5;
  QUIET_RING_CYCLES: 2;

  -- Whole 12-byte frames as in the Interface document (section Configuration ring), or frames cut at any byte
  WHOLE_FRAMES: true;

  -- The Interface document (section Resets) asks for rst_n low for at least 8 cycles, and its synchronizer can take one off
  RESET_CYCLES: 7;

  -- False only in a run that must find a fault that the sampling check would hide
  SAMPLE_CHECK: true;

  -- Release 1.0 handshake, the fault that a run must find
  HANDSHAKE_1_0: false;

type
  identity_t: scalarset(IDENTITIES);
  position_t: 0..12;

  -- A request or acknowledge wire, with the access that last set it. In release 1.0 the wire is a level that is high
  -- while the access is under way, and from release 1.1 it is a phase that every access toggles. A ring reset can
  -- change the request phase with no access behind it, and the tag is then undefined.
  line_t: record
    level: boolean;
    tag: identity_t;
  end;

  -- Access registers, either whole for one access or partly written
  field_t: record
    mixed: boolean;
    tag: identity_t;
  end;

  answer_t: record
    refused: boolean;
    tag: identity_t;
  end;

var
  -- Ring side
  position: position_t;
  frame: identity_t;
  frame_write: boolean;
  frame_whole: boolean;
  core_pending: boolean;
  want: boolean;
  request_held: boolean;
  acknowledge_low: boolean;
  request: line_t;
  acknowledge_first: line_t;
  acknowledge_second: line_t;
  running_first: boolean;
  running_second: boolean;

  -- Address, direction and write data
  address: field_t;
  data: field_t;

  -- Core side
  request_first: line_t;
  request_second: line_t;
  request_idle: boolean;
  store_access: boolean;
  store_wait: boolean;
  reset_left: 0..RESET_CYCLES-1;
  core_running: boolean;
  current: identity_t;
  acknowledge: line_t;
  answer: answer_t;

  -- Reset order, counted only under the rule
  release_core_cycles: 0..RELEASE_CORE_CYCLES;
  release_ring_cycles: 0..RELEASE_RING_CYCLES;
  quiet_ring_cycles: 0..QUIET_RING_CYCLES;

  -- Record of every access in flight
  performed: array [identity_t] of boolean;
  write_access: array [identity_t] of boolean;

-- Lines

procedure lower(var l: line_t);
begin
  l.level := false;
  undefine l.tag;
end;

procedure raise(var l: line_t; t: identity_t);
begin
  l.level := true;
  l.tag := t;
end;

procedure toggle(var l: line_t; t: identity_t);
begin
  l.level := !l.level;
  l.tag := t;
end;

function carries(l: line_t; t: identity_t): boolean;
begin
  return !isundefined(l.tag) & l.tag = t;
end;

function holds(f: field_t; t: identity_t): boolean;
begin
  return !f.mixed & f.tag = t;
end;

-- An identity is free once nothing in the model refers to it
function in_use(t: identity_t): boolean;
begin
  return (!isundefined(frame) & frame = t)
    | carries(request, t) | carries(request_first, t) | carries(request_second, t)
    | carries(acknowledge, t) | carries(acknowledge_first, t) | carries(acknowledge_second, t)
    | holds(address, t) | holds(data, t)
    | (!isundefined(current) & current = t)
    | (!isundefined(answer.tag) & answer.tag = t);
end;

-- Forget identities that nothing refers to, so that equal states compare equal
procedure tidy();
begin
  for t: identity_t do
    if !in_use(t) then
      performed[t] := false;
      write_access[t] := false;
    end;
  end;
end;

function same_answer(a: answer_t; b: answer_t): boolean;
begin
  if a.refused != b.refused | isundefined(a.tag) != isundefined(b.tag) then
    return false;
  end;
  return isundefined(a.tag) | a.tag = b.tag;
end;

-- Ring side decode

function in_frame(): boolean;
begin
  return position >= 1 & position <= 11;
end;

function deciding(): boolean;
begin
  return in_frame() & ((position = 3 & !frame_write) | (position = 7 & frame_write));
end;

-- From release 1.1 an access is outstanding while the request phase differs from the synchronized acknowledge
function busy(): boolean;
begin
  if HANDSHAKE_1_0 then
    return request.level;
  end;
  return request.level != acknowledge_second.level;
end;

function answered(): boolean;
begin
  if HANDSHAKE_1_0 then
    return request.level & acknowledge_low & acknowledge_second.level;
  end;
  return core_pending & !busy();
end;

-- The ring side takes the read data at byte 7 of a read and the refusal at byte 11 of a write
function taking(): boolean;
begin
  return in_frame() & core_pending & answered()
    & ((position = 7 & !frame_write) | (position = 11 & frame_write));
end;

-- Core side decode

function pending(): boolean;
begin
  if HANDSHAKE_1_0 then
    return request_second.level & request_idle;
  end;
  return request_second.level != acknowledge.level;
end;

function starting(): boolean;
begin
  return pending() & !store_access & (HANDSHAKE_1_0 | !store_wait);
end;

-- Check that the access registers hold exactly the access that the core answers
procedure sample(t: identity_t);
begin
  if SAMPLE_CHECK & (!holds(address, t) | (write_access[t] & !holds(data, t))) then
    error "the core performed an access with another identity";
  end;
end;

procedure perform(t: identity_t);
begin
  sample(t);
  if performed[t] then
    error "an access was performed twice";
  end;
  performed[t] := true;
end;

-- Ring clock edge

-- Write one byte of a field, which is whole only once every byte of it came from the same frame
procedure write_byte(var f: field_t; opening: boolean; closing: boolean);
var continuing: boolean;
begin
  continuing := !isundefined(frame)
    & (opening | (f.mixed & !isundefined(f.tag) & f.tag = frame));
  f.mixed := !(closing & continuing);
  if continuing then
    f.tag := frame;
  else
    undefine f.tag;
  end;
end;

-- Capture address, direction and write data
procedure capture(valid: boolean);
begin
  if valid & position <= 6
    & (HANDSHAKE_1_0 | (!busy() & (position = 0 | frame_whole))) then
    if position <= 2 then
      write_byte(address, position = 0, position = 2);
    else
      write_byte(data, position = 3, position = 6);
    end;
  end;
end;

-- Forget a partly written field at the end of its frame
procedure close_fields();
begin
  if address.mixed then
    undefine address.tag;
  end;
  if data.mixed then
    undefine data.tag;
  end;
end;

-- Shift the ring side synchronizers, which have no reset
procedure synchronize_ring();
begin
  acknowledge_second := acknowledge_first;
  acknowledge_first := acknowledge;
  running_second := running_first;
  running_first := core_running;
end;

-- Count ring cycles for the reset order
procedure count_ring_cycle();
begin
  if RESET_RULE then
    if release_core_cycles = RELEASE_CORE_CYCLES & release_ring_cycles < RELEASE_RING_CYCLES then
      release_ring_cycles := release_ring_cycles + 1;
    end;
    if quiet_ring_cycles < QUIET_RING_CYCLES then
      quiet_ring_cycles := quiet_ring_cycles + 1;
    end;
  end;
end;

-- The byte position follows the RTL exactly, and bytes after byte 11 act like idle cycles. Target is chosen freely at
-- the decide byte and says whether the frame's address decodes to a core register.
procedure ring_clock(valid: boolean; target: boolean);
var first: boolean;
var frame_end: boolean;
var decide: boolean;
var read_resolve: boolean;
var core_now: boolean;
var seen: boolean;
var pending_next: boolean;
var wanted: boolean;
var whole_next: boolean;
begin
  seen := acknowledge_second.level;
  first := valid & position = 0;
  frame_end := !valid | position = 11;
  decide := valid & deciding();
  whole_next := frame_whole;
  if first then
    whole_next := HANDSHAKE_1_0 | !busy();
  end;
  read_resolve := valid & position = 7 & !frame_write;
  core_now := decide & target & running_second & (HANDSHAKE_1_0 | frame_whole);

  -- Check every answer that the frame counts
  if valid & taking() then
    if isundefined(acknowledge_second.tag) | acknowledge_second.tag != frame then
      error "an acknowledge answered another request";
    end;
    if !answer.refused & (isundefined(answer.tag) | answer.tag != frame | !performed[frame]) then
      error "an access reported performed was not performed with its own identity";
    end;
  end;

  capture(valid);

  -- Track the pending core access
  pending_next := core_pending;
  if first then
    pending_next := false;
  else
    if decide then
      pending_next := core_now;
    end;
    if read_resolve then
      pending_next := false;
    end;
    if frame_end & !HANDSHAKE_1_0 then
      pending_next := false;
    end;
  end;

  -- Request, release 1.0 levels or release 1.1 phases
  if HANDSHAKE_1_0 then
    if frame_end then
      lower(request);
      want := false;
      request_held := false;
      acknowledge_low := false;
    else
      wanted := core_now | want;
      acknowledge_low := acknowledge_low | (request_held & !seen);
      request_held := request.level;
      if wanted then
        want := true;
      end;
      if wanted & !seen then
        raise(request, frame);
      end;
    end;
  elsif core_now then
    toggle(request, frame);
  end;
  core_pending := pending_next;

  synchronize_ring();
  count_ring_cycle();

  -- Advance the byte position and the frame
  frame_whole := whole_next;
  if frame_end then
    undefine frame;
    frame_write := false;
    close_fields();
  end;
  if !valid then
    position := 0;
  elsif position < 12 then
    position := position + 1;
  end;
end;

-- Core clock edge

-- Release 1.0 answers with a level, after the request has been seen low
procedure core_clock_1_0(reset: boolean; store: boolean);
var sampled: line_t;
var start: boolean;
begin
  sampled := request_second;
  start := starting();

  -- The answer registers have no reset, and a start in reset loads a word that belongs to no access
  if store_wait then
    answer.refused := false;
    answer.tag := current;
  elsif start then
    answer.refused := false;
    if store | reset then
      undefine answer.tag;
    else
      answer.tag := sampled.tag;
    end;
  end;

  if reset then
    lower(acknowledge);
    store_access := false;
    store_wait := false;
    request_idle := false;
    undefine current;
  else
    -- Acknowledge
    if !sampled.level then
      lower(acknowledge);
    elsif store_wait then
      raise(acknowledge, current);
    elsif start & !store then
      raise(acknowledge, sampled.tag);
    end;

    -- Access
    if start then
      if store then
        sample(sampled.tag);
      else
        perform(sampled.tag);
      end;
    end;
    store_wait := store_access & sampled.level;
    store_access := start & store;
    if start & store then
      current := sampled.tag;
    elsif !store_wait then
      undefine current;
    end;
    if !sampled.level then
      request_idle := true;
    elsif start then
      request_idle := false;
    end;
  end;
end;

-- The core answers by copying the request phase into the acknowledge, and a core reset copies it every cycle
procedure core_clock_1_1(reset: boolean; store: boolean);
var sampled: line_t;
var start: boolean;
begin
  sampled := request_second;
  start := starting();

  -- Answer an outstanding access as refused in reset
  if reset then
    if pending() then
      answer.refused := true;
    end;
    acknowledge := sampled;
    store_access := false;
    store_wait := false;
    undefine current;
    return;
  end;

  -- Answer a store access
  if store_wait then
    answer.refused := false;
    answer.tag := current;
    acknowledge := sampled;
  end;

  -- Start an access
  if start then
    if isundefined(sampled.tag) then
      error "the core performed an access that no frame asked for";
    end;
    answer.refused := false;
    if store then
      undefine answer.tag;
      sample(sampled.tag);
    else
      answer.tag := sampled.tag;
      acknowledge := sampled;
      perform(sampled.tag);
    end;
  end;

  -- Track a store access
  store_wait := store_access;
  store_access := start & store;
  if start & store then
    current := sampled.tag;
  elsif !store_wait then
    undefine current;
  end;
end;

-- The access registers are sampled by many flops at once, so they are checked whole. The request and acknowledge
-- are each sampled by one flop, and a first stage that settles late is the same as a later sample, which the free
-- interleaving of the two clocks already contains.
procedure core_clock(reset: boolean; store: boolean);
var old: answer_t;
begin
  old := answer;

  -- Count core reset cycles after a ring reset, and ring cycles from the end of the core reset
  if RESET_RULE then
    if reset then
      if release_core_cycles < RELEASE_CORE_CYCLES then
        release_core_cycles := release_core_cycles + 1;
      end;
    elsif !core_running then
      quiet_ring_cycles := 0;
    end;
  end;

  -- The store port takes the access whether or not the core is in reset
  if store_access then
    perform(current);
  end;

  if HANDSHAKE_1_0 then
    core_clock_1_0(reset, store);
  else
    core_clock_1_1(reset, store);
  end;
  core_running := !reset;

  -- Hold the answer while the ring side may take it
  if !same_answer(answer, old) & taking() then
    error "the answer changed while the ring side took it";
  end;

  -- Synchronize the request
  request_second := request_first;
  request_first := request;
end;

-- Ring clock

rule "ring idle cycle"
  !WHOLE_FRAMES | !in_frame()
==>
begin
  ring_clock(false, false);
  tidy();
end;

-- The frame takes its identity before the first byte is clocked, which no part of that edge reads
ruleset write: boolean; fresh: identity_t do
  rule "ring first byte"
    position = 0 & !in_use(fresh)
  ==>
  begin
    frame := fresh;
    frame_write := write;
    performed[fresh] := false;
    write_access[fresh] := write;
    ring_clock(true, false);
    tidy();
  end;
end;

rule "ring identities exhausted"
  position = 0 & forall t: identity_t do in_use(t) end
==>
begin
  error "no free identity for a new frame, raise IDENTITIES";
end;

ruleset target: boolean do
  rule "ring byte"
    in_frame() & (!target | deciding())
  ==>
  begin
    ring_clock(true, target);
    tidy();
  end;
end;

-- A reset cycle can still see a valid byte, since the upstream node leaves or enters reset a cycle apart, and the
-- access registers capture it as they do outside reset. Release 1.0 drops the request at once. Release 1.1 keeps the
-- request phase while the synchronized core_running is high and clears it otherwise.
ruleset valid: boolean do
  rule "ring reset cycle"
    RING_RESET & (!RESET_RULE | !core_running | quiet_ring_cycles = QUIET_RING_CYCLES)
  ==>
  begin
    count_ring_cycle();
    if RESET_RULE then
      release_core_cycles := 0;
      release_ring_cycles := 0;
    end;
    capture(valid);
    if HANDSHAKE_1_0 then
      lower(request);
    elsif !running_second & request.level then
      lower(request);
    end;
    position := 0;
    undefine frame;
    frame_write := false;
    close_fields();
    frame_whole := false;
    core_pending := false;
    want := false;
    request_held := false;
    acknowledge_low := false;
    synchronize_ring();
    tidy();
  end;
end;

-- Core clock

-- The core leaves reset only once the last ring reset cycle lies far enough back
function may_run(): boolean;
begin
  return reset_left = 0
    & (!RESET_RULE | core_running
       | (release_core_cycles = RELEASE_CORE_CYCLES & release_ring_cycles = RELEASE_RING_CYCLES));
end;

ruleset reset: boolean do
  rule "core cycle"
    reset ? CORE_RESET : may_run()
  ==>
  begin
    if reset then
      reset_left := (reset_left > 0) ? reset_left - 1 : RESET_CYCLES - 1;
    end;
    core_clock(reset, false);
    tidy();
  end;
end;

rule "core cycle starting a store access"
  starting() & may_run()
==>
begin
  core_clock(false, true);
  tidy();
end;

startstate
begin
  position := 0;
  undefine frame;
  frame_write := false;
  frame_whole := false;
  core_pending := false;
  want := false;
  request_held := false;
  acknowledge_low := false;
  lower(request);
  lower(acknowledge_first);
  lower(acknowledge_second);
  running_first := true;
  running_second := true;

  address.mixed := true;
  undefine address.tag;
  data.mixed := true;
  undefine data.tag;

  lower(request_first);
  lower(request_second);
  request_idle := false;
  store_access := false;
  store_wait := false;
  reset_left := 0;
  core_running := true;
  undefine current;
  lower(acknowledge);
  answer.refused := false;
  undefine answer.tag;

  release_core_cycles := RELEASE_CORE_CYCLES;
  release_ring_cycles := RELEASE_RING_CYCLES;
  quiet_ring_cycles := QUIET_RING_CYCLES;

  for t: identity_t do
    performed[t] := false;
    write_access[t] := false;
  end;
end;

-- Reach

cover "a read is answered in its frame"
  taking() & !frame_write & !answer.refused;

cover "a write is answered in its frame"
  taking() & frame_write & !answer.refused;

cover "an access outlives its frame"
  busy() & !in_frame();

cover "a frame waits for the acknowledge of the access before"
  HANDSHAKE_1_0 ? core_pending & !request.level & acknowledge_second.level : in_frame() & !frame_whole;

cover "a store access is under way"
  store_wait;

cover "a core reset finds an access outstanding"
  !CORE_RESET | HANDSHAKE_1_0 | (reset_left > 0 & pending());

cover "a ring reset clears a request phase that the core has not yet seen"
  !CORE_RESET | !RING_RESET | HANDSHAKE_1_0
  | (isundefined(request.tag) & request_second.level & !core_running);

-- Return to rest

function at_rest(): boolean;
begin
  if HANDSHAKE_1_0 then
    return !request.level & !acknowledge.level
      & !request_first.level & !request_second.level
      & !acknowledge_first.level & !acknowledge_second.level;
  end;
  return request.level = request_first.level & request.level = request_second.level
    & request.level = acknowledge.level & request.level = acknowledge_first.level
    & request.level = acknowledge_second.level & !store_access & !store_wait;
end;

liveness "the handshake returns to rest"
  at_rest();
