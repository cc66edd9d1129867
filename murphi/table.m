-- Kurume-RBM table pipeline, cycle by cycle, with the list operations of one flow

const
  PLANES: 2;
  ENTRIES: 3;
  PSN_MOD: 8;
  PSN_HALF: 4;
  HEAD_MOD: 2;
  DOWN: 0;
  TARGET: 1;
  ENQ_DEPTH: 2;
  WBUF_DEPTH: 2;
  FIX_WAIT: 4;

  -- Parts of the model in this run
  WITH_FREE: true;
  WITH_RELINK: true;
  WITH_RETX: true;

  -- Switches for the variants that must fail
  FORWARD_READ_CYCLE: true;
  RELINK_AFTER_REMAP: true;
  MERGE_WAIT_BLOCKS: true;
  NOTES_IN_ANSWER_CYCLE: true;
  END_ADDS_PIPELINE: true;
  FREE_CLEARS_LINK: true;
  CLEAR_AFTER_FIX_READ: true;
  WALK_BEFORE_ENQ: true;
  START_APART_FROM_ENQ: true;

type
  Entry: scalarset(ENTRIES);
  Plane: 0..PLANES-1;
  Psn: 0..PSN_MOD-1;
  HeadBits: 0..HEAD_MOD-1;
  Pos: 0..ENTRIES-1;
  Len: 0..ENTRIES;
  EnqLen: 0..ENQ_DEPTH;
  WbufSlot: 0..WBUF_DEPTH-1;
  WbufLen: 0..WBUF_DEPTH;
  StageIndex: 1..3;
  FixWait: 0..FIX_WAIT;

  Owner: enum { OWN_FREE, OWN_ENQ, OWN_LIST, OWN_WALK, OWN_ENDED, OWN_SPILL };

  -- The list bit is set only on a word that names a successor
  LinkWord: record
    list: boolean;
    ptr: Entry;
    psn: Psn;
  end;

  HeadField: record
    ptr: Entry;
    bits: HeadBits;
  end;

  EnqOp: record
    valid: boolean;
    entry: Entry;
    psn: Psn;
    plane: Plane;
    old_remap: boolean;
  end;

  Unit: enum { U_NONE, U_FREE, U_RETX, U_RELINK };
  RelinkOp: enum { RQ_NONE, RQ_PROBE, RQ_START, RQ_END, RQ_SPLICE };

  -- Tail pointers, with the valid bits kept in flip-flops
  Rows: record
    head: array [Plane] of HeadField;
    tail: array [Plane] of Entry;
    rec: Psn;
  end;

  -- An enqueue and a walk or relink operation can share a stage
  Stage: record
    valid: boolean;
    enq: boolean;
    entry: Entry;
    psn: Psn;
    plane: Plane;
    old_remap: boolean;
    linked: boolean;
    old_tail: Entry;
    unit: Unit;
    relink_op: RelinkOp;
    rows: Rows;
  end;

  Buffered: record
    entry: Entry;
    word: LinkWord;
  end;

  FreeState: enum { FR_IDLE, FR_STARTING, FR_READING, FR_ENDING, FR_FIX_READ, FR_FIXING };
  RetxState: enum { RX_IDLE, RX_STARTING, RX_READING, RX_DRAINING };
  RelinkState: enum { RL_OFF, RL_PROBE, RL_PROBING, RL_STARTING, RL_READ_A, RL_READ_B,
                      RL_MERGE, RL_LINK_READ, RL_ENDING, RL_SIDE_READ, RL_SPLICING, RL_DONE };
  Side: enum { SIDE_A, SIDE_B };

var
  -- Memories
  desc: array [Entry] of Psn;
  link: array [Entry] of LinkWord;

  -- Link macro write buffer, in the order the crossbar took the writes
  wbuf: array [WbufSlot] of Buffered;
  wbuf_count: WbufLen;

  -- Table macros, pipeline and the write that landed last cycle
  mem: Rows;
  stage: array [StageIndex] of Stage;
  landed: Stage;

  -- Rows of the operations in stage 2, after forwarding
  head: array [Plane] of HeadField;
  tail: array [Plane] of Entry;
  rec_psn: Psn;

  -- Tail valid and busy bits of the flow, in flip-flops
  tail_valid: array [Plane] of boolean;
  walk_busy: boolean;
  merge_busy: boolean;
  merge_wait: boolean;
  relink_down: boolean;

  -- Enqueue
  next_psn: Psn;
  enq_op: EnqOp;

  -- ACK slot and free walker
  acked: Psn;
  ack_pending: boolean;
  ack_late: boolean;
  free_limit: Psn;
  free_state: FreeState;
  free_next: Psn;
  free_plane: Plane;
  free_req: boolean;
  free_view_head: array [Plane] of HeadField;
  free_view_valid: array [Plane] of boolean;
  free_listening: boolean;
  free_answer_cycle: boolean;
  free_stop: array [Plane] of Entry;
  free_stop_valid: array [Plane] of boolean;
  free_appended: array [Plane] of boolean;
  free_tried: array [Plane] of boolean;
  free_head_mask: array [Plane] of boolean;
  free_last_mask: array [Plane] of boolean;
  free_last: array [Plane] of Entry;
  free_moved: array [Plane] of boolean;
  free_read: boolean;
  free_read_entry: Entry;
  free_read_wait: FixWait;
  clear_pending: array [Entry] of boolean;

  -- Retransmit walker
  retx_state: RetxState;
  retx_plane: Plane;
  retx_req: boolean;
  retx_cur: Entry;
  retx_read_wait: FixWait;
  retx_listening: boolean;
  retx_answer_cycle: boolean;
  retx_stop: Entry;
  retx_stop_valid: boolean;
  retx_pos: Pos;
  retx_snap: array [Pos] of Psn;
  retx_snap_len: Len;

  -- Relink engine
  relink_state: RelinkState;
  relink_req: RelinkOp;
  relink_read: boolean;
  relink_read_desc: boolean;
  relink_read_entry: Entry;
  relink_read_wait: FixWait;
  relink_write: boolean;
  relink_write_entry: Entry;
  relink_write_word: LinkWord;
  merge_cur: array [Side] of Entry;
  merge_psn: array [Side] of Psn;
  merge_tail: array [Side] of Entry;
  merge_valid: array [Side] of boolean;
  merge_side: Side;
  merge_prev: Entry;
  merge_prev_valid: boolean;
  merge_head: HeadField;
  merge_end: Entry;
  side_head: Entry;

  -- Reference state, not in the design
  owner: array [Entry] of Owner;
  owner_plane: array [Entry] of Plane;
  entry_psn: array [Entry] of Psn;
  ref_list: array [Plane] of array [Pos] of Entry;
  ref_len: array [Plane] of Len;
  wait_seen: boolean;


