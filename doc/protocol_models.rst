Protocol models
===============

The list protocol of ``rbm`` is checked with two Murphi models before and
while its RTL is written. Both follow the unit contracts of the
microarchitecture page. ``make model`` builds each model with rumur, compiles
the verifier with ``gcc -O2 -mcx16`` on four threads and runs it, and then
runs the variants that must fail. Each run is limited to five minutes. The
models sit in ``murphi/``, and their output goes to ``build/murphi/``, where
``summary.txt`` collects the results.

Every model keeps a reference of each list next to the design's state: the
entries in PSN order, who owns each entry, and the PSN each was enqueued
with. The design's steps are checked against it as they happen.

Message model
-------------

``murphi/lists.m`` models one flow as the units see it. Enqueue, the free
walker, the retransmit walker, the relink engine, the table, the crossbar
and the allocator exchange requests and answers. A table operation is
atomic here, and an answer is handed to its requester through a handler
that fails on any answer its state does not expect. Reads and posted
writes are separate steps that the crossbar takes in any order the contract
allows. Enqueue's posted writes wait in its own queue until the crossbar
takes them, so a later table operation can overtake them. Walks find the end
of a list from the list bit of its link words and from the append notes of
linked enqueues, and free's clear of a link word is taken with the read that
decides it.

=======================  =============================================================
size                     value
=======================  =============================================================
flows                    1
planes                   2 (plane 0 goes down once, plane 1 is its target)
entries                  4, shared through the allocator
PSN                      modulo 12, compared within 6, kept relative to the
                         recorded PSN so rotations fold into one state
head PSN bits            1, so two heads often share them
enqueue write queue      2 requests
retransmit port buffer   2 beats
=======================  =============================================================

It checks:

* Ownership. Every entry is free, on exactly one list, or held by a walk,
  and only the allocator hands out free entries.
* Data. A replay sends exactly the descriptors of its list as the list stood
  when ``TOP_RETX_START`` was answered, and no read of a listed entry returns
  an old descriptor.
* Order. Every list stays in PSN order, also after a merge with a side chain.
  When no operation is open, each list in memory (head, link words, tail)
  equals the reference list.
* Frees. No entry is freed before its ACK, only the list head holding the
  next PSN is freed, and the re-read of a moved stop entry finds its
  successor.
* Busy bits. No walk starts while a merge waits, and no handle of a beat
  that still waits at the retransmit port is freed.
* Relink. After the merge the down plane's list is empty.
* Progress. No state is stuck, and from every state all lists can be ACKed
  empty with every unit idle (a rumur liveness property).

Table pipeline model
--------------------

``murphi/table.m`` runs the same units on the table pipeline cycle by cycle.
A clock step takes an enqueue and at most one other operation into stage 1,
a relink operation alone, or a bubble. Stage 1 reads the macros before the
stage 3 write of the same cycle lands. Stage 2 forwards the row of the
operation in stage 3 and the row written in its own read cycle, youngest
first, applies the walk or relink operation and then the enqueue, and sets
and reads the busy and valid bits. Stage 3 writes the row and answers, and
a linked enqueue's answer sends its append note. A requester may present its
next operation in the cycle after stage 2, which is as early as the contract
allows. Enqueue's writes are taken in the cycle after its answer, and reads
are granted in the cycle after their request or later. Link writes of
enqueue, relink, maintenance and free's clears go through one in-order
buffer of the link macro, and reads take the youngest buffered word. The
units themselves run in untimed steps between clock steps.

The full model does not finish in five minutes, so it runs in two
configurations.

=================  ==========================================================
configuration      what it holds
=================  ==========================================================
``table_walks``    enqueue and the free walker with its stop entries, the
                   moved rule (``TOP_FREE_END``, link re-read,
                   ``TOP_FREE_FIX``) and the clears, 3 entries, a write buffer
                   of 1 word
``table_merge``    enqueue, the relink merge with ``TOP_RL_START``, ``END``
                   and ``SPLICE`` and the side chain, the retransmit walker
                   with its stop entries, 4 entries, a write buffer of 2
                   words
=================  ==========================================================

