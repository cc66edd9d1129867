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

  -- Parts of the model in this run
  WITH_FREE: true;
  WITH_RELINK: true;
  WITH_RETX: true;

  -- Switches for the variants that must fail
  FORWARD_READ_CYCLE: true;
  TAIL_RECHECK: true;
  ENQ_READ_GUARD: true;
  RELINK_AFTER_REMAP: true;
  MERGE_WAIT_BLOCKS: true;

type
  Entry: scalarset(ENTRIES);
  Plane: 0..PLANES-1;
  Psn: 0..PSN_MOD-1;
  HeadBits: 0..HEAD_MOD-1;
  Pos: 0..ENTRIES-1;
  Len: 0..ENTRIES;
  EnqSlot: 0..ENQ_DEPTH-1;
  EnqLen: 0..ENQ_DEPTH;
  WbufSlot: 0..WBUF_DEPTH-1;
  WbufLen: 0..WBUF_DEPTH;
  StageIndex: 1..3;

  Owner: enum { OWN_FREE, OWN_ENQ, OWN_LIST, OWN_WALK, OWN_SPILL };
  LinkKind: enum { LINK_LIST, LINK_FREE };

  LinkWord: record
    kind: LinkKind;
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

  Unit: enum { U_NONE, U_ENQ, U_FREE, U_RETX, U_RELINK };
  RelinkOp: enum { RQ_NONE, RQ_PROBE, RQ_START, RQ_END, RQ_SPLICE };

  Rows: record
    head: array [Plane] of HeadField;
    tail: array [Plane] of TailField;
    rec: Psn;
  end;

  Stage: record
    valid: boolean;
    unit: Unit;
    entry: Entry;
    psn: Psn;
    plane: Plane;
    old_remap: boolean;
    relink_op: RelinkOp;
    rows: Rows;
  end;

  Buffered: record
    entry: Entry;
    word: LinkWord;
  end;

  FreeState: enum { FR_IDLE, FR_STARTING, FR_READING, FR_ENDING, FR_FIX_READ, FR_FIXING };
  RetxState: enum { RX_IDLE, RX_STARTING, RX_WALKING };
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

  -- Rows of the operation in stage 2, after forwarding
  head: array [Plane] of HeadField;
  tail: array [Plane] of TailField;
  rec_psn: Psn;

  -- Busy bits of the flow, in flip-flops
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
  free_view_tail: array [Plane] of Entry;
  free_view_valid: array [Plane] of boolean;
  free_tried: array [Plane] of boolean;
  free_head_mask: array [Plane] of boolean;
  free_last_mask: array [Plane] of boolean;
  free_last: array [Plane] of Entry;
  free_moved: array [Plane] of boolean;
  free_read: boolean;
  free_read_entry: Entry;

  -- Retransmit walker and its port buffer
  retx_state: RetxState;
  retx_req: boolean;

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
  enq_done_psn := shift(enq_done_psn, amount);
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
  for i: EnqSlot do
    if i < enq_count then enq_queue[i].psn := shift(enq_queue[i].psn, amount); endif;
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

procedure return_entry(e: Entry);
begin
  assert owner[e] = OWN_WALK "entry returned that no walk holds";
  owner[e] := OWN_SPILL;
  undefine owner_plane[e];
  undefine entry_psn[e];
  undefine desc[e];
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
    if stage[i].valid & stage[i].unit = U_ENQ then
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
    if stage[i].valid & stage[i].unit = U_ENQ then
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
  undefine free_next;
  undefine free_plane;
  undefine free_view_head;
  undefine free_view_tail;
  undefine free_view_valid;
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
  for q: Plane do
    free_view_valid[q] := tail[q].valid;
    if tail[q].valid then
      free_view_head[q] := head[q];
      free_view_tail[q] := tail[q].ptr;
    else
      undefine free_view_head[q];
      undefine free_view_tail[q];
    endif;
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
  if free_view_tail[q] = e then
    free_view_valid[q] := false;
    free_last_mask[q] := true;
    free_last[q] := e;
    undefine free_view_head[q];
    undefine free_view_tail[q];
  else
    assert l.kind = LINK_LIST "walk followed a free link word";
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
        return_entry(e);
      endif;
    endif;
  end;
  free_fix_next();
