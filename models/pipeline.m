-- IOWC bank pipeline, cycle by cycle

const
  LINES: 3;
  WAYS: 2;
  MISS_ENTRIES: 1;
  EVICT_DEPTH: 1;
  TRACKER_ENTRIES: 3;
  REQUEST_BEATS: 2;
  FABRIC_BEATS: 2;
  OUT_CREDITS: 1;
  STEPS: 3;
  SNOOPS: 2;
  SCENARIOS: 3;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  step_t: 0..STEPS-1;
  count_t: 0..STEPS;
  scenario_t: 0..SCENARIOS-1;
  line_state_t: enum { I, S, E, M };

  -- One way of the set's tag word; the line is undefined while the way is invalid
  way_word_t: record
    line: line_t;
    state: line_state_t;
  end;
  word_t: array [way_t] of way_word_t;

  op_kind_t: enum { NONE, RD, WR, FILL_S, FILL_E, SNP_SHARED, SNP_INV, MISS };
  out_t: enum { NO_OUT, CPL, REQ_S, REQ_E, RSP, RSP_DATA };
  class_t: enum { CLASS_CPL, CLASS_FREQ, CLASS_FRSP };

  op_t: record
    kind: op_kind_t;
    line: line_t;
    id: step_t;
    saved: word_t;
    write_tag: boolean;
    base: word_t;
    new_word: word_t;
    out: out_t;
    victim: line_t;
    evicts: boolean;
    from_buffer: boolean;
  end;

  fabric_message_t: record
    kind: op_kind_t;
    line: line_t;
  end;

  miss_entry_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
  end;

  evict_state_t: enum { EV_FREE, EV_RESERVED, EV_FULL, EV_SNOOPED };
  evict_entry_t: record
    state: evict_state_t;
    line: line_t;
  end;

  tracker_state_t: enum { IN_PIPE, WAITING };
  tracker_entry_t: record
    id: step_t;
    state: tracker_state_t;
  end;

  script_step_t: record
    kind: op_kind_t;
    line: line_t;
  end;

  want_t: enum { NO_WANT, WANT_S, WANT_E };

var
  scenario: scenario_t;
  script: array [step_t] of script_step_t;
  next_request: count_t;
  done: array [step_t] of boolean;

  tag: word_t;
  b1: op_t;
  b2: op_t;
  b3: op_t;
  b4: op_t;
  b5: op_t;

  request_count: 0..REQUEST_BEATS;
  request_buffer: array [0..REQUEST_BEATS-1] of step_t;
  fabric_count: 0..FABRIC_BEATS;
  fabric_buffer: array [0..FABRIC_BEATS-1] of fabric_message_t;

  miss: array [0..MISS_ENTRIES-1] of miss_entry_t;
  evict: array [0..EVICT_DEPTH-1] of evict_entry_t;
  tracker_count: 0..TRACKER_ENTRIES;
  tracker: array [0..TRACKER_ENTRIES-1] of tracker_entry_t;

  credits: array [class_t] of 0..OUT_CREDITS;
  want: array [line_t] of want_t;
  snoops_left: 0..SNOOPS;
  -- Lines whose latest data exist only in this bank
  dirty: array [line_t] of boolean;

function way_of(w: word_t; x: line_t): 0..WAYS;
begin
  for i: way_t do
    if w[i].state != I then
      if w[i].line = x then
        return i;
      end;
    end;
  end;
  return WAYS;
end;

function state_of(w: word_t; x: line_t): line_state_t;
var i: 0..WAYS;
begin
  i := way_of(w, x);
  if i = WAYS then
    return I;
  end;
  return w[i].state;
end;

function miss_of(x: line_t): 0..MISS_ENTRIES;
begin
  for i := 0 to MISS_ENTRIES-1 do
    if miss[i].valid then
      if miss[i].line = x then
        return i;
      end;
    end;
  end;
  return MISS_ENTRIES;
end;

function free_miss(): 0..MISS_ENTRIES;
begin
  for i := 0 to MISS_ENTRIES-1 do
    if !miss[i].valid then
      return i;
    end;
  end;
  return MISS_ENTRIES;
end;

function evict_of(x: line_t): 0..EVICT_DEPTH;
begin
  for i := 0 to EVICT_DEPTH-1 do
    if evict[i].state != EV_FREE then
      if evict[i].line = x then
        return i;
      end;
    end;
  end;
  return EVICT_DEPTH;
