-- Top register node handshake

const
  IDENTITIES: 6;

  -- Core resets at any time, and ring resets
  CORE_RESET: true;
  RING_RESET: false;

  -- Order the two resets. The core reset ends only after RELEASE_CORE_CYCLES core reset cycles and then
  -- RELEASE_RING_CYCLES ring cycles have passed since the last ring reset cycle, and no ring reset cycle follows in
  -- the first QUIET_RING_CYCLES ring cycles after it ends.
  RESET_RULE: false;
  RELEASE_CORE_CYCLES: 3;
  RELEASE_RING_CYCLES: 5;
  QUIET_RING_CYCLES: 2;

  -- The Interface document (section Resets) asks for rst_n low for at least 8 cycles, and its synchronizer can take one off
  RESET_CYCLES: 7;

  -- Engine ring stages between the chain input and output registers
  CHAIN_STAGES: 4;

  -- Whole 12-byte frames as in the Interface document (section Configuration ring), or frames cut at any byte
  WHOLE_FRAMES: true;

  -- Release 1.0 node with its four-phase handshake, the fault that a run must find
  NODE_1_0: false;

type
  identity_t: scalarset(IDENTITIES);
  count_t: 0..11;
  stage_t: 1..CHAIN_STAGES;
  kind_t: enum {READ, WRITE, OTHER};
  handshake_t: enum {IDLE, WAIT_ACK, WAIT_RELEASE};

  -- A request or acknowledge wire, with the access that last set it. In release 1.0 the wire is a level that is high
  -- while the access is under way, and from release 1.1 it is a phase that every access toggles. A ring reset can
  -- change the request phase with no access behind it, and the tag is then undefined.
  line_t: record
    level: boolean;
    tag: identity_t;
  end;

var
  -- Ring side, input half
  sent: 0..12;
  chain_in_valid: boolean;
  chain_frame: identity_t;
  chain_kind: kind_t;
  in_previous: boolean;
  in_frame: boolean;
  in_count: count_t;
  frame_kind: kind_t;

  -- Engine ring stages
  chain: array [stage_t] of boolean;

  -- Ring side, output half
  out_previous: boolean;
  out_frame: boolean;
  out_count: count_t;

  -- Answer and handshake
  answer_active: boolean;
  answer_read: boolean;
  answer_wait: boolean;
  answer_frame: identity_t;
  handshake: handshake_t;
  request: line_t;
  fields: identity_t;
  acknowledge_first: line_t;
  acknowledge_second: line_t;
  running_first: boolean;
  running_second: boolean;

  -- Core side
  request_first: line_t;
  request_second: line_t;
  acknowledge: line_t;
  response: identity_t;
  refused: boolean;
  running: boolean;
  reset_left: 0..RESET_CYCLES-1;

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

function names(v: identity_t; t: identity_t): boolean;
begin
  return !isundefined(v) & v = t;
end;

function carries(l: line_t; t: identity_t): boolean;
begin
  return names(l.tag, t);
end;

