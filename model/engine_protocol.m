-- sizes at which two ports meet on two engines
const
  PORTS: 2;
  ENGINES: 2;
  SLOTS: 2;
  ADMIT_ENTRIES: 1;
  REQ_CREDITS: 1;
  ORDER_DEPTH: 2;
  RSP_ENTRIES: 2;
  SEQUENCES: 4;

  -- eng_rst_n rises only when no message sent before the reset is still on a wire
  WIRE_GUARD: true;

type
  port_t: scalarset(PORTS);
  engine_t: scalarset(ENGINES);
  slot_t: 0 .. SLOTS - 1;
  sequence_t: 0 .. SEQUENCES - 1;
  phase_t: enum { RUN, RESET, INIT };
  slot_state_t: enum { FREE, QUEUED, SENT, DONE, DROPPED };

  -- port and sequence travel with the message only for checking
  message_t: record
    port: port_t;
    slot: slot_t;
    sequence: sequence_t;
    epoch: boolean;
  end;

  request_queue_t: record
    entries: array [0 .. REQ_CREDITS - 1] of message_t;
    count: 0 .. REQ_CREDITS;
  end;

  message_queue_t: record
    entries: array [0 .. ORDER_DEPTH - 1] of message_t;
    count: 0 .. ORDER_DEPTH;
  end;

  response_wire_t: record
    entries: array [0 .. RSP_ENTRIES - 1] of message_t;
    count: 0 .. RSP_ENTRIES;
  end;

  buffer_entry_t: record
    port: port_t;
    message: message_t;
  end;

  response_buffer_t: record
    entries: array [0 .. RSP_ENTRIES - 1] of buffer_entry_t;
    count: 0 .. RSP_ENTRIES;
  end;

  order_fifo_t: record
    entries: array [0 .. ORDER_DEPTH - 1] of port_t;
    count: 0 .. ORDER_DEPTH;
  end;

var
  phase: phase_t;
  epoch: boolean;
  resets_left: 0 .. 1;

  -- partitions
  slot_state: array [port_t] of array [slot_t] of slot_state_t;
  slot_sequence: array [port_t] of array [slot_t] of sequence_t;
  retire_pointer: array [port_t] of slot_t;
  used: array [port_t] of 0 .. SLOTS;

  -- hosts
  next_sequence: array [port_t] of sequence_t;
  expected_sequence: array [port_t] of sequence_t;

  -- top
  credit: array [engine_t] of 0 .. REQ_CREDITS;
  order_fifo: array [engine_t] of order_fifo_t;
  response_buffer: array [engine_t] of response_buffer_t;

  -- wires between the east pins and the engines
  credit_wire: array [engine_t] of 0 .. REQ_CREDITS;
  response_wire: array [engine_t] of response_wire_t;
  response_credit_wire: array [engine_t] of 0 .. RSP_ENTRIES;

  -- engines
  engine_queue: array [engine_t] of request_queue_t;
  engine_output: array [engine_t] of message_queue_t;
  engine_credit: array [engine_t] of 0 .. RSP_ENTRIES;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function next_in_sequence(s: sequence_t): sequence_t;
begin
  return (s + 1) % SEQUENCES;
end;

function queued_count(p: port_t): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot_state[p][s] = QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the oldest queued slot is the head of the admit queue
function admit_head(p: port_t): slot_t;
var s: slot_t;
begin
  s := retire_pointer[p];
  while slot_state[p][s] != QUEUED do
    s := next_slot(s);
  end;
  return s;
end;

function engine_eligible(e: engine_t): boolean;
begin
  return credit[e] > 0 & order_fifo[e].count < ORDER_DEPTH;
end;

function engine_in_reset(): boolean;
begin
  return phase = INIT;
end;

procedure clear_engine(e: engine_t);
begin
  engine_queue[e].count := 0;
  undefine engine_queue[e].entries;
  engine_output[e].count := 0;
  undefine engine_output[e].entries;
  engine_credit[e] := 0;
end;

procedure clear_block();
begin
  for p: port_t do
    for s: slot_t do
      slot_state[p][s] := FREE;
      undefine slot_sequence[p][s];
    end;
    retire_pointer[p] := 0;
    used[p] := 0;
    next_sequence[p] := 0;
    expected_sequence[p] := 0;
  end;
  for e: engine_t do
    credit[e] := 0;
    order_fifo[e].count := 0;
    undefine order_fifo[e].entries;
    response_buffer[e].count := 0;
    undefine response_buffer[e].entries;
  end;
