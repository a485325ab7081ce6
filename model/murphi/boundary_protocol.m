-- boundary queue protocol: three builders, two boundary queues, the stitch
-- engine and the packer's frame order, at the smallest sizes at which the
-- requests collide

-- boundary 0 carries run data and is checked against the walk. Boundary 1
-- keeps the same queue but its runs carry no rows and the engine may pop
-- either side, so it only takes part in the frame order and the packer's
-- stalls, and stalls builder 1 when full.

-- frames are numbered from the oldest frame that is not retired, and every
-- number drops by one when that frame retires, so the absolute tag does not
-- multiply the states

const
  BUILDERS: 3;
  BOUNDARIES: 2;
  ROWS: 2;
  MAX_LENGTH: 1;
  SLOTS: 2;
  LEAD: 2;

type
  builder_t: 0..BUILDERS-1;
  boundary_t: 0..BOUNDARIES-1;
  side_t: 0..1;
  row_t: 0..ROWS-1;
  row_or_none_t: 0..ROWS;
  frame_t: 0..LEAD-1;
  next_frame_t: 0..LEAD;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  step_t: enum { pop_left, pop_right, pop_both };

  entry_t: record
    marker: boolean;
    frame: frame_t;
    first: row_t;
    last: row_t;
  end;

  side_state_t: record
    buffer_full: boolean;
    buffer: entry_t;
    slot: array [slot_t] of entry_t;
    count: count_t;
    expect: next_frame_t;
  end;

  record_t: record
    token: boolean;
    frame: frame_t;
    boundary: boundary_t;
    left_first: row_t;
    right_first: row_t;
  end;

  queue_t: record
    side: array [side_t] of side_state_t;
    turn: side_t;
    done: boolean;
    link_full: boolean;
    link: record_t;
  end;

  phase_t: enum { idle, column_first, column_last };

  builder_state_t: record
    phase: phase_t;
    frame: next_frame_t;
    next_row: row_or_none_t;
  end;

  -- last row of the run that starts at each row, undefined where none starts
  column_t: array [row_t] of row_t;

var
  builder: array [builder_t] of builder_state_t;
  queue: array [boundary_t] of queue_t;
  engine_frame: next_frame_t;
  token_taken: boolean;
  runs: array [frame_t] of array [side_t] of column_t;
  linked: array [frame_t] of array [row_t] of array [row_t] of boolean;

-- walk

function touch(a1: row_t; b1: row_t; a2: row_t; b2: row_t): boolean;
begin
  return a2 <= b1 + 1 & a1 <= b2 + 1;
end;

function gives_link(left: entry_t; right: entry_t): boolean;
begin
  return !left.marker & !right.marker & touch(left.first, left.last, right.first, right.last);
end;

function next_run(column: column_t; from: row_or_none_t): row_or_none_t;
var row: row_or_none_t;
begin
  row := from;
  while row < ROWS & isundefined(column[row]) do
    row := row + 1;
  end;
  return row;
end;

-- the specification's walk over one frame of one boundary
function walk_gives(left: column_t; right: column_t; left_first: row_t; right_first: row_t): boolean;
var i: row_or_none_t;
    j: row_or_none_t;
    bi: row_t;
    bj: row_t;
begin
  i := next_run(left, 0);
  j := next_run(right, 0);
  while i < ROWS & j < ROWS do
    bi := left[i];
    bj := right[j];
    if i = left_first & j = right_first & touch(i, bi, j, bj) then
      return true;
    end;
    if bi < bj then
      i := next_run(left, bi + 1);
    elsif bj < bi then
      j := next_run(right, bj + 1);
    else
      i := next_run(left, bi + 1);
      j := next_run(right, bj + 1);
    end;
  end;
  return false;
end;

-- a touching pair that the walk leaves out must still be joined, through a
-- link of one of its runs to the other run's vertical neighbour
function joined(left: column_t; right: column_t; left_first: row_t; right_first: row_t): boolean;
begin
  for r: row_t do
    if !isundefined(right[r]) & linked[0][left_first][r] then
      if right[r] + 1 = right_first | right[right_first] + 1 = r then
        return true;
      end;
    end;
    if !isundefined(left[r]) & linked[0][r][right_first] then
      if left[r] + 1 = left_first | left[left_first] + 1 = r then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure check_oldest_frame();
var left: column_t;
    right: column_t;
begin
  left := runs[0][0];
  right := runs[0][1];
  for lf: row_t do
    for rf: row_t do
      if !isundefined(left[lf]) & !isundefined(right[rf]) then
        assert linked[0][lf][rf] = walk_gives(left, right, lf, rf) "links differ from the walk";
        if touch(lf, left[lf], rf, right[rf]) & !linked[0][lf][rf] then
          assert joined(left, right, lf, rf) "touching runs left apart";
        end;
      else
        assert !linked[0][lf][rf] "link to a run that was never written";
      end;
    end;
  end;
end;

-- queue

function head_ready(b: boundary_t; s: side_t): boolean;
begin
  return queue[b].side[s].count > 0;
end;