-- PSN arithmetic

function psn_inc(a: Psn): Psn;
begin
  return (a + 1) % PSN_MOD;
end;

function psn_dec(a: Psn): Psn;
begin
  return (a + PSN_MOD - 1) % PSN_MOD;
end;

function psn_after(a: Psn; b: Psn): boolean;
var diff: 0..PSN_MOD-1;
begin
  diff := (a + PSN_MOD - b) % PSN_MOD;
  return diff != 0 & diff < PSN_HALF;
end;

function head_bits(a: Psn): HeadBits;
begin
  return a % HEAD_MOD;
end;


-- Only PSN differences matter, so every PSN is kept relative to the
-- highest ACK. This folds the eight rotations of a state into one.
function shift(a: Psn; amount: Psn): Psn;
begin
  return (a + PSN_MOD - amount) % PSN_MOD;
end;

function shift_bits(b: HeadBits; amount: Psn): HeadBits;
begin
  return (b + PSN_MOD - amount) % HEAD_MOD;
end;

procedure shift_rows(var rows: Rows; amount: Psn);
begin
  if !isundefined(rows.rec) then rows.rec := shift(rows.rec, amount); endif;
  for q: Plane do
    if !isundefined(rows.head[q].bits) then
      rows.head[q].bits := shift_bits(rows.head[q].bits, amount);
    endif;
  end;
end;

procedure normalize();
var amount: Psn;
begin
  amount := acked;
  if amount = 0 then
    return;
  endif;
  acked := 0;
  next_psn := shift(next_psn, amount);
  if !isundefined(free_limit) then free_limit := shift(free_limit, amount); endif;
  shift_rows(mem, amount);
  for i: StageIndex do
    if stage[i].valid then
      shift_rows(stage[i].rows, amount);
      if !isundefined(stage[i].psn) then stage[i].psn := shift(stage[i].psn, amount); endif;
    endif;
  end;
  if landed.valid then
    shift_rows(landed.rows, amount);
  endif;
  for e: Entry do
    if !isundefined(desc[e]) then desc[e] := shift(desc[e], amount); endif;
    if !isundefined(link[e].psn) then link[e].psn := shift(link[e].psn, amount); endif;
    if !isundefined(entry_psn[e]) then entry_psn[e] := shift(entry_psn[e], amount); endif;
  end;
  for i: WbufSlot do
    if i < wbuf_count then
      if !isundefined(wbuf[i].word.psn) then
        wbuf[i].word.psn := shift(wbuf[i].word.psn, amount);
      endif;
    endif;
  end;
  for q: Plane do
    if !isundefined(free_view_head[q].bits) then
      free_view_head[q].bits := shift_bits(free_view_head[q].bits, amount);
    endif;
  end;
  if enq_op.valid then enq_op.psn := shift(enq_op.psn, amount); endif;
  for i: Pos do
    if !isundefined(retx_snap[i]) then retx_snap[i] := shift(retx_snap[i], amount); endif;
  end;
  if !isundefined(free_next) then free_next := shift(free_next, amount); endif;
  for s: Side do
    if !isundefined(merge_psn[s]) then merge_psn[s] := shift(merge_psn[s], amount); endif;
  end;
  if !isundefined(merge_head.bits) then merge_head.bits := shift_bits(merge_head.bits, amount); endif;
  if !isundefined(relink_write_word.psn) then
    relink_write_word.psn := shift(relink_write_word.psn, amount);
  endif;
end;


-- A walk's limit is the ACK PSN at its start answer: the PSN before the
-- first later ACK, if there was one
function walk_limit(): Psn;
begin
  if ack_late then
    return free_limit;
  endif;
  return acked;
end;

-- PSN of the newest enqueue that the table has taken
function enq_taken_psn(): Psn;
begin
  if enq_op.valid then
    return psn_dec(enq_op.psn);
  endif;
  return psn_dec(next_psn);
end;


-- Reference lists

procedure ref_append(q: Plane; e: Entry);
begin
  assert ref_len[q] < ENTRIES "reference list overflow";
  ref_list[q][ref_len[q]] := e;
  ref_len[q] := ref_len[q] + 1;
  owner[e] := OWN_LIST;
  owner_plane[e] := q;
end;

procedure ref_pop(q: Plane);
begin
  for i: Pos do
    if i + 1 < ref_len[q] then
      ref_list[q][i] := ref_list[q][i + 1];
    endif;
  end;
  ref_len[q] := ref_len[q] - 1;
  undefine ref_list[q][ref_len[q]];
end;

-- Merge the down plane's reference list into the target's, in PSN order
procedure ref_merge();
var
  merged: array [Pos] of Entry;
  count: Len;
  ia: Len;
  ib: Len;
  take_a: boolean;
