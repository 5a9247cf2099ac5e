-- tiny widths: tokens in units of one byte charge, 3-bit time
const
  TIME_STATES: 8;
  HALF_WRAP: 4;
  TOKEN_MAX: 2;
  BYTES: 2;
  AGGREGATE_RATE: 1;
  AGGREGATE_BURST: 2;
  IDLE_LIMIT: 6;
  BYPASS_DEPTH: 5;
  WRITE_SETTING: 1;
  COUNT_LIMIT: 2;
  WRITES: 1;

  -- design choices under check; each one set false has a counterexample
  CAP_TEST: true;
  USE_AGE: true;
  CONFIG_BYPASS_DISTANCE_1: true;

type
  class_t: scalarset(2);
  time_t: 0 .. TIME_STATES - 1;
  token_t: 0 .. TOKEN_MAX;
  signed_t: -4 .. 16;
  count_t: 0 .. COUNT_LIMIT;
  age_t: 0 .. 2;
  idle_t: 0 .. IDLE_LIMIT;
  error_t: 0 .. 2;

  -- bucket settings: 0 is zero rate and burst, 1 is rate 1 burst 1, 2 is rate 1 burst 2
  setting_t: 0 .. 2;
  op_t: enum { BUBBLE, POLICE, WRITE_C };
  color_t: enum { GREEN, YELLOW, RED };

  slot_t: record
    valid: boolean;
    op: op_t;
    class: class_t;
  end;

  -- the reference's copy of a slot, with the errors its read met
  line_t: record
    slot: slot_t;
    config_error: error_t;
    state_error: error_t;
  end;

  config_t: record
    committed: setting_t;
    peak: setting_t;
  end;

  words_t: record
    config: config_t;
    committed: token_t;
    peak: token_t;
    time: time_t;
    count: count_t;
  end;

  read_t: record
    words: words_t;
    config_error: error_t;
    state_error: error_t;
  end;

  flags_t: record
    config_single: boolean;
    config_double: boolean;
    state_single: boolean;
    state_double: boolean;
  end;

  decoded_t: record
    words: words_t;
    flags: flags_t;
  end;

  -- tokens at the previous cycle's time, so that S5 adds one cycle of refill
  prepared_t: record
    config: config_t;
    committed: signed_t;
    peak: signed_t;
    count: count_t;
    memory: boolean;
    flags: flags_t;
  end;

  result_t: record
    config: config_t;
    committed: signed_t;
    peak: signed_t;
    count: count_t;
    color: color_t;
    admitted: boolean;
    memory: boolean;
    flags: flags_t;
  end;

  history_t: record
    valid: boolean;
    class: class_t;
    words: words_t;
  end;

  reference_t: record
    config: config_t;
    committed: token_t;
    peak: token_t;
    count: count_t;
    idle: idle_t;
  end;

var
  now: time_t;

  -- pipeline
  s1: slot_t;
  s2: slot_t;
  s2_read: read_t;
  s3: slot_t;
  s3_time: time_t;
  s3_data: decoded_t;
  s4: slot_t;
  s4_time: time_t;
  s4_data: decoded_t;
  s5: slot_t;
  s5_time: time_t;
  s5_data: prepared_t;
  s6: slot_t;
  s6_time: time_t;
  s6_data: result_t;
  history: array [1 .. 3] of history_t;
  aggregate: 0 .. AGGREGATE_BURST;
  sram: array [class_t] of words_t;
  age: array [class_t] of age_t;

  -- sequential reference
  line: array [1 .. 6] of line_t;
  reference: array [class_t] of reference_t;
  reference_aggregate: 0 .. AGGREGATE_BURST;
  expected: result_t;
  writes_left: 0 .. WRITES;

function rate(s: setting_t): 0 .. 1;
begin
  if s = 0 then return 0; end;
  return 1;
end;

function burst(s: setting_t): token_t;
begin
  if s = 0 then return 0; end;
  if s = 1 then return 1; end;
  return 2;
end;