function head(b: boundary_t; s: side_t): entry_t;
begin
  alias side: queue[b].side[s] do
    assert side.count > 0 "entry read before it was written";
    assert side.slot[0].frame = side.expect "entry of another frame at the head";
    return side.slot[0];
  end;
end;

-- entries stay in arrival order in slot 0 upwards, so the states do not
-- depend on where the pointers stand
procedure pop(b: boundary_t; s: side_t);
begin
  alias side: queue[b].side[s] do
    assert side.count > 0 "pop without a head";
    if side.slot[0].marker then
      side.expect := side.expect + 1;
    end;
    for i: slot_t do
      if i < SLOTS - 1 then
        side.slot[i] := side.slot[i + 1];
      end;
    end;
    undefine side.slot[SLOTS - 1];
    side.count := side.count - 1;
  end;
end;

function side_ready(b: boundary_t; s: side_t): boolean;
begin
  return !queue[b].side[s].buffer_full & queue[b].side[s].count < SLOTS;
end;

-- builders

function target_queue(k: builder_t; phase: phase_t): boundary_t;
begin
  if phase = column_first then
    return k - 1;
  else
    return k;
  end;
end;

function target_side(phase: phase_t): side_t;
begin
  if phase = column_first then
    return 1;
  else
    return 0;
  end;
end;

procedure write_buffer(k: builder_t; marker: boolean; first: row_t; last: row_t);
var b: boundary_t;
    s: side_t;
begin
  b := target_queue(k, builder[k].phase);
  s := target_side(builder[k].phase);
  alias side: queue[b].side[s] do
    assert side_ready(b, s) "write while the side stalls";
    side.buffer_full := true;
    side.buffer.marker := marker;
    side.buffer.frame := builder[k].frame;
    if marker | b != 0 then
      undefine side.buffer.first;
      undefine side.buffer.last;
    else
      side.buffer.first := first;
      side.buffer.last := last;
    end;
  end;
end;

function builder_ready(k: builder_t): boolean;
begin
  return builder[k].phase != idle
         & side_ready(target_queue(k, builder[k].phase), target_side(builder[k].phase));
end;

startstate "reset"
begin
  for k: builder_t do
    builder[k].phase := idle;
    builder[k].frame := 0;
    undefine builder[k].next_row;
  end;
  for b: boundary_t do
    for s: side_t do
      alias side: queue[b].side[s] do
        side.buffer_full := false;
        undefine side.buffer;
        undefine side.slot;
        side.count := 0;
        side.expect := 0;
      end;
    end;
    queue[b].turn := 0;
    queue[b].done := false;
    queue[b].link_full := false;
    undefine queue[b].link;
  end;
  undefine runs;
  for f: frame_t do
    for lf: row_t do
      for rf: row_t do
        linked[f][lf][rf] := false;
      end;
    end;
  end;
  engine_frame := 0;
  token_taken := false;
end;

-- a builder starts frame n only while n < R + LEAD
ruleset k: builder_t do
  rule "builder starts a frame"
    builder[k].phase = idle & builder[k].frame < LEAD
  ==>
  begin
    if k > 0 then
      builder[k].phase := column_first;
    else
      builder[k].phase := column_last;
    end;
    builder[k].next_row := 0;
  end;
end;

ruleset k: builder_t; first: row_t; last: row_t do
  rule "builder writes a run to boundary 0"
    builder_ready(k) & target_queue(k, builder[k].phase) = 0
    & first >= builder[k].next_row & last >= first & last < first + MAX_LENGTH
  ==>
  begin
    write_buffer(k, false, first, last);
    runs[builder[k].frame][target_side(builder[k].phase)][first] := last;
    builder[k].next_row := last + 1;
  end;
end;

ruleset k: builder_t do
  rule "builder writes a run to boundary 1"
    builder_ready(k) & target_queue(k, builder[k].phase) = 1 & builder[k].next_row < ROWS
  ==>
  begin
    write_buffer(k, false, 0, 0);
    builder[k].next_row := builder[k].next_row + 1;
  end;
end;

ruleset k: builder_t do
  rule "builder writes a frame marker"
    builder_ready(k)
  ==>
  begin
    write_buffer(k, true, 0, 0);
    if builder[k].phase = column_first & k < BUILDERS - 1 then
      builder[k].phase := column_last;
      builder[k].next_row := 0;
    else
      builder[k].phase := idle;
      builder[k].frame := builder[k].frame + 1;
      undefine builder[k].next_row;
    end;
  end;
end;

-- queue: round-robin write arbiter onto the write port

ruleset b: boundary_t; s: side_t do
  rule "arbiter writes a side"
    queue[b].side[s].buffer_full & queue[b].side[s].count < SLOTS
    & (queue[b].turn = s
       | !queue[b].side[1 - s].buffer_full
       | queue[b].side[1 - s].count = SLOTS)
  ==>
  begin
    alias side: queue[b].side[s] do
      assert side.count < SLOTS "entry written over one that the walk has not passed";
      side.slot[side.count] := side.buffer;
      side.count := side.count + 1;
      side.buffer_full := false;
      undefine side.buffer;
    end;
    queue[b].turn := 1 - s;
  end;