end;

function free_evict(): 0..EVICT_DEPTH;
begin
  for i := 0 to EVICT_DEPTH-1 do
    if evict[i].state = EV_FREE then
      return i;
    end;
  end;
  return EVICT_DEPTH;
end;

function tracker_index(id: step_t): 0..TRACKER_ENTRIES;
begin
  for i := 0 to TRACKER_ENTRIES-1 do
    if i < tracker_count then
      if tracker[i].id = id then
        return i;
      end;
    end;
  end;
  return TRACKER_ENTRIES;
end;

-- An older tracker entry of the same line holds this request back
function older_on_line(id: step_t; x: line_t): boolean;
begin
  for i := 0 to TRACKER_ENTRIES-1 do
    if i < tracker_count then
      if tracker[i].id = id then
        return false;
      end;
      if script[tracker[i].id].line = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function ahead(id: step_t): boolean;
begin
  return ((b3.kind = RD | b3.kind = WR | b3.kind = MISS) & b3.id = id)
       | ((b4.kind = RD | b4.kind = WR | b4.kind = MISS) & b4.id = id)
       | ((b5.kind = RD | b5.kind = WR | b5.kind = MISS) & b5.id = id);
end;

-- An older request to the line that is not ahead in B3 to B5, such as a replay in B1, holds this one back
function older_behind_on_line(id: step_t; x: line_t): boolean;
begin
  for i := 0 to TRACKER_ENTRIES-1 do
    if i < tracker_count then
      if tracker[i].id = id then
        return false;
      end;
      if script[tracker[i].id].line = x & !ahead(tracker[i].id) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A line with an operation in B3 to B5 cannot be chosen as victim
function line_in_flight(x: line_t): boolean;
begin
  return (b3.kind != NONE & b3.line = x)
       | (b4.kind != NONE & b4.line = x)
       | (b5.kind != NONE & b5.line = x)
       | (b3.kind = MISS & b3.evicts & b3.victim = x)
       | (b4.kind = MISS & b4.evicts & b4.victim = x)
       | (b5.kind = MISS & b5.evicts & b5.victim = x);
end;

function reserved_way(i: way_t): boolean;
begin
  for k := 0 to MISS_ENTRIES-1 do
    if miss[k].valid then
      if miss[k].way = i then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Tag word bypass: the youngest tag write of B3 to B5, else the saved word
function effective_word(): word_t;
begin
  if b3.kind != NONE & b3.write_tag then
    return b3.new_word;
  elsif b4.kind != NONE & b4.write_tag then
    return b4.new_word;
  elsif b5.kind != NONE & b5.write_tag then
    return b5.new_word;
  end;
  return b2.saved;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := NONE;
end;

