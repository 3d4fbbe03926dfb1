-- CONSTANTS

const
  DEPTH: 2;                        -- entries per element output
  MAX_AGE: 15;
  IN_FLIGHT: 5;                    -- per membrane: remapper, stage queue, output queue
  DRAIN_CYCLES: 16;

-- TYPES

type
  port_t: 0..1;
  pixel_t: 0..1;
  membrane_t: 0..3;
  age_t: 0..MAX_AGE;               -- events since the update's own, 0 is the current event
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  flags_t: array[port_t] of boolean;
  tap_t: enum { NO_TAP, SAME_EVENT, NEW_EVENT };

  update_t: record
    pixel: pixel_t;
    channel: port_t;
    bank: port_t;
    age: age_t;
  end;

  queue_t: record
    entry: array[entry_t] of update_t;
    count: count_t;
    ready: boolean;                -- registered, at most one entry after the last cycle
  end;

  remapper_t: record
    busy: boolean;
    pixel: pixel_t;
    pending: flags_t;
    visited: array[pixel_t] of boolean;
  end;

  order_t: record
    age: array[0..IN_FLIGHT-1] of age_t;
    count: 0..IN_FLIGHT;
  end;

  network_t: record
    remapper: remapper_t;
    stage: array[port_t] of queue_t;     -- previous stage outputs, the element inputs
    output: array[port_t] of queue_t;
    priority: array[port_t] of port_t;   -- per output, the input that wins the next contest
    issued: array[membrane_t] of order_t;
  end;

var
  net: network_t;

-- HELPERS

function membrane(pixel: pixel_t; channel: port_t): membrane_t;
begin
  return 2 * pixel + channel;
end;

function bank(pixel: pixel_t; channel: port_t): port_t;
begin
  return channel ^ pixel;
end;

procedure push(var q: queue_t; u: update_t);
begin
  assert "push into a full queue" q.count < DEPTH;
  q.entry[q.count] := u;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  assert "pop from an empty queue" q.count > 0;
  for i: entry_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure age_queue(var q: queue_t);
begin
  for i: entry_t do
    if i < q.count then
      assert "age bound too small" q.entry[i].age < MAX_AGE;
      q.entry[i].age := q.entry[i].age + 1;
    end;
  end;
end;

procedure age_all(var n: network_t);
begin
  for p: port_t do
    age_queue(n.stage[p]);
    age_queue(n.output[p]);
  end;
  for m: membrane_t do
    for i: 0..IN_FLIGHT-1 do
      if i < n.issued[m].count then
        assert "age bound too small" n.issued[m].age[i] < MAX_AGE;
        n.issued[m].age[i] := n.issued[m].age[i] + 1;
      end;
    end;
  end;
end;

procedure record_issue(var o: order_t);
begin
  assert "reference order full" o.count < IN_FLIGHT;
  if o.count > 0 then
    assert "membrane updated twice by one event" o.age[o.count - 1] > 0;
  end;
  o.age[o.count] := 0;
  o.count := o.count + 1;
end;

procedure deliver(var n: network_t; lane: port_t; u: update_t);
var
  m: membrane_t;
begin
  assert "update at the wrong lane" u.bank = lane;
  m := membrane(u.pixel, u.channel);
  assert "update not issued or delivered twice" n.issued[m].count > 0;
  assert "update out of event order" n.issued[m].age[0] = u.age;
  for i: 0..IN_FLIGHT-2 do
    if i + 1 < n.issued[m].count then
      n.issued[m].age[i] := n.issued[m].age[i + 1];
    end;
  end;
  n.issued[m].count := n.issued[m].count - 1;
  undefine n.issued[m].age[n.issued[m].count];
end;

function in_flight(var n: network_t; m: membrane_t): 0..IN_FLIGHT+1;
var
  total: 0..IN_FLIGHT+1;
begin
  total := 0;
  if n.remapper.busy then
    for c: port_t do
      if n.remapper.pending[c] & membrane(n.remapper.pixel, c) = m then
        total := total + 1;
      end;
    end;
  end;
  for p: port_t do
    for i: entry_t do
      if i < n.stage[p].count then
        if membrane(n.stage[p].entry[i].pixel, n.stage[p].entry[i].channel) = m then
          total := total + 1;
        end;
      end;
      if i < n.output[p].count then
        if membrane(n.output[p].entry[i].pixel, n.output[p].entry[i].channel) = m then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function empty(var n: network_t): boolean;
begin
  return !n.remapper.busy
       & forall p: port_t do n.stage[p].count = 0 & n.output[p].count = 0 end
       & forall m: membrane_t do n.issued[m].count = 0 end;
end;

-- ONE CYCLE

procedure cycle(var n: network_t; lane_ready: flags_t; upstream: flags_t; tap: tap_t; pixel: pixel_t);
var
  old: network_t;
  u: update_t;
  want: flags_t;
  winner: port_t;
  moved: boolean;
