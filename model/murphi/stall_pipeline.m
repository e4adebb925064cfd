const
  CLUSTERS: 2;
  CHANNELS: 2;
  WORDS: 4;
  DEPTH: 2;
  MIN_LATENCY: 1;
  MAX_LATENCY: 6;
  CREDIT_DELAY: 2;
  STALL_LIMIT: MAX_LATENCY + CREDIT_DELAY;

  -- a start bit and one arrival bit for each of the two clusters
  CHOICES: 2 * 2 * 2;

type
  cluster_t: 0 .. CLUSTERS - 1;
  channel_t: 0 .. CHANNELS - 1;
  word_index_t: 0 .. WORDS - 1;
  count_t: 0 .. WORDS;
  occupancy_t: 0 .. DEPTH;
  available_t: 0 .. DEPTH + 1;
  slot_t: 0 .. DEPTH - 1;
  age_t: 0 .. MAX_LATENCY - 1;
  return_stage_t: 1 .. CREDIT_DELAY;
  stall_count_t: 0 .. STALL_LIMIT;
  choice_t: 0 .. CHOICES - 1;

  position_t: record
    valid: boolean;
    word: word_index_t;
    channel: channel_t;
  end;

  fifo_t: record
    count: occupancy_t;
    entry: array [slot_t] of word_index_t;
  end;

  flight_t: record
    count: occupancy_t;
    age: array [slot_t] of age_t;
  end;

var
  -- lockstep registers
  sequencer: position_t;
  weight_read: position_t;
  weight_spine: position_t;
  schedule: array [cluster_t] of position_t;
  former: array [cluster_t] of position_t;

  -- registers that never stall
  st_req: array [cluster_t] of boolean;
  fifo: array [cluster_t] of fifo_t;
  flight: array [cluster_t] of flight_t;
  issued: array [cluster_t] of count_t;
  consumed: array [cluster_t] of count_t;
  credits: array [cluster_t] of occupancy_t;
  credit_return: array [cluster_t] of array [return_stage_t] of boolean;
  stalled_for: stall_count_t;

procedure set_idle(var p: position_t);
begin
  p.valid := false;
  undefine p.word;
  undefine p.channel;
end;

function advance(p: position_t): position_t;
var
  next: position_t;
begin
  next := p;
  if p.channel < CHANNELS - 1 then
    next.channel := p.channel + 1;
  elsif p.word < WORDS - 1 then
    next.channel := 0;
    next.word := p.word + 1;
  else
    set_idle(next);
  endif;
  return next;
end;

function word_done(p: position_t): boolean;
begin
  if !p.valid then
    return false;
  endif;
  return p.channel = CHANNELS - 1;
end;

function choice_bit(choice: choice_t; bit: 0 .. CLUSTERS): boolean;
var
  rest: choice_t;
begin
  rest := choice;
  for i: 0 .. CLUSTERS do
    if i < bit then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

function start_allowed(): boolean;
begin
  if sequencer.valid | weight_read.valid | weight_spine.valid then
    return false;
  endif;
  for c: cluster_t do
    if schedule[c].valid | former[c].valid | issued[c] != consumed[c] then
      return false;
    endif;
  endfor;
  return true;
end;

function arrival_allowed(c: cluster_t): boolean;
begin
  return flight[c].count > 0 & flight[c].age[0] + 1 >= MIN_LATENCY;
end;

function arrival_forced(c: cluster_t): boolean;
begin
  return flight[c].count > 0 & flight[c].age[0] = MAX_LATENCY - 1;
end;

-- skip choices that only repeat another one
function useful(choice: choice_t): boolean;
begin
  if choice_bit(choice, CLUSTERS) & !start_allowed() then
    return false;
  endif;
  for c: cluster_t do
    if choice_bit(choice, c) & !arrival_allowed(c) then
      return false;
    endif;
    if !choice_bit(choice, c) & arrival_forced(c) then
      return false;
    endif;
  endfor;
  return true;
end;

function credits_returning(c: cluster_t): 0 .. CREDIT_DELAY;
var
  n: 0 .. CREDIT_DELAY;
begin
  n := 0;
  for s: return_stage_t do
    if credit_return[c][s] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

startstate "reset"
begin
  set_idle(sequencer);
  set_idle(weight_read);
  set_idle(weight_spine);
  for c: cluster_t do
    set_idle(schedule[c]);
    set_idle(former[c]);
    st_req[c] := false;
    fifo[c].count := 0;
    undefine fifo[c].entry;
    flight[c].count := 0;
    undefine flight[c].age;
    issued[c] := WORDS;
    consumed[c] := WORDS;
    credits[c] := DEPTH;
    for s: return_stage_t do
      credit_return[c][s] := false;
    endfor;
  endfor;
  stalled_for := 0;
end;