end;

procedure clear_wires();
begin
  for e: engine_t do
    credit_wire[e] := 0;
    response_wire[e].count := 0;
    undefine response_wire[e].entries;
    response_credit_wire[e] := 0;
  end;
end;

procedure release_engines();
begin
  for e: engine_t do
    credit[e] := REQ_CREDITS;
    engine_credit[e] := RSP_ENTRIES;
  end;
  phase := RUN;
end;

function wires_empty(): boolean;
begin
  for e: engine_t do
    if credit_wire[e] != 0 | response_wire[e].count != 0 | response_credit_wire[e] != 0 then
      return false;
    end;
  end;
  return true;
end;

function quiescent(): boolean;
begin
  if phase != RUN | !wires_empty() then
    return false;
  end;
  for p: port_t do
    if used[p] != 0 then
      return false;
    end;
  end;
  for e: engine_t do
    if engine_queue[e].count != 0 | engine_output[e].count != 0
       | response_buffer[e].count != 0 | order_fifo[e].count != 0 then
      return false;
    end;
  end;
  return true;
end;

startstate "power up"
  clear_block();
  clear_wires();
  for e: engine_t do
    clear_engine(e);
  end;
  epoch := false;
  resets_left := 1;
  release_engines();
end;

-- host takes a descriptor; policing admits or drops it
ruleset p: port_t; admitted: boolean do
  rule "host request"
    phase = RUN & used[p] < SLOTS & queued_count(p) < ADMIT_ENTRIES
  ==>
  var s: slot_t;
  begin
    s := (retire_pointer[p] + used[p]) % SLOTS;
    assert slot_state[p][s] = FREE "allocated slot in use";
    if admitted then
      slot_state[p][s] := QUEUED;
    else
      slot_state[p][s] := DROPPED;
    end;
    slot_sequence[p][s] := next_sequence[p];
    next_sequence[p] := next_in_sequence(next_sequence[p]);
    used[p] := used[p] + 1;
  end;
end;

-- grant: pushes the port into the order fifo and sends the request
ruleset p: port_t; e: engine_t do
  rule "grant"
    phase = RUN & queued_count(p) > 0 & engine_eligible(e)
  ==>
  var s: slot_t;
  var n: 0 .. ORDER_DEPTH;
  begin
    s := admit_head(p);
    slot_state[p][s] := SENT;
    credit[e] := credit[e] - 1;
    n := order_fifo[e].count;
    order_fifo[e].entries[n] := p;
    order_fifo[e].count := n + 1;

    assert engine_queue[e].count < REQ_CREDITS "engine request queue overflow";
    cover "order fifo full" order_fifo[e].count = ORDER_DEPTH;
    n := engine_queue[e].count;
    engine_queue[e].entries[n].port := p;
    engine_queue[e].entries[n].slot := s;
    engine_queue[e].entries[n].sequence := slot_sequence[p][s];
    engine_queue[e].entries[n].epoch := epoch;
    engine_queue[e].count := n + 1;
  end;
end;

-- engine takes a request from its queue and returns the credit
ruleset e: engine_t do
  rule "engine accept"
    !engine_in_reset() & engine_queue[e].count > 0
  ==>
  var n: 0 .. ORDER_DEPTH;
  begin
    assert engine_output[e].count < ORDER_DEPTH "engine holds more than the order fifo";
    n := engine_output[e].count;
    engine_output[e].entries[n] := engine_queue[e].entries[0];
    engine_output[e].count := n + 1;
    for i: 0 .. REQ_CREDITS - 1 do
      if i + 1 < engine_queue[e].count then
        engine_queue[e].entries[i] := engine_queue[e].entries[i + 1];
      end;
    end;
    engine_queue[e].count := engine_queue[e].count - 1;
    undefine engine_queue[e].entries[engine_queue[e].count];

    assert credit_wire[e] < REQ_CREDITS "request credit wire overflow";
    credit_wire[e] := credit_wire[e] + 1;
  end;
end;

