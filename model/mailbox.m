const
  send_words: 3;
  stream_words: 5;
  fifo_depth: 4;
  a0_results: 1;
  a1_results: 2;

  -- false checks result readiness as room in the controller alone
  result_guard: true;

type
  seq_t: 0..send_words;
  col_seq_t: 0..stream_words;
  count_t: 0..7;
  depth_t: 0..fifo_depth;
  fifo_index_t: 0..fifo_depth - 1;

  -- a0 and a1 run on PE A, b0 on its east neighbor B
  thread_t: enum { a0, a1, b0 };
  kind_t: enum { send, result, read_west, read_col };

  op_t: record
    kind: kind_t;
    blocking: boolean;
  end;

  thread_state_t: record
    left: array [kind_t] of count_t;
    chosen: boolean;
    op: op_t;
  end;

  slot_t: record
    valid: boolean;
    thread: thread_t;
    op: op_t;
  end;

  fill_t: record
    valid: boolean;
    blocking: boolean;
    word: seq_t;
  end;

  mailbox_t: record
    full: boolean;
    word: seq_t;
  end;

  column_word_t: record
    valid: boolean;
    word: col_seq_t;
  end;

  result_word_t: record
    valid: boolean;
    blocking: boolean;
  end;

  pick_t: enum { pick_a0, pick_a1, pick_none };
  scenario_t: enum { neighbor, column };

var
  scenario: scenario_t;
  threads: array [thread_t] of thread_state_t;

  -- pipelines
  a_d: slot_t;
  a_e: slot_t;
  b_d: slot_t;
  b_e: slot_t;

  -- neighbor fill path
  east_out: fill_t;
  west_box: mailbox_t;

  -- column stream into b0
  col_in: column_word_t;
  col_fifo: array [fifo_index_t] of col_seq_t;
  col_count: depth_t;
  col_last: col_seq_t;
  credit_out: boolean;
  credits: depth_t;
  stream_sent: count_t;

  -- result path from A
  result_out: result_word_t;
  result_buffer: boolean;
  results_stored: 0..a0_results + a1_results;

  -- checks
  words_sent: seq_t;
  west_oldest: 0..send_words + 1;
  col_oldest: 0..stream_words + 1;

function pe_a(t: thread_t): boolean;
begin
  return t != b0;
end;

function in_pipe(t: thread_t): boolean;
begin
  if pe_a(t) then
    return (a_d.valid & a_d.thread = t) | (a_e.valid & a_e.thread = t);
  else
    return b_d.valid | b_e.valid;
  end;
end;

function has_kind(slot: slot_t; k: kind_t): boolean;
begin
  return slot.valid & slot.op.kind = k;
end;

function result_room(): boolean;
begin
  return !result_buffer & !result_out.valid;
end;

function can_complete(op: op_t): boolean;
begin
  if !op.blocking then
    return true;
  end;
  switch op.kind
  case send:
    return !west_box.full & !east_out.valid;
  case result:
    return result_room();
  case read_west:
    return west_box.full;
  case read_col:
    return col_count > 0;
  end;
end;

function ready(t: thread_t): boolean;
var op: op_t;
begin
  if !threads[t].chosen | in_pipe(t) then
    return false;
  end;
  op := threads[t].op;

  -- a result bundle of either thread still in D or E holds the path
  if op.blocking & op.kind = result & result_guard then
    if has_kind(a_d, result) | has_kind(a_e, result) then
      return false;
    end;
  end;

  return can_complete(op);
end;

function decided(): boolean;
begin
  return forall t: thread_t do
    threads[t].chosen
    | (forall k: kind_t do threads[t].left[k] = 0 end)
  end;
end;

function finished(t: thread_t): boolean;
begin
  return !threads[t].chosen & !in_pipe(t)
    & (forall k: kind_t do threads[t].left[k] = 0 end);
end;

function will_do(t: thread_t; k: kind_t): boolean;
var pipe: boolean;
begin
  if pe_a(t) then
    pipe := (has_kind(a_d, k) & a_d.thread = t) | (has_kind(a_e, k) & a_e.thread = t);
  else
    pipe := has_kind(b_d, k) | has_kind(b_e, k);
  end;
  return pipe | threads[t].left[k] > 0
    | (threads[t].chosen & threads[t].op.kind = k);
end;

-- a blocking access that its partner will never serve, which breaks the
-- programming rules rather than the handshake
function hung(t: thread_t): boolean;
var op: op_t;
begin
  if !threads[t].chosen | in_pipe(t) | !threads[t].op.blocking then
    return false;
  end;
  op := threads[t].op;
  if t = b0 & op.kind = read_west then
    return !west_box.full & !east_out.valid & !will_do(a0, send);
  end;
  if t = a0 & op.kind = send then
    return (west_box.full | east_out.valid) & !will_do(b0, read_west);
  end;
  return false;
end;

procedure reset_state(run: scenario_t);
begin
  scenario := run;
  undefine threads;
  for t: thread_t do
    for k: kind_t do
      threads[t].left[k] := 0;
    end;
    threads[t].chosen := false;
  end;
  if run = neighbor then
    threads[a0].left[send] := send_words;
    threads[a0].left[result] := a0_results;
    threads[a1].left[result] := a1_results;
    threads[b0].left[read_west] := send_words;
  else
    threads[b0].left[read_col] := stream_words;
  end;

  undefine a_d;
  undefine a_e;
  undefine b_d;
  undefine b_e;
  a_d.valid := false;
  a_e.valid := false;
  b_d.valid := false;
  b_e.valid := false;

  undefine east_out;
  east_out.valid := false;
  west_box.full := false;
  west_box.word := 0;

  undefine col_in;
  col_in.valid := false;
  undefine col_fifo;
  col_count := 0;
  col_last := 0;
  credit_out := false;
  credits := fifo_depth;
  if run = neighbor then
    stream_sent := stream_words;
  else
    stream_sent := 0;
  end;

  undefine result_out;
  result_out.valid := false;
  result_buffer := false;
  results_stored := 0;

  words_sent := 0;
  west_oldest := 1;
  col_oldest := 1;
