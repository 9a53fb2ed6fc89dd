-- SIZES
const
  PORTS: 3;
  LANES: 2;
  QUEUE_DEPTH: 3;
  BURSTS: 2;          -- port 0 only; the other ports send one single-segment burst
  SEGMENTS: 2;        -- segments per burst
  STAMPS: 16;

-- run.sh sets STAMP_SPREAD_CHECK to 1 and expects the invariant at the end to
-- fail. It sets START_GUARD to 0, which lets a lane start a segment in the
-- cycle in which it is handed over, and expects the handover to find it gone.
-- With WAITING_ENGINE at 1 the engine raises ready only while it sees valid,
-- which deadlocks the release 1.0 start rule (START_RULE 0) and must pass with
-- the ECO 1 rule (START_RULE 1).
const
  STAMP_SPREAD_CHECK: 0;
  START_GUARD: 1;
  START_RULE: 0;
  WAITING_ENGINE: 0;

-- TYPES
type
  port_t: 0..PORTS - 1;
  lane_t: 0..LANES - 1;
  burst_t: 0..BURSTS - 1;
  segment_t: 0..SEGMENTS - 1;
  stamp_t: 0..STAMPS - 1;
  queue_count_t: 0..QUEUE_DEPTH;

  phase_t: enum { IDLE, OPEN, DROPPING };

  -- WAITING: granted, no line read yet; RUNNING: lines being read; TAIL: within
  -- the read lead of its last line
  replay_t: enum { WAITING, RUNNING, TAIL };

  descriptor_t: record
    burst: burst_t;
    segment: segment_t;
    last: boolean;
    dropped: boolean;
    stamp: stamp_t;
  end;

  slot_t: record
    valid: boolean;
    port: port_t;
  end;

-- STATE
var
  -- write side of each port
  phase: array [port_t] of phase_t;
  bursts_left: array [port_t] of 0..BURSTS;
  burst: array [port_t] of burst_t;
  segment: array [port_t] of segment_t;
  segment_has_word: array [port_t] of boolean;
  burst_queued: array [port_t] of boolean;
  closed_this_cycle: array [port_t] of boolean;

  -- descriptor queue and read side of each port
  queue: array [port_t] of array [0..QUEUE_DEPTH - 1] of descriptor_t;
  queue_count: array [port_t] of queue_count_t;
  in_flight: array [port_t] of boolean;
  flight: array [port_t] of descriptor_t;       -- popped at the first grant
  line_lane: array [port_t] of lane_t;          -- lane bus the slice steers to

  -- close stamp counter
  close_count: stamp_t;

  -- messages in transit
  request_held: array [port_t] of boolean;      -- at the scheduler
  request_stamp: array [port_t] of stamp_t;

  -- grant register, seen by the ports and both lanes in the same cycle
  grant_valid: boolean;
  grant_port: port_t;
  grant_lane: lane_t;
  grant_move: boolean;                          -- a handover, as the scheduler meant it

  -- scheduler
  latest_port: array [lane_t] of port_t;        -- port of the lane's latest grant

  -- lanes
  ready: array [lane_t] of boolean;             -- registered copy of the engine's ready
  current: array [lane_t] of slot_t;
  replay: array [lane_t] of replay_t;
  next: array [lane_t] of slot_t;
  stepped: array [lane_t] of array [0..PORTS - 1] of port_t;   -- segments with every line stepped, oldest first
  stepped_count: array [lane_t] of 0..PORTS;

  -- engine side checker
  outstanding: array [port_t] of 0..QUEUE_DEPTH + 1;   -- pushed, not yet delivered
  engine_last_burst: array [port_t] of burst_t;
  engine_open: array [port_t] of boolean;
  engine_burst: array [port_t] of burst_t;
  engine_segment: array [port_t] of segment_t;
  silent_drop: array [port_t] of array [burst_t] of boolean;

-- HELPERS
function older(a: port_t; b: port_t): boolean;
begin
  return request_stamp[a] < request_stamp[b]
       | (request_stamp[a] = request_stamp[b] & a < b);
end;

