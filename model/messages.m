-- Issue engine message model

const
  CONTEXTS: 2;
  TABLES: 3;
  CONTAINERS: 2;
  ACTIONS: 2;
  CREDITS: 2;
  QUEUE_DEPTH: 2;
  LINK_DEPTH: 2;
  MAX_COUNT: 3;

  -- Checks and neighbour faults, one switch each
  PENDING_CHECK: true;
  DRAIN: true;
  OUTPUT_RECHECK: false;
  CORE_RESETS: false;
  STRAY_RESULTS: 0;
  DUPLICATE_RESULTS: false;
  STRAY_DONES: 0;
  HIDDEN_DONES: false;
  EARLY_DONES: false;
  EXCUSE_LOST: true;
  EXCUSE_REPEAT: false;
  FLAG_CREDIT_OVERFLOW: true;

type
  Context: scalarset(CONTEXTS);
  Table: 0..TABLES-1;
  Container: 0..CONTAINERS-1;
  Action: 0..ACTIONS-1;
  Generation: 0..1;
  Count: 0..MAX_COUNT;
  Fields: array [Container] of boolean;
  Tables: array [Table] of boolean;

  Scoreboard: record
    valid: boolean;
    generation: Generation;
    issued: Tables;
    complete: Tables;
    pending: Fields;
    count: Count;
  end;

  Entry: record
    context: Context;
    table: Table;
    action: Action;
    marked: boolean;
    genuine: boolean;
    generation: Generation;
  end;

  Kind: enum { Admit, Match, ActionWord, Retire };

  Message: record
    kind: Kind;
    context: Context;
    table: Table;
    action: Action;
    generation: Generation;
  end;

  Progress: enum { Idle, Owed, Applied, Signalled, Done };

  Slot: record
    valid: boolean;
    generation: Generation;
    matched: Tables;
    progress: array [Table] of Progress;
    action: array [Table] of Action;
  end;

var
  running: boolean;
  sticky_error: boolean;
  credit_overflow: boolean;
  credits: 0..CREDITS;
  board: array [Context] of Scoreboard;
  queue: array [0..QUEUE_DEPTH-1] of Entry;
  queue_count: 0..QUEUE_DEPTH;

  link: array [0..LINK_DEPTH-1] of Message;
  link_count: 0..LINK_DEPTH;
  lookup: array [Context] of array [Table] of array [Generation] of boolean;
  done_count: array [Context] of 0..MAX_COUNT;

  datapath: array [Context] of Slot;

  stray_results_left: 0..STRAY_RESULTS;
  stray_dones_left: 0..STRAY_DONES;
  faulted: boolean;
  lost: boolean;
  repeats: 0..STRAY_RESULTS;
  saturated: 0..STRAY_RESULTS;

-- Program
function owing(progress: Progress): boolean;
begin
  return progress = Owed | progress = Signalled;
end;

function requests_in_flight(): 0..CREDITS * 3;
var
  total: 0..CREDITS * 3;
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

function drained(): boolean;
begin
  return running & queue_count = 0 & link_count = 0
    & forall c: Context do
        !board[c].valid & forall t: Table do forall g: Generation do !lookup[c][t][g] end end
      end;
end;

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

-- Engine helpers
procedure clear_board(context: Context);
begin
  board[context].valid := false;
  board[context].count := 0;
  for t: Table do
    board[context].issued[t] := false;
    board[context].complete[t] := false;
  end;
  for k: Container do
    board[context].pending[k] := false;
  end;
end;

procedure send(kind: Kind; context: Context; table: Table; action: Action; generation: Generation);
begin
  assert link_count < LINK_DEPTH "link overflow";
  link[link_count].kind := kind;
  link[link_count].context := context;
  link[link_count].generation := generation;
  if kind = Match | kind = ActionWord then
    link[link_count].table := table;
  end;
  if kind = ActionWord then
    link[link_count].action := action;
  end;
  link_count := link_count + 1;
end;

-- Credit return, held at the maximum
procedure return_credit();
begin
  if credits = CREDITS then
    saturated := saturated + 1;
    if FLAG_CREDIT_OVERFLOW then
      credit_overflow := true;
      sticky_error := true;
    end;
  else
    credits := credits + 1;
  end;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure take_result(context: Context; table: Table; action: Action; genuine: boolean; generation: Generation);
begin
  if !running then
    return;
  end;

  if !board[context].valid then
    sticky_error := true;
    if genuine then
      lost := true;
    end;
    return;
  end;

  if queue_count = QUEUE_DEPTH then
    sticky_error := true;
    if genuine then
      lost := true;
    end;
    return;
  end;

  queue[queue_count].context := context;
  queue[queue_count].table := table;
  queue[queue_count].action := action;
  queue[queue_count].genuine := genuine;
  if genuine then
    queue[queue_count].generation := generation;
  end;
  queue[queue_count].marked := !(board[context].issued[table] & !board[context].complete[table]);
  if queue[queue_count].marked then
    sticky_error := true;
  end;
  queue_count := queue_count + 1;
