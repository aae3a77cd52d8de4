-- IOWC fill, writeback and snoop messages

const
  CACHES: 2;
  PORTS: 2;
  LINES: 2;
  STEPS: 3;
  CHAIN_DEPTH: 4;
  RX_DEPTH: 2;
  LINK_DEPTH: 4;
  REQ_CREDITS: 1;
  SCENARIOS: 4;

type
  cache_t: 0..CACHES-1;
  port_t: 0..PORTS-1;
  line_t: 0..LINES-1;
  step_t: 0..STEPS-1;
  count_t: 0..STEPS;
  value_t: 0..4;
  scenario_t: 0..SCENARIOS-1;

  line_state_t: enum { I, S, E, M };
  op_t: enum { NOP, RD, WR };
  miss_t: enum { NO_MISS, MISS_S, MISS_E };
  hold_t: enum { FREE, HELD, WITHDRAW_SNOOP, WITHDRAW_EVICT };
  rx_kind_t: enum { FILL_S, FILL_E, SNP_SHARED, SNP_INV };
  tx_kind_t: enum { REQ_S, REQ_E, WB, RSP };
  dir_t: enum { DIR_I, DIR_S, DIR_E };
  want_t: enum { NO_WANT, WANT_S, WANT_E };

  -- One request of a port's script. A dependent step waits for the completion of the step before it.
  script_step_t: record
    op: op_t;
    line: line_t;
    value: value_t;
    dependent: boolean;
  end;

  request_state_t: record
    owned: boolean;
    done: boolean;
    read_value: value_t;
  end;

  request_ref_t: record
    port: port_t;
    step: step_t;
  end;

  rx_message_t: record
    kind: rx_kind_t;
    data: value_t;
  end;

  tx_message_t: record
    kind: tx_kind_t;
    line: line_t;
    dirty: boolean;
    data: value_t;
  end;

  -- One bank holds one line, so the bank index is the line index.
  bank_t: record
    state: line_state_t;
    data: value_t;
    miss: miss_t;
    evicting: boolean;
    evict_data: value_t;
    chain_count: 0..CHAIN_DEPTH;
    chain: array [0..CHAIN_DEPTH-1] of request_ref_t;
    hold: hold_t;
    rx_count: 0..RX_DEPTH;
    rx: array [0..RX_DEPTH-1] of rx_message_t;
  end;

  cache_node_t: record
    script: array [port_t] of array [step_t] of script_step_t;
    next: array [port_t] of count_t;
    request: array [port_t] of array [step_t] of request_state_t;
    bank: array [line_t] of bank_t;
    req_credits: 0..REQ_CREDITS;
    link_count: 0..LINK_DEPTH;
    link: array [0..LINK_DEPTH-1] of tx_message_t;
  end;

  home_line_t: record
    memory: value_t;
    dir: array [cache_t] of dir_t;
    want: array [cache_t] of want_t;
    busy: boolean;
    requester: cache_t;
    request_kind: want_t;
    pending: array [cache_t] of boolean;
  end;

var
  scenario: scenario_t;
  cache: array [cache_t] of cache_node_t;
  home: array [line_t] of home_line_t;
  -- Value of the last write performed on each line
  written: array [line_t] of value_t;

-- Owned-through pointer of a port, as the top computes it
function owned_through(c: cache_t; p: port_t): count_t;
begin
  for k: step_t do
    if k < cache[c].next[p]
       & cache[c].script[p][k].op = WR
       & !cache[c].request[p][k].owned
       & !cache[c].request[p][k].done then
      return k;
    end;
  end;
  return cache[c].next[p];
end;

function reached(c: cache_t; p: port_t; k: step_t): boolean;
begin
  return owned_through(c, p) >= k;
end;

function passed(c: cache_t; p: port_t; k: step_t): boolean;
begin
  return owned_through(c, p) > k;
end;

function valid_state(st: line_state_t): boolean;
begin
  return st = S | st = E | st = M;
end;

-- Check that every older posted write of the port is performed or owned
procedure check_older(c: cache_t; p: port_t; k: step_t);
begin
  for j: step_t do
    if j < k & cache[c].script[p][j].op = WR then
      assert cache[c].request[p][j].done | cache[c].request[p][j].owned
        "request performed ahead of an older posted write that does not own its line";
    end;
  end;
end;