-- LANE STATE
-- A started segment has lines in flight until its last line is accepted.
function lines_in_flight(l: lane_t): boolean;
begin
  return stepped_count[l] > 0 | (current[l].valid & replay[l] != WAITING);
end;

function idle(l: lane_t): boolean;
begin
  return !current[l].valid & stepped_count[l] = 0;
end;

function may_start(l: lane_t): boolean;
begin
  return ready[l] | (START_RULE = 1 & !lines_in_flight(l));
end;

-- A lane offers a slot after its registered ready was high, under the ECO
-- rule also when it is idle, and never to a second grant while one for it is
-- in the grant register.
function slot_open(l: lane_t): boolean;
begin
  return !next[l].valid
       & (!current[l].valid | replay[l] = TAIL)
       & (ready[l] | (START_RULE = 1 & idle(l)))
       & !(grant_valid & grant_lane = l);
end;

-- Lane choice between two open lanes. The ECO rule puts a lane whose ready
-- was high ahead of an idle one.
function preferred(l: lane_t; k: lane_t): boolean;
begin
  if START_RULE = 1 & ready[l] != ready[k] then
    return ready[l];
  end;
  if idle(l) != idle(k) then
    return idle(l);
  end;
  return l < k;
end;

function latest_unstarted(l: lane_t): boolean;
begin
  return next[l].valid | (current[l].valid & replay[l] = WAITING);
end;

function unstarted_port(l: lane_t): port_t;
begin
  if next[l].valid then
    return next[l].port;
  end;
  return current[l].port;
end;

-- The lane reports its latest grant while it is unstarted and may not start.
function held(l: lane_t): boolean;
begin
  return latest_unstarted(l) & !may_start(l);
end;

function handover_possible(): boolean;
begin
  return exists l: lane_t do
           exists k: lane_t do
             l != k & held(l) & slot_open(k)
           end
         end;
end;

-- The lane sees its unstarted segment granted to the other lane.
function handover_seen(l: lane_t): boolean;
begin
  return grant_valid & grant_lane != l & latest_unstarted(l)
       & grant_port = unstarted_port(l);
end;

function queued_total(): 0..PORTS * (QUEUE_DEPTH + 1);
var total: 0..PORTS * (QUEUE_DEPTH + 1);
begin
  total := 0;
  for p: port_t do
    total := total + queue_count[p];
    if in_flight[p] then total := total + 1; end;
  end;
  return total;
end;

function lane_slots(p: port_t): 0..(PORTS + 2) * LANES;
var count: 0..(PORTS + 2) * LANES;
begin
  count := 0;
  for l: lane_t do
    if current[l].valid then
      if current[l].port = p then count := count + 1; end;
    end;
    if next[l].valid then
      if next[l].port = p then count := count + 1; end;
    end;
    for i: 0..PORTS - 1 do
      if i < stepped_count[l] then
        if stepped[l][i] = p then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

function on_lane(p: port_t; l: lane_t): boolean;
begin
  return (current[l].valid & current[l].port = p)
       | (next[l].valid & next[l].port = p)
       | exists i: 0..PORTS - 1 do i < stepped_count[l] & stepped[l][i] = p end;
end;

function drained(): boolean;
begin
  if grant_valid then
    return false;
  end;
  for p: port_t do
    if bursts_left[p] > 0 | phase[p] = OPEN | queue_count[p] > 0 | in_flight[p] then
      return false;
    end;
  end;
  return true;
end;

-- The scheduler's copy of a lane's latest grant matters only while that grant
-- is unstarted or in the grant register.
procedure forget_latest();
begin
  for l: lane_t do
    if !latest_unstarted(l) & !(grant_valid & grant_lane = l) then
      undefine latest_port[l];
    end;
  end;
end;

-- QUEUE
procedure push(p: port_t; last: boolean; dropped: boolean);
var slot: 0..QUEUE_DEPTH - 1;
begin
  if queue_count[p] = QUEUE_DEPTH then
    error "descriptor pushed into a full queue";
  end;
  slot := queue_count[p];
  queue[p][slot].burst := burst[p];
  queue[p][slot].segment := segment[p];
  queue[p][slot].last := last;
  queue[p][slot].dropped := dropped;
  queue[p][slot].stamp := close_count;
  queue_count[p] := queue_count[p] + 1;
  outstanding[p] := outstanding[p] + 1;
  closed_this_cycle[p] := true;
