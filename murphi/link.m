-- Router to slice link
--
-- One rule firing is one rising edge of clk. The model follows one slice in
-- column COLUMN with the stations in front of it, from the router's slots
-- and output register, over the row and credit stations, into the slice
-- queue, through the flush sweep and the result stations, into the merge
-- buffer and back over the result credit stations. The decoder and the merge
-- grant are free choices made at every edge. A row that reaches a full
-- queue, a result beat that reaches a full buffer and a credit that reaches
-- a counter at its maximum are errors.
--
-- Left out:
--   the other seven slices, which only decide when the merge grants this
--   slice, so grant is a free choice at every edge; the egress and the
--   divider, which only hold grant low; the read-add-write pipeline, so an
--   update takes effect when it leaves the queue and the flush does not
--   wait for a drain (the pipeline model covers both); row values, so a
--   record holds its COUNT alone.
--   Sizes are one station each way, two queue entries, two merge buffer
--   entries, two router slots (the output register and one holding entry),
--   two records and at most three rows per query.
--
-- Decisions:
--   The router launches the head of its slots into the output register
--   when its count, or a credit arriving in the same cycle, is above zero.
--   The output register drives the lane for that one cycle, so the row is
--   written into the queue COLUMN + 1 edges later.
--   A new row or flush finds room only if the slots were not full before the
--   edge, even when the head leaves at that edge.
--   A flush command frees its queue entry, and returns its credit, when it
--   leaves the queue. The sweep then reads one record per cycle.
--   The slice sends a result beat only while its own result credit count is
--   above zero, and a credit arriving in that cycle is not counted.
--   Rows wait in the queue while the reset sweep clears the records, so the
--   model starts in that sweep.
--   The decoder takes nothing from the flush until the trailer has left,
--   and the trailer leaves at the first grant after the slice's last beat.

const
  COLUMN: 1;
  QUEUE_DEPTH: 2;
  RESULT_DEPTH: 2;
  SLOTS: 2;
  RECORDS: 2;
  MAX_ROWS: 3;

type
  record_t: 0..RECORDS - 1;
  sweep_t: 0..RECORDS;
  count_t: 0..MAX_ROWS;
  sequence_t: 0..3;
  station_t: 1..COLUMN;

  item_kind_t: enum { ROW, FLUSH };
  item_t: record
    kind: item_kind_t;
    target: record_t;
    sequence: sequence_t;
  end;

  beat_kind_t: enum { HEADER, LOW, HIGH, LAST };
  beat_t: record
    kind: beat_kind_t;
    target: record_t;
    count: count_t;
  end;

  slice_state_t: enum { CLEARING, ACCUMULATING, SWEEPING, ENDING };
  offer_t: enum { NOTHING, ROW_TO_0, ROW_TO_1, FLUSH_COMMAND };

var
  -- Router
  slots: array [0..SLOTS - 1] of item_t;
  slot_count: 0..SLOTS;
  credits: 0..QUEUE_DEPTH;
  launched: boolean;
  output_register: item_t;

  -- Stations between router and slice
  row_valid: array [station_t] of boolean;
  row_station: array [station_t] of item_t;
  credit_station: array [station_t] of boolean;
  result_valid: array [station_t] of boolean;
  result_station: array [station_t] of beat_t;
  result_credit_station: array [station_t] of boolean;

  -- Slice
  queue: array [0..QUEUE_DEPTH - 1] of item_t;
  queue_count: 0..QUEUE_DEPTH;
  credit_register: boolean;
  even: boolean;
  state: slice_state_t;
  sweep_record: sweep_t;
  sweep_beat: 0..2;
  counts: array [record_t] of count_t;
  result_credits: 0..RESULT_DEPTH;
  sent: boolean;
  result_register: beat_t;

  -- Merge
  buffer: array [0..RESULT_DEPTH - 1] of beat_t;
  buffer_count: 0..RESULT_DEPTH;
  merge_credit_register: boolean;
  trailer_pending: boolean;

  -- Decoder and reference
  blocked: boolean;
  rows_in_query: count_t;
  open_rows: array [record_t] of count_t;
  closed_rows: array [record_t] of count_t;
  next_in: sequence_t;
  next_out: sequence_t;
  merge_record: sweep_t;
  merge_expect: beat_kind_t;

procedure check_pop(beat: beat_t);
begin
  assert blocked "result beat with no close open";
  switch beat.kind
  case HEADER:
    assert merge_expect = HEADER "header inside a group";
    assert beat.target >= merge_record "groups in ascending record order";
    for r: record_t do
      if r >= merge_record & r < beat.target then
        assert closed_rows[r] = 0 "no group skipped";
      endif;
    endfor;
    assert beat.count = closed_rows[beat.target] "group holds exactly the rows before its flush";
    merge_record := beat.target + 1;
    merge_expect := LOW;
  case LOW:
    assert merge_expect = LOW "value beats follow the header";
    merge_expect := HIGH;
  case HIGH:
    assert merge_expect = HIGH "value beats follow the header";
    merge_expect := HEADER;
  case LAST:
    assert merge_expect = HEADER "last beat between groups";
    for r: record_t do
      if r >= merge_record then
        assert closed_rows[r] = 0 "every group emitted before the last beat";
      endif;
    endfor;
    trailer_pending := true;
    undefine merge_record;
    undefine merge_expect;
  endswitch;
