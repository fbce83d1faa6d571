-- Issue engine pipeline model

const
  CONTEXTS: 2;
  TABLES: 3;
  CONTAINERS: 2;
  -- Keep one action per table here, because a second one multiplies the states by about forty.
  ACTIONS: 1;
  PORTS: 2;
  FRAME_LENGTH: 3;
  CREDITS: 3;
  QUEUE_DEPTH: 3;
  MAX_COUNT: 3;

  -- Checks and neighbour timing, one switch each
  PENDING_CHECK: true;
  LATE_CLAIM: false;
  CLEAR_ON_LAST_DONE: false;
  KEY_AFTER_ACTION: false;
  DONE_LEAD: 0;

type
  Context: 0..CONTEXTS-1;
  Table: 0..TABLES-1;
  Container: 0..CONTAINERS-1;
  Action: 0..ACTIONS-1;
  Port: 0..PORTS-1;
  Frame: 0..FRAME_LENGTH-1;
  Count: 0..MAX_COUNT;
  Fields: array [Container] of boolean;
  Tables: array [Table] of boolean;

  Scoreboard: record
    valid: boolean;
    issued: Tables;
    complete: Tables;
    pending: Fields;
    count: Count;
  end;

  Request: record
    valid: boolean;
    context: Context;
    table: Table;
  end;

  Entry: record
    valid: boolean;
    context: Context;
    table: Table;
    action: Action;
    marked: boolean;
  end;

  Notice: record
    valid: boolean;
    context: Context;
  end;

  Progress: enum { Idle, Owed, Signalled, Done };

  Slot: record
    valid: boolean;
    matched: Tables;
    progress: array [Table] of Progress;
    action: array [Table] of Action;
    lead: array [Table] of 0..DONE_LEAD;
  end;

  -- Result choice: 0 none, else 1 + ((context * TABLES) + table) * ACTIONS + action
  Choice: 0..CONTEXTS * TABLES * ACTIONS;
  Finish: 0..CONTEXTS * TABLES;

var
  -- Match path
  frame: Frame;
  lookahead: array [Port] of Table;
  descriptor: array [Port] of Table;
  request: array [Port] of Request;
  credits: 0..CREDITS;

  -- Scoreboard and contexts
  board: array [Context] of Scoreboard;
  older: Context;
  admit_notice: Notice;
  retire_notice: Notice;

  -- Action path
  sampled: boolean;
  arriving: array [Port] of Entry;
  result: array [Port] of Entry;
  queue: array [0..QUEUE_DEPTH-1] of Entry;
  queue_count: 0..QUEUE_DEPTH;
  bank: Entry;
  channel: Entry;
  output: Entry;
  claim: Entry;
  done_input: Notice;
  sticky_error: boolean;

  -- Neighbours
  lookup: array [Context] of Tables;
  datapath: array [Context] of Slot;

-- Program
function predecessor(table: Table; other: Table): boolean;
begin
  return table = 1 & other = 0;
end;

function key_reads(table: Table; field: Container): boolean;
begin
  switch table
  case 0: return field = 0;
  case 1: return field = 1;
  else return field = 0;
  end;
end;

function writes(table: Table; action: Action; field: Container): boolean;
begin
  switch table
  case 0: return action = 0 & field = 1;
  case 1: return action = 1 | field = 0;
  else return action = 0 & field = 1;
  end;
end;

-- Slot table: port 1 repeats port 0 in the last frame cycle
function slot(f: Frame; p: Port): Table;
begin
  switch f
  case 0: if p = 0 then return 0; else return 1; end;
  case 1: if p = 0 then return 2; else return 0; end;
  else return 1;
  end;
end;

function next_frame(f: Frame): Frame;
begin
  if f = FRAME_LENGTH - 1 then
    return 0;
  else
    return f + 1;
  end;
end;

function owing(progress: Progress): boolean;
begin
  return progress = Owed | progress = Signalled;
end;

function outstanding(): 0..CONTEXTS * TABLES;
var
  total: 0..CONTEXTS * TABLES;
begin
  total := 0;
  for c: Context do
    for t: Table do
      if board[c].issued[t] & !board[c].complete[t] then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function eligible(c: Context; t: Table): boolean;