function min(a: signed_t; b: signed_t): signed_t;
begin
  if a < b then return a; end;
  return b;
end;

function refill(tokens: signed_t; s: setting_t; cycles: 0 .. 8): signed_t;
begin
  return min(tokens + rate(s) * cycles, burst(s));
end;

-- the green and dropped counts share one word and its bypass, so one count
-- advanced by both events stands for them; it saturates, which still shows a
-- lost update of either of the first two
function count_up(n: count_t): count_t;
begin
  if n < COUNT_LIMIT then return n + 1; end;
  return n;
end;

function next_time(t: time_t): time_t;
begin
  return (t + 1) % TIME_STATES;
end;

function elapsed(later: time_t; earlier: time_t): time_t;
begin
  return (later - earlier + TIME_STATES) % TIME_STATES;
end;

function top_bit(t: time_t): boolean;
begin
  return t >= HALF_WRAP;
end;

function same_class(s: slot_t; c: class_t): boolean;
begin
  if !s.valid then return false; end;
  return s.class = c;
end;

function history_class(h: history_t; c: class_t): boolean;
begin
  if !h.valid then return false; end;
  return h.class = c;
end;

function in_flight(c: class_t; first: 1 .. 6; last: 1 .. 6): boolean;
begin
  for i: 1 .. 6 do
    if i >= first & i <= last & same_class(line[i].slot, c) then
      return true;
    end;
  end;
  return false;
end;

function no_flags(): flags_t;
var f: flags_t;
begin
  f.config_single := false;
  f.config_double := false;
  f.state_single := false;
  f.state_double := false;
  return f;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.class;
end;

procedure clear_line(var l: line_t);
begin
  clear_slot(l.slot);
  undefine l.config_error;
  undefine l.state_error;
end;

-- loop form: one subtraction and a sign test per bucket
procedure bucket_step(x: signed_t; s: setting_t; var passed: boolean;
                      var charged_result: signed_t; var uncharged_result: signed_t);
var k: signed_t;
var room: signed_t;
begin
  k := BYTES - rate(s);
  room := burst(s) - BYTES;
  passed := x >= k;
  cover "descriptor larger than the burst within one refill of passing" passed & room < 0;
  if CAP_TEST then
    passed := passed & room >= 0;
  end;
  charged_result := min(x - k, room);
  uncharged_result := min(x + rate(s), burst(s));
end;

-- S2: sec-ded check, registered into S3 with the slot's time
function decode(r: read_t; t: time_t): decoded_t;
var d: decoded_t;
begin
  d.words := r.words;
  d.flags := no_flags();
  if r.config_error = 1 then d.flags.config_single := true; end;
  if r.config_error = 2 then
    d.flags.config_double := true;
    d.words.config.committed := 0;
    d.words.config.peak := 0;
  end;
  if r.state_error = 1 then d.flags.state_single := true; end;
  if r.state_error = 2 then
    d.flags.state_double := true;
    d.words.committed := 0;
    d.words.peak := 0;
    d.words.time := t;
  end;
  return d;
end;