end;

procedure advance_sweep();
begin
  sweep_beat := 0;
  if sweep_record = RECORDS - 1 then
    undefine sweep_record;
    undefine sweep_beat;
    if state = CLEARING then
      state := ACCUMULATING;
    else
      state := ENDING;
    endif;
  else
    sweep_record := sweep_record + 1;
  endif;
end;

procedure send(kind: beat_kind_t; target: record_t; count: count_t);
begin
  sent := true;
  result_register.kind := kind;
  result_register.target := target;
  result_register.count := count;
  if kind = LAST then
    undefine result_register.target;
    undefine result_register.count;
  endif;
end;

procedure cycle(offer: offer_t; grant: boolean);
var
  credit_arrives: boolean;
  launch: boolean;
  head: item_t;
  arriving_row: boolean;
  row: item_t;
  popped: boolean;
  item: item_t;
  result_arrives: boolean;
  beat: beat_t;
  result_credit_arrives: boolean;
  merge_pops: boolean;
  room: boolean;
  k: 0..COLUMN;
  previous_sent: boolean;
  previous_result: beat_t;
begin
  -- Keep the slice result register for the first station
  previous_sent := sent;
  previous_result := result_register;

  -- Count credits and launch from the router slots
  credit_arrives := credit_station[COLUMN];
  if credit_arrives then
    assert credits < QUEUE_DEPTH "credit with the counter at its maximum";
  endif;
  launch := slot_count > 0 & (credits > 0 | credit_arrives);
  if launch then
    head := slots[0];
  endif;
  if credit_arrives & !launch then
    credits := credits + 1;
  elsif launch & !credit_arrives then
    credits := credits - 1;
  endif;

  -- Take the row arriving at the queue
  arriving_row := row_valid[COLUMN];
  if arriving_row then
    assert queue_count < QUEUE_DEPTH "row arriving at a full queue";
    row := row_station[COLUMN];
  endif;

  -- Pop the queue in an issue slot
  popped := state = ACCUMULATING & even & queue_count > 0;
  if popped then
    item := queue[0];
    for i: 0..QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    endfor;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
    assert item.sequence = next_out "rows leave the queue in order, once each";
    next_out := (next_out + 1) % 4;
  endif;
  if arriving_row then
    queue[queue_count] := row;
    queue_count := queue_count + 1;
  endif;

  -- Count result credits at the slice
  result_credit_arrives := result_credit_station[COLUMN];
  if result_credit_arrives then
    assert result_credits < RESULT_DEPTH "result credit with the counter at its maximum";
  endif;

  -- Run the slice state machine
  sent := false;
  undefine result_register;
  switch state
  case CLEARING:
    counts[sweep_record] := 0;
    advance_sweep();
  case ACCUMULATING:
    if popped then
      if item.kind = ROW then
        counts[item.target] := counts[item.target] + 1;
      else
        state := SWEEPING;
        sweep_record := 0;
        sweep_beat := 0;
      endif;
    endif;
  case SWEEPING:
    if counts[sweep_record] = 0 then
      advance_sweep();
    elsif result_credits > 0 then
      if sweep_beat = 0 then
        send(HEADER, sweep_record, counts[sweep_record]);
        sweep_beat := 1;
      elsif sweep_beat = 1 then
        send(LOW, sweep_record, 0);
        sweep_beat := 2;
      else
        send(HIGH, sweep_record, 0);
        counts[sweep_record] := 0;
        advance_sweep();
      endif;
    endif;
  case ENDING:
    if result_credits > 0 then
      send(LAST, 0, 0);
      state := ACCUMULATING;
    endif;
  endswitch;
  if sent & !result_credit_arrives then
    result_credits := result_credits - 1;
  elsif result_credit_arrives & !sent then
    result_credits := result_credits + 1;
  endif;

  -- Take the result beat arriving at the merge and pop on a grant
  result_arrives := result_valid[COLUMN];
  if result_arrives then
    assert buffer_count < RESULT_DEPTH "result beat with no buffer space";
    beat := result_station[COLUMN];
  endif;
  merge_pops := grant & buffer_count > 0;
  if trailer_pending & grant then
    trailer_pending := false;
    blocked := false;
    undefine closed_rows;
  endif;
  if merge_pops then
    check_pop(buffer[0]);
    for i: 0..RESULT_DEPTH - 2 do
      buffer[i] := buffer[i + 1];
    endfor;
    undefine buffer[buffer_count - 1];
    buffer_count := buffer_count - 1;
  endif;
  if result_arrives then
    buffer[buffer_count] := beat;
    buffer_count := buffer_count + 1;
  endif;

  -- Shift the stations, far end first
  k := COLUMN;
  while k > 1 do
    row_valid[k] := row_valid[k - 1];
    row_station[k] := row_station[k - 1];
    credit_station[k] := credit_station[k - 1];
    result_valid[k] := result_valid[k - 1];
    result_station[k] := result_station[k - 1];
    result_credit_station[k] := result_credit_station[k - 1];
    k := k - 1;
  end;
  row_valid[1] := launched;
  row_station[1] := output_register;
  credit_station[1] := credit_register;
  result_valid[1] := previous_sent;
  result_station[1] := previous_result;
  result_credit_station[1] := merge_credit_register;

  -- Load the slice and merge credit registers
  credit_register := popped;
  merge_credit_register := merge_pops;

  -- Load the router output register
  launched := launch;
  undefine output_register;
  room := slot_count < SLOTS;
  if launch then
    output_register := head;
    for i: 0..SLOTS - 2 do
      slots[i] := slots[i + 1];
    endfor;
    undefine slots[slot_count - 1];
    slot_count := slot_count - 1;
  endif;

  -- Accept what the decoder offers
  if room & !blocked & offer != NOTHING then
    if offer = FLUSH_COMMAND then
      slots[slot_count].kind := FLUSH;
      undefine slots[slot_count].target;
      closed_rows := open_rows;
      for r: record_t do
        open_rows[r] := 0;
      endfor;
      rows_in_query := 0;
      blocked := true;
      merge_record := 0;
      merge_expect := HEADER;
    else
      slots[slot_count].kind := ROW;
      if offer = ROW_TO_0 then
        slots[slot_count].target := 0;
      else
        slots[slot_count].target := 1;
      endif;
      open_rows[slots[slot_count].target] := open_rows[slots[slot_count].target] + 1;
      rows_in_query := rows_in_query + 1;
    endif;
    slots[slot_count].sequence := next_in;
    next_in := (next_in + 1) % 4;
    slot_count := slot_count + 1;
  endif;

  even := !even;