begin
  count := 0;
  ia := 0;
  ib := 0;
  while ia < ref_len[DOWN] | ib < ref_len[TARGET] do
    if ia >= ref_len[DOWN] then
      take_a := false;
    elsif ib >= ref_len[TARGET] then
      take_a := true;
    else
      take_a := psn_after(entry_psn[ref_list[TARGET][ib]], entry_psn[ref_list[DOWN][ia]]);
    endif;
    if take_a then
      merged[count] := ref_list[DOWN][ia];
      ia := ia + 1;
    else
      merged[count] := ref_list[TARGET][ib];
      ib := ib + 1;
    endif;
    count := count + 1;
  end;
  undefine ref_list[DOWN];
  ref_len[DOWN] := 0;
  undefine ref_list[TARGET];
  ref_len[TARGET] := 0;
  for i: Pos do
    if i < count then
      ref_append(TARGET, merged[i]);
    endif;
  end;
end;

-- A read of a list entry must see its current descriptor
procedure check_desc(e: Entry);
begin
  if owner[e] = OWN_LIST then
    assert !isundefined(desc[e]) & desc[e] = entry_psn[e] "stale descriptor read";
  endif;
end;

-- The allocator takes an entry once its list has ended and its clear
-- write is in
procedure release_entry(e: Entry);
begin
  assert owner[e] = OWN_WALK "entry returned that no walk holds";
  undefine owner_plane[e];
  undefine entry_psn[e];
  undefine desc[e];
  if clear_pending[e] then
    owner[e] := OWN_ENDED;
  else
    owner[e] := OWN_SPILL;
  endif;
end;

procedure request_clear(e: Entry);
begin
  if FREE_CLEARS_LINK then
    clear_pending[e] := true;
  endif;
end;

-- Youngest word of a link row: write buffer first, then the macro
function link_view(e: Entry): LinkWord;
var word: LinkWord;
begin
  word := link[e];
  for i: WbufSlot do
    if i < wbuf_count then
      if wbuf[i].entry = e then
        word := wbuf[i].word;
      endif;
    endif;
  end;
  return word;
end;

procedure wbuf_push(e: Entry; word: LinkWord);
begin
  assert wbuf_count < WBUF_DEPTH "write buffer overflow";
  wbuf[wbuf_count].entry := e;
  wbuf[wbuf_count].word := word;
  wbuf_count := wbuf_count + 1;
end;

function enq_in_flight(): EnqLen;
var count: EnqLen;
begin
  count := 0;
  for i: StageIndex do
    if stage[i].valid & stage[i].enq then
      count := count + 1;
    endif;
  end;
  return count;
end;

function relink_in_flight(): boolean;
begin
  return exists i: StageIndex do stage[i].valid & stage[i].unit = U_RELINK end;
end;

function old_remap_in_flight(): boolean;
begin
  if enq_op.valid & enq_op.old_remap then
    return true;
  endif;
  for i: StageIndex do
    if stage[i].valid & stage[i].enq then
      if stage[i].old_remap then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure walk_start_check();
begin
  assert !wait_seen "walk started after a merge began to wait";
end;


-- Free walker

procedure free_clear();
begin
  undefine free_limit;
  ack_late := false;
  undefine free_next;
  undefine free_plane;
  undefine free_view_head;
  undefine free_view_valid;
  free_listening := false;
  undefine free_stop;
  undefine free_stop_valid;
  undefine free_appended;
  undefine free_tried;
  undefine free_head_mask;
  undefine free_last_mask;
  undefine free_last;
  undefine free_moved;
end;

procedure free_issue_read(e: Entry; wait: FixWait);
begin
  free_read := true;
  free_read_entry := e;
  free_read_wait := wait;
end;

procedure free_send_end();
begin
  free_state := FR_ENDING;
  free_req := true;
end;

-- Pick the next plane whose head bits match the next PSN, or end the walk
procedure free_choose();
var found: boolean;
begin
  found := false;
  if !psn_after(free_next, walk_limit()) then
    for q: Plane do
      if !found & free_view_valid[q] & !free_tried[q] then
        if free_view_head[q].bits = head_bits(free_next) then
          found := true;
          free_plane := q;
        endif;
      endif;
    end;
  endif;
  if found then
    free_state := FR_READING;
    free_issue_read(free_view_head[free_plane].ptr, 1);
  else
    free_send_end();
  endif;
end;

procedure free_on_start(refused: boolean);
begin
  assert free_state = FR_STARTING "unexpected FREE_START answer";
  if refused then
    free_state := FR_IDLE;
    ack_late := false;
    undefine free_limit;
    return;
  endif;
  walk_start_check();
  free_next := psn_inc(rec_psn);
  free_listening := true;
  free_answer_cycle := true;
  for q: Plane do
    free_view_valid[q] := tail_valid[q];
    if tail_valid[q] then
      free_view_head[q] := head[q];
    else
      undefine free_view_head[q];
    endif;
    free_stop_valid[q] := false;
    undefine free_stop[q];
    free_tried[q] := false;
    free_head_mask[q] := false;
    free_last_mask[q] := false;
    undefine free_last[q];
    free_moved[q] := false;
  end;
  free_choose();
end;

procedure free_on_read(d: Psn; l: LinkWord);
var
  e: Entry;
  q: Plane;
begin
  assert free_state = FR_READING "unexpected free read data";
  e := free_read_entry;
  q := free_plane;
  undefine free_read_entry;
  if d != free_next then
    free_tried[q] := true;
    free_choose();
    return;
  endif;

  -- Free the entry and send its handle
  assert owner[e] = OWN_LIST & owner_plane[e] = q "freed entry is not on the walked list";
  assert ref_list[q][0] = e "freed entry is not the list head";
  assert !psn_after(d, acked) "entry freed before its ACK";
  ref_pop(q);
  owner[e] := OWN_WALK;
  free_head_mask[q] := true;
  if !l.list | (free_stop_valid[q] & free_stop[q] = e) then
    free_view_valid[q] := false;
    free_last_mask[q] := true;
    free_last[q] := e;
    undefine free_view_head[q];
  else
    request_clear(e);
    free_view_head[q].ptr := l.ptr;
    free_view_head[q].bits := head_bits(l.psn);
  endif;
  free_next := psn_inc(free_next);
  for p: Plane do
    free_tried[p] := false;
  end;
  free_choose();