-- S4: bypass selection and refill to the slot's own time
function prepare(d: slot_t; t: time_t; sram_data: decoded_t): prepared_t;
var p: prepared_t;
var base: words_t;
var distance: 0 .. 8;
var found: boolean;
var full: boolean;
var committed: signed_t;
var peak: signed_t;
begin
  p.flags := sram_data.flags;
  p.memory := true;

  -- configuration from distance 1 in S5
  found := false;
  if same_class(s5, d.class) then
    p.memory := false;
    if CONFIG_BYPASS_DISTANCE_1 then
      p.config := s5_data.config;
      if s5.op = WRITE_C then
        p.config.committed := WRITE_SETTING;
      end;
      found := true;
    end;
  end;

  -- every word from distances 2 to 5; S5 takes distance 1 again for the state
  base := sram_data.words;
  distance := 0;
  if same_class(s6, d.class) then
    base.config := s6_data.config;
    base.committed := s6_data.committed;
    base.peak := s6_data.peak;
    base.count := s6_data.count;
    distance := 2;
  else
    for i: 1 .. 3 do
      if distance = 0 & history_class(history[i], d.class) then
        base := history[i].words;
        distance := i + 2;
      end;
    end;
    cover "state from distance 5" distance = 5;
  end;
  if distance != 0 then
    p.memory := false;
  end;
  if !found then
    p.config := base.config;
  end;

  if !p.memory then
    p.flags := no_flags();
    if distance = 0 then
      undefine p.committed;
      undefine p.peak;
      undefine p.count;
      return p;
    end;
  end;

  full := false;
  if p.memory then
    full := USE_AGE & age[d.class] = 2 & !sram_data.flags.state_double;
    if !full then
      distance := elapsed(t, base.time);
      cover "memory word refilled for its elapsed time" distance = IDLE_LIMIT;
    end;
    cover "memory word refilled to the bursts" full;
    cover "double error in the state word of an aged class" age[d.class] = 2 & sram_data.flags.state_double;
  end;

  if full then
    committed := burst(p.config.committed);
    peak := burst(p.config.peak);
  else
    committed := refill(base.committed, p.config.committed, distance);
    peak := refill(base.peak, p.config.peak, distance);
  end;
  p.committed := committed - rate(p.config.committed);
  p.peak := peak - rate(p.config.peak);
  p.count := base.count;
  return p;
end;

-- S5: distance-1 loop, conformance test and token update
procedure decide(d: slot_t; p: prepared_t; var ta: 0 .. AGGREGATE_BURST; var r: result_t);
var x_committed: signed_t;
var x_peak: signed_t;
var pass_committed: boolean;
var pass_peak: boolean;
var charged_committed: signed_t;
var charged_peak: signed_t;
var kept_committed: signed_t;
var kept_peak: signed_t;
var available: signed_t;
begin
  r.config := p.config;
  r.memory := p.memory;
  r.flags := p.flags;
  if same_class(s6, d.class) then
    x_committed := s6_data.committed;
    x_peak := s6_data.peak;
    r.count := s6_data.count;
    cover "distance-1 slot behind a write" s6.op = WRITE_C;
  else
    x_committed := p.committed;
    x_peak := p.peak;
    r.count := p.count;
  end;

  bucket_step(x_committed, p.config.committed, pass_committed, charged_committed, kept_committed);
  bucket_step(x_peak, p.config.peak, pass_peak, charged_peak, kept_peak);

  available := min(ta + AGGREGATE_RATE, AGGREGATE_BURST);
  r.admitted := false;
  r.color := GREEN;
  r.committed := kept_committed;
  r.peak := kept_peak;

  if d.op = POLICE then
    if !pass_peak then
      r.color := RED;
    elsif !pass_committed then
      r.color := YELLOW;
    end;
    r.admitted := r.color != RED & available >= BYTES;
    cover "yellow admitted" r.admitted & r.color = YELLOW;
    cover "dropped by the aggregate" !r.admitted & r.color != RED;
    if r.admitted then
      available := available - BYTES;
      r.peak := charged_peak;
      if r.color = GREEN then
        r.committed := charged_committed;
        r.count := count_up(r.count);
      end;
    else
      r.count := count_up(r.count);
    end;
  elsif d.op = WRITE_C then
    r.config.committed := WRITE_SETTING;
    r.committed := burst(WRITE_SETTING);
  end;
  ta := available;
end;