end;

startstate "in the reset sweep"
begin
  undefine slots;
  slot_count := 0;
  credits := QUEUE_DEPTH;
  launched := false;
  undefine output_register;
  for k: station_t do
    row_valid[k] := false;
    credit_station[k] := false;
    result_valid[k] := false;
    result_credit_station[k] := false;
  endfor;
  undefine row_station;
  undefine result_station;
  undefine queue;
  queue_count := 0;
  credit_register := false;
  even := true;
  state := CLEARING;
  sweep_record := 0;
  sweep_beat := 0;
  undefine counts;
  result_credits := RESULT_DEPTH;
  sent := false;
  undefine result_register;
  undefine buffer;
  buffer_count := 0;
  merge_credit_register := false;
  trailer_pending := false;
  blocked := false;
  rows_in_query := 0;
  for r: record_t do
    open_rows[r] := 0;
  endfor;
  undefine closed_rows;
  next_in := 0;
  next_out := 0;
  undefine merge_record;
  undefine merge_expect;
end;

ruleset offer: offer_t; grant: boolean do
  rule "clock edge"
    (offer != ROW_TO_0 & offer != ROW_TO_1) | rows_in_query < MAX_ROWS
  ==>
  begin
    cycle(offer, grant);
  end;
end;

function ones(flag: boolean): 0..1;
begin
  if flag then
    return 1;
  endif;
  return 0;
end;

-- Sum the queue credits held anywhere on the link
function queue_tokens(): 0..4 * QUEUE_DEPTH;
var
  total: 0..4 * QUEUE_DEPTH;
begin
  total := credits + queue_count + ones(launched) + ones(credit_register);
  for k: station_t do
    total := total + ones(row_valid[k]) + ones(credit_station[k]);
  endfor;
  return total;
end;

-- Sum the result credits held anywhere on the link
function result_tokens(): 0..4 * RESULT_DEPTH;
var
  total: 0..4 * RESULT_DEPTH;
begin
  total := result_credits + buffer_count + ones(sent) + ones(merge_credit_register);
  for k: station_t do
    total := total + ones(result_valid[k]) + ones(result_credit_station[k]);
  endfor;
  return total;
end;

invariant "every queue credit is in exactly one place"
  queue_tokens() = QUEUE_DEPTH;

invariant "every result credit is in exactly one place"
  result_tokens() = RESULT_DEPTH;

liveness "the link returns to idle"
  !blocked & slot_count = 0 & queue_count = 0 & !launched & state = ACCUMULATING &
  buffer_count = 0 & !sent & !trailer_pending &
  forall k: station_t do
    !row_valid[k] & !credit_station[k] & !result_valid[k] & !result_credit_station[k]
  endforall;