end;

procedure free_fix_next();
var found: boolean;
begin
  found := false;
  for q: Plane do
    if !found & free_moved[q] then
      found := true;
      free_plane := q;
    endif;
  end;
  if found then
    free_state := FR_FIX_READ;
  else
    ack_pending := ack_late;
    if !ack_pending then
      for q: Plane do
        for i: Pos do
          if i < ref_len[q] then
            assert psn_after(entry_psn[ref_list[q][i]], acked) "covered entry left listed";
          endif;
        end;
      end;
    endif;
    free_state := FR_IDLE;
    free_clear();
  endif;
end;

-- The stop entry of a moved plane is read no earlier than FIX_WAIT cycles
-- after the end answer
procedure free_on_end();
var held: boolean;
begin
  assert free_state = FR_ENDING "unexpected FREE_END answer";
  for e: Entry do
    if owner[e] = OWN_WALK then
      held := false;
      for q: Plane do
        if free_moved[q] then
          if free_last[q] = e then
            held := true;
          endif;
        endif;
      end;
      if !held then
        release_entry(e);
      elsif !CLEAR_AFTER_FIX_READ then
        request_clear(e);
      endif;
    endif;
  end;
  free_fix_next();
  if free_state = FR_FIX_READ then
    free_issue_read(free_last[free_plane], FIX_WAIT);
  endif;
end;

procedure free_on_fix_read(l: LinkWord);
begin
  assert free_state = FR_FIX_READ "unexpected free link re-read";
  assert l.list "re-read of a moved stop entry found no successor";
  request_clear(free_last[free_plane]);
  free_view_head[free_plane].ptr := l.ptr;
  free_view_head[free_plane].bits := head_bits(l.psn);
  undefine free_read_entry;
  free_state := FR_FIXING;
  free_req := true;
end;

procedure free_on_fix();
begin
  assert free_state = FR_FIXING "unexpected FREE_FIX answer";
  release_entry(free_last[free_plane]);
  free_moved[free_plane] := false;
  undefine free_last[free_plane];
  undefine free_view_head[free_plane];
  free_fix_next();
  if free_state = FR_FIX_READ then
    free_issue_read(free_last[free_plane], 1);
  endif;
end;

-- A linked enqueue's answer names the old tail of its plane
procedure free_on_note(q: Plane; e: Entry);
begin
  if free_listening & !free_stop_valid[q] then
    if NOTES_IN_ANSWER_CYCLE | !free_answer_cycle then
      free_stop_valid[q] := true;
      free_stop[q] := e;
    endif;
  endif;
end;


-- Retransmit walker

procedure retx_clear();
begin
  undefine retx_cur;
  undefine retx_read_wait;
  retx_listening := false;
  undefine retx_stop;
  undefine retx_stop_valid;
  undefine retx_pos;
  undefine retx_snap;
  undefine retx_snap_len;
end;

procedure retx_on_start(refused: boolean);
var q: Plane;
begin
  assert retx_state = RX_STARTING "unexpected RETX_START answer";
  if refused then
    retx_req := true;
    return;
  endif;
  walk_start_check();
  q := retx_plane;
  if !tail_valid[q] then
    assert ref_len[q] = 0 "empty tail on a list that holds entries";
    retx_state := RX_DRAINING;
    return;
  endif;

  -- The replay must give the list as it stands now
  retx_snap_len := ref_len[q];
  for i: Pos do
    if i < ref_len[q] then
      retx_snap[i] := entry_psn[ref_list[q][i]];
    endif;
  end;
  retx_pos := 0;
  retx_cur := head[q].ptr;
  retx_read_wait := 1;
  retx_listening := true;
  retx_answer_cycle := true;
  retx_stop_valid := false;
  retx_state := RX_READING;
end;

procedure retx_on_read(d: Psn; l: LinkWord);
begin
  assert retx_pos < retx_snap_len "replay ran past the list";
  assert d = retx_snap[retx_pos] "replay sent a descriptor not on the list";
  if !l.list | (retx_stop_valid & retx_stop = retx_cur) then
    assert retx_pos + 1 = retx_snap_len "replay ended early";
    retx_state := RX_DRAINING;
    retx_clear();
  else
    retx_cur := l.ptr;
    retx_read_wait := 1;
    retx_pos := retx_pos + 1;
  endif;
end;

procedure retx_on_note(q: Plane; e: Entry);
begin
  if retx_listening & q = retx_plane & !retx_stop_valid then
    if NOTES_IN_ANSWER_CYCLE | !retx_answer_cycle then
      retx_stop_valid := true;
      retx_stop := e;
    endif;
  endif;
end;


-- Relink engine

procedure relink_write_link(e: Entry; target: Entry; p: Psn);
begin
  relink_write := true;
  relink_write_entry := e;
  relink_write_word.list := true;
  relink_write_word.ptr := target;
  relink_write_word.psn := p;
end;

procedure relink_on_start(refused: boolean; empty: boolean);
begin
  assert relink_state = RL_STARTING "unexpected RL_START answer";
  if refused then
    relink_req := RQ_START;
    return;
  endif;
  if empty then
    relink_state := RL_DONE;
    return;
  endif;
  merge_cur[SIDE_A] := head[DOWN].ptr;
  merge_tail[SIDE_A] := tail[DOWN];
  merge_valid[SIDE_A] := true;
  merge_valid[SIDE_B] := tail_valid[TARGET];
  if tail_valid[TARGET] then
    merge_cur[SIDE_B] := head[TARGET].ptr;
    merge_tail[SIDE_B] := tail[TARGET];
  endif;
  merge_prev_valid := false;
  relink_state := RL_READ_A;
  relink_read := true;
  relink_read_wait := 1;
  relink_read_desc := true;
  relink_read_entry := merge_cur[SIDE_A];
end;

