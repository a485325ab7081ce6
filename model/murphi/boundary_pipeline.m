-- boundary queue and stitch engine pipeline, one rule per clock cycle: the
-- queue's write buffers, write arbiter, side pointers, both SRAM ports with
-- their input registers, the head registers, the single read port, the
-- engine's compare, the link register of each boundary and their
-- round-robin drain into the record queue, and the packer

-- boundary 0 is the queue under test. Boundary 1 is abstract: in any cycle
-- of a frame that its builders may have reached, it may take one step that
-- gives a link record, or end its frame.

-- frames are numbered from the oldest frame that is not retired, and every
-- number drops by one when that frame retires

const
  SLOTS: 2;
  BUFFER: 2;
  ROWS: 2;
  LEAD: 2;
  OUT_DEPTH: 2;

type
  side_t: 0..1;
  row_t: 0..ROWS-1;
  row_or_none_t: 0..ROWS;
  frame_t: 0..LEAD-1;
  next_frame_t: 0..LEAD;
  pointer_t: 0..2*SLOTS-1;
  address_t: 0..2*SLOTS-1;
  buffer_index_t: 0..BUFFER-1;
  buffer_count_t: 0..BUFFER;
  out_index_t: 0..OUT_DEPTH-1;
  out_count_t: 0..OUT_DEPTH;

  -- builder offer in one cycle: nothing, a frame marker, or a one-row run
  action_t: enum { offer_none, offer_marker, offer_run };
  other_t: enum { other_none, other_link, other_finish };

  entry_t: record
    marker: boolean;
    frame: frame_t;
    first: row_t;
    last: row_t;
  end;

  side_state_t: record
    buffer: array [buffer_index_t] of entry_t;
    buffer_count: buffer_count_t;
    write_pointer: pointer_t;
    read_pointer: pointer_t;
    fetching: boolean;
    head_valid: boolean;
    head: entry_t;
    expect: next_frame_t;
  end;

  writer_t: record
    frame: next_frame_t;
    next_row: row_or_none_t;
  end;

  record_t: record
    token: boolean;
    frame: frame_t;
    boundary: side_t;
    left_first: row_t;
    right_first: row_t;
  end;

  column_t: array [row_t] of row_t;

var
  -- SRAM: a slot is undefined unless it holds an entry that the walk has
  -- not passed
  memory: array [address_t] of entry_t;
  write_valid: boolean;
  write_address: address_t;
  write_data: entry_t;
  read_valid: boolean;
  read_address: address_t;

  side: array [side_t] of side_state_t;
  turn: side_t;
  writer: array [side_t] of writer_t;

  done: array [side_t] of boolean;
  other_linked: boolean;
  link_full: array [side_t] of boolean;
  link: array [side_t] of record_t;
  last_drain: side_t;
  engine_frame: next_frame_t;
  out_queue: array [out_index_t] of record_t;
  out_count: out_count_t;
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
      else
        assert !linked[0][lf][rf] "link to a run that was never written";
      end;
    end;
  end;
end;

-- pointers carry a wrap bit above the slot number

function slot_address(s: side_t; pointer: pointer_t): address_t;
begin
  return s * SLOTS + pointer % SLOTS;
end;

function full(s: side_t): boolean;
begin
  return (side[s].write_pointer + 2*SLOTS - side[s].read_pointer) % (2*SLOTS) = SLOTS;
end;

function ready(s: side_t): boolean;
begin
  return side[s].buffer_count < BUFFER & !full(s);
end;

-- builder offers: rows in increasing order within a frame, a marker at the
-- end, and no frame beyond the lead limit

function offer_possible(s: side_t; action: action_t): boolean;
begin
  switch action
  case offer_none:
    return true;
  case offer_marker:
    return ready(s) & writer[s].frame < LEAD;
  case offer_run:
    return ready(s) & writer[s].frame < LEAD & writer[s].next_row < ROWS;
  end;
  return false;
end;

procedure renumber(var entry: entry_t);
begin
  if !isundefined(entry.frame) then
    assert entry.frame > 0 "entry of a retired frame";
    entry.frame := entry.frame - 1;
  end;
end;

procedure retire();
begin
  token_taken := false;
  for s: side_t do
    writer[s].frame := writer[s].frame - 1;
    assert side[s].expect > 0 "frame retired before its markers were walked";
    side[s].expect := side[s].expect - 1;
    for i: buffer_index_t do
      if i < side[s].buffer_count then
        renumber(side[s].buffer[i]);
      end;
    end;
    if side[s].head_valid then
      renumber(side[s].head);
    end;
  end;
  for a: address_t do
    renumber(memory[a]);
  end;
  if write_valid then
    renumber(write_data);
  end;
  for s: side_t do
    if link_full[s] then
      assert link[s].frame > 0 "link of a retired frame";
      link[s].frame := link[s].frame - 1;
    end;
  end;
  for i: out_index_t do
    if i < out_count then
      assert out_queue[i].frame > 0 "record of a retired frame";
      out_queue[i].frame := out_queue[i].frame - 1;
    end;
  end;
  engine_frame := engine_frame - 1;
  runs[0] := runs[1];
  linked[0] := linked[1];
  undefine runs[1];
  for lf: row_t do
    for rf: row_t do
      linked[1][lf][rf] := false;
    end;
  end;