end;

-- Stamps are only compared, so shift them down to keep equal states equal.
procedure normalize_stamps();
var low: stamp_t;
begin
  low := close_count;
  for p: port_t do
    if queue_count[p] > 0 then
      if queue[p][0].stamp < low then low := queue[p][0].stamp; end;
    end;
  end;
  close_count := close_count - low;
  for p: port_t do
    for i: 0..QUEUE_DEPTH - 1 do
      if i < queue_count[p] then
        queue[p][i].stamp := queue[p][i].stamp - low;
      end;
    end;
    if request_held[p] then
      request_stamp[p] := request_stamp[p] - low;
    end;
  end;
end;

procedure pop(p: port_t);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    queue[p][i] := queue[p][i + 1];
  end;
  undefine queue[p][QUEUE_DEPTH - 1];
  queue_count[p] := queue_count[p] - 1;
end;

-- DROP
-- A burst with segments already pushed gets a marker. The marker may take the
-- last queue entry, which no data segment can.
procedure drop(p: port_t; end_of_burst: boolean);
begin
  if burst_queued[p] then
    cover queue_count[p] = QUEUE_DEPTH - 1 "marker takes the reserved entry";
    push(p, true, true);
  else
    silent_drop[p][burst[p]] := true;
  end;
  burst_queued[p] := false;
  undefine segment[p];
  segment_has_word[p] := false;
  if end_of_burst then
    phase[p] := IDLE;
  else
    phase[p] := DROPPING;
  end;
end;

-- SEGMENT CLOSE
procedure close_segment(p: port_t; last: boolean);
begin
  if queue_count[p] + 1 >= QUEUE_DEPTH then
    cover true "close with one free entry drops the burst";
    drop(p, last);
    return;
  end;

  push(p, last, false);
  if last then
    phase[p] := IDLE;
    burst_queued[p] := false;
    undefine segment[p];
  else
    burst_queued[p] := true;
    segment[p] := segment[p] + 1;
  end;
  segment_has_word[p] := false;
end;

procedure open_burst(p: port_t);
begin
  if p = 0 then
    burst[p] := BURSTS - bursts_left[p];
  else
    burst[p] := 0;
  end;
  bursts_left[p] := bursts_left[p] - 1;
  segment[p] := 0;
  segment_has_word[p] := true;
  burst_queued[p] := false;
  phase[p] := OPEN;
end;

-- ENGINE CHECK
procedure deliver(p: port_t; d: descriptor_t);
begin
  if outstanding[p] = 0 then
    error "a segment was replayed twice";
  end;
  outstanding[p] := outstanding[p] - 1;

  if silent_drop[p][d.burst] then
    error "a burst dropped before any segment was queued reached a lane";
  end;

  if d.dropped then
    if !engine_open[p] | engine_burst[p] != d.burst then
      error "marker for a burst with no segment sent";
    end;
    engine_open[p] := false;
    undefine engine_burst[p];
    undefine engine_segment[p];
  else
    if engine_open[p] then
      if d.burst != engine_burst[p] | d.segment != engine_segment[p] + 1 then
        error "open burst not continued or closed by a marker";
      end;
    elsif d.segment != 0 then
      error "burst starts without its first segment";
    elsif !isundefined(engine_last_burst[p]) then
      if d.burst <= engine_last_burst[p] then
        error "bursts of a port left out of order";
      end;
    end;
    engine_last_burst[p] := d.burst;
    if d.last then
      engine_open[p] := false;
      undefine engine_burst[p];
      undefine engine_segment[p];
    else
      engine_open[p] := true;
      engine_burst[p] := d.burst;
      engine_segment[p] := d.segment;
    end;
  end;
end;