-- One merge step: link the lower PSN of the two list heads behind the
-- merged tail, then advance that list
procedure relink_step();
var
  s: Side;
  other: Side;
begin
  if merge_valid[SIDE_A] & merge_valid[SIDE_B] then
    if psn_after(merge_psn[SIDE_A], merge_psn[SIDE_B]) then
      s := SIDE_B;
    else
      s := SIDE_A;
    endif;
    if merge_prev_valid then
      relink_write_link(merge_prev, merge_cur[s], merge_psn[s]);
    else
      merge_head.ptr := merge_cur[s];
      merge_head.bits := head_bits(merge_psn[s]);
    endif;
    merge_prev := merge_cur[s];
    merge_prev_valid := true;
    merge_side := s;
    if merge_cur[s] = merge_tail[s] then
      merge_valid[s] := false;
      undefine merge_cur[s];
      undefine merge_psn[s];
      undefine merge_tail[s];
      relink_state := RL_MERGE;
    else
      relink_state := RL_LINK_READ;
      relink_read := true;
      relink_read_wait := 1;
      relink_read_desc := false;
      relink_read_entry := merge_cur[s];
    endif;
    return;
  endif;

  -- One list is left: hang it behind the merged tail
  if merge_valid[SIDE_A] then
    other := SIDE_A;
  else
    other := SIDE_B;
  endif;
  if merge_valid[other] then
    if merge_prev_valid then
      relink_write_link(merge_prev, merge_cur[other], merge_psn[other]);
    else
      merge_head.ptr := merge_cur[other];
      merge_head.bits := head_bits(merge_psn[other]);
    endif;
    merge_end := merge_tail[other];
  else
    merge_end := merge_prev;
  endif;
  undefine merge_cur;
  undefine merge_psn;
  undefine merge_tail;
  undefine merge_valid;
  undefine merge_prev;
  undefine merge_prev_valid;
  undefine merge_side;
  relink_state := RL_ENDING;
end;

procedure relink_on_read(d: Psn; l: LinkWord);
var e: Entry;
begin
  e := relink_read_entry;
  undefine relink_read_entry;
  undefine relink_read_desc;
  undefine relink_read_wait;
  switch relink_state
  case RL_READ_A:
    merge_psn[SIDE_A] := d;
    if merge_valid[SIDE_B] then
      relink_state := RL_READ_B;
      relink_read := true;
      relink_read_wait := 1;
      relink_read_desc := true;
      relink_read_entry := merge_cur[SIDE_B];
    else
      relink_state := RL_MERGE;
    endif;
  case RL_READ_B:
    merge_psn[SIDE_B] := d;
    relink_state := RL_MERGE;
  case RL_LINK_READ:
    assert l.list "merge followed a link word without a successor";
    merge_cur[merge_side] := l.ptr;
    merge_psn[merge_side] := l.psn;
    relink_state := RL_MERGE;
  case RL_SIDE_READ:
    relink_write_link(merge_end, side_head, d);
    relink_state := RL_SPLICING;
  else
    error "unexpected relink read data";
  endswitch;
end;

procedure relink_done();
begin
  relink_state := RL_DONE;
  undefine merge_head;
  undefine merge_end;
  undefine side_head;
end;


-- Table operations, run in stage 2 on the forwarded rows

procedure table_enq(var st: Stage);
var
  all_empty: boolean;
  q: Plane;
begin
  q := st.plane;
  all_empty := true;
  for p: Plane do
    if tail_valid[p] then
      all_empty := false;
    endif;
  end;
  st.linked := tail_valid[q];
  if tail_valid[q] then
    st.old_tail := tail[q];
  else
    head[q].ptr := st.entry;
    head[q].bits := head_bits(st.psn);
  endif;
  tail[q] := st.entry;
  tail_valid[q] := true;
  if all_empty & !merge_busy then
    rec_psn := psn_dec(st.psn);
  endif;
  ref_append(q, st.entry);
end;

-- A linked enqueue in stage 3 or 4 sent its note too late for the
-- appended mask of the end request
function end_missed_note(q: Plane): boolean;
begin
  if !END_ADDS_PIPELINE then
    return false;
  endif;
  if stage[3].valid & stage[3].enq then
    if stage[3].linked & stage[3].plane = q then
      return true;
    endif;
  endif;
  if landed.valid & landed.enq then
    if landed.linked & landed.plane = q then
      return true;
    endif;
  endif;
  return false;
end;

procedure table_free();
var moved_any: boolean;
begin
  switch free_state
  case FR_STARTING:
    if walk_busy | merge_busy | (merge_wait & MERGE_WAIT_BLOCKS) then
      free_on_start(true);
    else
      walk_busy := true;
      free_on_start(false);
    endif;
  case FR_ENDING:
    moved_any := false;
    for q: Plane do
      if free_head_mask[q] & !free_last_mask[q] then
        head[q] := free_view_head[q];
      endif;
      if free_last_mask[q] then
        if free_appended[q] | end_missed_note(q) then
          free_moved[q] := true;
          moved_any := true;
        else
          tail_valid[q] := false;
          undefine tail[q];
        endif;
      endif;
    end;
    undefine free_appended;
    rec_psn := psn_dec(free_next);
    if !moved_any then
      walk_busy := false;
    endif;
    free_on_end();
  case FR_FIXING:
    head[free_plane] := free_view_head[free_plane];
    if !exists q: Plane do q != free_plane & free_moved[q] end then
      walk_busy := false;
    endif;
    free_on_fix();
  else
    error "free operation in an unexpected state";
  endswitch;
end;

procedure table_retx();
begin
  if walk_busy | merge_busy | (merge_wait & MERGE_WAIT_BLOCKS) then
    retx_on_start(true);
  else
    walk_busy := true;
    retx_on_start(false);
  endif;
end;

