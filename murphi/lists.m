-- Kurume-RBM list protocol between the units, one flow, as messages

const
  PLANES: 2;
  ENTRIES: 4;
  PSN_MOD: 12;
  PSN_HALF: 6;
  HEAD_MOD: 2;
  DOWN: 0;
  TARGET: 1;
  ENQ_DEPTH: 2;
  BEAT_DEPTH: 2;

  -- Switches for the variants that must fail
  ENQ_READ_GUARD: true;
  RELINK_AFTER_REMAP: true;
  MERGE_WAIT_BLOCKS: true;
  RETX_BUSY_TO_PORT: true;

type
  Entry: scalarset(ENTRIES);
  Plane: 0..PLANES-1;
  Psn: 0..PSN_MOD-1;
  HeadBits: 0..HEAD_MOD-1;
  Pos: 0..ENTRIES-1;
  Len: 0..ENTRIES;
  EnqSlot: 0..ENQ_DEPTH-1;
  EnqLen: 0..ENQ_DEPTH;
  BeatSlot: 0..BEAT_DEPTH-1;
  BeatLen: 0..BEAT_DEPTH;

  Owner: enum { OWN_FREE, OWN_ENQ, OWN_LIST, OWN_WALK };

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

  TailField: record
    ptr: Entry;
    valid: boolean;
  end;

  EnqOp: record
    valid: boolean;
    entry: Entry;
    psn: Psn;
    plane: Plane;
    old_remap: boolean;
  end;

  EnqWrite: record
    entry: Entry;
    psn: Psn;
    linked: boolean;
    old_tail: Entry;
  end;

  Beat: record
    entry: Entry;
    psn: Psn;
    last: boolean;
    empty: boolean;
  end;

  FreeState: enum { FR_IDLE, FR_STARTING, FR_READING, FR_ENDING, FR_FIX_READ, FR_FIXING };
  RetxState: enum { RX_IDLE, RX_STARTING, RX_READING, RX_DRAINING };
  RelinkState: enum { RL_OFF, RL_PROBE, RL_PROBING, RL_STARTING, RL_READ_A, RL_READ_B,
                      RL_MERGE, RL_LINK_READ, RL_ENDING, RL_SIDE_READ, RL_SPLICING, RL_DONE };
  RelinkOp: enum { RQ_NONE, RQ_PROBE, RQ_START, RQ_END, RQ_SPLICE };
  Side: enum { SIDE_A, SIDE_B };

var
  -- Memories
  desc: array [Entry] of Psn;
  link: array [Entry] of LinkWord;

  -- Table rows and busy bits of the flow
  head: array [Plane] of HeadField;
  tail: array [Plane] of TailField;
  rec_psn: Psn;
  walk_busy: boolean;
  merge_busy: boolean;
  merge_wait: boolean;
  relink_down: boolean;

  -- Enqueue
  next_psn: Psn;
  enq_op: EnqOp;
  enq_queue: array [EnqSlot] of EnqWrite;
  enq_count: EnqLen;

  -- ACK slot and free walker
  acked: Psn;
  ack_pending: boolean;
  free_state: FreeState;
  free_next: Psn;
  free_plane: Plane;
  free_req: boolean;
  free_view_head: array [Plane] of HeadField;
  free_view_valid: array [Plane] of boolean;
  free_listening: boolean;
  free_stop: array [Plane] of Entry;
  free_stop_valid: array [Plane] of boolean;
  free_tried: array [Plane] of boolean;
  free_head_mask: array [Plane] of boolean;
  free_last_mask: array [Plane] of boolean;
  free_last: array [Plane] of Entry;
  free_moved: array [Plane] of boolean;
  free_read: boolean;
  free_read_entry: Entry;

  -- Retransmit walker and its port buffer
  retx_state: RetxState;
  retx_plane: Plane;
  retx_req: boolean;
  retx_cur: Entry;
  retx_listening: boolean;
  retx_stop: Entry;
  retx_stop_valid: boolean;
  retx_pos: Pos;
  retx_snap: array [Pos] of Psn;
  retx_snap_len: Len;
  beats: array [BeatSlot] of Beat;
  beat_count: BeatLen;

  -- Relink engine
  relink_state: RelinkState;
  relink_req: RelinkOp;
  relink_read: boolean;
  relink_read_desc: boolean;
  relink_read_entry: Entry;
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
  enq_done_psn: Psn;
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
-- recorded PSN. This folds the eight rotations of a state into one.
function shift(a: Psn; amount: Psn): Psn;
begin
  return (a + PSN_MOD - amount) % PSN_MOD;