procedure complete(id: step_t);
var t: 0..TRACKER_ENTRIES;
begin
  t := tracker_index(id);
  assert t < TRACKER_ENTRIES "completed request without a tracker entry";
  assert !older_on_line(id, script[id].line) "request completed ahead of an older one to its line";
  for i := 0 to TRACKER_ENTRIES-2 do
    if i >= t & i + 1 < tracker_count then
      tracker[i] := tracker[i+1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
  done[id] := true;
end;

procedure set_waiting(id: step_t);
var t: 0..TRACKER_ENTRIES;
begin
  t := tracker_index(id);
  tracker[t].state := WAITING;
end;

procedure set_way(var w: word_t; i: way_t; x: line_t; st: line_state_t);
begin
  if st = I then
    undefine w[i];
    w[i].state := I;
  else
    w[i].line := x;
    w[i].state := st;
  end;
end;

ruleset sc: scenario_t do
  startstate "start"
    undefine script;
    undefine tag;
    undefine request_buffer;
    undefine fabric_buffer;
    undefine miss;
    undefine evict;
    undefine tracker;
    scenario := sc;
    next_request := 0;
    for k: step_t do
      done[k] := false;
      script[k].kind := NONE;
    end;
    clear_op(b1);
    clear_op(b2);
    clear_op(b3);
    clear_op(b4);
    clear_op(b5);
    request_count := 0;
    fabric_count := 0;
    for i := 0 to MISS_ENTRIES-1 do
      miss[i].valid := false;
    end;
    for i := 0 to EVICT_DEPTH-1 do
      evict[i].state := EV_FREE;
    end;
    tracker_count := 0;
    for c: class_t do
      credits[c] := OUT_CREDITS;
    end;
    for x: line_t do
      want[x] := NO_WANT;
      dirty[x] := false;
    end;
    snoops_left := SNOOPS;

    if sc = 0 then
      -- Back-to-back writes to two clean lines of one set, then a miss that evicts one
      set_way(tag, 0, 0, E);
      set_way(tag, 1, 1, E);
      script[0].kind := WR; script[0].line := 0;
      script[1].kind := WR; script[1].line := 1;
      script[2].kind := WR; script[2].line := 2;
    elsif sc = 1 then
      -- Misses with dirty victims while the miss entry and eviction buffer are full
      set_way(tag, 0, 0, M);
      set_way(tag, 1, 1, M);
      dirty[0] := true;
      dirty[1] := true;
      script[0].kind := RD; script[0].line := 2;
      script[1].kind := WR; script[1].line := 0;
      script[2].kind := RD; script[2].line := 1;
    else
      -- Snoops held in B2 without a response credit, writes to both lines behind them
      set_way(tag, 0, 0, M);
      set_way(tag, 1, 1, E);
      dirty[0] := true;
      script[0].kind := WR; script[0].line := 1;
      script[1].kind := RD; script[1].line := 0;
      script[2].kind := WR; script[2].line := 1;
    end;
  end;
end;

-- Top sends the next request beat while it holds a request credit
rule "request arrives"
  next_request < STEPS & script[next_request].kind != NONE & request_count < REQUEST_BEATS
==>
begin
  request_buffer[request_count] := next_request;
  request_count := request_count + 1;
  next_request := next_request + 1;
end;

-- Fabric answers a fill request
ruleset x: line_t; exclusive: boolean do
  rule "fill arrives"
    want[x] != NO_WANT & fabric_count < FABRIC_BEATS
    & (exclusive | want[x] = WANT_S)
  ==>
  begin
    if exclusive then
      fabric_buffer[fabric_count].kind := FILL_E;
    else
      fabric_buffer[fabric_count].kind := FILL_S;
    end;
    fabric_buffer[fabric_count].line := x;
    fabric_count := fabric_count + 1;
    want[x] := NO_WANT;
  end;
end;

ruleset x: line_t; invalidate: boolean do
  rule "snoop arrives"
    snoops_left > 0 & fabric_count < FABRIC_BEATS
  ==>
  begin
    if invalidate then
      fabric_buffer[fabric_count].kind := SNP_INV;
    else
      fabric_buffer[fabric_count].kind := SNP_SHARED;
    end;
    fabric_buffer[fabric_count].line := x;
    fabric_count := fabric_count + 1;
    snoops_left := snoops_left - 1;
  end;
end;

-- Top forwards an out_ beat and returns its credit
ruleset c: class_t do
  rule "out credit returns"
    credits[c] < OUT_CREDITS
  ==>
  begin
    credits[c] := credits[c] + 1;
  end;
end;

-- Writeback leaves the eviction buffer in the response class
ruleset e: 0..EVICT_DEPTH-1 do
  rule "writeback leaves"
    evict[e].state = EV_FULL & credits[CLASS_FRSP] > 0
  ==>
  begin
    credits[CLASS_FRSP] := credits[CLASS_FRSP] - 1;
    dirty[evict[e].line] := false;
    undefine evict[e];
    evict[e].state := EV_FREE;
  end;
end;

rule "clock"
  true
==>
var stall: boolean;
var to_b3: op_t;
var ew: word_t;
var i: 0..WAYS;
var v: 0..WAYS;
var m: 0..MISS_ENTRIES;
var e: 0..EVICT_DEPTH;
var t: 0..TRACKER_ENTRIES;
var st: line_state_t;
var moved: boolean;
var entering: op_t;
var picked: boolean;
begin
  stall := false;
  clear_op(to_b3);

  -- Decide in B2 from the bypassed tag word
  if b2.kind != NONE then
    ew := effective_word();
    to_b3 := b2;
    to_b3.write_tag := false;
    to_b3.base := ew;
    to_b3.out := NO_OUT;
    to_b3.evicts := false;
    to_b3.from_buffer := false;
    i := way_of(ew, b2.line);
    st := state_of(ew, b2.line);

    if b2.kind = RD | b2.kind = WR then
      if miss_of(b2.line) < MISS_ENTRIES | evict_of(b2.line) < EVICT_DEPTH
         | older_behind_on_line(b2.id, b2.line) then
        -- Chain behind the line in flight
        set_waiting(b2.id);
        clear_op(to_b3);
      elsif b2.kind = RD & st != I then
        if credits[CLASS_CPL] > 0 then
          credits[CLASS_CPL] := credits[CLASS_CPL] - 1;
          to_b3.out := CPL;
        else
          set_waiting(b2.id);
          clear_op(to_b3);
        end;
      elsif b2.kind = WR & (st = E | st = M) then
        if st = E then
          to_b3.write_tag := true;
          to_b3.new_word := ew;
          set_way(to_b3.new_word, i, b2.line, M);
        end;
      else
        -- Miss or upgrade: needs a miss entry, a fill request credit and maybe a victim
        m := free_miss();
        v := WAYS;
        if st = S then
          v := i;
        else
          for k: way_t do
            if v = WAYS & ew[k].state = I & !reserved_way(k) then
              v := k;
            end;
          end;
          for k: way_t do
            if v = WAYS & ew[k].state != I & !reserved_way(k) then
              if !line_in_flight(ew[k].line)
                 & (ew[k].state != M | free_evict() < EVICT_DEPTH) then
                v := k;
              end;
            end;
          end;
        end;
        if m = MISS_ENTRIES | v = WAYS | credits[CLASS_FREQ] = 0 then
          set_waiting(b2.id);
          clear_op(to_b3);
        else
          credits[CLASS_FREQ] := credits[CLASS_FREQ] - 1;
          miss[m].valid := true;
          miss[m].line := b2.line;
          miss[m].way := v;
          set_waiting(b2.id);
          to_b3.kind := MISS;
          if b2.kind = WR then
            to_b3.out := REQ_E;
          else
            to_b3.out := REQ_S;
          end;
          if st != S then
            if ew[v].state = M then
              e := free_evict();
              evict[e].state := EV_RESERVED;
              evict[e].line := ew[v].line;
              to_b3.evicts := true;
              to_b3.victim := ew[v].line;
            end;
            to_b3.write_tag := true;
            to_b3.new_word := ew;
            set_way(to_b3.new_word, v, 0, I);
          end;
        end;
      end;

    elsif b2.kind = FILL_S | b2.kind = FILL_E then
      m := miss_of(b2.line);
      assert m < MISS_ENTRIES "fill without a miss entry";
      to_b3.write_tag := true;
      to_b3.new_word := ew;
      if b2.kind = FILL_E then
        set_way(to_b3.new_word, miss[m].way, b2.line, E);
      else
        set_way(to_b3.new_word, miss[m].way, b2.line, S);
      end;

    else
      -- Snoop: never chained, held here only for a response credit
      if credits[CLASS_FRSP] = 0 then
        stall := true;
        clear_op(to_b3);
      else
        credits[CLASS_FRSP] := credits[CLASS_FRSP] - 1;
        -- A second snoop to a line that an older snoop took from the eviction buffer answers without data
        e := evict_of(b2.line);
        if e < EVICT_DEPTH & evict[e].state != EV_SNOOPED then
          evict[e].state := EV_SNOOPED;
          to_b3.out := RSP_DATA;
          to_b3.from_buffer := true;
        else
          if st = M then
            to_b3.out := RSP_DATA;
          else
            to_b3.out := RSP;
          end;
          if st != I & (b2.kind = SNP_INV | st != S) then
            to_b3.write_tag := true;
            to_b3.new_word := ew;
            if b2.kind = SNP_INV then
              set_way(to_b3.new_word, i, 0, I);
            else
              set_way(to_b3.new_word, i, b2.line, S);
            end;
          end;
        end;
      end;
    end;
  end;

  -- Write the tag macro and send in B5
  if b5.kind != NONE then
    if b5.write_tag then
      assert b5.base = tag "tag word written from a stale copy";
      tag := b5.new_word;
      -- Refresh the saved words of requests held in B1 and B2
      if b1.kind != NONE then
        b1.saved := tag;
      end;
      if stall then
        b2.saved := tag;
      end;
    end;
    if b5.kind = RD then
      complete(b5.id);
    elsif b5.kind = WR then
      dirty[b5.line] := true;
      complete(b5.id);
    elsif b5.kind = MISS then
      assert want[b5.line] = NO_WANT "second fill request for one line";
      if b5.out = REQ_E then
        want[b5.line] := WANT_E;
      else
        want[b5.line] := WANT_S;
      end;
      -- Keep the mark of a snoop that found the entry before its data arrived
      if b5.evicts then
        e := evict_of(b5.victim);
        if evict[e].state = EV_RESERVED then
          evict[e].state := EV_FULL;
        end;
      end;
    elsif b5.kind = FILL_S | b5.kind = FILL_E then
      m := miss_of(b5.line);
      undefine miss[m];
      miss[m].valid := false;
    else
      if b5.from_buffer then
        e := evict_of(b5.line);
        undefine evict[e];
        evict[e].state := EV_FREE;
        dirty[b5.line] := false;
      elsif b5.out = RSP_DATA then
        dirty[b5.line] := false;
      end;
    end;
  end;

  -- Advance B3 to B5
  b5 := b4;
  b4 := b3;
  if stall then
    clear_op(b3);
  else
    b3 := to_b3;
    if b3.kind = NONE then
      clear_op(b3);
    else
      undefine b3.saved;
      if !b3.write_tag then
        undefine b3.base;
        undefine b3.new_word;
      end;
      if !b3.evicts then
        undefine b3.victim;
      end;
    end;
    -- Move B1 to B2
    b2 := b1;
    clear_op(b1);
  end;

  -- Enter B1 from the fabric buffer, a replay or the request buffer, unless B5 writes the tag next cycle
  if b1.kind = NONE & !(b5.kind != NONE & b5.write_tag) then
    picked := false;
    clear_op(entering);
    if fabric_count > 0 then
      entering.kind := fabric_buffer[0].kind;
      entering.line := fabric_buffer[0].line;
      for k := 0 to FABRIC_BEATS-2 do
        if k + 1 < fabric_count then
          fabric_buffer[k] := fabric_buffer[k+1];
        end;
      end;
      fabric_count := fabric_count - 1;
      undefine fabric_buffer[fabric_count];
      picked := true;
    end;
    if !picked then
      for k := 0 to TRACKER_ENTRIES-1 do
        if !picked & k < tracker_count then
          if tracker[k].state = WAITING
             & miss_of(script[tracker[k].id].line) = MISS_ENTRIES
             & evict_of(script[tracker[k].id].line) = EVICT_DEPTH
             & !older_on_line(tracker[k].id, script[tracker[k].id].line) then
            tracker[k].state := IN_PIPE;
            entering.kind := script[tracker[k].id].kind;
            entering.line := script[tracker[k].id].line;
            entering.id := tracker[k].id;
            picked := true;
          end;
        end;
      end;
    end;
    if !picked & request_count > 0 & tracker_count < TRACKER_ENTRIES then
      entering.id := request_buffer[0];
      entering.kind := script[request_buffer[0]].kind;
      entering.line := script[request_buffer[0]].line;
      for k := 0 to REQUEST_BEATS-2 do
        if k + 1 < request_count then
          request_buffer[k] := request_buffer[k+1];
        end;
      end;
      request_count := request_count - 1;
      undefine request_buffer[request_count];
      tracker[tracker_count].id := entering.id;
      tracker[tracker_count].state := IN_PIPE;
      tracker_count := tracker_count + 1;
      picked := true;
    end;
    if picked then
      entering.saved := tag;
      b1 := entering;
    end;
  end;
end;

-- Dirty data never lose their only copy
invariant "dirty lines stay dirty or in the eviction buffer"
  forall x: line_t do
    dirty[x] -> (state_of(tag, x) = M | evict_of(x) < EVICT_DEPTH)
  end;

invariant "a line is in one way at most"
  forall x: line_t do
    forall i: way_t do
      forall j: way_t do
        (i < j & tag[i].state != I & tag[j].state != I) -> (tag[i].line != x | tag[j].line != x)
      end
    end
  end;

liveness "all requests complete"
  forall k: step_t do
    script[k].kind = NONE | done[k]
  end;