-- GRANT DELIVERY
-- The port pops its head at a first grant. A grant while it is in flight can
-- only be a handover, which moves the slice's lines to the other lane and
-- pops nothing. The lane that held the segment unstarted lets it go, and the
-- granted lane reads the descriptor from the port.
procedure deliver_grant();
var p: port_t;
var k: lane_t;
var l: lane_t;
begin
  p := grant_port;
  k := grant_lane;
  l := LANES - 1 - k;

  if in_flight[p] then
    if !grant_move then
      error "grant to a port with a segment in flight that is no handover";
    end;
    if !latest_unstarted(l) | unstarted_port(l) != p then
      error "handover of a segment that the other lane does not hold unstarted";
    end;
    if next[l].valid then
      cover true "handover of a lane's next grant";
      next[l].valid := false;
      undefine next[l].port;
    else
      cover true "handover of a lane's current segment";
      current[l].valid := false;
      undefine current[l].port;
      undefine replay[l];
    end;
  else
    if grant_move then
      error "handover for a port with nothing in flight";
    end;
    if queue_count[p] = 0 then
      error "grant to a port with nothing queued";
    end;
    flight[p] := queue[p][0];
    undefine flight[p].stamp;
    pop(p);
    in_flight[p] := true;
  end;
  line_lane[p] := k;

  if !current[k].valid then
    current[k].valid := true;
    current[k].port := p;
    replay[k] := WAITING;
  elsif next[k].valid then
    error "grant to a lane that holds a next grant";
  else
    cover grant_move "handover into the next slot of a busy lane";
    cover !grant_move "grant into the next slot of a busy lane";
    next[k].valid := true;
    next[k].port := p;
  end;

  grant_valid := false;
  undefine grant_port;
  undefine grant_lane;
  undefine grant_move;
  normalize_stamps();
  forget_latest();
end;

-- STARTSTATE
startstate "reset"
begin
  for p: port_t do
    phase[p] := IDLE;
    if p = 0 then
      bursts_left[p] := BURSTS;
    else
      bursts_left[p] := 1;
    end;
    undefine burst[p];
    undefine segment[p];
    segment_has_word[p] := false;
    burst_queued[p] := false;
    closed_this_cycle[p] := false;
    undefine queue[p];
    queue_count[p] := 0;
    in_flight[p] := false;
    undefine flight[p];
    undefine line_lane[p];
    request_held[p] := false;
    undefine request_stamp[p];
    outstanding[p] := 0;
    undefine engine_last_burst[p];
    engine_open[p] := false;
    undefine engine_burst[p];
    undefine engine_segment[p];
    for b: burst_t do
      silent_drop[p][b] := false;
    end;
  end;
  close_count := 0;
  grant_valid := false;
  undefine grant_port;
  undefine grant_lane;
  undefine grant_move;
  for l: lane_t do
    undefine latest_port[l];
    ready[l] := WAITING_ENGINE = 0;
    current[l].valid := false;
    undefine current[l].port;
    undefine replay[l];
    next[l].valid := false;
    undefine next[l].port;
    undefine stepped[l];
    stepped_count[l] := 0;
  end;
end;

-- CLOSE STAMP COUNTER
-- Ports that close in the same cycle share a stamp.
rule "cycle with a close ends"
  exists p: port_t do closed_this_cycle[p] end
==>
begin
  close_count := close_count + 1;
  for p: port_t do
    closed_this_cycle[p] := false;
  end;
  normalize_stamps();
end;