end;

function shift_bits(b: HeadBits; amount: Psn): HeadBits;
begin
  return (b + PSN_MOD - amount) % HEAD_MOD;
end;

procedure normalize();
var amount: Psn;
begin
  amount := rec_psn;
  if amount = 0 then
    return;
  endif;
  rec_psn := 0;
  next_psn := shift(next_psn, amount);
  acked := shift(acked, amount);
  enq_done_psn := shift(enq_done_psn, amount);
  for e: Entry do
    if !isundefined(desc[e]) then desc[e] := shift(desc[e], amount); endif;
    if !isundefined(link[e].psn) then link[e].psn := shift(link[e].psn, amount); endif;
    if !isundefined(entry_psn[e]) then entry_psn[e] := shift(entry_psn[e], amount); endif;
  end;
  for q: Plane do
    if !isundefined(head[q].bits) then head[q].bits := shift_bits(head[q].bits, amount); endif;
    if !isundefined(free_view_head[q].bits) then
      free_view_head[q].bits := shift_bits(free_view_head[q].bits, amount);
    endif;
  end;
  if enq_op.valid then enq_op.psn := shift(enq_op.psn, amount); endif;
  for i: EnqSlot do
    if i < enq_count then enq_queue[i].psn := shift(enq_queue[i].psn, amount); endif;
  end;
  if !isundefined(free_next) then free_next := shift(free_next, amount); endif;
  for i: Pos do
    if !isundefined(retx_snap[i]) then retx_snap[i] := shift(retx_snap[i], amount); endif;
  end;
  for i: BeatSlot do
    if !isundefined(beats[i].psn) then beats[i].psn := shift(beats[i].psn, amount); endif;
  end;
  for s: Side do
    if !isundefined(merge_psn[s]) then merge_psn[s] := shift(merge_psn[s], amount); endif;
  end;
  if !isundefined(merge_head.bits) then merge_head.bits := shift_bits(merge_head.bits, amount); endif;
  if !isundefined(relink_write_word.psn) then
    relink_write_word.psn := shift(relink_write_word.psn, amount);
  endif;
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

-- Enqueue holds a write to this row that the crossbar has not taken
function enq_holds(e: Entry): boolean;
begin
  for i: EnqSlot do
    if i < enq_count then
      if enq_queue[i].entry = e then
        return true;
      endif;
      if enq_queue[i].linked then
        if enq_queue[i].old_tail = e then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

function read_allowed(e: Entry): boolean;
begin
  return !ENQ_READ_GUARD | !enq_holds(e);
end;

-- A read of a list entry must see its current descriptor
procedure check_desc(e: Entry);
begin
  if owner[e] = OWN_LIST then
    assert !isundefined(desc[e]) & desc[e] = entry_psn[e] "stale descriptor read";
  endif;
end;

-- The allocator hands a returned entry out with its link word as it is
procedure release_entry(e: Entry);
begin
  assert owner[e] = OWN_WALK "entry returned that no walk holds";
  owner[e] := OWN_FREE;
  undefine owner_plane[e];
  undefine entry_psn[e];
  undefine desc[e];
end;