procedure pop_chain(c: cache_t; x: line_t);
begin
  for i := 0 to CHAIN_DEPTH-2 do
    if i + 1 < cache[c].bank[x].chain_count then
      cache[c].bank[x].chain[i] := cache[c].bank[x].chain[i+1];
    end;
  end;
  cache[c].bank[x].chain_count := cache[c].bank[x].chain_count - 1;
  undefine cache[c].bank[x].chain[cache[c].bank[x].chain_count];
end;

procedure pop_rx(c: cache_t; x: line_t);
begin
  for i := 0 to RX_DEPTH-2 do
    if i + 1 < cache[c].bank[x].rx_count then
      cache[c].bank[x].rx[i] := cache[c].bank[x].rx[i+1];
    end;
  end;
  cache[c].bank[x].rx_count := cache[c].bank[x].rx_count - 1;
  undefine cache[c].bank[x].rx[cache[c].bank[x].rx_count];
end;

procedure push_rx(c: cache_t; x: line_t; kind: rx_kind_t; data: value_t; has_data: boolean);
var n: 0..RX_DEPTH;
begin
  n := cache[c].bank[x].rx_count;
  assert n < RX_DEPTH "fabric header queue of a bank overflows";
  cache[c].bank[x].rx[n].kind := kind;
  if has_data then
    cache[c].bank[x].rx[n].data := data;
  end;
  cache[c].bank[x].rx_count := n + 1;
end;

procedure send(c: cache_t; kind: tx_kind_t; x: line_t; dirty: boolean; data: value_t);
var n: 0..LINK_DEPTH;
begin
  n := cache[c].link_count;
  cache[c].link[n].kind := kind;
  cache[c].link[n].line := x;
  cache[c].link[n].dirty := dirty;
  if dirty then
    cache[c].link[n].data := data;
  end;
  cache[c].link_count := n + 1;
end;

procedure merge(c: cache_t; x: line_t; p: port_t; k: step_t);
begin
  check_older(c, p, k);
  cache[c].bank[x].data := cache[c].script[p][k].value;
  cache[c].bank[x].state := M;
  cache[c].request[p][k].done := true;
  cache[c].request[p][k].owned := false;
  written[x] := cache[c].script[p][k].value;
  cache[c].bank[x].hold := FREE;
  pop_chain(c, x);
end;

-- Answer the snoop at the head of the bank's receive queue from the line's state
procedure answer_snoop(c: cache_t; x: line_t);
var kind: rx_kind_t;
begin
  kind := cache[c].bank[x].rx[0].kind;
  if cache[c].bank[x].evicting then
    send(c, RSP, x, true, cache[c].bank[x].evict_data);
    cache[c].bank[x].evicting := false;
    undefine cache[c].bank[x].evict_data;
  elsif cache[c].bank[x].state = M then
    send(c, RSP, x, true, cache[c].bank[x].data);
  else
    send(c, RSP, x, false, 0);
  end;
  if kind = SNP_INV | cache[c].bank[x].state = I then
    cache[c].bank[x].state := I;
    undefine cache[c].bank[x].data;
  else
    cache[c].bank[x].state := S;
  end;
  pop_rx(c, x);
end;

procedure evict(c: cache_t; x: line_t);
begin
  if cache[c].bank[x].state = M then
    cache[c].bank[x].evicting := true;
    cache[c].bank[x].evict_data := cache[c].bank[x].data;
  end;
  cache[c].bank[x].state := I;
  undefine cache[c].bank[x].data;
end;

procedure set_script(c: cache_t; p: port_t; k: step_t; op: op_t; x: line_t; v: value_t; dependent: boolean);
begin
  cache[c].script[p][k].op := op;
  cache[c].script[p][k].line := x;
  cache[c].script[p][k].value := v;
  cache[c].script[p][k].dependent := dependent;
end;

