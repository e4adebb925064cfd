const
  DISPATCHERS: 3;
  BANKS: 2;
  DEPTH: 2;
  LATENCY: 2;
  CREDIT_DELAY: 1;
  WORDS: 3;

  -- an action is a pop bit and an issue choice (none or a bank)
  ACTIONS: 2 * (BANKS + 1);

  -- one action digit for each of the three dispatchers
  CHOICES: ACTIONS * ACTIONS * ACTIONS;

type
  dispatcher_t: 0 .. DISPATCHERS - 1;
  bank_t: 0 .. BANKS - 1;
  tag_t: 0 .. WORDS - 1;
  count_t: 0 .. WORDS;
  credit_t: 0 .. DEPTH;
  slot_t: 0 .. DEPTH - 1;
  stage_t: 1 .. LATENCY;
  return_stage_t: 1 .. CREDIT_DELAY;
  waited_t: 0 .. DISPATCHERS - 1;
  action_t: 0 .. ACTIONS - 1;
  choice_t: 0 .. CHOICES - 1;

  word_t: record
    valid: boolean;
    owner: dispatcher_t;
    tag: tag_t;
  end;

  request_t: record
    valid: boolean;
    bank: bank_t;
    tag: tag_t;
    waited: waited_t;
  end;

  select_t: record
    valid: boolean;
    bank: bank_t;
  end;

  fifo_t: record
    count: credit_t;
    entry: array [slot_t] of word_t;
  end;

var
  issued: array [dispatcher_t] of count_t;
  popped: array [dispatcher_t] of count_t;
  request: array [dispatcher_t] of request_t;
  credits: array [dispatcher_t] of credit_t;
  credit_return: array [dispatcher_t] of array [return_stage_t] of boolean;
  last_grant: array [bank_t] of dispatcher_t;
  bank_read: array [bank_t] of array [stage_t] of word_t;
  return_select: array [dispatcher_t] of array [stage_t] of select_t;
  fifo: array [dispatcher_t] of fifo_t;

function action_of(choice: choice_t; d: dispatcher_t): action_t;
var
  rest: choice_t;
begin
  rest := choice;
  for i: dispatcher_t do
    if i < d then
      rest := rest / ACTIONS;
    endif;
  endfor;
  return rest % ACTIONS;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.owner;
  undefine w.tag;
end;

procedure clear_select(var s: select_t);
begin
  s.valid := false;
  undefine s.bank;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.tag;
  undefine r.waited;
end;

function in_flight(d: dispatcher_t): 0 .. LATENCY;
var
  n: 0 .. LATENCY;