-- sequential reference: one slot at a time, exact idle time, no wrap
procedure reference_slot(l: line_t; var r: result_t);
var c: class_t;
var cycles: 0 .. 8;
var committed: signed_t;
var peak: signed_t;
var available: signed_t;
begin
  c := l.slot.class;
  r.flags := no_flags();
  r.memory := reference[c].idle > BYPASS_DEPTH;
  cycles := reference[c].idle;

  cover "single error in the configuration word" r.memory & l.config_error = 1;
  cover "double error in the configuration word" r.memory & l.config_error = 2;
  cover "single error in the state word" r.memory & l.state_error = 1;
  cover "double error in the state word" r.memory & l.state_error = 2;
  cover "class idle past a wrap" r.memory & cycles = IDLE_LIMIT;
  if r.memory then
    if l.config_error = 1 then r.flags.config_single := true; end;
    if l.config_error = 2 then
      r.flags.config_double := true;
      reference[c].config.committed := 0;
      reference[c].config.peak := 0;
    end;
    if l.state_error = 1 then r.flags.state_single := true; end;
    if l.state_error = 2 then
      r.flags.state_double := true;
      reference[c].committed := 0;
      reference[c].peak := 0;
      cycles := 0;
    end;
  end;

  -- every setting fills its bucket within IDLE_LIMIT cycles
  if cycles = IDLE_LIMIT then
    committed := burst(reference[c].config.committed);
    peak := burst(reference[c].config.peak);
  else
    committed := refill(reference[c].committed, reference[c].config.committed, cycles);
    peak := refill(reference[c].peak, reference[c].config.peak, cycles);
  end;

  available := min(reference_aggregate + AGGREGATE_RATE, AGGREGATE_BURST);
  r.admitted := false;
  r.color := GREEN;
  if l.slot.op = POLICE then
    if peak < BYTES then
      r.color := RED;
    elsif committed < BYTES then
      r.color := YELLOW;
    end;
    r.admitted := r.color != RED & available >= BYTES;
    if r.admitted then
      available := available - BYTES;
      peak := peak - BYTES;
      if r.color = GREEN then
        committed := committed - BYTES;
        reference[c].count := count_up(reference[c].count);
      end;
    else
      reference[c].count := count_up(reference[c].count);
    end;
  elsif l.slot.op = WRITE_C then
    reference[c].config.committed := WRITE_SETTING;
    committed := burst(WRITE_SETTING);
  end;
  reference_aggregate := available;

  reference[c].committed := committed;
  reference[c].peak := peak;
  reference[c].idle := 0;
  r.config := reference[c].config;
  r.committed := committed;
  r.peak := peak;
  r.count := reference[c].count;
end;

-- fields that no later cycle reads are undefined so that equal futures meet;
-- a stage that reads one of them fails the run
procedure clear_dead_fields();
var alive: boolean;
begin
  for c: class_t do
    if in_flight(c, 2, 6) then
      undefine sram[c];
    elsif USE_AGE & age[c] = 2 then
      undefine sram[c].committed;
      undefine sram[c].peak;
      undefine sram[c].time;
    end;
    if reference[c].idle = IDLE_LIMIT then
      undefine reference[c].committed;
      undefine reference[c].peak;
    end;
  end;

  -- history entry i is read at S4 by the slots now in S4 back to S(5 - i)
  for i: 1 .. 3 do
    if history[i].valid then
      alive := same_class(s4, history[i].class);
      if i <= 2 & same_class(s3, history[i].class) then alive := true; end;
      if i = 1 & same_class(s2, history[i].class) then alive := true; end;
      if !alive then
        history[i].valid := false;
        undefine history[i].class;
        undefine history[i].words;
      end;
    end;
  end;
end;