-- The crossbar takes free's zero link word with the read that decides it.
-- A queued clear gave ten times the states here, so only the pipeline
-- model holds it back.
procedure clear_link(e: Entry);
begin
  link[e].list := false;
  undefine link[e].ptr;
  undefine link[e].psn;
end;

procedure walk_start_check();
begin
  assert !wait_seen "walk started after a merge began to wait";
end;


-- Free walker

procedure free_clear();
begin
  undefine free_next;
  undefine free_plane;
  undefine free_view_head;
  undefine free_view_valid;
  free_listening := false;
  undefine free_stop;
  undefine free_stop_valid;
  undefine free_tried;
  undefine free_head_mask;
  undefine free_last_mask;
  undefine free_last;
  undefine free_moved;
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
  if !psn_after(free_next, acked) then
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
    free_read := true;
    free_read_entry := free_view_head[free_plane].ptr;
  else
    free_send_end();
  endif;
end;

procedure free_on_start(refused: boolean);
begin
  assert free_state = FR_STARTING "unexpected FREE_START answer";
  if refused then
    free_state := FR_IDLE;
    return;
  endif;
  walk_start_check();
  free_next := psn_inc(rec_psn);
  free_listening := true;
  for q: Plane do
    free_view_valid[q] := tail[q].valid;
    if tail[q].valid then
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
    clear_link(e);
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
    free_read := true;
    free_read_entry := free_last[free_plane];
  else
    if !psn_after(acked, psn_dec(free_next)) then
      ack_pending := false;
    endif;
    free_state := FR_IDLE;
    free_clear();
  endif;
end;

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
      endif;
    endif;
  end;
  free_fix_next();
end;

procedure free_on_fix_read(l: LinkWord);
begin
  assert free_state = FR_FIX_READ "unexpected free link re-read";
  assert l.list "re-read of a moved stop entry found no successor";
  clear_link(free_last[free_plane]);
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
end;


-- Retransmit walker

procedure beat_push(e: Entry; d: Psn; last: boolean);
begin
  beats[beat_count].entry := e;
  beats[beat_count].psn := d;
  beats[beat_count].last := last;
  beats[beat_count].empty := false;
  beat_count := beat_count + 1;
end;

procedure retx_on_start(refused: boolean);
var q: Plane;
begin
  assert retx_state = RX_STARTING "unexpected RETX_START answer";
  q := retx_plane;
  if refused then
    retx_req := true;
    return;
  endif;
  walk_start_check();
  if !tail[q].valid then
    assert ref_len[q] = 0 "empty tail on a list that holds entries";
    undefine beats[beat_count];
    beats[beat_count].last := true;
    beats[beat_count].empty := true;
    beat_count := beat_count + 1;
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
  retx_listening := true;
  retx_stop_valid := false;
  retx_state := RX_READING;
end;

procedure retx_on_read(d: Psn; l: LinkWord);
var last: boolean;
begin
  assert retx_state = RX_READING "unexpected retransmit read data";
  assert retx_pos < retx_snap_len "replay ran past the list";
  assert d = retx_snap[retx_pos] "replay sent a descriptor not on the list";
  last := !l.list | (retx_stop_valid & retx_stop = retx_cur);
  beat_push(retx_cur, d, last);
  if last then
    assert retx_pos + 1 = retx_snap_len "replay ended early";
    retx_state := RX_DRAINING;
    undefine retx_cur;
    retx_listening := false;
    undefine retx_stop;
    undefine retx_stop_valid;
    undefine retx_pos;
    undefine retx_snap;
    undefine retx_snap_len;
    if !RETX_BUSY_TO_PORT then
      walk_busy := false;
    endif;
  else
    retx_cur := l.ptr;
    retx_pos := retx_pos + 1;
  endif;
end;