begin
  n := 0;
  for s: stage_t do
    if return_select[d][s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function credits_returning(d: dispatcher_t): 0 .. CREDIT_DELAY;
var
  n: 0 .. CREDIT_DELAY;
begin
  n := 0;
  for s: return_stage_t do
    if credit_return[d][s] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function wins(d: dispatcher_t): boolean;
var
  candidate: dispatcher_t;
  b: bank_t;
begin
  if !request[d].valid then
    return false;
  endif;
  b := request[d].bank;
  for step: dispatcher_t do
    candidate := (last_grant[b] + 1 + step) % DISPATCHERS;
    if request[candidate].valid then
      if request[candidate].bank = b then
        return candidate = d;
      endif;
    endif;
  endfor;
  return false;
end;

-- skip choices that only repeat another one, such as a pop from an empty
-- FIFO or an issue without a credit
function useful(choice: choice_t): boolean;
var
  action: action_t;
begin
  for d: dispatcher_t do
    action := action_of(choice, d);
    if action % 2 = 1 & fifo[d].count = 0 then
      return false;
    endif;
    if action / 2 > 0 then
      if credits[d] = 0 | issued[d] = WORDS | (request[d].valid & !wins(d)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  for d: dispatcher_t do
    issued[d] := 0;
    popped[d] := 0;
    clear_request(request[d]);
    credits[d] := DEPTH;
    for s: return_stage_t do
      credit_return[d][s] := false;
    endfor;
    for s: stage_t do
      clear_select(return_select[d][s]);
    endfor;
    fifo[d].count := 0;
    for i: slot_t do
      clear_word(fifo[d].entry[i]);
    endfor;
  endfor;
  for b: bank_t do
    last_grant[b] := DISPATCHERS - 1;
    for s: stage_t do
      clear_word(bank_read[b][s]);
    endfor;
  endfor;
end;

ruleset choice: choice_t do
rule "cycle"
  useful(choice)
==>
var
  action: action_t;
  takers: 0 .. DISPATCHERS;
  arriving: array [dispatcher_t] of word_t;
  credit_pulse: array [dispatcher_t] of boolean;
  credit_back: array [dispatcher_t] of boolean;
  granted: array [dispatcher_t] of boolean;
  winner: array [bank_t] of word_t;
  candidate: dispatcher_t;
  issue_now: boolean;
  tail: slot_t;
begin
  -- read data back to the requesters
  for b: bank_t do
    takers := 0;
    for d: dispatcher_t do
      if return_select[d][LATENCY].valid then
        if return_select[d][LATENCY].bank = b then
          takers := takers + 1;
        endif;
      endif;
    endfor;
    if bank_read[b][LATENCY].valid then
      if takers = 0 then
        error "bank read data taken by no requester";
      endif;
      if takers > 1 then
        error "bank read data taken by two requesters";
      endif;
    else
      if takers > 0 then
        error "requester selects a bank with no read data";
      endif;
    endif;
  endfor;

  for d: dispatcher_t do
    clear_word(arriving[d]);
    if return_select[d][LATENCY].valid then
      arriving[d] := bank_read[return_select[d][LATENCY].bank][LATENCY];
      if arriving[d].owner != d then
        error "word delivered to a requester that did not ask for it";
      endif;
      if arriving[d].tag != popped[d] + fifo[d].count then
        error "word arrives out of issue order";
      endif;
      if fifo[d].count = DEPTH then
        error "word written into a full gather FIFO";
      endif;
    endif;
  endfor;

  -- edge former pops, then the FIFO write
  for d: dispatcher_t do
    action := action_of(choice, d);
    credit_pulse[d] := false;
    if action % 2 = 1 & fifo[d].count > 0 then
      if fifo[d].entry[0].owner != d | fifo[d].entry[0].tag != popped[d] then
        error "edge former pops a word it did not expect";
      endif;
      for i: slot_t do
        if i < DEPTH - 1 then
          fifo[d].entry[i] := fifo[d].entry[i + 1];
        endif;
      endfor;
      clear_word(fifo[d].entry[DEPTH - 1]);
      fifo[d].count := fifo[d].count - 1;
      popped[d] := popped[d] + 1;
      credit_pulse[d] := true;
    endif;
    if arriving[d].valid then
      tail := fifo[d].count;
      fifo[d].entry[tail] := arriving[d];
      fifo[d].count := fifo[d].count + 1;
    endif;
  endfor;

  -- credit return path
  for d: dispatcher_t do
    credit_back[d] := credit_return[d][CREDIT_DELAY];
    for s: return_stage_t do
      if s < CREDIT_DELAY then
        credit_return[d][CREDIT_DELAY - s + 1] := credit_return[d][CREDIT_DELAY - s];
      endif;
    endfor;
    credit_return[d][1] := credit_pulse[d];
  endfor;

  -- round robin per bank, starting after the last requester granted
  for d: dispatcher_t do
    granted[d] := false;
  endfor;
  for b: bank_t do
    clear_word(winner[b]);
    for step: dispatcher_t do
      candidate := (last_grant[b] + 1 + step) % DISPATCHERS;
      if !winner[b].valid & request[candidate].valid then
        if request[candidate].bank = b then
          winner[b].valid := true;
          winner[b].owner := candidate;
          winner[b].tag := request[candidate].tag;
          granted[candidate] := true;
        endif;
      endif;
    endfor;
    if winner[b].valid then
      last_grant[b] := winner[b].owner;
    endif;
  endfor;

  -- fixed latency from grant to the requester's FIFO
  for b: bank_t do
    for s: stage_t do
      if s < LATENCY then
        bank_read[b][LATENCY - s + 1] := bank_read[b][LATENCY - s];
      endif;
    endfor;
    bank_read[b][1] := winner[b];
  endfor;
  for d: dispatcher_t do
    for s: stage_t do
      if s < LATENCY then
        return_select[d][LATENCY - s + 1] := return_select[d][LATENCY - s];
      endif;
    endfor;
    clear_select(return_select[d][1]);
    if granted[d] then
      return_select[d][1].valid := true;
      return_select[d][1].bank := request[d].bank;
    endif;
  endfor;

  -- request held until granted, next one issued with a credit
  for d: dispatcher_t do
    action := action_of(choice, d);
    if granted[d] then
      clear_request(request[d]);
    elsif request[d].valid then
      if request[d].waited = DISPATCHERS - 1 then
        error "request loses arbitration more often than the other requesters";
      endif;
      request[d].waited := request[d].waited + 1;
    endif;
    issue_now := !request[d].valid & action / 2 > 0 & credits[d] > 0 & issued[d] < WORDS;
    if issue_now then
      request[d].valid := true;
      request[d].bank := action / 2 - 1;
      request[d].tag := issued[d];
      request[d].waited := 0;
      issued[d] := issued[d] + 1;
      credits[d] := credits[d] - 1;
    endif;
    if credit_back[d] then
      if credits[d] = DEPTH then
        error "credit returned above the maximum";
      endif;
      credits[d] := credits[d] + 1;
    endif;
  endfor;
end;
end;

rule "next point"
  forall d: dispatcher_t do popped[d] = WORDS endforall
==>
begin
  for d: dispatcher_t do
    issued[d] := 0;
    popped[d] := 0;
  endfor;
end;

invariant "credits, requests, words in flight, FIFO entries and returning credits add up to the depth"
  forall d: dispatcher_t do
    credits[d] + (request[d].valid ? 1 : 0) + in_flight(d) + fifo[d].count + credits_returning(d) = DEPTH
  endforall;