procedure table_relink(op: RelinkOp);
begin
  switch op
  case RQ_PROBE:
    assert relink_state = RL_PROBING "unexpected RL_PROBE answer";
    if tail_valid[DOWN] then
      relink_state := RL_STARTING;
      relink_req := RQ_START;
    else
      relink_done();
    endif;
  case RQ_START:
    if walk_busy then
      merge_wait := true;
      wait_seen := true;
      relink_on_start(true, false);
    elsif !tail_valid[DOWN] then
      merge_wait := false;
      wait_seen := false;
      relink_on_start(false, true);
    else
      merge_busy := true;
      merge_wait := false;
      wait_seen := false;
      relink_on_start(false, false);
      tail_valid[DOWN] := false;
      undefine tail[DOWN];
      tail_valid[TARGET] := false;
      undefine tail[TARGET];
      ref_merge();
    endif;
  case RQ_END:
    assert relink_state = RL_ENDING "unexpected RL_END answer";
    if !tail_valid[TARGET] then
      head[TARGET] := merge_head;
      tail[TARGET] := merge_end;
      tail_valid[TARGET] := true;
      merge_busy := false;
      relink_done();
    else
      side_head := head[TARGET].ptr;
      relink_state := RL_SIDE_READ;
      relink_read := true;
      relink_read_wait := 1;
      relink_read_desc := true;
      relink_read_entry := side_head;
    endif;
  case RQ_SPLICE:
    assert relink_state = RL_SPLICING "unexpected RL_SPLICE answer";
    head[TARGET] := merge_head;
    merge_busy := false;
    relink_done();
  else
    error "relink operation in an unexpected state";
  endswitch;
end;


-- Reference checks

function list_matches(q: Plane): boolean;
var
  e: Entry;
  next: Entry;
  word: LinkWord;
begin
  if !tail_valid[q] then
    return ref_len[q] = 0;
  endif;
  if ref_len[q] = 0 then
    return false;
  endif;
  if mem.head[q].ptr != ref_list[q][0] then
    return false;
  endif;
  if mem.head[q].bits != head_bits(entry_psn[ref_list[q][0]]) then
    return false;
  endif;
  for i: Pos do
    if i < ref_len[q] then
      e := ref_list[q][i];
      if isundefined(desc[e]) then
        return false;
      endif;
      if desc[e] != entry_psn[e] then
        return false;
      endif;
      word := link_view(e);
      if i + 1 = ref_len[q] then
        if mem.tail[q] != e | word.list then
          return false;
        endif;
      else
        next := ref_list[q][i + 1];
        if !word.list then
          return false;
        endif;
        if word.ptr != next | word.psn != entry_psn[next] then
          return false;
        endif;
      endif;
    endif;
  end;
  return true;
end;

function list_ordered(q: Plane): boolean;
begin
  for i: Pos do
    if i + 1 < ref_len[q] then
      if !psn_after(entry_psn[ref_list[q][i + 1]], entry_psn[ref_list[q][i]]) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function occurrences(e: Entry): Len;
var count: Len;
begin
  count := 0;
  for q: Plane do
    for i: Pos do
      if i < ref_len[q] then
        if ref_list[q][i] = e then
          count := count + 1;
        endif;
      endif;
    end;
  end;
  return count;
end;

function settled(): boolean;
begin
  return !merge_busy & free_state = FR_IDLE & !enq_op.valid & !relink_write
         & forall i: StageIndex do !stage[i].valid end;
end;

function drained(): boolean;
begin
  return settled() & !ack_pending & retx_state = RX_IDLE
         & (relink_state = RL_OFF | relink_state = RL_DONE)
         & (!WITH_FREE | forall e: Entry do owner[e] = OWN_FREE end);
end;


-- Start: empty lists after threading

startstate "reset"
begin
  undefine desc;
  for e: Entry do
    link[e].list := false;
    undefine link[e].ptr;
    undefine link[e].psn;
    owner[e] := OWN_FREE;
    clear_pending[e] := false;
  end;
  undefine mem;
  for q: Plane do
    tail_valid[q] := false;
    ref_len[q] := 0;
  end;
  mem.rec := 0;
  undefine stage;
  for i: StageIndex do
    stage[i].valid := false;
  end;
  undefine landed;
  landed.valid := false;
  undefine head;
  undefine tail;
  undefine rec_psn;
  undefine wbuf;
  wbuf_count := 0;
  undefine ref_list;
  undefine owner_plane;
  undefine entry_psn;
  walk_busy := false;
  merge_busy := false;
  merge_wait := false;
  relink_down := false;
  next_psn := 1;
  undefine enq_op;
  enq_op.valid := false;
  acked := 0;
  ack_pending := false;
  ack_late := false;
  undefine free_limit;
  free_state := FR_IDLE;
  free_req := false;
  free_read := false;
  undefine free_read_entry;
  undefine free_read_wait;
  free_answer_cycle := false;
  free_clear();
  retx_state := RX_IDLE;
  undefine retx_plane;
  retx_req := false;
  retx_answer_cycle := false;
  retx_clear();
  relink_state := RL_OFF;
  relink_req := RQ_NONE;
  relink_read := false;
  undefine relink_read_desc;
  undefine relink_read_entry;
  undefine relink_read_wait;
  relink_write := false;
  undefine relink_write_entry;
  undefine relink_write_word;
  undefine merge_cur;
  undefine merge_psn;
  undefine merge_tail;
  undefine merge_valid;
  undefine merge_side;
  undefine merge_prev;
  undefine merge_prev_valid;
  undefine merge_head;
  undefine merge_end;
  undefine side_head;
  wait_seen := false;
end;


-- Enqueue port: take an entry, remap a down plane, send TOP_ENQ

ruleset e: Entry; q: Plane do
  rule "enqueue"
    owner[e] = OWN_FREE & !enq_op.valid & enq_in_flight() < ENQ_DEPTH
  ==>
  begin
    owner[e] := OWN_ENQ;
    entry_psn[e] := next_psn;
    enq_op.valid := true;
    enq_op.entry := e;
    enq_op.psn := next_psn;
    enq_op.old_remap := !relink_down;
    if relink_down & q = DOWN then
      enq_op.plane := TARGET;
    else
      enq_op.plane := q;
    endif;
    next_psn := psn_inc(next_psn);
  end;