-- one clk edge; fault is what the S1 read meets: 0 none, 1 or 2 bits in the
-- configuration word, 3 or 4 minus 2 bits in the state word
procedure clock(input: slot_t; fault: 0 .. 4);
var next_s2_read: read_t;
var next_s3_data: decoded_t;
var next_s5_data: prepared_t;
var next_s6_data: result_t;
var next_expected: result_t;
var ta: 0 .. AGGREGATE_BURST;
var later: time_t;
var entry: history_t;
begin
  later := next_time(now);

  -- S6 against the reference
  if s6.valid then
    assert s6_data.color = expected.color & s6_data.admitted = expected.admitted "decision differs from the reference";
    assert s6_data.committed = expected.committed & s6_data.peak = expected.peak "tokens differ from the reference";
    assert s6_data.config = expected.config "configuration write overwritten by an older word";
    assert s6_data.count = expected.count "counter differs from the reference";
    assert s6_data.memory = expected.memory & s6_data.flags = expected.flags "error handling differs from the reference";
  end;

  if s5.valid & s6.valid then
    cover "write one cycle behind a corrected configuration word"
      s5.op = WRITE_C & s6.class = s5.class & line[6].config_error = 1;
  end;

  -- the reference takes each slot in the cycle the pipeline decides it
  if s5.valid then
    reference_slot(line[5], next_expected);
  else
    reference_aggregate := min(reference_aggregate + AGGREGATE_RATE, AGGREGATE_BURST);
    undefine next_expected;
  end;

  -- S5
  ta := aggregate;
  if s5.valid then
    decide(s5, s5_data, ta, next_s6_data);
  else
    ta := min(aggregate + AGGREGATE_RATE, AGGREGATE_BURST);
    undefine next_s6_data;
  end;

  -- S4
  if s4.valid then
    next_s5_data := prepare(s4, s4_time, s4_data);
  else
    undefine next_s5_data;
  end;

  -- S2
  if s2.valid then
    next_s3_data := decode(s2_read, later);
  else
    undefine next_s3_data;
  end;

  -- S1 reads before the S6 write of the same edge; a word read while a newer
  -- update of its class is in S2 to S6 is never used
  if s1.valid then
    if in_flight(s1.class, 2, 6) then
      undefine next_s2_read.words;
      next_s2_read.config_error := 0;
      next_s2_read.state_error := 0;
    else
      next_s2_read.words := sram[s1.class];
      next_s2_read.config_error := 0;
      next_s2_read.state_error := 0;
      if fault = 1 | fault = 2 then
        next_s2_read.config_error := fault;
      elsif fault = 3 | fault = 4 then
        next_s2_read.state_error := fault - 2;
      end;
    end;
    line[1].config_error := next_s2_read.config_error;
    line[1].state_error := next_s2_read.state_error;
  else
    undefine next_s2_read;
  end;

  -- S6 write back with fresh check bits
  if s6.valid then
    sram[s6.class].config := s6_data.config;
    sram[s6.class].committed := s6_data.committed;
    sram[s6.class].peak := s6_data.peak;
    sram[s6.class].time := s6_time;
    sram[s6.class].count := s6_data.count;
  end;

  -- results of distances 3 to 5
  for i := 3 to 2 by -1 do
    if history[i - 1].valid then
      history[i] := history[i - 1];
    else
      history[i].valid := false;
      undefine history[i].class;
      undefine history[i].words;
    end;
  end;
  if s6.valid then
    entry.valid := true;
    entry.class := s6.class;
    entry.words := sram[s6.class];
    history[1] := entry;
  else
    history[1].valid := false;
    undefine history[1].class;
    undefine history[1].words;
  end;

  -- age counts changes of the top time bit and restarts at a write
  for c: class_t do
    if top_bit(later) != top_bit(now) & age[c] < 2 then
      age[c] := age[c] + 1;
    end;
  end;
  if s6.valid then
    if top_bit(later) != top_bit(s6_time) then
      age[s6.class] := 1;
    else
      age[s6.class] := 0;
    end;
  end;

  for c: class_t do
    if reference[c].idle < IDLE_LIMIT then
      reference[c].idle := reference[c].idle + 1;
    end;
  end;

  -- shift
  if s5.valid then
    s6_time := s5_time;
    s6_data := next_s6_data;
  else
    undefine s6_time;
    undefine s6_data;
  end;
  s6 := s5;
  expected := next_expected;
  if s4.valid then
    s5_time := s4_time;
    s5_data := next_s5_data;
  else
    undefine s5_time;
    undefine s5_data;
  end;
  s5 := s4;
  if s3.valid then
    s4_time := s3_time;
    s4_data := s3_data;
  else
    undefine s4_time;
    undefine s4_data;
  end;
  s4 := s3;
  if s2.valid then
    s3_time := later;
    s3_data := next_s3_data;
  else
    undefine s3_time;
    undefine s3_data;
  end;
  s3 := s2;
  if s1.valid then
    s2_read := next_s2_read;
  else
    undefine s2_read;
  end;
  s2 := s1;
  s1 := input;
  aggregate := ta;
  for i := 6 to 2 by -1 do
    if line[i - 1].slot.valid then
      line[i] := line[i - 1];
    else
      clear_line(line[i]);
    end;
  end;
  clear_line(line[1]);
  line[1].slot := input;
  now := later;

  clear_dead_fields();