ruleset p: port_t do

  -- WRITE SIDE
  rule "sob opens a burst"
    phase[p] != OPEN & bursts_left[p] > 0
  ==>
  begin
    open_burst(p);
  end;

  -- A sob during an open burst closes it as truncated, or pushes an empty
  -- closing marker when the burst had just been cut.
  rule "sob during an open burst"
    p = 0 & phase[p] = OPEN & bursts_left[p] > 0 & !closed_this_cycle[p]
  ==>
  begin
    if segment_has_word[p] then
      close_segment(p, true);
    else
      cover true "forced close with an empty segment";
      push(p, true, true);
      phase[p] := IDLE;
      burst_queued[p] := false;
    end;
    open_burst(p);
  end;

  rule "segment reaches 512 bytes"
    p = 0 & phase[p] = OPEN & segment_has_word[p] & segment[p] < SEGMENTS - 1
    & !closed_this_cycle[p]
  ==>
  begin
    close_segment(p, false);
  end;

  rule "word after a cut"
    phase[p] = OPEN & !segment_has_word[p]
  ==>
  begin
    segment_has_word[p] := true;
  end;

  rule "eob closes the burst"
    phase[p] = OPEN & !closed_this_cycle[p]
  ==>
  begin
    close_segment(p, true);
  end;

  rule "eob ends a dropped burst"
    phase[p] = DROPPING
  ==>
  begin
    phase[p] := IDLE;
  end;

  rule "skid overflow drops the burst"
    p = 0 & phase[p] = OPEN & !closed_this_cycle[p]
  ==>
  begin
    cover burst_queued[p] "overflow after a queued segment";
    drop(p, false);
  end;

  -- READ SIDE
  -- The request may come any time after the close, which stands for the wait
  -- on the C1 rule and the head-line prefetch.
  rule "request"
    queue_count[p] > 0 & !in_flight[p] & !request_held[p]
    & !(grant_valid & grant_port = p)
  ==>
  begin
    request_held[p] := true;
    request_stamp[p] := queue[p][0].stamp;
  end;

  -- SCHEDULER
  -- The oldest held request wins, the lower port on equal stamps. An idle lane
  -- takes the grant before a busy one, and lane 0 before lane 1. Under the ECO
  -- rule a lane whose ready was high goes first. A handover goes before every
  -- request.
  ruleset l: lane_t do
    rule "grant"
      !grant_valid
      & request_held[p]
      & (forall q: port_t do q = p | !request_held[q] | older(p, q) end)
      & slot_open(l)
      & !handover_possible()
      & (forall k: lane_t do k = l | !slot_open(k) | preferred(l, k) end)
    ==>
    begin
      if in_flight[p] | queue_count[p] = 0 then
        error "request from a port with a segment in flight or nothing queued";
      end;
      if request_stamp[p] != queue[p][0].stamp then
        error "request stamp is not the head's close stamp";
      end;
      for q: port_t do
        if q != p & queue_count[q] > 0 & request_held[q] then
          assert queue[p][0].stamp < queue[q][0].stamp
               | (queue[p][0].stamp = queue[q][0].stamp & p < q)
            "grant passed an older request";
          cover queue[p][0].stamp = queue[q][0].stamp "equal stamps meet at the scheduler";
        end;
      end;

      grant_valid := true;
      grant_port := p;
      grant_lane := l;
      grant_move := false;
      latest_port[l] := p;
      request_held[p] := false;
      undefine request_stamp[p];
      deliver_grant();
    end;
  end;
end;

-- HANDOVER
-- The scheduler grants a held lane's latest port again, to the other lane, as
-- soon as that lane opens a slot.
ruleset l: lane_t do
  rule "handover granted"
    !grant_valid & held(l) & slot_open(LANES - 1 - l)
  ==>
  begin
    cover true "handover granted";
    grant_valid := true;
    grant_port := latest_port[l];
    grant_lane := LANES - 1 - l;
    grant_move := true;
    latest_port[LANES - 1 - l] := latest_port[l];
  end;
end;

rule "grant register reaches the ports and lanes"
  grant_valid
==>
begin
  deliver_grant();
end;