begin
  -- tap load
  if tap != NO_TAP then
    assert "tap while the remapper is busy" !n.remapper.busy;
    if tap = NEW_EVENT then
      age_all(n);
      for p: pixel_t do
        n.remapper.visited[p] := false;
      end;
    end;
    assert "pixel tapped twice by one event" !n.remapper.visited[pixel];
    n.remapper.visited[pixel] := true;
    n.remapper.busy := true;
    n.remapper.pixel := pixel;
    for c: port_t do
      n.remapper.pending[c] := true;
      record_issue(n.issued[membrane(pixel, c)]);
    end;
  end;

  old := n;
  moved := false;

  -- lanes
  for b: port_t do
    if lane_ready[b] & old.output[b].count > 0 then
      deliver(n, b, old.output[b].entry[0]);
      pop(n.output[b]);
      moved := true;
    end;
  end;

  -- element
  for o: port_t do
    for i: port_t do
      want[i] := old.stage[i].count > 0;
      if want[i] then
        want[i] := old.stage[i].entry[0].bank = o;
      end;
    end;
    if old.output[o].ready & (want[0] | want[1]) then
      if want[0] & want[1] then
        cover "contest" true;
        winner := old.priority[o];
        n.priority[o] := 1 - winner;
      elsif want[0] then
        winner := 0;
      else
        winner := 1;
      end;
      push(n.output[o], old.stage[winner].entry[0]);
      pop(n.stage[winner]);
      moved := true;
    end;
    if !old.output[o].ready & (want[0] | want[1]) then
      cover "output blocks the element" true;
    end;
  end;

  -- remapper
  if old.remapper.busy then
    for c: port_t do
      if old.remapper.pending[c] & old.stage[c].ready & upstream[c] then
        u.pixel := old.remapper.pixel;
        u.channel := c;
        u.bank := bank(old.remapper.pixel, c);
        u.age := 0;
        push(n.stage[c], u);
        n.remapper.pending[c] := false;
        moved := true;
      end;
    end;
    if !n.remapper.pending[0] & !n.remapper.pending[1] then
      n.remapper.busy := false;
      undefine n.remapper.pixel;
      undefine n.remapper.pending;
    end;
  end;

  -- ready registers
  for p: port_t do
    n.stage[p].ready := n.stage[p].count <= 1;
    n.output[p].ready := n.output[p].count <= 1;
  end;

  -- progress
  if lane_ready[0] & lane_ready[1] & upstream[0] & upstream[1] & !empty(old) then
    assert "no progress with every lane ready" moved;
  end;
end;

function drains(var n: network_t): boolean;
var
  m: network_t;
  all: flags_t;
begin
  m := n;
  for p: port_t do
    all[p] := true;
  end;
  for i: 1..DRAIN_CYCLES do
    if !empty(m) then
      cycle(m, all, all, NO_TAP, 0);
    end;
  end;
  return empty(m);
end;

-- RESET

startstate "reset"
begin
  undefine net;
  net.remapper.busy := false;
  for p: pixel_t do
    net.remapper.visited[p] := false;
  end;
  for p: port_t do
    net.stage[p].count := 0;
    net.stage[p].ready := true;
    net.output[p].count := 0;
    net.output[p].ready := true;
    net.priority[p] := 0;
  end;
  for m: membrane_t do
    net.issued[m].count := 0;
  end;
end;

-- CYCLE RULE

-- A hold is offered only where something waits, to avoid duplicate successors.

ruleset ready0: boolean; ready1: boolean; pass0: boolean; pass1: boolean;
        tap: tap_t; pixel: pixel_t do
  rule "cycle"
    (ready0 | net.output[0].count > 0)
    & (ready1 | net.output[1].count > 0)
    & (pass0 | tap != NO_TAP | (net.remapper.busy & net.remapper.pending[0]))
    & (pass1 | tap != NO_TAP | (net.remapper.busy & net.remapper.pending[1]))
    & ((tap = NO_TAP & pixel = 0)
    | (tap = NEW_EVENT & !net.remapper.busy)
    | (tap = SAME_EVENT & !net.remapper.busy & !net.remapper.visited[pixel]
       & net.remapper.visited[1 - pixel]))
  ==>
  var
    lane_ready: flags_t;
    upstream: flags_t;
  begin
    lane_ready[0] := ready0;
    lane_ready[1] := ready1;
    upstream[0] := pass0;
    upstream[1] := pass1;
    cycle(net, lane_ready, upstream, tap, pixel);
  end;
end;

-- PROPERTIES

invariant "every issued update is in flight exactly once"
  forall m: membrane_t do in_flight(net, m) = net.issued[m].count end;

invariant "the network drains when every lane is ready"
  drains(net);

cover "both output queues full"
  net.output[0].count = DEPTH & net.output[1].count = DEPTH;

cover "element inputs hold different taps"
  net.stage[0].count > 0 & net.stage[1].count > 0
  & (net.stage[0].entry[0].age != net.stage[1].entry[0].age
     | net.stage[0].entry[0].pixel != net.stage[1].entry[0].pixel);