end;

function unit_requests(u: Unit): boolean;
begin
  switch u
  case U_NONE:
    return true;
  case U_FREE:
    return free_req;
  case U_RETX:
    return retx_req;
  case U_RELINK:
    return relink_req != RQ_NONE;
  endswitch;
end;

procedure run_other(var st: Stage);
begin
  switch st.unit
  case U_FREE:
    table_free();
  case U_RETX:
    table_retx();
  case U_RELINK:
    table_relink(st.relink_op);
  else
  endswitch;
end;

-- One core cycle. Stage 1 reads the macros before this cycle's write
-- lands, stage 2 forwards and runs its operations, and stage 3 writes and
-- answers. A relink operation is taken alone. The clock waits for room in
-- the write buffer, because enqueue's writes are granted in the cycle after
-- their answer.
ruleset take_enq: boolean; pick: Unit do
  rule "clock"
    (!take_enq | enq_op.valid)
    & unit_requests(pick)
    & !(take_enq & pick = U_RELINK)
    & !(START_APART_FROM_ENQ & take_enq & pick = U_FREE & free_state = FR_STARTING)
    & !(stage[3].valid & stage[3].enq & stage[3].linked & wbuf_count = WBUF_DEPTH)
  ==>
  var
    read_rows: Rows;
    wrote: Stage;
    rows: Rows;
    word: LinkWord;
  begin
    read_rows := mem;
    if free_read & free_read_wait > 0 then
      free_read_wait := free_read_wait - 1;
    endif;
    if retx_state = RX_READING then
      if retx_read_wait > 0 then
        retx_read_wait := retx_read_wait - 1;
      endif;
    endif;
    if relink_read & relink_read_wait > 0 then
      relink_read_wait := relink_read_wait - 1;
    endif;

    -- Enqueue writes of last cycle's answer
    if stage[3].valid & stage[3].enq then
      desc[stage[3].entry] := stage[3].psn;
      if stage[3].linked then
        word.list := true;
        word.ptr := stage[3].entry;
        word.psn := stage[3].psn;
        wbuf_push(stage[3].old_tail, word);
      endif;
    endif;

    -- Stage 3 write
    wrote := stage[3];
    if stage[3].valid then
      mem := stage[3].rows;
    endif;

    -- Stage 2: the write that landed in the read cycle, then stage 3
    if stage[2].valid then
      rows := stage[2].rows;
      if FORWARD_READ_CYCLE & landed.valid then
        rows := landed.rows;
      endif;
      if stage[3].valid then
        rows := stage[3].rows;
      endif;
      head := rows.head;
      tail := rows.tail;
      rec_psn := rows.rec;
      if WALK_BEFORE_ENQ then
        run_other(stage[2]);
      endif;
      if stage[2].enq then
        table_enq(stage[2]);
      endif;
      if !WALK_BEFORE_ENQ then
        run_other(stage[2]);
      endif;
      stage[2].rows.head := head;
      stage[2].rows.tail := tail;
      stage[2].rows.rec := rec_psn;
      undefine head;
      undefine tail;
      undefine rec_psn;
    endif;

    -- Advance
    stage[3] := stage[2];
    stage[2] := stage[1];
    if stage[2].valid then
      stage[2].rows := read_rows;
    endif;
    undefine stage[1];
    stage[1].valid := take_enq | pick != U_NONE;
    stage[1].enq := take_enq;
    stage[1].unit := pick;
    if take_enq then
      stage[1].entry := enq_op.entry;
      stage[1].psn := enq_op.psn;
      stage[1].plane := enq_op.plane;
      stage[1].old_remap := enq_op.old_remap;
      undefine enq_op;
      enq_op.valid := false;
    endif;
    switch pick
    case U_FREE:
      free_req := false;
      if free_state = FR_ENDING then
        for q: Plane do
          free_appended[q] := free_last_mask[q] & free_stop_valid[q];
        end;
        free_listening := false;
        undefine free_stop;
        undefine free_stop_valid;
      endif;
    case U_RETX:
      retx_req := false;
    case U_RELINK:
      stage[1].relink_op := relink_req;
      relink_req := RQ_NONE;
    else
    endswitch;
    if !stage[1].valid then
      undefine stage[1].enq;
      undefine stage[1].unit;
    endif;

    -- Notes of this cycle's answers
    if stage[3].valid & stage[3].enq then
      if stage[3].linked then
        free_on_note(stage[3].plane, stage[3].old_tail);
        retx_on_note(stage[3].plane, stage[3].old_tail);
      endif;
    endif;
    free_answer_cycle := false;
    retx_answer_cycle := false;

    if wrote.valid then
      landed := wrote;
      undefine landed.entry;
      undefine landed.psn;
      undefine landed.old_remap;
      undefine landed.old_tail;
      undefine landed.unit;
      undefine landed.relink_op;
      if !landed.enq then
        landed.enq := false;
        landed.linked := false;
        undefine landed.plane;
      elsif !landed.linked then
        undefine landed.plane;
      endif;
    else
      undefine landed;
      landed.valid := false;
    endif;
  end;
end;


-- ACK port. An ACK reaches the free walker once the table has taken every
-- enqueue that it covers. Before the cycle of the walk's start answer it
-- raises the parked item, whose PSN the answer takes as the walk's limit; a
-- later one waits for the next walk.
ruleset step: 1..ENTRIES do
  rule "ack"
    WITH_FREE
    & psn_after((acked + step) % PSN_MOD, acked)
    & !psn_after((acked + step) % PSN_MOD, enq_taken_psn())
  ==>
  begin
    if !ack_late
       & ((free_state != FR_IDLE & free_state != FR_STARTING)
          | (free_state = FR_STARTING & stage[2].valid & stage[2].unit = U_FREE)) then
      ack_late := true;
      free_limit := acked;
    endif;
    acked := (acked + step) % PSN_MOD;
    ack_pending := true;
    normalize();
  end;