end;

startstate "reset"
begin
  undefine memory;
  write_valid := false;
  undefine write_address;
  undefine write_data;
  read_valid := false;
  undefine read_address;
  for s: side_t do
    undefine side[s].buffer;
    side[s].buffer_count := 0;
    side[s].write_pointer := 0;
    side[s].read_pointer := 0;
    side[s].fetching := false;
    side[s].head_valid := false;
    undefine side[s].head;
    side[s].expect := 0;
    writer[s].frame := 0;
    writer[s].next_row := 0;
    done[s] := false;
  end;
  other_linked := false;
  link_full[0] := false;
  link_full[1] := false;
  undefine link;
  turn := 0;
  last_drain := 1;
  engine_frame := 0;
  undefine out_queue;
  out_count := 0;
  token_taken := false;
  undefine runs;
  for f: frame_t do
    for lf: row_t do
      for rf: row_t do
        linked[f][lf][rf] := false;
      end;
    end;
  end;
end;

ruleset left_action: action_t; right_action: action_t; other: other_t; packer_ready: boolean do
rule "clock"
  offer_possible(0, left_action) & offer_possible(1, right_action)
  & (other = other_none | (!done[1] & engine_frame < LEAD & (other = other_finish | !other_linked)))
  & (!packer_ready | out_count > 0)
==>
var
  read_data: entry_t;
  action: array [side_t] of action_t;
  drain: array [side_t] of boolean;
  drained: array [side_t] of entry_t;
  left: entry_t;
  right: entry_t;
  both_heads: boolean;
  joins: boolean;
  room: boolean;
  can_move: array [side_t] of boolean;
  drain_link: array [side_t] of boolean;
  pop: array [side_t] of boolean;
  want: array [side_t] of boolean;
  wanted_address: array [side_t] of address_t;
  read_grant: array [side_t] of boolean;
  token: boolean;
  take: boolean;
  offered: entry_t;