-- LANES
ruleset l: lane_t do
  -- An engine that waits for valid raises ready only while the lane has a
  -- line in flight.
  rule "engine raises ready"
    !ready[l] & (WAITING_ENGINE = 0 | lines_in_flight(l))
  ==>
  begin
    ready[l] := true;
  end;

  -- Ready low in the middle of a segment only delays the acceptance of earlier
  -- lines, so it falls only outside that phase. The other engine holds it low
  -- only while the lane holds a segment or lines in flight.
  rule "engine holds ready low"
    ready[l] & !(current[l].valid & replay[l] = RUNNING)
    & (WAITING_ENGINE = 1 | current[l].valid | stepped_count[l] > 0)
  ==>
  begin
    ready[l] := false;
  end;

  -- A segment does not start in the cycle in which it is granted to the other
  -- lane.
  rule "lane starts its segment"
    current[l].valid & replay[l] = WAITING & may_start(l)
    & (START_GUARD = 0 | !handover_seen(l))
  ==>
  begin
    if line_lane[current[l].port] != l then
      error "a lane reads a segment whose port sends to the other lane";
    end;
    cover stepped_count[l] > 0 "segment starts behind lines in flight";
    replay[l] := RUNNING;
    forget_latest();
  end;

  rule "lane reaches the tail of its segment"
    current[l].valid & replay[l] = RUNNING
  ==>
  begin
    replay[l] := TAIL;
  end;

  -- The next grant becomes current at the last step, with no idle cycle, while
  -- the lines just stepped are still in flight. Steps wait only for credit,
  -- which is not modelled.
  rule "last line stepped"
    current[l].valid & replay[l] = TAIL
  ==>
  begin
    if stepped_count[l] = PORTS then
      error "more segments in flight on a lane than ports";
    end;
    stepped[l][stepped_count[l]] := current[l].port;
    stepped_count[l] := stepped_count[l] + 1;

    cover next[l].valid "next grant becomes current with lines in flight";
    current[l] := next[l];
    next[l].valid := false;
    undefine next[l].port;
    if current[l].valid then
      replay[l] := WAITING;
    else
      undefine current[l].port;
      undefine replay[l];
    end;
  end;

  rule "last line accepted"
    stepped_count[l] > 0 & ready[l]
  ==>
  var p: port_t;
  begin
    p := stepped[l][0];
    deliver(p, flight[p]);
    if !in_flight[p] then
      error "replay done for a port with nothing in flight";
    end;
    if line_lane[p] != l then
      error "replay done from a lane that the port does not send to";
    end;
    in_flight[p] := false;
    undefine flight[p];
    undefine line_lane[p];

    for i: 0..PORTS - 2 do
      if i + 1 < stepped_count[l] then
        stepped[l][i] := stepped[l][i + 1];
      end;
    end;
    undefine stepped[l][stepped_count[l] - 1];
    stepped_count[l] := stepped_count[l] - 1;
  end;
end;

-- A drained model has nothing left to do. This rule keeps that state from
-- counting as a deadlock, so that the deadlock check reports only real ones.
rule "drained"
  drained() & forall l: lane_t do !current[l].valid end
==>
begin
end;

-- PROPERTIES
invariant "a lane never holds two segments of one port"
  forall l: lane_t do
    (current[l].valid & next[l].valid) -> current[l].port != next[l].port
  end;

invariant "a lane holds at most one unstarted segment"
  forall l: lane_t do
    !(next[l].valid & current[l].valid & replay[l] = WAITING)
  end;

invariant "a port has at most one segment on the lanes, and only while in flight"
  forall p: port_t do
    lane_slots(p) <= 1 & (lane_slots(p) = 1 -> in_flight[p])
  end;

invariant "a segment on a lane is on the lane that its port sends to"
  forall p: port_t do
    forall l: lane_t do
      on_lane(p, l) -> line_lane[p] = l
    end
  end;

invariant "an open burst with queued segments can still take a marker"
  forall p: port_t do
    (phase[p] = OPEN & burst_queued[p]) -> queue_count[p] < QUEUE_DEPTH
  end;

invariant "every segment and marker delivered once drained"
  drained() ->
    forall p: port_t do
      outstanding[p] = 0 & !engine_open[p]
    end;

-- Premise of a wrap-around stamp comparison: two heads never lie further
-- apart than the number of descriptors queued.
invariant "head stamps lie within the queued count"
  STAMP_SPREAD_CHECK = 1 ->
    forall a: port_t do
      forall b: port_t do
        (queue_count[a] > 0 & queue_count[b] > 0)
        -> queue[b][0].stamp <= queue[a][0].stamp + queued_total()
      end
    end;

liveness "everything drains"
  drained() & forall l: lane_t do !current[l].valid end;