end;

-- stitch engine: any boundary whose walk can move may step, a step that
-- gives a link needs the boundary's link register to be free, and a
-- boundary that has finished the engine's frame waits for the others

procedure hold_link(b: boundary_t; frame: frame_t; left_first: row_t; right_first: row_t);
begin
  assert !queue[b].link_full "link register overrun";
  queue[b].link_full := true;
  queue[b].link.token := false;
  queue[b].link.frame := frame;
  queue[b].link.boundary := b;
  if b = 0 then
    queue[b].link.left_first := left_first;
    queue[b].link.right_first := right_first;
  else
    undefine queue[b].link.left_first;
    undefine queue[b].link.right_first;
  end;
end;

procedure finish_boundary(b: boundary_t; left: entry_t; right: entry_t);
begin
  assert left.frame = engine_frame & right.frame = engine_frame "markers of another frame";
  pop(b, 0);
  pop(b, 1);
  queue[b].done := true;
end;

rule "engine steps boundary 0"
  head_ready(0, 0) & head_ready(0, 1) & !queue[0].done
  & (!gives_link(head(0, 0), head(0, 1)) | !queue[0].link_full)
==>
var left: entry_t;
    right: entry_t;
begin
  left := head(0, 0);
  right := head(0, 1);
  if left.marker & right.marker then
    finish_boundary(0, left, right);
  elsif left.marker then
    pop(0, 1);
  elsif right.marker then
    pop(0, 0);
  else
    assert left.frame = right.frame "runs of two frames compared";
    if gives_link(left, right) then
      hold_link(0, left.frame, left.first, right.first);
    end;
    if left.last < right.last then
      pop(0, 0);
    elsif right.last < left.last then
      pop(0, 1);
    else
      pop(0, 0);
      pop(0, 1);
    end;
  end;
end;

ruleset step: step_t; link: boolean do
  rule "engine steps boundary 1"
    head_ready(1, 0) & head_ready(1, 1) & !queue[1].done
    & (!link | !queue[1].link_full)
  ==>
  var left: entry_t;
      right: entry_t;
  begin
    left := head(1, 0);
    right := head(1, 1);
    if left.marker & right.marker then
      finish_boundary(1, left, right);
    elsif left.marker then
      pop(1, 1);
    elsif right.marker then
      pop(1, 0);
    else
      assert left.frame = right.frame "runs of two frames compared";
      if link then
        hold_link(1, left.frame, 0, 0);
      end;
      if step != pop_right then
        pop(1, 0);
      end;
      if step != pop_left then
        pop(1, 1);
      end;
    end;
  end;
end;

-- packer: frame 0's links, then the frame-done token once every boundary
-- has finished the frame and its links have left, and later frames only
-- after the end-of-frame record, when every builder has ended frame 0 too.
-- The record queue between engine and packer keeps the order and is left
-- out, so a full record queue shows as a link register that stays full.

ruleset b: boundary_t do
  rule "packer takes a link record"
    queue[b].link_full & !token_taken
  ==>
  begin
    alias link: queue[b].link do
      assert link.frame = 0 "link record of a frame that is not the oldest";
      if b = 0 then
        assert !linked[0][link.left_first][link.right_first] "link record repeated";
        linked[0][link.left_first][link.right_first] := true;
      end;
    end;
    queue[b].link_full := false;
    undefine queue[b].link;
  end;
end;

rule "engine sends the frame-done token"
  forall b: boundary_t do queue[b].done & !queue[b].link_full end & !token_taken
==>
begin
  assert engine_frame = 0 "frame-done token out of order";
  check_oldest_frame();
  token_taken := true;
  for b: boundary_t do
    queue[b].done := false;
  end;
  engine_frame := engine_frame + 1;
end;

rule "packer retires the frame"
  token_taken & forall k: builder_t do builder[k].frame > 0 end
==>
begin
  token_taken := false;
  for k: builder_t do
    builder[k].frame := builder[k].frame - 1;
  end;
  for b: boundary_t do
    for s: side_t do
      alias side: queue[b].side[s] do
        assert side.expect > 0 "frame retired before its markers were walked";
        side.expect := side.expect - 1;
        if side.buffer_full then
          side.buffer.frame := side.buffer.frame - 1;
        end;
        for i: slot_t do
          if i < side.count then
            side.slot[i].frame := side.slot[i].frame - 1;
          end;
        end;
      end;
    end;
    if queue[b].link_full then
      assert queue[b].link.frame > 0 "link of a retired frame";
      queue[b].link.frame := queue[b].link.frame - 1;
    end;
  end;
  for f: frame_t do
    if f < LEAD - 1 then
      runs[f] := runs[f + 1];
      linked[f] := linked[f + 1];
    end;
  end;
  undefine runs[LEAD - 1];
  for lf: row_t do
    for rf: row_t do
      linked[LEAD - 1][lf][rf] := false;
    end;
  end;
  engine_frame := engine_frame - 1;
end;