end;

ruleset run: scenario_t do
  startstate "reset"
    reset_state(run);
  end;
end;

-- next bundle of a thread
ruleset t: thread_t; k: kind_t; blocking: boolean do
  rule "choose"
    !threads[t].chosen & threads[t].left[k] > 0
  ==>
  begin
    threads[t].left[k] := threads[t].left[k] - 1;
    threads[t].op.kind := k;
    threads[t].op.blocking := blocking;
    threads[t].chosen := true;
  end;
end;

-- one clk edge
ruleset pick: pick_t; b_issue: boolean; a_port: boolean; b_port: boolean do
  rule "edge"
    decided()
    & (pick = pick_none | (pick = pick_a0 & ready(a0)) | (pick = pick_a1 & ready(a1)))
    & (!b_issue | ready(b0))
  ==>
  var
    room: boolean;
    taken_west: boolean;
    taken_col: boolean;
    word: col_seq_t;
    issued: thread_t;
  begin
    -- bundles in E, checked against the flags after the last edge
    room := result_room();
    if a_e.valid then
      assert can_complete(a_e.op) "issued bundle of PE A blocked in E";
    end;
    if b_e.valid then
      assert can_complete(b_e.op) "issued bundle of PE B blocked in E";
    end;

    -- B commits
    taken_west := false;
    taken_col := false;
    if has_kind(b_e, read_west) then
      if west_box.full then
        assert west_box.word = west_oldest "mailbox word out of order";
        west_oldest := west_oldest + 1;
        taken_west := true;
      else
        assert west_box.word + 1 = west_oldest "stale read returned a word other than the last held";
      end;
    end;
    if has_kind(b_e, read_col) & col_count > 0 then
      word := col_fifo[0];
      assert word = col_oldest "column word out of order";
      col_oldest := col_oldest + 1;
      col_last := word;
      taken_col := true;
    end;

    -- neighbor fill lands, after the empty of the same edge
    if taken_west then
      west_box.full := false;
    end;
    if east_out.valid then
      if west_box.full then
        assert !east_out.blocking "blocking write overwrote a mailbox word";
        west_oldest := west_oldest + 1;
      end;
      west_box.full := true;
      west_box.word := east_out.word;
    end;
    undefine east_out;
    east_out.valid := false;

    -- column FIFO, credit return and the controller's stream read
    if taken_col then
      for i: fifo_index_t do
        if i + 1 < col_count then
          col_fifo[i] := col_fifo[i + 1];
        end;
      end;
      col_count := col_count - 1;
      undefine col_fifo[col_count];
    end;
    if col_in.valid then
      assert col_count < fifo_depth "column word arrived at a full FIFO";
      col_fifo[col_count] := col_in.word;
      col_count := col_count + 1;
    end;
    undefine col_in;
    col_in.valid := false;
    if b_port & credits > 0 & stream_sent < stream_words then
      stream_sent := stream_sent + 1;
      col_in.valid := true;
      col_in.word := stream_sent;
      credits := credits - 1;
    end;
    if credit_out then
      assert credits < fifo_depth "credit returned beyond the FIFO depth";
      credits := credits + 1;
    end;
    credit_out := taken_col;

    -- result word lands in the column controller
    if a_port & result_buffer then
      result_buffer := false;
    end;
    if result_out.valid then
      assert !result_buffer "result word arrived at a full buffer";
      result_buffer := true;
      results_stored := results_stored + 1;
    end;

    -- A commits, with result room as seen before this edge
    if has_kind(a_e, send) then
      words_sent := words_sent + 1;
      east_out.valid := true;
      east_out.blocking := a_e.op.blocking;
      east_out.word := words_sent;
    end;
    if has_kind(a_e, result) & room then
      result_out.valid := true;
      result_out.blocking := a_e.op.blocking;
    else
      undefine result_out;
      result_out.valid := false;
    end;

    -- pipelines move
    a_e := a_d;
    b_e := b_d;
    undefine a_d;
    a_d.valid := false;
    undefine b_d;
    b_d.valid := false;
    if pick != pick_none then
      if pick = pick_a0 then
        issued := a0;
      else
        issued := a1;
      end;
      a_d.valid := true;
      a_d.thread := issued;
      a_d.op := threads[issued].op;
      threads[issued].chosen := false;
      undefine threads[issued].op;
    end;
    if b_issue then
      b_d.valid := true;
      b_d.thread := b0;
      b_d.op := threads[b0].op;
      threads[b0].chosen := false;
      undefine threads[b0].op;
    end;
  end;
end;

-- the run ends when every thread has finished or waits on a partner that
-- has finished
rule "restart"
  forall t: thread_t do finished(t) | hung(t) end
==>
begin
  reset_state(scenario);
end;

invariant "credits account for every FIFO entry"
  credits + col_count + (col_in.valid ? 1 : 0) + (credit_out ? 1 : 0) = fifo_depth;

invariant "fill pending only from thread a0"
  !east_out.valid | words_sent > 0;