ruleset choice: choice_t do
rule "cycle"
  useful(choice)
==>
var
  stall: boolean;
  arrive: boolean;
  arriving: word_index_t;
  available: available_t;
  done: boolean;
  hold_absent: boolean;
  advance_absent: boolean;
  credit_pulse: boolean;
  credit_back: boolean;
begin
  -- st_stall is the OR of every st_req in the same cycle
  stall := false;
  for c: cluster_t do
    if st_req[c] then
      stall := true;
    endif;
  endfor;

  -- the former stage reads its word in place at the FIFO head
  for c: cluster_t do
    if st_req[c] & !former[c].valid then
      error "st_req high with no word in use";
    endif;
    if st_req[c] & fifo[c].count > 0 then
      error "st_req high while the FIFO holds the word";
    endif;
    if former[c].valid then
      if fifo[c].count = 0 then
        if !stall then
          error "edge former advances without its gather word";
        endif;
      elsif fifo[c].entry[0] != former[c].word then
        error "edge former reads another word than its position names";
      endif;
    endif;
  endfor;

  if stall then
    if stalled_for = STALL_LIMIT then
      error "stall longer than the latency bound";
    endif;
    stalled_for := stalled_for + 1;
  else
    stalled_for := 0;
  endif;

  for c: cluster_t do
    -- word arrival, never stalled
    arrive := choice_bit(choice, c);
    if arrive then
      arriving := issued[c] - flight[c].count;
      for i: slot_t do
        if i + 1 < flight[c].count then
          flight[c].age[i] := flight[c].age[i + 1];
        endif;
      endfor;
      undefine flight[c].age[flight[c].count - 1];
      flight[c].count := flight[c].count - 1;
    endif;
    for i: slot_t do
      if i < flight[c].count then
        flight[c].age[i] := flight[c].age[i] + 1;
      endif;
    endfor;

    -- st_req from the cluster's own view of this edge
    available := fifo[c].count + (arrive ? 1 : 0);
    done := word_done(former[c]);
    hold_absent := former[c].valid & available = 0;
    advance_absent := schedule[c].valid & (available = 0 | available = 1 & done);
    st_req[c] := stall ? hold_absent : advance_absent;

    -- a word is freed at the edge that leaves its last channel
    credit_pulse := false;
    if !stall & done then
      if fifo[c].entry[0] != consumed[c] then
        error "edge former frees a word out of order";
      endif;
      for i: slot_t do
        if i + 1 < fifo[c].count then
          fifo[c].entry[i] := fifo[c].entry[i + 1];
        endif;
      endfor;
      undefine fifo[c].entry[fifo[c].count - 1];
      fifo[c].count := fifo[c].count - 1;
      consumed[c] := consumed[c] + 1;
      credit_pulse := true;
    endif;
    if arrive then
      if fifo[c].count = DEPTH then
        error "word written into a full gather FIFO";
      endif;
      fifo[c].entry[fifo[c].count] := arriving;
      fifo[c].count := fifo[c].count + 1;
    endif;

    -- dispatcher issues whenever it holds a credit
    credit_back := credit_return[c][CREDIT_DELAY];
    for s: return_stage_t do
      if s < CREDIT_DELAY then
        credit_return[c][CREDIT_DELAY - s + 1] := credit_return[c][CREDIT_DELAY - s];
      endif;
    endfor;
    credit_return[c][1] := credit_pulse;
    if credits[c] > 0 & issued[c] < WORDS then
      flight[c].age[flight[c].count] := 0;
      flight[c].count := flight[c].count + 1;
      issued[c] := issued[c] + 1;
      credits[c] := credits[c] - 1;
    endif;
    if credit_back then
      if credits[c] = DEPTH then
        error "credit returned above the maximum";
      endif;
      credits[c] := credits[c] + 1;
    endif;
  endfor;

  -- lockstep pipeline, held at a stalled edge
  if !stall then
    for c: cluster_t do
      former[c] := schedule[c];
      schedule[c] := weight_spine;
    endfor;
    weight_spine := weight_read;
    weight_read := sequencer;
    if sequencer.valid then
      sequencer := advance(sequencer);
    elsif choice_bit(choice, CLUSTERS) then
      sequencer.valid := true;
      sequencer.word := 0;
      sequencer.channel := 0;
      for c: cluster_t do
        issued[c] := 0;
        consumed[c] := 0;
      endfor;
    endif;
  endif;
end;
end;

invariant "clusters stay in lockstep"
  forall c: cluster_t do
    schedule[c] = schedule[0] & former[c] = former[0]
  endforall;

invariant "credits, words in flight, FIFO entries and returning credits add up to the depth"
  forall c: cluster_t do
    credits[c] + flight[c].count + fifo[c].count + credits_returning(c) = DEPTH
  endforall;