begin
  return board[c].valid & !board[c].issued[t]
    & (forall p: Table do predecessor(t, p) -> board[c].complete[p] end)
    & (PENDING_CHECK -> forall k: Container do !(board[c].pending[k] & key_reads(t, k)) end);
end;

procedure clear_entry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.context;
  undefine entry.table;
  undefine entry.action;
  undefine entry.marked;
end;

procedure clear_notice(var notice: Notice);
begin
  notice.valid := false;
  undefine notice.context;
end;

procedure clear_board(var entry: Scoreboard);
begin
  entry.valid := false;
  entry.count := 0;
  for t: Table do
    entry.issued[t] := false;
    entry.complete[t] := false;
  end;
  for k: Container do
    entry.pending[k] := false;
  end;
end;

procedure clear_slot(c: Context);
begin
  datapath[c].valid := false;
  for t: Table do
    datapath[c].matched[t] := false;
    datapath[c].progress[t] := Idle;
    undefine datapath[c].action[t];
    undefine datapath[c].lead[t];
  end;
end;

-- Datapath builds a key from the header vector
procedure build_key(c: Context; t: Table);
begin
  assert datapath[c].valid "match for a context not held";
  assert !datapath[c].matched[t] "table matched twice";
  assert forall p: Table do predecessor(t, p) -> datapath[c].progress[p] != Idle end "key built before a predecessor acted";
  assert forall u: Table do
    owing(datapath[c].progress[u]) ->
      forall k: Container do !(key_reads(t, k) & writes(u, datapath[c].action[u], k)) end
  end "key reads a field that is still owed";
  datapath[c].matched[t] := true;
  lookup[c][t] := true;
end;

startstate
begin
  frame := 0;
  for p: Port do
    lookahead[p] := slot(next_frame(0), p);
    descriptor[p] := slot(0, p);
    request[p].valid := false;
    undefine request[p].context;
    undefine request[p].table;
    clear_entry(result[p]);
  end;
  credits := CREDITS;
  sampled := false;
  undefine arriving;
  for c: Context do
    clear_board(board[c]);
    clear_slot(c);
    for t: Table do
      lookup[c][t] := false;
    end;
  end;
  older := 0;
  clear_notice(admit_notice);
  clear_notice(retire_notice);
  undefine queue;
  queue_count := 0;
  clear_entry(bank);
  clear_entry(channel);
  clear_entry(output);
  clear_entry(claim);
  clear_notice(done_input);
  sticky_error := false;
end;

-- Crossbar drives the result ports of this cycle
ruleset choice0: Choice; choice1: Choice do
  rule "results"
    !sampled
    & (choice0 = 0 | lookup[((choice0 - 1) / ACTIONS) / TABLES][((choice0 - 1) / ACTIONS) % TABLES])
    & (choice1 = 0 | lookup[((choice1 - 1) / ACTIONS) / TABLES][((choice1 - 1) / ACTIONS) % TABLES])
    & (choice0 = 0 | choice1 = 0 | (choice0 - 1) / ACTIONS != (choice1 - 1) / ACTIONS)
    & (choice0 != 0 | choice1 = 0)
  ==>
  begin
    sampled := true;
    for p: Port do
      clear_entry(arriving[p]);
    end;
    if choice0 != 0 then
      arriving[0].valid := true;
      arriving[0].context := ((choice0 - 1) / ACTIONS) / TABLES;
      arriving[0].table := ((choice0 - 1) / ACTIONS) % TABLES;
      arriving[0].action := (choice0 - 1) % ACTIONS;
      arriving[0].marked := false;
      lookup[arriving[0].context][arriving[0].table] := false;
    end;
    if choice1 != 0 then
      arriving[1].valid := true;
      arriving[1].context := ((choice1 - 1) / ACTIONS) / TABLES;
      arriving[1].table := ((choice1 - 1) / ACTIONS) % TABLES;
      arriving[1].action := (choice1 - 1) % ACTIONS;
      arriving[1].marked := false;
      lookup[arriving[1].context][arriving[1].table] := false;
    end;
  end;