-- A linked enqueue's answer names the old tail of its plane. A walk keeps
-- the first one of each plane as its stop entry.
procedure walks_take_note(q: Plane; e: Entry);
begin
  if free_listening & !free_stop_valid[q] then
    free_stop_valid[q] := true;
    free_stop[q] := e;
  endif;
  if retx_listening & retx_plane = q & !retx_stop_valid then
    retx_stop_valid := true;
    retx_stop := e;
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
  merge_tail[SIDE_A] := tail[DOWN].ptr;
  merge_valid[SIDE_A] := true;
  merge_valid[SIDE_B] := tail[TARGET].valid;
  if tail[TARGET].valid then
    merge_cur[SIDE_B] := head[TARGET].ptr;
    merge_tail[SIDE_B] := tail[TARGET].ptr;
  endif;
  merge_prev_valid := false;
  relink_state := RL_READ_A;
  relink_read := true;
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
  switch relink_state
  case RL_READ_A:
    merge_psn[SIDE_A] := d;
    if merge_valid[SIDE_B] then
      relink_state := RL_READ_B;
      relink_read := true;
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


-- Table operations, taken one at a time

procedure table_enq();
var
  q: Plane;
  all_empty: boolean;
begin
  q := enq_op.plane;
  all_empty := true;
  for p: Plane do
    if tail[p].valid then
      all_empty := false;
    endif;
  end;
  enq_queue[enq_count].entry := enq_op.entry;
  enq_queue[enq_count].psn := enq_op.psn;
  enq_queue[enq_count].linked := tail[q].valid;
  if tail[q].valid then
    enq_queue[enq_count].old_tail := tail[q].ptr;
    walks_take_note(q, tail[q].ptr);
  else
    undefine enq_queue[enq_count].old_tail;
    head[q].ptr := enq_op.entry;
    head[q].bits := head_bits(enq_op.psn);
  endif;
  enq_count := enq_count + 1;
  tail[q].ptr := enq_op.entry;
  tail[q].valid := true;
  if all_empty & !merge_busy then
    rec_psn := psn_dec(enq_op.psn);
  endif;
  enq_done_psn := enq_op.psn;
  ref_append(q, enq_op.entry);
  undefine enq_op;
  enq_op.valid := false;
end;

procedure table_free();
var moved_any: boolean;
begin
  free_req := false;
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
        if free_stop_valid[q] then
          free_moved[q] := true;
          moved_any := true;
        else
          tail[q].valid := false;
          undefine tail[q].ptr;
        endif;
      endif;
    end;
    free_listening := false;
    undefine free_stop;
    undefine free_stop_valid;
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
  retx_req := false;
  if walk_busy | merge_busy | (merge_wait & MERGE_WAIT_BLOCKS) then
    retx_on_start(true);
  else
    walk_busy := true;
    retx_on_start(false);
  endif;
end;

procedure table_relink();
var op: RelinkOp;
begin
  op := relink_req;
  relink_req := RQ_NONE;
  switch op
  case RQ_PROBE:
    assert relink_state = RL_PROBING "unexpected RL_PROBE answer";
    if tail[DOWN].valid then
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
    elsif !tail[DOWN].valid then
      merge_wait := false;
      wait_seen := false;
      relink_on_start(false, true);
    else
      merge_busy := true;
      merge_wait := false;
      wait_seen := false;
      relink_on_start(false, false);
      tail[DOWN].valid := false;
      undefine tail[DOWN].ptr;
      tail[TARGET].valid := false;
      undefine tail[TARGET].ptr;
      ref_merge();
    endif;
  case RQ_END:
    assert relink_state = RL_ENDING "unexpected RL_END answer";
    if !tail[TARGET].valid then
      head[TARGET] := merge_head;
      tail[TARGET].ptr := merge_end;
      tail[TARGET].valid := true;
      merge_busy := false;
      relink_done();
    else
      side_head := head[TARGET].ptr;
      relink_state := RL_SIDE_READ;
      relink_read := true;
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
begin
  if !tail[q].valid then
    return ref_len[q] = 0;
  endif;
  if ref_len[q] = 0 then
    return false;
  endif;
  if head[q].ptr != ref_list[q][0] then
    return false;
  endif;
  if head[q].bits != head_bits(entry_psn[ref_list[q][0]]) then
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
      if i + 1 = ref_len[q] then
        if tail[q].ptr != e | link[e].list then
          return false;
        endif;
      else
        next := ref_list[q][i + 1];
        if !link[e].list then
          return false;
        endif;
        if link[e].ptr != next | link[e].psn != entry_psn[next] then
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
  return !merge_busy & free_state = FR_IDLE & enq_count = 0 & !enq_op.valid & !relink_write;