end;

procedure free_on_fix_read(l: LinkWord);
begin
  assert free_state = FR_FIX_READ "unexpected free link re-read";
  assert l.kind = LINK_LIST "re-read of a moved tail found no successor";
  free_view_head[free_plane].ptr := l.ptr;
  free_view_head[free_plane].bits := head_bits(l.psn);
  undefine free_read_entry;
  free_state := FR_FIXING;
  free_req := true;
end;

procedure free_on_fix();
begin
  assert free_state = FR_FIXING "unexpected FREE_FIX answer";
  return_entry(free_last[free_plane]);
  free_moved[free_plane] := false;
  undefine free_last[free_plane];
  undefine free_view_head[free_plane];
  free_fix_next();
end;


-- Retransmit walker

procedure retx_on_start(refused: boolean);
begin
  assert retx_state = RX_STARTING "unexpected RETX_START answer";
  if refused then
    retx_req := true;
    return;
  endif;
  walk_start_check();
  retx_state := RX_WALKING;
end;


-- Relink engine

procedure relink_write_link(e: Entry; target: Entry; p: Psn);
begin
  relink_write := true;
  relink_write_entry := e;
  relink_write_word.kind := LINK_LIST;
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
    assert l.kind = LINK_LIST "merge followed a free link word";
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

procedure table_enq(n: Entry; s: Psn; q: Plane);
var all_empty: boolean;
begin
  all_empty := true;
  for p: Plane do
    if tail[p].valid then
      all_empty := false;
    endif;
  end;
  enq_queue[enq_count].entry := n;
  enq_queue[enq_count].psn := s;
  enq_queue[enq_count].linked := tail[q].valid;
  if tail[q].valid then
    enq_queue[enq_count].old_tail := tail[q].ptr;
  else
    undefine enq_queue[enq_count].old_tail;
    head[q].ptr := n;
    head[q].bits := head_bits(s);
  endif;
  enq_count := enq_count + 1;
  tail[q].ptr := n;
  tail[q].valid := true;
  if all_empty & !merge_busy then
    rec_psn := psn_dec(s);
  endif;
  enq_done_psn := s;
  ref_append(q, n);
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
        if !TAIL_RECHECK | (tail[q].valid & tail[q].ptr = free_last[q]) then
          tail[q].valid := false;
          undefine tail[q].ptr;
        else
          free_moved[q] := true;
          moved_any := true;
        endif;
      endif;
    end;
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

procedure table_relink(op: RelinkOp);
begin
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
  word: LinkWord;
begin
  if !mem.tail[q].valid then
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
      if i + 1 = ref_len[q] then
        if mem.tail[q].ptr != e then
          return false;
        endif;
      else
        next := ref_list[q][i + 1];
        word := link_view(e);
        if word.kind != LINK_LIST then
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
  return !merge_busy & free_state = FR_IDLE & enq_count = 0 & !enq_op.valid & !relink_write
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
    link[e].kind := LINK_FREE;
    undefine link[e].ptr;
    undefine link[e].psn;
    owner[e] := OWN_FREE;
  end;
  undefine mem;
  for q: Plane do
    mem.tail[q].valid := false;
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
  undefine enq_queue;
  enq_count := 0;
  acked := 0;
  enq_done_psn := 0;
  ack_pending := false;
  free_state := FR_IDLE;
  free_req := false;
  free_read := false;
  undefine free_read_entry;
  free_clear();
  retx_state := RX_IDLE;
  retx_req := false;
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
    owner[e] = OWN_FREE & !enq_op.valid & enq_count + enq_in_flight() < ENQ_DEPTH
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