-- engine answers in order when it holds a response credit
ruleset e: engine_t do
  rule "engine respond"
    !engine_in_reset() & engine_output[e].count > 0 & engine_credit[e] > 0
  ==>
  var n: 0 .. RSP_ENTRIES;
  begin
    assert response_wire[e].count < RSP_ENTRIES "response wire overflow";
    n := response_wire[e].count;
    response_wire[e].entries[n] := engine_output[e].entries[0];
    response_wire[e].count := n + 1;
    for i: 0 .. ORDER_DEPTH - 1 do
      if i + 1 < engine_output[e].count then
        engine_output[e].entries[i] := engine_output[e].entries[i + 1];
      end;
    end;
    engine_output[e].count := engine_output[e].count - 1;
    undefine engine_output[e].entries[engine_output[e].count];
    engine_credit[e] := engine_credit[e] - 1;
  end;
end;

ruleset e: engine_t do
  rule "request credit at east pin"
    credit_wire[e] > 0
  ==>
  begin
    credit_wire[e] := credit_wire[e] - 1;
    cover "request credit ignored during reset" phase != RUN;
    if phase = RUN then
      assert credit[e] < REQ_CREDITS "request credit overflow";
      credit[e] := credit[e] + 1;
    end;
  end;
end;

-- east input register into the response buffer, port from the order fifo
ruleset e: engine_t do
  rule "response at east pin"
    response_wire[e].count > 0
  ==>
  var m: message_t;
  var n: 0 .. RSP_ENTRIES;
  begin
    m := response_wire[e].entries[0];
    for i: 0 .. RSP_ENTRIES - 1 do
      if i + 1 < response_wire[e].count then
        response_wire[e].entries[i] := response_wire[e].entries[i + 1];
      end;
    end;
    response_wire[e].count := response_wire[e].count - 1;
    undefine response_wire[e].entries[response_wire[e].count];

    cover "response ignored during reset" phase != RUN;
    if phase = RUN then
      assert order_fifo[e].count > 0 "response with no request outstanding";
      assert response_buffer[e].count < RSP_ENTRIES "response buffer overflow";
      n := response_buffer[e].count;
      response_buffer[e].entries[n].port := order_fifo[e].entries[0];
      response_buffer[e].entries[n].message := m;
      response_buffer[e].count := n + 1;
      for i: 0 .. ORDER_DEPTH - 1 do
        if i + 1 < order_fifo[e].count then
          order_fifo[e].entries[i] := order_fifo[e].entries[i + 1];
        end;
      end;
      order_fifo[e].count := order_fifo[e].count - 1;
      undefine order_fifo[e].entries[order_fifo[e].count];
    end;
  end;
end;

-- response crossbar: any buffer entry may leave when its port is served
ruleset e: engine_t; i: 0 .. RSP_ENTRIES - 1 do
  rule "crossbar to partition"
    phase = RUN & i < response_buffer[e].count
  ==>
  var b: buffer_entry_t;
  begin
    b := response_buffer[e].entries[i];
    assert b.message.epoch = epoch "response from before the reset";
    cover "response buffer full" response_buffer[e].count = RSP_ENTRIES;
    cover "second entry leaves first" i = 1;
    cover "responses for one port in both engines"
      exists f: engine_t do
        f != e & exists j: 0 .. RSP_ENTRIES - 1 do
          j < response_buffer[f].count & response_buffer[f].entries[j].port = b.port
        end
      end;
    assert b.port = b.message.port "response routed to another port";
    assert slot_state[b.port][b.message.slot] = SENT "response to a slot not awaiting one";
    assert slot_sequence[b.port][b.message.slot] = b.message.sequence "response for an older use of the slot";
    slot_state[b.port][b.message.slot] := DONE;

    for j: 0 .. RSP_ENTRIES - 1 do
      if j >= i & j + 1 < response_buffer[e].count then
        response_buffer[e].entries[j] := response_buffer[e].entries[j + 1];
      end;
    end;
    response_buffer[e].count := response_buffer[e].count - 1;
    undefine response_buffer[e].entries[response_buffer[e].count];

    assert response_credit_wire[e] < RSP_ENTRIES "response credit wire overflow";
    response_credit_wire[e] := response_credit_wire[e] + 1;
  end;
end;

ruleset e: engine_t do
  rule "response credit at engine"
    response_credit_wire[e] > 0
  ==>
  begin
    response_credit_wire[e] := response_credit_wire[e] - 1;
    if !engine_in_reset() then
      assert engine_credit[e] < RSP_ENTRIES "response credit overflow";
      engine_credit[e] := engine_credit[e] + 1;
    end;
  end;
end;