end;

function drained(): boolean;
begin
  return settled() & !ack_pending & retx_state = RX_IDLE & beat_count = 0
         & (relink_state = RL_OFF | relink_state = RL_DONE)
         & forall e: Entry do owner[e] = OWN_FREE end;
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
  end;
  undefine head;
  for q: Plane do
    tail[q].valid := false;
    undefine tail[q].ptr;
    ref_len[q] := 0;
  end;
  undefine ref_list;
  undefine owner_plane;
  undefine entry_psn;
  rec_psn := 0;
  walk_busy := false;
  merge_busy := false;
  merge_wait := false;
  relink_down := false;
  next_psn := 0;
  undefine enq_op;
  enq_op.valid := false;
  undefine enq_queue;
  enq_count := 0;
  acked := PSN_MOD - 1;
  enq_done_psn := PSN_MOD - 1;
  ack_pending := false;
  free_state := FR_IDLE;
  free_req := false;
  free_read := false;
  undefine free_read_entry;
  free_listening := false;
  free_clear();
  retx_state := RX_IDLE;
  undefine retx_plane;
  retx_req := false;
  undefine retx_cur;
  retx_listening := false;
  undefine retx_stop;
  undefine retx_stop_valid;
  undefine retx_pos;
  undefine retx_snap;
  undefine retx_snap_len;
  undefine beats;
  beat_count := 0;
  relink_state := RL_OFF;
  relink_req := RQ_NONE;
  relink_read := false;
  undefine relink_read_desc;
  undefine relink_read_entry;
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
    owner[e] = OWN_FREE & !enq_op.valid & enq_count < ENQ_DEPTH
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

rule "table takes TOP_ENQ"
  enq_op.valid
==>
begin
  table_enq();
  normalize();
end;

-- The crossbar takes enqueue's posted writes in order
rule "crossbar takes enqueue writes"
  enq_count > 0
==>
begin
  desc[enq_queue[0].entry] := enq_queue[0].psn;
  if enq_queue[0].linked then
    link[enq_queue[0].old_tail].list := true;
    link[enq_queue[0].old_tail].ptr := enq_queue[0].entry;
    link[enq_queue[0].old_tail].psn := enq_queue[0].psn;
  endif;
  for i: EnqSlot do
    if i + 1 < enq_count then
      enq_queue[i] := enq_queue[i + 1];
    endif;
  end;
  enq_count := enq_count - 1;
  undefine enq_queue[enq_count];
end;


-- ACK port: a later ACK raises the parked item

ruleset step: 1..ENTRIES do
  rule "ack"
    psn_after((acked + step) % PSN_MOD, acked)
    & !psn_after((acked + step) % PSN_MOD, enq_done_psn)
  ==>
  begin
    acked := (acked + step) % PSN_MOD;
    ack_pending := true;
  end;
end;

rule "free sends TOP_FREE_START"
  free_state = FR_IDLE & ack_pending
==>
begin
  free_state := FR_STARTING;
  free_req := true;
end;

rule "table takes a free operation"
  free_req
==>
begin
  table_free();
  normalize();
end;

rule "crossbar serves a free read"
  free_read & read_allowed(free_read_entry)
==>
var e: Entry;
begin
  e := free_read_entry;
  free_read := false;
  if free_state = FR_READING then
    check_desc(e);
    free_on_read(desc[e], link[e]);
  else
    free_on_fix_read(link[e]);
  endif;