ruleset sc: scenario_t do
  startstate "start"
    undefine cache;
    undefine home;
    scenario := sc;
    for c: cache_t do
      for p: port_t do
        for k: step_t do
          set_script(c, p, k, NOP, 0, 0, false);
          cache[c].request[p][k].owned := false;
          cache[c].request[p][k].done := false;
        end;
        cache[c].next[p] := 0;
      end;
      for x: line_t do
        cache[c].bank[x].state := I;
        cache[c].bank[x].miss := NO_MISS;
        cache[c].bank[x].evicting := false;
        cache[c].bank[x].chain_count := 0;
        cache[c].bank[x].hold := FREE;
        cache[c].bank[x].rx_count := 0;
      end;
      cache[c].req_credits := REQ_CREDITS;
      cache[c].link_count := 0;
    end;
    for x: line_t do
      home[x].memory := 0;
      written[x] := 0;
      home[x].busy := false;
      for c: cache_t do
        home[x].dir[c] := DIR_I;
        home[x].want[c] := NO_WANT;
        home[x].pending[c] := false;
      end;
    end;

    -- Line 0 holds data and line 1 a flag, in different banks
    if sc = 0 then
      -- Producer and consumer (data then flag)
      set_script(0, 0, 0, WR, 0, 1, false);
      set_script(0, 0, 1, WR, 1, 1, false);
      set_script(1, 0, 0, RD, 1, 0, false);
      set_script(1, 0, 1, RD, 0, 0, true);
    elsif sc = 1 then
      -- Two caches posting to both lines in opposite orders
      set_script(0, 0, 0, WR, 0, 1, false);
      set_script(0, 0, 1, WR, 1, 1, false);
      set_script(0, 0, 2, WR, 0, 2, false);
      set_script(1, 0, 0, WR, 1, 2, false);
      set_script(1, 0, 1, WR, 0, 3, false);
      set_script(1, 1, 0, RD, 0, 0, false);
      set_script(1, 1, 1, RD, 1, 0, true);
    elsif sc = 3 then
      -- Both ports of one cache post to both lines in opposite orders
      set_script(0, 0, 0, WR, 0, 1, false);
      set_script(0, 0, 1, WR, 1, 1, false);
      set_script(0, 1, 0, WR, 1, 2, false);
      set_script(0, 1, 1, WR, 0, 2, false);
    else
      -- Same-line chaining from both ports, a read behind a posted write
      set_script(0, 0, 0, WR, 0, 1, false);
      set_script(0, 0, 1, RD, 1, 0, false);
      set_script(0, 1, 0, WR, 0, 2, false);
      set_script(0, 1, 1, WR, 1, 3, false);
      set_script(1, 0, 0, RD, 1, 0, false);
      set_script(1, 0, 1, RD, 0, 0, true);
    end;
  end;
end;

-- Dispatch a port's next request to its bank in arrival order
ruleset c: cache_t; p: port_t do
  rule "dispatch"
    cache[c].next[p] < STEPS
    & cache[c].script[p][cache[c].next[p]].op != NOP
    & cache[c].bank[cache[c].script[p][cache[c].next[p]].line].chain_count < CHAIN_DEPTH
    & (!cache[c].script[p][cache[c].next[p]].dependent
       | cache[c].request[p][cache[c].next[p] - 1].done)
  ==>
  var k: step_t;
  var x: line_t;
  var n: 0..CHAIN_DEPTH;
  begin
    k := cache[c].next[p];
    x := cache[c].script[p][k].line;
    n := cache[c].bank[x].chain_count;
    cache[c].bank[x].chain[n].port := p;
    cache[c].bank[x].chain[n].step := k;
    cache[c].bank[x].chain_count := n + 1;
    cache[c].next[p] := k + 1;
  end;
end;