function same(a: identity_t; b: identity_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

-- An identity is free once nothing in the model refers to it
function in_use(t: identity_t): boolean;
begin
  return names(chain_frame, t) | names(answer_frame, t) | names(fields, t) | names(response, t)
    | carries(request, t) | carries(request_first, t) | carries(request_second, t)
    | carries(acknowledge, t) | carries(acknowledge_first, t) | carries(acknowledge_second, t);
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

-- Ring side decode

-- From release 1.1 an access is outstanding while the request phase differs from the synchronized acknowledge
function busy(): boolean;
begin
  if NODE_1_0 then
    return handshake != IDLE;
  end;
  return request.level != acknowledge_second.level;
end;

function out_start(): boolean;
begin
  return chain[CHAIN_STAGES] & !out_previous;
end;

function out_position(): count_t;
begin
  return out_start() ? 0 : out_count;
end;

function deadline(): boolean;
begin
  return (out_start() | (chain[CHAIN_STAGES] & out_frame)) & answer_active & answer_wait
    & (answer_read ? out_position() = 7 : out_position() = 11);
end;

function answered(): boolean;
begin
  if NODE_1_0 then
    return handshake = WAIT_ACK & acknowledge_second.level & !deadline();
  end;
  return !busy() & !deadline();
end;

function taking(): boolean;
begin
  return answered() & answer_wait;
end;

-- Ring clock edge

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

-- Release 1.0 raises the request for one access and lowers it on the acknowledge or at the deadline
procedure handshake_1_0(reset: boolean; launch: boolean; due: boolean);
begin
  if reset then
    handshake := WAIT_RELEASE;
    lower(request);
    undefine fields;
    return;
  end;
  switch handshake
  case IDLE:
    if launch then
      handshake := WAIT_ACK;
      raise(request, chain_frame);
      fields := chain_frame;
    end;
  case WAIT_ACK:
    if acknowledge_second.level | due then
      handshake := WAIT_RELEASE;
      lower(request);
    end;
  case WAIT_RELEASE:
    if !acknowledge_second.level then
      handshake := IDLE;
    end;
  end;
end;

-- Every frame is a read or write of the core register of node 0, or a frame that does not wait for the core. In a
-- ring reset cycle the input register and the decode registers still run, and the engines hold their ring outputs
-- low. The engines leave reset a cycle before the node, which can only drop a frame, so the model resets both at once.
procedure ring_clock(valid: boolean; reset: boolean);
var in_start: boolean;
var in_byte: boolean;
var in_position: count_t;
var launch: boolean;
var due: boolean;
var counted: boolean;
var last: boolean;
begin
  in_start := chain_in_valid & !in_previous;
  in_byte := chain_in_valid & in_frame;
  in_position := in_start ? 0 : in_count;
  -- From release 1.1 a frame launches only while the synchronized running is high
  launch := in_byte & frame_kind != OTHER & !busy() & (NODE_1_0 | running_second)
    & (frame_kind = READ ? in_position = 3 : in_position = 4);
  due := deadline();
  counted := !reset & taking();

  -- Check every answer that the frame counts
  if counted then
    if !carries(acknowledge_second, answer_frame) then
      error "an acknowledge answered another request";
    end;
    if (NODE_1_0 | !refused)
      & (!performed[answer_frame] | (answer_read & !names(response, answer_frame))) then
      error "an access reported performed was not performed with its own identity";
    end;
  end;

  -- Answer the frame, which from release 1.1 waits only for an access that it launched itself
  if reset then
    answer_active := false;
    answer_read := false;
    answer_wait := false;
  elsif in_byte & in_position = 3 then
    answer_active := frame_kind != OTHER;
    answer_read := frame_kind = READ;
    answer_wait := NODE_1_0 ? frame_kind != OTHER : launch;
    if answer_wait then
      answer_frame := chain_frame;
    end;
  elsif !NODE_1_0 & in_byte & in_position = 4 & answer_active & !answer_read & frame_kind != OTHER then
    answer_wait := launch;
    if launch then
      answer_frame := chain_frame;
    end;
  elsif due | counted then
    answer_wait := false;
  end;
  if !answer_wait then
    undefine answer_frame;
  end;

  -- Request, release 1.0 levels or release 1.1 phases. Release 1.1 keeps the request phase in a ring reset while
  -- the synchronized running is high, and clears it with the write and clear bits otherwise.
  if NODE_1_0 then
    handshake_1_0(reset, launch, due);
  elsif reset then
    if !running_second then
      if request.level then
        lower(request);
      end;
      undefine fields;
    end;
  elsif launch then
    toggle(request, chain_frame);
    fields := chain_frame;
  end;

  -- Count the bytes of the input frame
  if reset then
    in_frame := false;
    in_count := 0;
  elsif in_start then
    in_frame := true;
    in_count := 1;
  elsif in_byte & in_count != 11 then
    in_count := in_count + 1;
  else
    in_frame := false;
  end;
  if in_start then
    frame_kind := chain_kind;
  end;

  -- Count the bytes of the returning frame
  last := chain[CHAIN_STAGES];
  if reset then
    out_frame := false;
    out_count := 0;
  elsif out_start() then
    out_frame := true;
    out_count := 1;
  elsif last & out_frame & out_count != 11 then
    out_count := out_count + 1;
  else
    out_frame := false;
  end;

  -- Shift the ring and the synchronizers
  out_previous := last;
  for s := CHAIN_STAGES to 2 by -1 do
    chain[s] := !reset & chain[s - 1];
  end;
  chain[1] := !reset & chain_in_valid;
  in_previous := chain_in_valid;
  chain_in_valid := valid;
  acknowledge_second := acknowledge_first;
  acknowledge_first := acknowledge;
  running_second := running_first;
  running_first := running;

  count_ring_cycle();
  if reset & RESET_RULE then
    release_core_cycles := 0;
    release_ring_cycles := 0;
  end;
end;

-- Core clock edge

-- The core register of node 0 has no other effect than the clear bits of a write, so an access whose write and clear
-- bits a ring reset has cleared is a read that changes nothing. Only the answer words record it.
procedure perform(t: identity_t);
begin
  if isundefined(t) then
    if !isundefined(fields) then
      error "the core performed an access that no frame asked for";
    end;
    return;
  end;
  if !isundefined(fields) & fields != t then
    error "the core performed an access with another identity";
  end;
  if performed[t] then
    error "an access was performed twice";
  end;
  performed[t] := names(fields, t) | !write_access[t];
end;

-- Release 1.0 raises the acknowledge after the access and lowers it after the request, and a reset holds it low.
-- The response register has no reset, and the access in reset clears sticky bits that the reset clears anyway.
procedure core_clock_1_0(reset: boolean);
var sampled: line_t;
var access: boolean;
begin
  sampled := request_second;
  access := sampled.level & !acknowledge.level;

  if access then
    if !reset then
      if !names(fields, sampled.tag) then
        error "the core performed an access with another identity";
      end;
      if performed[sampled.tag] then
        error "an access was performed twice";
      end;
      performed[sampled.tag] := true;
    end;
    if taking() & answer_read & !names(response, sampled.tag) then
      error "the answer changed while the ring side took it";
    end;
    response := sampled.tag;
  end;

  if reset | !sampled.level then
    lower(acknowledge);
  elsif access then
    raise(acknowledge, sampled.tag);
  end;
end;

-- From release 1.1 the bridge copies the request phase into the acknowledge every cycle, also in reset, and performs
-- the access in the cycle that the two differ. A reset answers an outstanding access as refused.
procedure core_clock_1_1(reset: boolean);
var sampled: line_t;
var old_refused: boolean;
var old_response: identity_t;
begin
  sampled := request_second;
  old_refused := refused;
  if isundefined(response) then
    undefine old_response;
  else
    old_response := response;
  end;

  if sampled.level != acknowledge.level then
    if reset then
      refused := true;
    else
      perform(sampled.tag);
      refused := false;
      if isundefined(sampled.tag) then
        undefine response;
      else
        response := sampled.tag;
      end;
    end;
  end;
  acknowledge := sampled;

  -- Hold the answer while the ring side may take it
  if taking() & (refused != old_refused | (answer_read & !same(response, old_response))) then
    error "the answer changed while the ring side took it";
  end;
end;

procedure core_clock(reset: boolean);
begin
  -- Count core reset cycles after a ring reset, and ring cycles from the end of the core reset
  if RESET_RULE then
    if reset then
      if release_core_cycles < RELEASE_CORE_CYCLES then
        release_core_cycles := release_core_cycles + 1;
      end;
    elsif !running then
      quiet_ring_cycles := 0;
    end;
  end;

  if NODE_1_0 then
    core_clock_1_0(reset);
  else
    core_clock_1_1(reset);
  end;
  running := !reset;

  -- Synchronize the request
  request_second := request_first;
  request_first := request;
end;

-- Ring clock

-- A ring reset cycle is allowed at any time, except close after the end of a core reset under the rule
function may_reset_ring(reset: boolean): boolean;
begin
  return !reset | (RING_RESET & (!RESET_RULE | !running | quiet_ring_cycles = QUIET_RING_CYCLES));
end;

ruleset reset: boolean do
  rule "ring idle cycle"
    (!WHOLE_FRAMES | sent = 0 | sent = 12) & may_reset_ring(reset)
  ==>
  begin
    ring_clock(false, reset);
    sent := 0;
    tidy();
  end;

  rule "ring byte"
    sent >= 1 & sent < 12 & may_reset_ring(reset)
  ==>
  begin
    ring_clock(true, reset);
    sent := sent + 1;
    tidy();
  end;
end;

-- The frame takes its identity as its first byte enters the input register
ruleset kind: kind_t; fresh: identity_t; reset: boolean do
  rule "ring first byte"
    !chain_in_valid & !in_use(fresh) & may_reset_ring(reset)
  ==>
  begin
    ring_clock(true, reset);
    sent := 1;
    chain_frame := fresh;
    chain_kind := kind;
    performed[fresh] := false;
    write_access[fresh] := kind = WRITE;
    tidy();
  end;
end;

rule "ring identities exhausted"
  !chain_in_valid & forall t: identity_t do in_use(t) end
==>
begin
  error "no free identity for a new frame, raise IDENTITIES";
end;

-- Core clock

-- The core leaves reset only once the last ring reset cycle lies far enough back
function may_run(): boolean;
begin
  return reset_left = 0
    & (!RESET_RULE | running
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
    core_clock(reset);
    tidy();
  end;
end;

startstate
begin
  sent := 0;
  chain_in_valid := false;
  undefine chain_frame;
  chain_kind := OTHER;
  in_previous := false;
  in_frame := false;
  in_count := 0;
  frame_kind := OTHER;
  for s: stage_t do
    chain[s] := false;
  end;
  out_previous := false;
  out_frame := false;
  out_count := 0;

  answer_active := false;
  answer_read := false;
  answer_wait := false;
  undefine answer_frame;
  handshake := WAIT_RELEASE;
  lower(request);
  undefine fields;
  lower(acknowledge_first);
  lower(acknowledge_second);
  running_first := true;
  running_second := true;

  lower(request_first);
  lower(request_second);
  lower(acknowledge);
  undefine response;
  refused := false;
  running := true;
  reset_left := 0;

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
  taking() & answer_read & (NODE_1_0 | !refused);

cover "a write is answered in its frame"
  taking() & !answer_read & (NODE_1_0 | !refused);

cover "a deadline leaves a request behind"
  deadline() & (NODE_1_0 ? handshake = WAIT_ACK : busy());

cover "a core reset finds an access outstanding"
  !CORE_RESET | NODE_1_0 | (reset_left > 0 & request_second.level != acknowledge.level);

cover "a ring reset clears a request phase that the core has not yet seen"
  !CORE_RESET | !RING_RESET | NODE_1_0
  | (isundefined(request.tag) & request_second.level & !running);

-- Return to rest

function at_rest(): boolean;
begin
  if NODE_1_0 then
    return handshake = IDLE & !request.level & !acknowledge.level
      & !request_first.level & !request_second.level
      & !acknowledge_first.level & !acknowledge_second.level;
  end;
  return request.level = request_first.level & request.level = request_second.level
    & request.level = acknowledge.level & request.level = acknowledge_first.level
    & request.level = acknowledge_second.level;
end;

liveness "the handshake returns to rest"
  at_rest();