end;

-- One core clock edge
ruleset admit: boolean; finish: Finish do
  rule "clock"
    sampled
    & (finish = 0 | datapath[(finish - 1) / TABLES].progress[(finish - 1) % TABLES] = Owed)
  ==>
  var
    next_board: array [Context] of Scoreboard;
    previous_done: Notice;
    next_request: array [Port] of Request;
    next_queue: array [0..QUEUE_DEPTH-1] of Entry;
    next_count: 0..QUEUE_DEPTH + PORTS;
    next_bank: Entry;
    next_output: Entry;
    next_claim: Entry;
    leaving: Entry;
    incoming: array [Port] of Entry;
    picked: array [Port] of boolean;
    winner: Context;
    returned: 0..1;
    taken: 0..PORTS;
    increment: boolean;
    decrement: boolean;
    free: boolean;
    chosen: Context;
    c: Context;
    t: Table;
  begin
    -- Datapath: signalled completions apply their writes
    for x: Context do
      for u: Table do
        if datapath[x].progress[u] = Signalled then
          if datapath[x].lead[u] = 0 then
            datapath[x].progress[u] := Done;
            undefine datapath[x].lead[u];
          else
            datapath[x].lead[u] := datapath[x].lead[u] - 1;
          end;
        end;
      end;
    end;

    -- Datapath: retire and admit notices
    if retire_notice.valid then
      for u: Table do
        assert datapath[retire_notice.context].progress[u] = Done "retire before every action is done";
      end;
      clear_slot(retire_notice.context);
    end;
    if admit_notice.valid then
      assert !datapath[admit_notice.context].valid "admission into a held context";
      datapath[admit_notice.context].valid := true;
    end;

    -- Datapath: keys before the action of this cycle
    if KEY_AFTER_ACTION & output.valid then
      datapath[output.context].progress[output.table] := Owed;
      datapath[output.context].action[output.table] := output.action;
    end;
    for p: Port do
      if request[p].valid then
        build_key(request[p].context, request[p].table);
      end;
    end;
    if output.valid then
      c := output.context;
      t := output.table;
      assert datapath[c].valid "action for a context not held";
      assert datapath[c].matched[t] "action without a match";
      assert KEY_AFTER_ACTION | datapath[c].progress[t] = Idle "table acted twice";
      datapath[c].progress[t] := Owed;
      datapath[c].action[t] := output.action;
    end;

    -- Datapath: finish one earlier action and send its completion
    previous_done := done_input;
    clear_notice(done_input);
    if finish != 0 then
      c := (finish - 1) / TABLES;
      t := (finish - 1) % TABLES;
      if DONE_LEAD = 0 then
        datapath[c].progress[t] := Done;
      else
        datapath[c].progress[t] := Signalled;
        datapath[c].lead[t] := DONE_LEAD;
      end;
      done_input.valid := true;
      done_input.context := c;
    end;

    -- R+3: output register and scoreboard update
    next_board := board;
    clear_entry(next_output);
    clear_entry(next_claim);
    clear_entry(leaving);
    if channel.valid & !channel.marked then
      next_output := channel;
      leaving := channel;
    end;
    if LATE_CLAIM then
      next_claim := leaving;
      leaving := claim;
    end;
    returned := leaving.valid ? 1 : 0;
    for x: Context do
      increment := leaving.valid & leaving.context = x;
      -- The completion register was loaded in the previous cycle.
      decrement := false;
      if previous_done.valid & previous_done.context = x then
        if board[x].count = 0 then
          sticky_error := true;
        else
          decrement := true;
        end;
      end;
      if increment then
        assert board[x].valid "action for a free context";
        assert board[x].count < MAX_COUNT "outstanding count overflow";
        next_board[x].complete[leaving.table] := true;
        next_board[x].count := next_board[x].count + 1;
      end;
      if decrement then
        next_board[x].count := next_board[x].count - 1;
      end;
      if CLEAR_ON_LAST_DONE then
        if decrement & board[x].count = 1 then
          for k: Container do
            next_board[x].pending[k] := false;
          end;
        elsif increment then
          for k: Container do
            next_board[x].pending[k] := board[x].pending[k] | writes(leaving.table, leaving.action, k);
          end;
        end;
      elsif next_board[x].count = 0 then
        for k: Container do
          next_board[x].pending[k] := false;
        end;
      elsif increment then
        for k: Container do
          next_board[x].pending[k] := board[x].pending[k] | writes(leaving.table, leaving.action, k);
        end;
      end;
    end;

    -- R+2: bank mux into the channel register
    channel := bank;

    -- R+1: check results, then queue head or bypass to the bank
    for p: Port do
      incoming[p] := result[p];
      if incoming[p].valid then
        if !board[incoming[p].context].valid then
          sticky_error := true;
          clear_entry(incoming[p]);
        else
          incoming[p].marked := !(board[incoming[p].context].issued[incoming[p].table]
                                  & !board[incoming[p].context].complete[incoming[p].table]);
          if incoming[p].marked then
            sticky_error := true;
          end;
        end;
      end;
    end;
    undefine next_queue;
    next_count := 0;
    clear_entry(next_bank);
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        if next_bank.valid then
          next_queue[next_count] := queue[i];
          next_count := next_count + 1;
        else
          next_bank := queue[i];
        end;
      end;
    end;
    for p: Port do
      if incoming[p].valid then
        if !next_bank.valid then
          next_bank := incoming[p];
        else
          assert next_count < QUEUE_DEPTH "result queue overflow";
          next_queue[next_count] := incoming[p];
          next_count := next_count + 1;
        end;
      end;
    end;
    queue := next_queue;
    queue_count := next_count;
    bank := next_bank;

    -- R: result input registers
    result := arriving;
    undefine arriving;
    sampled := false;

    -- F0: eligibility, age pick and issue
    taken := 0;
    for p: Port do
      picked[p] := false;
      next_request[p].valid := false;
      undefine next_request[p].context;
      undefine next_request[p].table;
      t := descriptor[p];
      if credits >= 2 & !(p = 1 & descriptor[0] = descriptor[1]) then
        if eligible(older, t) then
          picked[p] := true;
          winner := older;
        elsif eligible(1 - older, t) then
          picked[p] := true;
          winner := 1 - older;
        end;
      end;
      if picked[p] then
        next_board[winner].issued[t] := true;
        next_request[p].valid := true;
        next_request[p].context := winner;
        next_request[p].table := t;
        taken := taken + 1;
      end;
    end;
    assert credits - taken + returned <= CREDITS "credit overflow";
    credits := credits - taken + returned;
    request := next_request;

    -- F-2 and F-1: slot lookahead and descriptor registers
    descriptor := lookahead;
    frame := next_frame(frame);
    for p: Port do
      lookahead[p] := slot(next_frame(frame), p);
    end;

    -- Retire one done context, older first
    clear_notice(retire_notice);
    for x: Context do
      c := x;
      if x = 0 then
        c := older;
      else
        c := 1 - older;
      end;
      if !retire_notice.valid & board[c].valid & board[c].count = 0
         & forall u: Table do board[c].complete[u] end then
        clear_board(next_board[c]);
        retire_notice.valid := true;
        retire_notice.context := c;
      end;
    end;

    -- Admit into a free context
    clear_notice(admit_notice);
    if admit then
      free := false;
      for x: Context do
        if !free & !board[x].valid & !(retire_notice.valid & retire_notice.context = x) then
          free := true;
          chosen := x;
        end;
      end;
      if free then
        clear_board(next_board[chosen]);
        next_board[chosen].valid := true;
        older := 1 - chosen;
        admit_notice.valid := true;
        admit_notice.context := chosen;
      end;
    end;

    board := next_board;
    output := next_output;
    claim := next_claim;
  end;
end;

invariant "credits match the requests in flight"
  credits + outstanding() = CREDITS;

invariant "no sticky error without a fault"
  !sticky_error;

invariant "pending only while actions are outstanding"
  forall c: Context do
    board[c].count = 0 -> forall k: Container do !board[c].pending[k] end
  end;

ruleset c: Context do
  liveness "every packet retires"
    !board[c].valid;
end;