-- Bank work on the request at the head of a line's chain
ruleset c: cache_t; x: line_t do
  rule "head request"
    cache[c].bank[x].chain_count > 0
    & cache[c].bank[x].hold = FREE
  ==>
  var p: port_t;
  var k: step_t;
  var op: op_t;
  var st: line_state_t;
  begin
    p := cache[c].bank[x].chain[0].port;
    k := cache[c].bank[x].chain[0].step;
    op := cache[c].script[p][k].op;
    st := cache[c].bank[x].state;
    if op = RD & valid_state(st) & reached(c, p, k) then
      check_older(c, p, k);
      cache[c].request[p][k].read_value := cache[c].bank[x].data;
      cache[c].request[p][k].done := true;
      pop_chain(c, x);
    elsif op = WR & (st = E | st = M) then
      if reached(c, p, k) then
        merge(c, x, p, k);
      else
        cache[c].request[p][k].owned := true;
        cache[c].bank[x].hold := HELD;
      end;
    elsif !valid_state(st) | (op = WR & st = S) then
      -- Ask the fabric once per miss, after any writeback of the line has left
      if cache[c].bank[x].miss = NO_MISS & !cache[c].bank[x].evicting
         & cache[c].req_credits > 0 & cache[c].link_count < LINK_DEPTH then
        if op = WR then
          send(c, REQ_E, x, false, 0);
          cache[c].bank[x].miss := MISS_E;
        else
          send(c, REQ_S, x, false, 0);
          cache[c].bank[x].miss := MISS_S;
        end;
        cache[c].req_credits := cache[c].req_credits - 1;
      end;
    end;
  end;

  rule "held write merges"
    cache[c].bank[x].hold = HELD
    & reached(c, cache[c].bank[x].chain[0].port, cache[c].bank[x].chain[0].step)
  ==>
  begin
    merge(c, x, cache[c].bank[x].chain[0].port, cache[c].bank[x].chain[0].step);
  end;

  rule "fill"
    cache[c].bank[x].rx_count > 0
    & (cache[c].bank[x].rx[0].kind = FILL_S | cache[c].bank[x].rx[0].kind = FILL_E)
  ==>
  begin
    assert cache[c].bank[x].miss != NO_MISS "fill without a miss entry";
    assert !(cache[c].bank[x].miss = MISS_E & cache[c].bank[x].rx[0].kind = FILL_S)
      "shared fill for an exclusive request";
    assert cache[c].bank[x].hold = FREE "fill to a held line";
    cache[c].bank[x].data := cache[c].bank[x].rx[0].data;
    if cache[c].bank[x].rx[0].kind = FILL_E then
      cache[c].bank[x].state := E;
    else
      cache[c].bank[x].state := S;
    end;
    cache[c].bank[x].miss := NO_MISS;
    pop_rx(c, x);
  end;

  rule "snoop"
    cache[c].bank[x].rx_count > 0
    & (cache[c].bank[x].rx[0].kind = SNP_SHARED | cache[c].bank[x].rx[0].kind = SNP_INV)
    & cache[c].link_count < LINK_DEPTH
    & (cache[c].bank[x].hold = FREE | cache[c].bank[x].hold = HELD)
  ==>
  begin
    if cache[c].bank[x].hold = HELD & !cache[c].bank[x].evicting then
      -- Raise a withdraw for the held write; the snoop waits for its outcome
      cache[c].bank[x].hold := WITHDRAW_SNOOP;
    else
      answer_snoop(c, x);
    end;
  end;

  -- Evict dirty lines only, because a clean victim leaves without a message
  rule "evict"
    cache[c].bank[x].state = M
    & !cache[c].bank[x].evicting
    & (cache[c].bank[x].hold = FREE | cache[c].bank[x].hold = HELD)
  ==>
  begin
    if cache[c].bank[x].hold = HELD then
      cache[c].bank[x].hold := WITHDRAW_EVICT;
    else
      evict(c, x);
    end;
  end;

  rule "writeback leaves"
    cache[c].bank[x].evicting
    & cache[c].link_count < LINK_DEPTH
  ==>
  begin
    send(c, WB, x, true, cache[c].bank[x].evict_data);
    cache[c].bank[x].evicting := false;
    undefine cache[c].bank[x].evict_data;
  end;

  -- The top settles a withdraw: a write that the pointer has passed merges first
  rule "withdraw settles"
    (cache[c].bank[x].hold = WITHDRAW_SNOOP | cache[c].bank[x].hold = WITHDRAW_EVICT)
    & cache[c].link_count < LINK_DEPTH
  ==>
  var p: port_t;
  var k: step_t;
  var cause: hold_t;
  begin
    p := cache[c].bank[x].chain[0].port;
    k := cache[c].bank[x].chain[0].step;
    cause := cache[c].bank[x].hold;
    if passed(c, p, k) then
      merge(c, x, p, k);
    else
      for j: step_t do
        if j > k then
          assert !cache[c].request[p][j].done "younger request performed before a withdrawn write";
        end;
      end;
      cache[c].request[p][k].owned := false;
      cache[c].bank[x].hold := FREE;
    end;
    if cause = WITHDRAW_SNOOP then
      answer_snoop(c, x);
    else
      evict(c, x);
    end;
  end;
end;

-- Home takes the oldest message of a cache's link
ruleset c: cache_t do
  rule "home receives"
    cache[c].link_count > 0
  ==>
  var m: tx_message_t;
  var x: line_t;
  begin
    m := cache[c].link[0];
    x := m.line;
    for i := 0 to LINK_DEPTH-2 do
      if i + 1 < cache[c].link_count then
        cache[c].link[i] := cache[c].link[i+1];
      end;
    end;
    cache[c].link_count := cache[c].link_count - 1;
    undefine cache[c].link[cache[c].link_count];
    if m.kind = WB then
      assert home[x].dir[c] = DIR_E "writeback from a cache that does not own the line";
      home[x].memory := m.data;
      home[x].dir[c] := DIR_I;
    elsif m.kind = RSP then
      assert home[x].pending[c] "snoop response that no snoop asked for";
      home[x].pending[c] := false;
      if m.dirty then
        home[x].memory := m.data;
      end;
      if home[x].request_kind = WANT_E then
        home[x].dir[c] := DIR_I;
      elsif home[x].dir[c] = DIR_E then
        home[x].dir[c] := DIR_S;
      end;
    else
      assert home[x].want[c] = NO_WANT "second request for a line before its fill";
      if m.kind = REQ_E then
        home[x].want[c] := WANT_E;
      else
        home[x].want[c] := WANT_S;
      end;
    end;
  end;