end;


-- Retransmit port

ruleset q: Plane do
  rule "retransmit request"
    retx_state = RX_IDLE
  ==>
  begin
    retx_state := RX_STARTING;
    retx_plane := q;
    retx_req := true;
  end;
end;

rule "table takes TOP_RETX_START"
  retx_req
==>
begin
  table_retx();
end;

rule "crossbar serves a retransmit read"
  retx_state = RX_READING & beat_count < BEAT_DEPTH & read_allowed(retx_cur)
==>
begin
  check_desc(retx_cur);
  retx_on_read(desc[retx_cur], link[retx_cur]);
end;

rule "retransmit port takes a beat"
  beat_count > 0
==>
var last: boolean;
begin
  last := beats[0].last;
  for i: BeatSlot do
    if i + 1 < beat_count then
      beats[i] := beats[i + 1];
    endif;
  end;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
  if last then
    assert retx_state = RX_DRAINING "last beat outside a replay";
    if RETX_BUSY_TO_PORT then
      walk_busy := false;
    endif;
    retx_state := RX_IDLE;
    undefine retx_plane;
  endif;
end;


-- Relink: plane DOWN goes down once, and its list merges into TARGET

rule "plane goes down"
  relink_state = RL_OFF
==>
begin
  relink_down := true;
  relink_state := RL_PROBE;
end;

rule "relink sends TOP_RL_PROBE"
  relink_state = RL_PROBE
  & (!RELINK_AFTER_REMAP | !(enq_op.valid & enq_op.old_remap))
==>
begin
  relink_state := RL_PROBING;
  relink_req := RQ_PROBE;
end;

rule "table takes a relink operation"
  relink_req != RQ_NONE
==>
begin
  table_relink();
end;

rule "crossbar serves a relink read"
  relink_read & read_allowed(relink_read_entry)
==>
var e: Entry;
begin
  e := relink_read_entry;
  relink_read := false;
  if relink_read_desc then
    check_desc(e);
    relink_on_read(desc[e], link[e]);
  else
    relink_on_read(0, link[e]);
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
  relink_state = RL_ENDING & relink_req = RQ_NONE & !relink_write
==>
begin
  relink_req := RQ_END;
end;

rule "relink sends TOP_RL_SPLICE"
  relink_state = RL_SPLICING & relink_req = RQ_NONE & !relink_write
==>
begin
  relink_req := RQ_SPLICE;
end;

rule "crossbar takes a relink write"
  relink_write
==>
begin
  link[relink_write_entry] := relink_write_word;
  relink_write := false;
  undefine relink_write_entry;
  undefine relink_write_word;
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

invariant "a waiting beat carries an entry still on its list"
  forall i: BeatSlot do
    i < beat_count -> (beats[i].empty | owner[beats[i].entry] = OWN_LIST)
  end;

invariant "the down plane stays empty after its merge"
  relink_state = RL_DONE -> (ref_len[DOWN] = 0 & !tail[DOWN].valid);

liveness "everything can drain"
  drained();

cover "a free walk re-reads a moved stop entry" free_state = FR_FIX_READ;
cover "a free walk frees up to its stop entry" free_state = FR_READING & (exists q: Plane do free_stop_valid[q] end);
cover "a replay stops at its stop entry" retx_state = RX_READING & retx_stop_valid;
cover "a free walk skips a head whose bits match" free_state = FR_READING & (exists q: Plane do free_tried[q] end);
cover "a merge waits for a walk" merge_wait;
cover "a merge takes two lists" relink_state = RL_LINK_READ;
cover "a merge splices a side chain" relink_state = RL_SPLICING;
cover "a replay runs on the merged list" retx_state = RX_READING & relink_state = RL_DONE & retx_plane = TARGET;
cover "a read waits for an enqueue write" free_read & enq_holds(free_read_entry);