-- host takes the head slot's response or drop notice
ruleset p: port_t do
  rule "host retire"
    phase = RUN & used[p] > 0
    & (slot_state[p][retire_pointer[p]] = DONE | slot_state[p][retire_pointer[p]] = DROPPED)
  ==>
  var s: slot_t;
  begin
    s := retire_pointer[p];
    assert slot_sequence[p][s] = expected_sequence[p] "host order broken";
    expected_sequence[p] := next_in_sequence(expected_sequence[p]);
    slot_state[p][s] := FREE;
    undefine slot_sequence[p][s];
    retire_pointer[p] := next_slot(s);
    used[p] := used[p] - 1;
  end;
end;

-- rst_n alone; eng_rst_n follows through the reset tree a few cycles later
rule "clk reset"
  resets_left > 0
==>
begin
  cover "reset with a response on the wire"
    exists e: engine_t do response_wire[e].count > 0 end;
  cover "reset with requests in an engine"
    exists e: engine_t do engine_queue[e].count > 0 end;
  resets_left := resets_left - 1;
  epoch := !epoch;
  clear_block();
  phase := RESET;
end;

rule "eng_rst_n falls"
  phase = RESET
==>
begin
  for e: engine_t do
    clear_engine(e);
  end;
  phase := INIT;
end;

rule "initialization pass ends"
  phase = INIT & (!WIRE_GUARD | wires_empty())
==>
begin
  release_engines();
end;

invariant "request credits conserved"
  phase != RUN | forall e: engine_t do
    credit[e] + credit_wire[e] + engine_queue[e].count = REQ_CREDITS
  end;

invariant "response credits conserved"
  phase != RUN | forall e: engine_t do
    engine_credit[e] + response_wire[e].count + response_buffer[e].count
    + response_credit_wire[e] = RSP_ENTRIES
  end;

invariant "order fifo matches outstanding requests"
  phase != RUN | forall e: engine_t do
    order_fifo[e].count
    = engine_queue[e].count + engine_output[e].count + response_wire[e].count
  end;

-- oldest first: response wire, engine output, engine queue
function order_matches(e: engine_t): boolean;
var k: 0 .. ORDER_DEPTH;
begin
  k := 0;
  for i: 0 .. RSP_ENTRIES - 1 do
    if i < response_wire[e].count then
      if order_fifo[e].entries[k] != response_wire[e].entries[i].port then
        return false;
      end;
      k := k + 1;
    end;
  end;
  for i: 0 .. ORDER_DEPTH - 1 do
    if i < engine_output[e].count then
      if order_fifo[e].entries[k] != engine_output[e].entries[i].port then
        return false;
      end;
      k := k + 1;
    end;
  end;
  for i: 0 .. REQ_CREDITS - 1 do
    if i < engine_queue[e].count then
      if order_fifo[e].entries[k] != engine_queue[e].entries[i].port then
        return false;
      end;
      k := k + 1;
    end;
  end;
  return true;
end;

-- every sent slot is held exactly once between the grant and its partition
function sent_once(p: port_t; s: slot_t): boolean;
var n: 0 .. 8;
begin
  n := 0;
  for e: engine_t do
    for i: 0 .. REQ_CREDITS - 1 do
      if i < engine_queue[e].count then
        if engine_queue[e].entries[i].port = p & engine_queue[e].entries[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
    for i: 0 .. ORDER_DEPTH - 1 do
      if i < engine_output[e].count then
        if engine_output[e].entries[i].port = p & engine_output[e].entries[i].slot = s then
          n := n + 1;
        end;
      end;
    end;
    for i: 0 .. RSP_ENTRIES - 1 do
      if i < response_wire[e].count then
        if response_wire[e].entries[i].port = p & response_wire[e].entries[i].slot = s then
          n := n + 1;
        end;
      end;
      if i < response_buffer[e].count then
        if response_buffer[e].entries[i].message.port = p
           & response_buffer[e].entries[i].message.slot = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  if slot_state[p][s] = SENT then
    return n = 1;
  end;
  return n = 0;
end;

invariant "order fifo names each request's port"
  phase != RUN | forall e: engine_t do order_matches(e) end;

invariant "every sent slot held once"
  phase != RUN | forall p: port_t do forall s: slot_t do sent_once(p, s) end end;

-- after its one reset the model repeats every state it had before it, so
-- draining without a reset is required of both
liveness "drains to idle"
  quiescent() & resets_left = 0;