end;

procedure take_done(context: Context);
begin
  if !running then
    return;
  end;

  if board[context].count = 0 then
    sticky_error := true;
    return;
  end;

  board[context].count := board[context].count - 1;
  if board[context].count = 0 then
    for k: Container do
      board[context].pending[k] := false;
    end;
  end;
end;

startstate
begin
  running := true;
  sticky_error := false;
  credit_overflow := false;
  credits := CREDITS;
  for c: Context do
    clear_board(c);
    board[c].generation := 0;
    datapath[c].valid := false;
    undefine datapath[c].generation;
    for t: Table do
      datapath[c].matched[t] := false;
      datapath[c].progress[t] := Idle;
      undefine datapath[c].action[t];
      for g: Generation do
        lookup[c][t][g] := false;
      end;
    end;
    done_count[c] := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine link;
  link_count := 0;
  stray_results_left := STRAY_RESULTS;
  stray_dones_left := STRAY_DONES;
  faulted := false;
  lost := false;
  repeats := 0;
  saturated := 0;
end;

-- Admission
ruleset c: Context do
  rule "admit"
    running & !board[c].valid & link_count < LINK_DEPTH
  ==>
  begin
    clear_board(c);
    board[c].valid := true;
    -- Keep one generation unless a core reset can leave an old packet's messages behind.
    if CORE_RESETS then
      board[c].generation := 1 - board[c].generation;
    end;
    send(Admit, c, 0, 0, board[c].generation);
  end;
end;

-- Match issue
ruleset c: Context; t: Table do
  rule "issue"
    running & board[c].valid & !board[c].issued[t] & credits > 0 & link_count < LINK_DEPTH
    & forall p: Table do predecessor(t, p) -> board[c].complete[p] end
    & (PENDING_CHECK -> forall k: Container do !(board[c].pending[k] & key_reads(t, k)) end)
  ==>
  begin
    board[c].issued[t] := true;
    credits := credits - 1;
    send(Match, c, t, 0, board[c].generation);
  end;
end;

-- Action word leaves
rule "action out"
  queue_count > 0 & link_count < LINK_DEPTH
==>
var
  entry: Entry;
  repeat: boolean;
begin
  entry := queue[0];
  pop_queue();
  -- An unmarked entry whose table is no longer outstanding is the second of a duplicate.
  repeat := !entry.marked
    & !(board[entry.context].valid & board[entry.context].issued[entry.table]
        & !board[entry.context].complete[entry.table]);
  if entry.marked | (OUTPUT_RECHECK & repeat) then
    return;
  end;

  -- With EXCUSE_REPEAT the datapath is taken to absorb the repeat, so only its credit is modelled.
  if EXCUSE_REPEAT & repeat then
    assert !entry.genuine | entry.generation = board[entry.context].generation "result of an old packet accepted";
    repeats := repeats + 1;
    return_credit();
    return;
  end;

  assert board[entry.context].valid "action for a free context";
  assert !entry.genuine | entry.generation = board[entry.context].generation "result of an old packet accepted";
  assert forall p: Table do predecessor(entry.table, p) -> board[entry.context].complete[p] end "action before its predecessor";
  assert board[entry.context].count < MAX_COUNT "outstanding count overflow";
  if repeat then
    repeats := repeats + 1;
  end;
  board[entry.context].complete[entry.table] := true;
  board[entry.context].count := board[entry.context].count + 1;
  for k: Container do
    if writes(entry.table, entry.action, k) then
      board[entry.context].pending[k] := true;
    end;
  end;
  return_credit();
  send(ActionWord, entry.context, entry.table, entry.action, board[entry.context].generation);
end;

-- Retirement
ruleset c: Context do
  rule "retire"
    running & board[c].valid & board[c].count = 0 & link_count < LINK_DEPTH
    & forall t: Table do board[c].complete[t] end
  ==>
  begin
    send(Retire, c, 0, 0, board[c].generation);
    board[c].valid := false;
    for t: Table do
      board[c].issued[t] := false;
      board[c].complete[t] := false;
    end;
  end;
end;

-- Crossbar returns a result in any order
ruleset c: Context; t: Table; g: Generation; a: Action do
  rule "result"
    lookup[c][t][g]
  ==>
  begin
    lookup[c][t][g] := false;
    take_result(c, t, a, true, g);
  end;
end;

-- Completion reaches the engine
ruleset c: Context do
  rule "done"
    done_count[c] > 0
  ==>
  begin
    done_count[c] := done_count[c] - 1;
    take_done(c);
  end;
end;

-- Datapath takes the next message in order
rule "datapath"
  link_count > 0
==>
var
  message: Message;
  c: Context;
  t: Table;