end;

rule "free sends TOP_FREE_START"
  free_state = FR_IDLE & ack_pending
==>
begin
  free_state := FR_STARTING;
  free_req := true;
end;

-- A read is granted in the cycle after its request or later
rule "crossbar serves a free read"
  free_read & free_read_wait = 0
==>
var e: Entry;
begin
  e := free_read_entry;
  free_read := false;
  undefine free_read_wait;
  if free_state = FR_READING then
    check_desc(e);
    free_on_read(desc[e], link_view(e));
  else
    free_on_fix_read(link_view(e));
  endif;
end;

ruleset e: Entry do
  rule "crossbar takes a clear write"
    clear_pending[e] & wbuf_count < WBUF_DEPTH
  ==>
  var word: LinkWord;
  begin
    word.list := false;
    undefine word.ptr;
    undefine word.psn;
    wbuf_push(e, word);
    clear_pending[e] := false;
    if owner[e] = OWN_ENDED then
      owner[e] := OWN_SPILL;
    endif;
  end;
end;


-- Retransmit walker

ruleset q: Plane do
  rule "retransmit request"
    WITH_RETX & retx_state = RX_IDLE
  ==>
  begin
    retx_state := RX_STARTING;
    retx_plane := q;
    retx_req := true;
  end;
end;

rule "crossbar serves a retransmit read"
  retx_state = RX_READING & retx_read_wait = 0
==>
begin
  check_desc(retx_cur);
  retx_on_read(desc[retx_cur], link_view(retx_cur));
end;

rule "retransmit last beat accepted"
  retx_state = RX_DRAINING
==>
begin
  walk_busy := false;
  retx_state := RX_IDLE;
  undefine retx_plane;
end;


-- Relink: plane DOWN goes down once, and its list merges into TARGET

rule "plane goes down"
  WITH_RELINK & relink_state = RL_OFF
==>
begin
  relink_down := true;
  relink_state := RL_PROBE;
end;

rule "relink sends TOP_RL_PROBE"
  relink_state = RL_PROBE
  & (!RELINK_AFTER_REMAP | !old_remap_in_flight())
==>
begin
  relink_state := RL_PROBING;
  relink_req := RQ_PROBE;
end;

rule "crossbar serves a relink read"
  relink_read & relink_read_wait = 0
==>
var e: Entry;
begin
  e := relink_read_entry;
  relink_read := false;
  if relink_read_desc then
    check_desc(e);
    relink_on_read(desc[e], link_view(e));
  else
    relink_on_read(0, link_view(e));
  endif;
end;

rule "relink merge step"
  relink_state = RL_MERGE & !relink_write
==>
begin
  relink_step();
end;

-- Relink sends RL_END only after the crossbar has taken its link writes
rule "relink sends TOP_RL_END"
  relink_state = RL_ENDING & relink_req = RQ_NONE & !relink_write & !relink_in_flight()
==>
begin
  relink_req := RQ_END;
end;

rule "relink sends TOP_RL_SPLICE"
  relink_state = RL_SPLICING & relink_req = RQ_NONE & !relink_write & !relink_in_flight()
==>
begin
  relink_req := RQ_SPLICE;
end;

rule "crossbar takes a relink write"
  relink_write & wbuf_count < WBUF_DEPTH
==>
begin
  wbuf_push(relink_write_entry, relink_write_word);
  relink_write := false;
  undefine relink_write_entry;
  undefine relink_write_word;
end;

-- A returned entry goes into its bank's FIFO as it is, or is spilled and
-- threaded back through the same buffer
ruleset e: Entry do
  rule "allocator FIFO takes a returned entry"
    owner[e] = OWN_SPILL
  ==>
  begin
    owner[e] := OWN_FREE;
  end;

  rule "maintenance writes a free link word"
    owner[e] = OWN_SPILL & wbuf_count < WBUF_DEPTH
  ==>
  var word: LinkWord;
  begin
    word.list := false;
    undefine word.ptr;
    undefine word.psn;
    wbuf_push(e, word);
    owner[e] := OWN_FREE;
  end;
end;

rule "write buffer drains one word"
  wbuf_count > 0
==>
begin
  link[wbuf[0].entry] := wbuf[0].word;
  for i: WbufSlot do
    if i + 1 < wbuf_count then
      wbuf[i] := wbuf[i + 1];
    endif;
  end;
  wbuf_count := wbuf_count - 1;
  undefine wbuf[wbuf_count];
end;


-- Properties

invariant "every entry is on one list, free, or held"
  forall e: Entry do
    (owner[e] = OWN_LIST -> occurrences(e) = 1)
    & (owner[e] != OWN_LIST -> occurrences(e) = 0)
  end;

invariant "every list is in PSN order"
  forall q: Plane do list_ordered(q) end;

invariant "memory lists match the reference when no operation is open"
  settled() -> forall q: Plane do list_matches(q) end;

invariant "the down plane stays empty after its merge"
  relink_state = RL_DONE -> ref_len[DOWN] = 0;

liveness "everything can drain"
  drained();

cover "a free walk re-reads a moved stop entry" !WITH_FREE | free_state = FR_FIX_READ;
cover "a free walk skips a head whose bits match" !WITH_FREE | free_state = FR_READING & (exists q: Plane do free_tried[q] end);
cover "a merge waits for a walk" !WITH_RELINK | merge_wait;
cover "a merge takes two lists" !WITH_RELINK | relink_state = RL_LINK_READ;
cover "a merge splices a side chain" !WITH_RELINK | relink_state = RL_SPLICING;
cover "a free walk frees up to its stop entry" !WITH_FREE | free_state = FR_READING & (exists q: Plane do free_stop_valid[q] end);
cover "a replay stops at its stop entry" !WITH_RETX | retx_state = RX_READING & retx_stop_valid;