Both check the same properties as the message model, with the lists read
from the table macros once the pipeline is empty. In ``table_walks`` an
ACK reaches the free walker once the table has taken every enqueue that it
covers, as ``rbm_ack`` releases its items. An ACK before the cycle of the
walk's start answer raises the parked item, whose PSN the answer takes as
the walk's limit, and a later one waits for the next walk, as a parking
slot of ``rbm_free`` does. When a walk ends with no ACK waiting, every
entry that the ACKs cover must have left its list ("covered entry left
listed").

Results
-------

=================================  ========  ===========  ===================
run                                time (s)  states       result
=================================  ========  ===========  ===================
``lists``                          33        600,373      no error
``table_walks``                    334       10,239,783   no error
``table_merge``                    8         167,970      no error
=================================  ========  ===========  ===================

The times are for verification alone, on four threads of a machine that
also ran a sign-off. A whole ``make model`` takes 11 min with compilation
there. ``table_walks`` has a time limit of 900 s and the others 300 s. Each run also
checks that its covers were reached: a moved stop entry re-read, a free walk
and a replay that reach a stop entry, a head skipped for a wrong full PSN, a
merge that waits, a merge of two lists and a splice, and in the message
model also a replay of a merged list and a read that waits for an enqueue
write.

The variants below each drop one rule, and ``make model`` checks that each
one breaks the named property.

==================================  ================================  ==========================
variant                             rule dropped                      property broken
==================================  ================================  ==========================
``table_no_read_cycle_forward``     forward of the write landing in   a row field is read
                                    the read cycle                    before the row that was
                                                                      read holds it
``table_notes_after_answer``        walks take the notes of their     replay ran past the list
                                    start answer's cycle
``table_end_without_pipeline``      ``TOP_FREE_END`` adds the linked  list in memory matches
                                    enqueues in stages 3 and 4
``table_no_link_clear``             free clears the link word of      list in memory matches
                                    every entry freed from inside a
                                    list
``table_clear_before_fix_read``     a moved stop entry's clear waits  re-read of a moved stop
                                    for its fix read                  entry finds a successor
``table_enqueue_before_walk``       a walk operation counts before    list in memory matches
                                    an enqueue of its flow taken in
                                    the same cycle
``table_start_beside_enq``          the table never takes a free      no covered entry left
                                    start with an enqueue of its      listed when a walk ends
                                    flow                              with no ACK waiting
``lists_no_read_guard``             ordering of enqueue's writes      stale descriptor read
                                    before later reads
``lists_early_probe``               relink probe waits for remapped   down plane empty after
                                    enqueues                          merge
``lists_walk_while_merge_waits``    ``merge_wait`` refuses walk       no walk starts while a
                                    starts                            merge waits
``lists_busy_to_last_read``         ``walk_busy`` held to the last    waiting beat's entry is
                                    accepted beat                     still listed
==================================  ================================  ==========================

Each runs in a second or less. ``table_notes_after_answer`` runs in the
``table_merge`` configuration, the other ``table_`` variants in
``table_walks``. Without the forward, an operation reads a row written
before the pointer it needs was, for example an enqueue whose plane the
valid flip-flops already show as a list, so the model stops at the read of
that undefined pointer.

Decisions for the specification
-------------------------------

The models could not be written without fixing the points below. Each is
consistent with the microarchitecture page and should be stated in the
interface specification or the unit descriptions.

Stage 2 forwards from two writes of each slot, not three. The operation in
stage 2 read its row one cycle earlier, so it misses the row that the
operation now in stage 3 is writing and the row that the operation now in
stage 4 wrote in the read cycle.

A read must see every enqueue write whose table answer came before the
reader's own table answer. This covers free, retransmit and relink, and
both halves, because the first counterexample is a retransmit read of a new
entry whose descriptor write had not yet been taken. The crossbar section
gets this from two rules: enqueue writes always win their macro, and a read
sees an enqueue write granted in its own cycle. That is enough only if
enqueue presents the crossbar request for a ``TOP_ENQ`` answer no later than
the cycle after the answer, with no queue in between. If enqueue ever holds
such a request longer, a read of that row must wait for it (the message
model's guard).

A merge waits on a walk, and walks wait on a waiting merge. ``TOP_FREE_START``
and ``TOP_RETX_START`` are refused while ``merge_wait`` is set, so with steady
ACKs the merge starts once the walk in flight ends.

Relink sends ``TOP_RL_END`` and ``TOP_RL_SPLICE`` only after the crossbar has
taken all of the merge's link writes. Otherwise a walk that starts after
``merge_busy`` clears could read an old link word. The splice link word
needs the side chain head's 16 PSN bits, which the head field does not hold,
so relink reads that head's descriptor before writing it.

The first probe after a plane goes down waits until every enqueue remapped
under the old ``relink_down`` has passed the table. Otherwise such an enqueue
can land on the down plane after its flow was probed or merged and stay
there. A fixed settling count is safe only if it exceeds enqueue's longest
time from remap to table acceptance.

``TOP_RL_START`` for a source list that a free has emptied since the probe
changes nothing in the model, and relink skips the flow. The table section
handles this case with masked writes in ``TOP_RL_END`` instead, which the
models do not cover.

Retransmit clears ``walk_busy`` when the last beat is accepted at the port,
not when the last read returns, because a beat still waiting carries a
handle that a free would release.

``TOP_FREE_END`` writes the heads only for planes whose list was not
emptied. A moved plane's head stays on the freed stop entry until
``TOP_FREE_FIX``, and that entry returns to the allocator only after it.

The table never takes ``TOP_FREE_START`` in the cycle of a ``TOP_ENQ`` of
its flow. Such an enqueue counts as the later one and links behind the
walk's stop entry, but ``rbm_ack`` releases an ACK that covers it in the
next cycle, before the start answer, so the ACK joins the walk's limit and
the walk ends short of the entry. The entry then stays listed until a
further ACK. With the rule, an enqueue of the flow is taken before the
start, which the walk sees, or after it, and the ACK that waited for it
arrives in the answer cycle at the earliest, which opens a new walk.

A walk takes the append notes of its flow from the cycle of its start answer
on. An enqueue taken in the same cycle as the start is answered in that
cycle and links behind the tail that the start saw, so a walk that listens
from the next cycle on replays past its list. For the same reason a walk
operation counts as earlier than an enqueue of its flow taken in the same
cycle. The other order lets an enqueue link onto a list whose valid bit the
end then clears.

The end's ``appended`` mask holds the notes up to the cycle before the table
takes the end, and stage 2 adds the linked enqueues of the flow in stages 3
and 4. Without these, an enqueue that linked onto a list just before its end
loses its list.

Every entry freed from inside a list gets its link word cleared before it
goes back to the allocator. Otherwise the entry, as the newest of a later
list, still has bit 30 set, and walks run past the list's end. A moved stop
entry is cleared only after its fix read has taken the successor.

Bench cases
-----------

Each counterexample becomes a testbench case. Flow 12 is used in every case,
and "list (12, p)" is flow 12 on plane *p*.

``no read-cycle forward``
  List (12, 0) is empty. Enqueue PSN 100 on (12, 0), leave one idle cycle at
  the table, then enqueue PSN 101 on (12, 0), so the second ``TOP_ENQ`` reads
  in the cycle the first one writes. Then replay (12, 0). It must give both
  entries, 100 then 101. Repeat with 0 and 2 idle cycles, and with a free or
  retransmit operation of another flow in the gap.

``moved stop entry``
  List (12, 0) holds PSN 100 and list (12, 1) holds 101. ACK 100, and enqueue
  PSN 102 on (12, 0) so that its ``TOP_ENQ`` enters the table two cycles after
  the walk's ``TOP_FREE_START``. Hold the free read so that ``TOP_FREE_END``
  enters the cycle after the ``TOP_ENQ``, and again two cycles after it, so
  that the table finds the enqueue in stage 3 and in stage 4. The answer must
  set ``moved_mask`` for plane 0, the fix read must find 102 as the
  successor, the head must move to 102, 100 must leave ``free_handle`` once
  and return to the allocator after ``TOP_FREE_FIX`` and its clear, and a
  replay of (12, 0) must give 102. Sweep the enqueue from 6 cycles before to
  6 after the ACK.

``notes in the answer cycle``
  List (12, 1) holds PSN 100. Request a replay of (12, 1) and enqueue PSN 101
  on (12, 1), sweeping the ``TOP_ENQ`` from 2 cycles before to 2 cycles after
  the ``TOP_RETX_START``. An enqueue that the table takes before the start
  must be the last beat, and one taken with the start or later must not be
  replayed.

``ACK merge``
  The bench's ``ack_merge`` phase: flow 98 holds entries B (plane 2) and A
  (plane 3), flow 100 two entries. Flow 100's ACK comes 4 to 12 cycles ahead
  of the edge that takes both an enqueue C on (98, 2) and the ACK of A, and
  the ACK of C follows 1 or 2 cycles later, on flows 98/100 and 99/101.
  C's handle must leave without a further ACK, and a replay of (98, 2) must
  not show it.

``walk before enqueue``
  List (12, 0) holds PSN 100 alone. ACK 100 and enqueue PSN 101 on (12, 0),
  sweeping the ``TOP_ENQ`` over the cycles around the walk's
  ``TOP_FREE_END``. Whichever cycle the table takes it in, a replay of
  (12, 0) afterwards must give 101 alone, and an ACK of 101 must free it.

``cleared link words``
  List (12, 0) holds PSNs 100 to 103. ACK 102, so that 100 to 102 are freed
  from inside the list, then enqueue on the empty list (13, 0) until the
  allocator has handed out their entries. A replay of (13, 0) must end at
  its newest entry with ``retx_last``, and an ACK of it must free exactly
  its entries.

``enqueue write ordering``
  Enqueue PSN 100 on an empty (12, 1) and request a replay of (12, 1) so that
  ``TOP_RETX_START`` enters the table the cycle after the ``TOP_ENQ``. Fill the
  write buffer of the old tail's link macro first, so that the enqueue
  request is at its slowest. The beat must carry PSN 100's descriptor. Run
  the same with a free walk whose ``TOP_FREE_START`` follows the ``TOP_ENQ``.

``probe after remap``
  Enqueue PSN 100 on (12, 0) and raise ``plane_down[0]`` in the same cycle and
  in each of the next 4 cycles. After relink ends, a replay of (12, 0) must
  give ``retx_empty``, and PSN 100 must be on the target plane's list.

``walk while a merge waits``
  Start a replay of (12, 1) and hold ``retx_ready`` low, then take plane 0 down
  with entries on (12, 0). While the merge waits, send a retransmit request
  for (12, 1) and an ACK for flow 12 every 4 cycles. When the held replay's
  last beat is accepted the merge must start before any new walk of flow 12,
  and ``RELINK_CYCLES`` must stay within its limit.

``busy to the last beat``
  Replay (12, 0) of PSNs 100 to 102 with ``retx_ready`` low, so that all reads
  are done and the beats wait. ACK 102. No handle may leave ``free_handle``
  before the last beat is accepted, and the beats must carry 100 to 102.

What the models leave out
-------------------------

* More than one flow. Forwarding only compares flows, and the busy bits are
  per flow, so one flow shows every same-flow collision. The head-write rule
  between an enqueue and a walk operation of two flows of one lane is not
  modelled. Entries are reused
  within the flow, which covers a recycled entry.
* Four planes and the plane count of ``target_plane``, a second plane going
  down, and a plane that returns.
* The relink probe scan, the eight interleaved retransmit walks, the
  completion queue and the crossbar's arbitration, aging and bank choice. In
  the pipeline model the units run in untimed steps, which allows every
  delay at least as long as the contract's.
* In ``table_walks`` the relink merge and retransmit, and in ``table_merge``
  the free walker, so the pipeline model has no mix of walks. The message
  model has all of them together.
* In the message model free's clear is taken with the read that decides it.
  In the pipeline model relink operations are never paired with an enqueue,
  and the relink, clear and maintenance writes are untimed.
* The free walk's reads ahead on other planes, and the PSN write hold
  register.
* Descriptor writes in the pipeline model land when the crossbar takes them,
  which the read-youngest rule makes exact for reads.
* Core reset, threading and the register crossing. A fabric reset during a
  crossing was not modelled, because it needs the handshake's cycle model
  and none of the list state.