-- One core cycle. Stage 1 reads the macros before this cycle's write
-- lands, stage 2 forwards and runs the operation, stage 3 writes. The
-- picked requester's operation enters stage 1 for the next cycle.
ruleset pick: Unit do
  rule "clock"
    pick = U_NONE
    | (pick = U_ENQ & enq_op.valid)
    | (pick = U_FREE & free_req)
    | (pick = U_RETX & retx_req)
    | (pick = U_RELINK & relink_req != RQ_NONE)
  ==>
  var
    read_rows: Rows;
    wrote: Stage;
    rows: Rows;
  begin
    read_rows := mem;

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
      switch stage[2].unit
      case U_ENQ:
        table_enq(stage[2].entry, stage[2].psn, stage[2].plane);
      case U_FREE:
        table_free();
      case U_RETX:
        table_retx();
      case U_RELINK:
        table_relink(stage[2].relink_op);
      else
        error "operation without a requester";
      endswitch;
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
    stage[1].valid := false;
    if pick != U_NONE then
      stage[1].valid := true;
      stage[1].unit := pick;
    endif;
    switch pick
    case U_ENQ:
      stage[1].entry := enq_op.entry;
      stage[1].psn := enq_op.psn;
      stage[1].plane := enq_op.plane;
      stage[1].old_remap := enq_op.old_remap;
      undefine enq_op;
      enq_op.valid := false;
    case U_FREE:
      free_req := false;
    case U_RETX:
      retx_req := false;
    case U_RELINK:
      stage[1].relink_op := relink_req;
      relink_req := RQ_NONE;
    else
    endswitch;
    if wrote.valid then
      landed := wrote;
      undefine landed.unit;
      undefine landed.entry;
      undefine landed.psn;
      undefine landed.plane;
      undefine landed.old_remap;
      undefine landed.relink_op;
    else
      undefine landed;
      landed.valid := false;
    endif;
  end;
end;

-- The crossbar takes enqueue's posted writes in order
rule "crossbar takes enqueue writes"
  enq_count > 0 & (!enq_queue[0].linked | wbuf_count < WBUF_DEPTH)
==>
var word: LinkWord;
begin
  desc[enq_queue[0].entry] := enq_queue[0].psn;
  if enq_queue[0].linked then
    word.kind := LINK_LIST;
    word.ptr := enq_queue[0].entry;
    word.psn := enq_queue[0].psn;
    wbuf_push(enq_queue[0].old_tail, word);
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
    WITH_FREE
    & psn_after((acked + step) % PSN_MOD, acked)
    & !psn_after((acked + step) % PSN_MOD, enq_done_psn)
  ==>
  begin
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

rule "crossbar serves a free read"
  free_read & read_allowed(free_read_entry)
==>
var e: Entry;
begin
  e := free_read_entry;
  free_read := false;
  if free_state = FR_READING then
    check_desc(e);
    free_on_read(desc[e], link_view(e));
  else
    free_on_fix_read(link_view(e));
  endif;
end;


-- Retransmit: only its walk start and end, for the busy bits

rule "retransmit request"
  WITH_RETX & retx_state = RX_IDLE
==>
begin
  retx_state := RX_STARTING;
  retx_req := true;
end;

rule "retransmit last beat accepted"
  retx_state = RX_WALKING
==>
begin
  walk_busy := false;
  retx_state := RX_IDLE;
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
  relink_read & read_allowed(relink_read_entry)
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

-- Maintenance threads a freed entry back through the same buffer
ruleset e: Entry do
  rule "maintenance writes a free link word"
    owner[e] = OWN_SPILL & wbuf_count < WBUF_DEPTH
  ==>
  var word: LinkWord;
  begin
    word.kind := LINK_FREE;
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

cover "a free walk re-reads a moved tail" !WITH_FREE | free_state = FR_FIX_READ;
cover "a free walk skips a head whose bits match" !WITH_FREE | free_state = FR_READING & (exists q: Plane do free_tried[q] end);
cover "a merge waits for a walk" !WITH_RELINK | merge_wait;
cover "a merge takes two lists" !WITH_RELINK | relink_state = RL_LINK_READ;
cover "a merge splices a side chain" !WITH_RELINK | relink_state = RL_SPLICING;
cover "a read waits for an enqueue write" !WITH_FREE | free_read & enq_holds(free_read_entry);