begin
  message := link[0];
  for i := 0 to LINK_DEPTH - 2 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
  c := message.context;

  switch message.kind
  case Admit:
    -- A core reset alone sends no retirement, so an admission may replace a held context.
    for u: Table do
      assert !owing(datapath[c].progress[u]) "admission over owed writes";
      datapath[c].matched[u] := false;
      datapath[c].progress[u] := Idle;
      undefine datapath[c].action[u];
    end;
    datapath[c].valid := true;
    datapath[c].generation := message.generation;

  case Match:
    t := message.table;
    assert datapath[c].valid & datapath[c].generation = message.generation "match for a context not held";
    assert !datapath[c].matched[t] "table matched twice";
    assert forall p: Table do predecessor(t, p) -> datapath[c].progress[p] != Idle end "key built before a predecessor acted";
    assert forall u: Table do
      owing(datapath[c].progress[u]) ->
        forall k: Container do !(key_reads(t, k) & writes(u, datapath[c].action[u], k)) end
    end "key reads a field that is still owed";
    datapath[c].matched[t] := true;
    lookup[c][t][message.generation] := true;

  case ActionWord:
    t := message.table;
    assert datapath[c].valid & datapath[c].generation = message.generation "action for a context not held";
    assert datapath[c].matched[t] "action without a match";
    assert datapath[c].progress[t] = Idle "table acted twice";
    datapath[c].progress[t] := Owed;
    datapath[c].action[t] := message.action;

  case Retire:
    assert datapath[c].valid & datapath[c].generation = message.generation "retire for a context not held";
    for u: Table do
      assert datapath[c].progress[u] = Done "retire before every action is done";
      datapath[c].matched[u] := false;
      datapath[c].progress[u] := Idle;
      undefine datapath[c].action[u];
    end;
    datapath[c].valid := false;
    undefine datapath[c].generation;
  end;
end;

-- Datapath applies an action's writes
ruleset c: Context; t: Table do
  rule "apply"
    datapath[c].progress[t] = Owed
  ==>
  begin
    datapath[c].progress[t] := Applied;
  end;
end;

-- Datapath sends a completion
ruleset c: Context; t: Table do
  rule "complete"
    datapath[c].progress[t] = Applied & done_count[c] < MAX_COUNT
  ==>
  begin
    datapath[c].progress[t] := Done;
    done_count[c] := done_count[c] + 1;
  end;
end;

-- Completion ahead of the writes
ruleset c: Context; t: Table do
  rule "early complete"
    EARLY_DONES & datapath[c].progress[t] = Owed & done_count[c] < MAX_COUNT
  ==>
  begin
    datapath[c].progress[t] := Signalled;
    done_count[c] := done_count[c] + 1;
  end;
end;

ruleset c: Context; t: Table do
  rule "late apply"
    datapath[c].progress[t] = Signalled
  ==>
  begin
    datapath[c].progress[t] := Done;
  end;
end;

-- Core reset and drain
rule "core reset"
  CORE_RESETS
==>
begin
  running := false;
  sticky_error := false;
  credit_overflow := false;
  lost := false;
  repeats := 0;
  saturated := 0;
  credits := CREDITS;
  for c: Context do
    clear_board(c);
  end;
  undefine queue;
  queue_count := 0;
end;

rule "drain ends"
  !running
  & (DRAIN ->
      link_count = 0
      & forall c: Context do
          done_count[c] = 0
          & forall t: Table do
              !owing(datapath[c].progress[t]) & datapath[c].progress[t] != Applied
              & forall g: Generation do !lookup[c][t][g] end
            end
        end)
==>
begin
  running := true;
end;

-- Stray result from the crossbar
ruleset c: Context; t: Table; a: Action do
  rule "stray result"
    stray_results_left > 0
    & (DUPLICATE_RESULTS | !(board[c].valid & board[c].issued[t] & !board[c].complete[t]))
  ==>
  begin
    stray_results_left := stray_results_left - 1;
    faulted := true;
    take_result(c, t, a, false, 0);
  end;
end;

-- Stray completion from the datapath
ruleset c: Context do
  rule "stray done"
    stray_dones_left > 0 & (HIDDEN_DONES | board[c].count = 0)
  ==>
  begin
    stray_dones_left := stray_dones_left - 1;
    faulted := true;
    take_done(c);
  end;
end;

invariant "sticky error only after a fault"
  sticky_error -> faulted;

invariant "lost result is flagged"
  lost -> sticky_error;

invariant "credits match the requests in flight"
  !running | lost | faulted | credits + requests_in_flight() = CREDITS;

invariant "credits count each repeated action once"
  !running | credits + requests_in_flight() + saturated = CREDITS + repeats;

invariant "credit overflow only after a repeated action"
  credit_overflow -> sticky_error & repeats > 0;

invariant "repeated action flagged by the drain"
  drained() & repeats > 0 -> credit_overflow;

invariant "pending only while actions are outstanding"
  forall c: Context do
    board[c].count = 0 -> forall k: Container do !board[c].pending[k] end
  end;

ruleset c: Context do
  liveness "every packet retires"
    !board[c].valid | (EXCUSE_LOST & lost);
end;