begin
  action[0] := left_action;
  action[1] := right_action;

  -- SRAM: port 0 writes and port 1 reads at the falling edge, from the
  -- requests sampled at the last rising edge
  if write_valid & read_valid then
    assert write_address != read_address "read and write of one address in one cycle";
  end;
  if write_valid then
    assert isundefined(memory[write_address].frame) "slot overwritten before the walk passed it";
    memory[write_address] := write_data;
  end;
  undefine read_data;
  if read_valid then
    assert !isundefined(memory[read_address].frame) "slot read before it was written";
    read_data := memory[read_address];
  end;

  -- write arbiter, from registers
  for s: side_t do
    drain[s] := side[s].buffer_count > 0 & !full(s);
  end;
  if drain[0] & drain[1] then
    drain[1 - turn] := false;
  end;

  -- engine compare on the registered heads
  left := side[0].head;
  right := side[1].head;
  both_heads := side[0].head_valid & side[1].head_valid;
  joins := both_heads & gives_link(left, right);
  can_move[0] := both_heads & !done[0] & (!joins | !link_full[0]);
  can_move[1] := other != other_none & !done[1] & (other != other_link | (!link_full[1] & !other_linked));
  pop[0] := can_move[0] & (right.marker | (!left.marker & left.last <= right.last));
  pop[1] := can_move[0] & (left.marker | (!right.marker & right.last <= left.last));

  -- read port: a popped side reads the next slot at once, a side without
  -- a head reads its read pointer, and the left side goes first
  for s: side_t do
    if pop[s] then
      assert side[s].head_valid "pop without a head";
      want[s] := (side[s].read_pointer + 1) % (2*SLOTS) != side[s].write_pointer;
      wanted_address[s] := slot_address(s, (side[s].read_pointer + 1) % (2*SLOTS));
    else
      want[s] := !side[s].head_valid & !side[s].fetching & side[s].read_pointer != side[s].write_pointer;
      wanted_address[s] := slot_address(s, side[s].read_pointer);
    end;
  end;
  read_grant[0] := want[0];
  read_grant[1] := want[1] & !want[0];

  -- link registers drain round robin, from registers
  room := out_count < OUT_DEPTH;
  for s: side_t do
    drain_link[s] := room & link_full[s] & (!link_full[1 - s] | last_drain != s);
  end;
  token := done[0] & done[1] & !link_full[0] & !link_full[1] & room;
  take := packer_ready & out_count > 0 & !token_taken;

  -- rising edge: head capture straight from the read data
  for s: side_t do
    if side[s].fetching then
      assert read_valid & read_address = slot_address(s, side[s].read_pointer) "capture of another slot";
      assert !side[s].head_valid "capture over a valid head";
      side[s].head := read_data;
      side[s].head_valid := true;
      assert side[s].head.frame = side[s].expect "entry of another frame at the head";
    elsif pop[s] then
      if side[s].head.marker then
        side[s].expect := side[s].expect + 1;
      end;
      side[s].head_valid := false;
      undefine side[s].head;
      undefine memory[slot_address(s, side[s].read_pointer)];
      side[s].read_pointer := (side[s].read_pointer + 1) % (2*SLOTS);
    end;
    side[s].fetching := read_grant[s];
  end;

  -- rising edge: port requests
  read_valid := read_grant[0] | read_grant[1];
  if read_grant[0] then
    read_address := wanted_address[0];
  elsif read_grant[1] then
    read_address := wanted_address[1];
  else
    undefine read_address;
  end;
  write_valid := false;
  undefine write_address;
  undefine write_data;
  for s: side_t do
    if drain[s] then
      write_valid := true;
      write_address := slot_address(s, side[s].write_pointer);
      write_data := side[s].buffer[0];
      side[s].write_pointer := (side[s].write_pointer + 1) % (2*SLOTS);
      for i: buffer_index_t do
        if i < BUFFER - 1 then
          side[s].buffer[i] := side[s].buffer[i + 1];
        end;
      end;
      undefine side[s].buffer[BUFFER - 1];
      side[s].buffer_count := side[s].buffer_count - 1;
      turn := 1 - s;
    end;
  end;

  -- rising edge: builder transfers
  for s: side_t do
    if action[s] != offer_none then
      offered.frame := writer[s].frame;
      if action[s] = offer_marker then
        offered.marker := true;
        undefine offered.first;
        undefine offered.last;
        writer[s].frame := writer[s].frame + 1;
        writer[s].next_row := 0;
      else
        offered.marker := false;
        offered.first := writer[s].next_row;
        offered.last := writer[s].next_row;
        runs[writer[s].frame][s][writer[s].next_row] := writer[s].next_row;
        writer[s].next_row := writer[s].next_row + 1;
      end;
      side[s].buffer[side[s].buffer_count] := offered;
      side[s].buffer_count := side[s].buffer_count + 1;
    end;
  end;

  -- rising edge: packer takes the record queue's head
  if take then
    alias head: out_queue[0] do
      assert head.frame = 0 "record of a frame that is not the oldest";
      if head.token then
        check_oldest_frame();
        token_taken := true;
      elsif head.boundary = 0 then
        assert !linked[0][head.left_first][head.right_first] "link record repeated";
        linked[0][head.left_first][head.right_first] := true;
      end;
    end;
    for i: out_index_t do
      if i < OUT_DEPTH - 1 then
        out_queue[i] := out_queue[i + 1];
      end;
    end;
    undefine out_queue[OUT_DEPTH - 1];
    out_count := out_count - 1;
  end;

  -- rising edge: record queue write from a link register, or the token
  for s: side_t do
    if drain_link[s] then
      out_queue[out_count] := link[s];
      out_count := out_count + 1;
      link_full[s] := false;
      undefine link[s];
      last_drain := s;
    end;
  end;
  if token then
    assert !can_move[0] & !can_move[1] & !drain_link[0] & !drain_link[1] "token beside a step";
    out_queue[out_count].token := true;
    out_queue[out_count].frame := engine_frame;
    undefine out_queue[out_count].boundary;
    undefine out_queue[out_count].left_first;
    undefine out_queue[out_count].right_first;
    out_count := out_count + 1;
    done[0] := false;
    done[1] := false;
    other_linked := false;
    engine_frame := engine_frame + 1;
  end;

  -- rising edge: walk steps load the link registers
  if can_move[0] then
    if left.marker & right.marker then
      assert left.frame = engine_frame & right.frame = engine_frame "markers of another frame";
      done[0] := true;
    end;
    if joins then
      assert left.frame = right.frame "runs of two frames joined";
      assert !link_full[0] "link register overrun";
      link_full[0] := true;
      link[0].token := false;
      link[0].frame := left.frame;
      link[0].boundary := 0;
      link[0].left_first := left.first;
      link[0].right_first := right.first;
    end;
  end;
  if can_move[1] then
    if other = other_finish then
      done[1] := true;
    end;
    if other = other_link then
      assert !link_full[1] "link register overrun";
      other_linked := true;
      link_full[1] := true;
      link[1].token := false;
      link[1].frame := engine_frame;
      link[1].boundary := 1;
      undefine link[1].left_first;
      undefine link[1].right_first;
    end;
  end;

  if token_taken & writer[0].frame > 0 & writer[1].frame > 0 then
    retire();
  end;
end;
end;