end;

startstate "after configuration"
  now := 0;
  clear_slot(s1);
  clear_slot(s2);
  clear_slot(s3);
  clear_slot(s4);
  clear_slot(s5);
  clear_slot(s6);
  undefine s2_read;
  undefine s3_time;
  undefine s3_data;
  undefine s4_time;
  undefine s4_data;
  undefine s5_time;
  undefine s5_data;
  undefine s6_time;
  undefine s6_data;
  undefine expected;
  for i: 1 .. 3 do
    history[i].valid := false;
    undefine history[i].class;
    undefine history[i].words;
  end;
  for i: 1 .. 6 do
    clear_line(line[i]);
  end;
  aggregate := AGGREGATE_BURST;
  reference_aggregate := AGGREGATE_BURST;
  for c: class_t do
    sram[c].config.committed := 2;
    sram[c].config.peak := 2;
    sram[c].committed := 2;
    sram[c].peak := 2;
    sram[c].time := 0;
    sram[c].count := 0;
    age[c] := 2;
    reference[c].config := sram[c].config;
    reference[c].committed := 2;
    reference[c].peak := 2;
    reference[c].count := 0;
    reference[c].idle := IDLE_LIMIT;
  end;
  writes_left := WRITES;
  clear_dead_fields();
end;

function bubble_in_flight(): boolean;
begin
  for i: 1 .. 5 do
    if !line[i].slot.valid then return true; end;
  end;
  return false;
end;

function error_in_flight(): boolean;
begin
  for i: 2 .. 5 do
    if line[i].slot.valid then
      if line[i].config_error != 0 | line[i].state_error != 0 then return true; end;
    end;
  end;
  return false;
end;

-- at most one bubble and one memory error in flight at a time, and one
-- configuration write in a run; the other class's slots fill the gaps
function input_allowed(op: op_t): boolean;
begin
  if op = WRITE_C then return writes_left > 0; end;
  if op = BUBBLE then return !bubble_in_flight(); end;
  return true;
end;

function error_allowed(): boolean;
begin
  if !s1.valid then return false; end;
  return !in_flight(s1.class, 2, 6) & !error_in_flight();
end;

procedure make_slot(c: class_t; op: op_t; var s: slot_t);
begin
  if op = BUBBLE then
    clear_slot(s);
  else
    s.valid := true;
    s.op := op;
    s.class := c;
  end;
end;

ruleset c: class_t; op: op_t do
  rule "cycle"
    input_allowed(op)
  ==>
  var s: slot_t;
  begin
    make_slot(c, op, s);
    if op = WRITE_C then writes_left := writes_left - 1; end;
    clock(s, 0);
  end;
end;

ruleset c: class_t; op: op_t; fault: 1 .. 4 do
  rule "cycle with a memory error"
    input_allowed(op) & error_allowed()
  ==>
  var s: slot_t;
  begin
    make_slot(c, op, s);
    if op = WRITE_C then writes_left := writes_left - 1; end;
    clock(s, fault);
  end;
end;

function stored_matches(c: class_t): boolean;
begin
  if in_flight(c, 1, 6) then
    return true;
  end;
  if sram[c].config != reference[c].config
     | sram[c].count != reference[c].count then
    return false;
  end;
  if isundefined(sram[c].committed) | isundefined(reference[c].committed) then
    return true;
  end;
  return sram[c].committed = reference[c].committed
         & sram[c].peak = reference[c].peak
         & elapsed(now, sram[c].time) = (reference[c].idle + 2) % TIME_STATES;
end;

invariant "stored words equal the reference"
  forall c: class_t do stored_matches(c) end;