end;

ruleset x: line_t; c: cache_t do
  rule "home starts"
    !home[x].busy & home[x].want[c] != NO_WANT
  ==>
  begin
    home[x].busy := true;
    home[x].requester := c;
    home[x].request_kind := home[x].want[c];
    home[x].want[c] := NO_WANT;
    cache[c].req_credits := cache[c].req_credits + 1;
    for d: cache_t do
      if d != c then
        if home[x].request_kind = WANT_E & home[x].dir[d] != DIR_I then
          push_rx(d, x, SNP_INV, 0, false);
          home[x].pending[d] := true;
        elsif home[x].request_kind = WANT_S & home[x].dir[d] = DIR_E then
          push_rx(d, x, SNP_SHARED, 0, false);
          home[x].pending[d] := true;
        end;
      end;
    end;
  end;
end;

ruleset x: line_t do
  rule "home fills"
    home[x].busy
    & forall d: cache_t do !home[x].pending[d] end
  ==>
  var c: cache_t;
  var alone: boolean;
  begin
    c := home[x].requester;
    alone := forall d: cache_t do d = c | home[x].dir[d] = DIR_I end;
    if home[x].request_kind = WANT_E | alone then
      push_rx(c, x, FILL_E, home[x].memory, true);
      home[x].dir[c] := DIR_E;
    else
      push_rx(c, x, FILL_S, home[x].memory, true);
      home[x].dir[c] := DIR_S;
    end;
    home[x].busy := false;
    undefine home[x].requester;
    undefine home[x].request_kind;
  end;
end;

-- Single ownership
invariant "one owner per line"
  forall x: line_t do
    forall c: cache_t do
      (cache[c].bank[x].state = E | cache[c].bank[x].state = M)
      -> forall d: cache_t do d = c | cache[d].bank[x].state = I end
    end
  end;

-- Every valid copy holds the last written value
invariant "copies hold the last write"
  forall x: line_t do
    forall c: cache_t do
      valid_state(cache[c].bank[x].state) -> cache[c].bank[x].data = written[x]
    end
  end;

invariant "memory holds the last write when no dirty copy exists"
  forall x: line_t do
    ((forall c: cache_t do
        cache[c].bank[x].state != M & !cache[c].bank[x].evicting
        & forall i: 0..LINK_DEPTH-1 do
            i >= cache[c].link_count | cache[c].link[i].line != x | !cache[c].link[i].dirty
          end
      end)
     & !home[x].busy)
    -> home[x].memory = written[x]
  end;

-- A write reported owned is held in its line
invariant "owned writes hold their line"
  forall c: cache_t do
    forall p: port_t do
      forall k: step_t do
        cache[c].request[p][k].owned
        -> (cache[c].bank[cache[c].script[p][k].line].hold != FREE
            & cache[c].bank[cache[c].script[p][k].line].chain[0].port = p
            & cache[c].bank[cache[c].script[p][k].line].chain[0].step = k
            & (cache[c].bank[cache[c].script[p][k].line].state = E
               | cache[c].bank[cache[c].script[p][k].line].state = M))
      end
    end
  end;

-- Consumer that sees the flag also sees the data
invariant "flag implies data"
  (scenario = 0 & cache[1].request[0][0].done & cache[1].request[0][1].done
   & cache[1].request[0][0].read_value = 1)
  -> cache[1].request[0][1].read_value != 0;

invariant "flag implies data with two producers"
  (scenario = 1 & cache[1].request[1][0].done & cache[1].request[1][1].done
   & cache[1].request[1][0].read_value = 2)
  -> cache[1].request[1][1].read_value != 0;

invariant "flag implies data behind chained writes"
  (scenario = 2 & cache[1].request[0][0].done & cache[1].request[0][1].done
   & cache[1].request[0][0].read_value = 3)
  -> cache[1].request[0][1].read_value != 0;

-- Every request can still be completed
liveness "all requests complete"
  forall c: cache_t do
    forall p: port_t do
      forall k: step_t do
        cache[c].script[p][k].op = NOP | cache[c].request[p][k].done
      end
    end
  end;
