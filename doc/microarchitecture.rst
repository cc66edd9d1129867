Kurume-RBM microarchitecture
============================

This page fixes the contracts between the units of ``rbm``, so that each unit
can be written and tested on its own. Sizes, row formats and the table
operation codes are in ``rbm_pkg``. Cycle numbers count core clock edges.
The notes describe releases 3.7 and 3.8, which share their RTL.

Entries and memories
--------------------

An entry is a 12-bit pointer, bank in bits 11:8 and row in bits 7:0. Banks
``0 .. NUM_BANKS-1`` exist, each with a descriptor macro (``fakeram_256x64``)
and a link macro (``fakeram7_256x32``) that share the row.

=================  ==============================================================
word               layout
=================  ==============================================================
descriptor         bits 23:0 PSN, bits 39:24 payload handle, 63:40 not read
link (in a list)   bits 11:0 successor pointer, bits 27:12 successor PSN 15:0,
                   bit 30 set (list bit), bits 31 and 29:28 zero
link (list end)    bit 30 clear, other bits of no meaning
link (free)        bits 11:0 next free entry of the same bank, bit 31 set on the
                   last free entry of the bank, bits 30:12 zero
head field         bits 11:0 head pointer, bits 15:12 head PSN 3:0
tail field         bits 11:0 tail pointer, bit 12 valid (clear: list empty), which
                   answers take from the valid flip-flops
PSN half row       bits 23:0 recorded PSN (freed up to), bits 31:24 failover
=================  ==============================================================

A head or tail row holds plane *p* in bits ``16p+15 .. 16p``. Flow *f* lives
in row ``f[7:1]`` of head macro ``f[0]`` and tail macro ``f[0]``, and in half
``f[0]`` of PSN table row ``f[7:1]``. The tail macro keeps the pointers, and
the valid bits are flip-flops in ``rbm_table``. Failover bits 3:0 mark the
planes whose list of the flow was merged away by the last relink, bit 4 is
set while the flow's merge runs. Both are for status reads only.

Bit 30 of a link word (``LINK_LIST_BIT``) is set on every word that names a
successor in a list: the old tail's word that enqueue writes after a linked
``TOP_ENQ``, and every word that relink writes. Threading and spills leave
bits 30:12 clear, and every entry freed from inside a list has its link word
zeroed (a clear) before it goes back to the allocator. Every entry therefore
leaves the allocator with bit 30 clear, and the newest entry of a list always
reads as its end.

Every macro model writes the whole word (or the masked bits) and returns the
old word on a same-row read and write.

Crossbar (``rbm_xbar``)
-----------------------

Each requester drives a request register. In the cycle after the request is
registered (cycle A) the crossbar grants it or not, and a granted request
reaches the SRAM pins in cycle A. Read data comes out of the macro in cycle
A+1, and the crossbar returns it in A+1 for the requester to register, so the
requester holds it in cycle A+2.

======================  =====  ====================================================
signal (per requester)  dir    meaning
======================  =====  ====================================================
``req_valid``           in     a request is held in the register
``req_desc_en``         in     the descriptor half is used
``req_desc_we``         in     the descriptor half writes (else reads)
``req_desc_ptr``        in     bank and row of the descriptor half
``req_desc_wdata``      in     64-bit write data
``req_link_en``         in     the link half is used
``req_link_we``         in     the link half writes (else reads)
``req_link_ptr``        in     bank and row of the link half
``req_link_wdata``      in     32-bit write data
``req_gnt``             out    cycle A: both used halves are taken; otherwise the
                               requester keeps the same request for the next cycle
``rsp_valid``           out    cycle A+1: read data of a read granted in A
``rsp_desc_rdata``      out    cycle A+1
``rsp_link_rdata``      out    cycle A+1
======================  =====  ====================================================

Writes are posted. Every write, from any requester, is taken into a write
buffer of four words at its macro in the order that the crossbar accepts it,
and the buffer writes one word to the SRAM in each cycle in which the macro
picks no read. A read of a row that is in the buffer takes the youngest
buffered word. A second write to a buffered row is queued behind the first,
so the SRAM always ends with the youngest word. A write request is granted
when its buffer has room after this cycle's drain. For writes, enqueue comes
first, then relink, then maintenance. For reads, free and retransmit come
first and take turns, then relink and maintenance. The turn is one for the
whole crossbar, so that every descriptor and link macro picks in the same
order in a cycle, and it passes when the requester that holds it is granted,
that is when it has won both halves of its read. While the holder has a
request, a grant of the other one, beside the holder's or ahead of it by its
age, leaves the turn where it is. A holder without a request hands the turn
to the other on its grant, which brings the performance run (``make
peak``) from 4,147 to 4,128 cycles with both changes of release 1.4. A
cycle in which a full write buffer holds the holder back does not pass the
turn, or with enqueue writing the bank's link macro every other cycle the
turn would pass in the refused cycles and the other requester would win most
reads (80 of 100 in release 1.3, whose turn passed on a descriptor win).

Free or retransmit, when a full buffer or an urgent clear (below) holds it
back at one macro, cannot be granted in that cycle, so it takes part in no
read pick of any macro (``read_held``). Relink and maintenance keep their
picks, since the bound below does not count the cycles in which an urgent
one is held back. Without this, a holder held at one macro still won the
other macros it reads, and with enqueue writing that macro in every cycle it
kept the other requester out of a shared macro for as long as the writes
went on, while the turn never passed (free got 2 reads in 200 cycles behind
retransmit held at its link macro, design review of release 1.4's change,
finding E1). Passing the turn in such a cycle instead is not enough: when
free and retransmit are held back in turn at two macros, each counted cycle
of one follows a cycle in which the turn went to the other, and the formal
proof below fails on it within six cycles. A flag per bank or per macro can
order the two differently at the two macros of a request whose halves lie in
different banks: each then wins one half and loses the other, and a turn
that passes on a grant never passes again (52,779 cycles in the crossbar
unit test). With one order at every macro this cannot happen. An aging count
of 8 cycles raises any waiting request above the others, in the same order,
so the read pick of every macro follows one order of the requesters in a
cycle: the urgent ones, then the others, each group with the turn's holder
first, then the other of free and retransmit, relink, maintenance. The write
pick takes enqueue first and then relink and maintenance in the same
urgent-first order (free and retransmit only read).

Free and retransmit each wait at most 3 cycles, 1 of them for each other, in
cycles that count for the bound (interface specification, Throughput). A
cycle does not count against a request when a full write buffer or an urgent
clear holds back one of its own reads or a read of an urgent relink or
maintenance request, or when an enqueue write takes the macro that such an
urgent request writes.
In every such counted cycle the first request of the order that is not held
back is granted, since it wins the read pick of each macro it reads and the
write pick of each macro it writes. So in each counted cycle in which free
waits, a request ahead of free is granted. Ahead of free are only retransmit
and, until free has waited 8 cycles and is urgent itself, urgent relink and
maintenance. Each of these is granted at most once ahead of free in one
wait. Retransmit granted as the holder passes the turn to free. Retransmit
granted ahead of free by its age leaves free holding the turn, and its next
request is urgent 9 cycles later at the earliest, when free is urgent too
and comes first. A relink or maintenance request granted in cycle *t* of
free's wait is urgent again in cycle *t* + 9 at the earliest, and free is
urgent from cycle 8. Free thus waits at most 1 counted cycle for retransmit
and 1 for each of relink and maintenance, and the same holds for retransmit.
The crossbar unit test checks this in every cycle
(``tests/units/core/xbar_check.sv``), and ``make formal-xbar`` proves it on
the crossbar alone, with 8 and with 2 banks and with requests that may
change in any cycle. The checker counts each request's cycles apart, so a
request that waits while only the other one is held back is seen. Both
present no clears, so the cycles in which an urgent clear holds reads back
are not part of what they check.

A read of a macro with a full buffer can wait longer, by every cycle in which
a write for that macro is presented, and a relink or maintenance write by
every cycle in which enqueue writes its other macro. How long such a run
lasts is set outside the crossbar (the allocator hands out the banks in turn,
so two enqueues in a row write different descriptor macros while more than
one bank has a free entry).

The turn is kept in one register per bank, and each chooses between the two
constant orders at its bank's two macros, as the flag per bank did. Every
register loads one next value, taken from register 0 and its holder's grant,
so registers that a scan load without a core reset or an upset has set apart
agree again from the next cycle (design review of release 1.4's change,
finding E2). One register for all 16 macros would give the flag a fanout of
16 into the picks: in synthesis (slow corner, wires by fanout) its latest
path kept 68 ps of slack, against 233 ps with the register per bank and 222
ps with release 1.3's turn. The next value is the holder's grant through a
two-input mux, one gate after the grant, as the aging counts take the grant
(164 ps of slack).

Keeping held requests out of the picks lengthens the pick. The held bit of
free and of retransmit takes the full-buffer hold of each macro (the buffer
count and the presented writes), selects it by the request's banks and
masks its read at every macro, so the presented writes now reach the pick
through the bank select as well as through the macro's own hold. In
synthesis (slow corner, wires by fanout) the latest path into an SRAM row
pin kept 78 ps of slack, against 110 ps before, and into an SRAM enable
93 ps, against 133 ps. Both start at the enqueue unit's request register.
With held bits for all five requesters the row pin path came to 23 cells
and between 24 ps short and 20 ps of slack.

A full buffer holds a read of its macro back only in a cycle in which a
write for that macro is presented. The write needs the drain to find room,
so in that cycle the read waits and the buffer writes its oldest word to
the SRAM. The hold counts a presented write, not a granted one, because the
grant depends on the read pick and would close a combinational loop through
it. In a cycle without such a write the read is not held back and takes part
in the normal pick, and the buffer stays full until a cycle in which the
macro picks no read. A picked read whose other half loses elsewhere still
takes the macro's cycle, so the buffer neither serves it nor drains then. For
example, when enqueue stops writing to a descriptor macro that free goes on
reading, the full buffer costs free no cycle and drains once free reads
elsewhere. The buffer therefore never holds more than four words, and an
enqueue write is still granted in the cycle it is presented. The crossbar
shows ``rbm_free`` which link macros have a full buffer (``link_full``).

Each link macro also has a clear register, with a held bit, a row and a
2-bit age, for the clears that ``rbm_free`` offers, one for each bank
(``clear_valid``, ``clear_row``, ``clear_taken``). Clears are not a
requester, so the crossbar keeps its five requesters and its picks. The
register takes the offered clear when it is empty or drains in that cycle,
and no buffered word has the clear's row. A write of the held row that
enters the buffer later drops the held clear, and a read of the held row
returns zero. The register writes its zero word into the SRAM in a cycle in
which the macro picks no read and the write buffer is not full, ahead of the
buffer's own drain. A clear therefore normally never holds a read back or
delays another write.

A bank that retransmit reads in every cycle has no cycle without a read,
however, and free needs a clear for each entry that it frees from inside a
list, so its return pool would fill and stop its reads. While the pool is
within 4 entries of full (``clear_press``), a clear that has waited
``CLEAR_PATIENCE`` (3) cycles is urgent, whether it is held in the register
or offered and refused because a buffered word has its row. It holds back
the reads of its macro for one cycle, like a full buffer with a presented
write. In that cycle the held clear drains, or else the buffer, which
sooner or later lets the refused clear in. The age counts while a clear is
held or offered, stops at the patience and starts again at each take or
drain. A write that drops a held clear leaves the age as it is, so an
urgent clear that a write drops in a cycle of its full buffer passes its
urgency to the next offer, whose take holds the reads back for one cycle
more (found by the crossbar proof). Without the refused case, a clear behind an enqueue's link word that
a bank read in every cycle keeps buffered would hold back every later clear
of its bank, and free's pool would fill and stop all its reads (design
review, finding H56). In the shared-bank turn case free and retransmit then
still share the bank's reads evenly.

The enqueue requester writes only. Its descriptor half writes the new entry,
and its link half writes the old tail's link word, usually in another bank.

Two refinements keep this contract safe and fast. Enqueue writes always win
their macro, aging or not, so an enqueue write is granted in the cycle it is
presented. A read sees every write granted before its own cycle, and also an
enqueue write granted in the same cycle. Writes of the other requesters in
that cycle are seen from the next one. A link read that free issues after the
table has answered a later operation on the list therefore always finds the
enqueue's link word. The macro also reads for a request that it picked even
when the request's other half lost elsewhere, and that data is dropped. This
keeps the grant, which depends on every macro, off the SRAM pins.

Enqueue's two writes, the new descriptor and the old tail's link word, are
visible to every read granted from 3 cycles after the table took the
``TOP_ENQ``, whichever requester reads and whether the word is still in the
write buffer or already in the SRAM. With the table taking the operation in
cycle T:

=====  =============================================================
cycle  step
=====  =============================================================
T      the table takes ``TOP_ENQ``
T+2    the answer arrives, and enqueue loads both writes into its
       request register in the same cycle
T+3    the crossbar grants both writes, and a read of either word
       granted in T+3 or later returns the new value
=====  =============================================================

The bound holds in every case, because enqueue writes are granted in the
cycle they are presented, so enqueue's request register is free in every
cycle and its post queue sends each answered write in the answer's own
cycle. The post queue therefore never holds an answered write. The readers
rely on this with room to spare: free re-reads a stop entry's link word 4
cycles after its ``TOP_FREE_END`` answer (T+7 or later), retransmit may read
the old tail's link word from T+4, and relink waits 12 cycles.

After reset the crossbar itself writes the free-list link word of row *r* in
every link macro at once (row *r* + 1, or bit 31 on row 255), while
``rbm_alloc`` counts the rows. The allocator's FIFOs start with rows 0 to 7
and the threaded lists with row 8.

Free offers, in the cycle before A, the bank that its next request uses
(``free_next_bank``, one-hot), so that retransmit can choose a walk whose
bank differs. The offer is a guess from flops that skips the hop evaluation:
for the walk whose read has just come back it names the head that holds the
walk's next issue tag, as if the read matched, when the walk has room to read
on. Otherwise it names the head whose tag matches in this cycle's start
answer, also when the start covers nothing or a hop issues instead, or else
the head that the waiting walk reads next.

Table pipeline (``rbm_table``)
------------------------------

The table works in two lanes, and flow bit 0 picks the lane. A lane has the
head and tail macros of its flows, the tail valid bits and busy bits of its
flows, and a pipeline with two slots. In one cycle a lane takes an enqueue
into its enqueue slot and one walk operation (``TOP_FREE_START``,
``TOP_FREE_END``, ``TOP_FREE_FIX`` or ``TOP_RETX_START``) into its walk slot.
The relink operations (``TOP_RL_PROBE``, ``TOP_RL_START``, ``TOP_RL_END``,
``TOP_RL_SPLICE``) and ``TOP_REG_READ`` take both slots of their lane. Apart
from the shared PSN macro, nothing in a lane's pipeline looks at the other
lane. The requesters are enqueue, free, retransmit and relink.

An operation reads its rows (stage 1), forwards into them every write of its
lane that lands from the read cycle on and applies the operation (stage 2),
and writes the changed fields and answers the requester in stage 3
(``tbl_rsp_*``). The enqueue slot alone uses the tail macro in normal
traffic. It reads the old tail in stage 1 and writes the new tail field in
stage 3 as a masked one-field write, so a stream of one enqueue a cycle uses
both ports of the lane's tail macro in every cycle and nothing else needs
them. The walk slot reads the head macro and, for a PSN reader (below),
the PSN macro. A whole-lane operation also reads the tail macro. Stage 2 forwards each field
from the youngest write of the lane that has it: within a stage the enqueue
slot before the walk slot, stage 3 before stage 4 (whose write landed in the
read cycle), then the held PSN write (below) or the head hold, then the
macro. The flow
compares are made while the pick runs, so the forwarding muxes start from
flip-flops.

When an enqueue and a walk operation of the same flow are taken in one
cycle, the walk operation counts as the earlier. Its clears of the valid
bits come first, and its PSN write gives way to the enqueue's. Such a walk
operation is a free end or fix or a replay start, never a free start (see
the pick below).

Head writes are masked by field. The enqueue writes only its plane's head
field, and only when its plane starts a list. A list start may wait in the
head hold, ``HOLD_SLOTS`` (8) slots of one field each (lane, row, plane,
field and an age), so that the next start of its flow joins it in one row
write. The two lanes share the slots, because a burst of list starts in
one lane would fill a hold of its own while the other lane's stood empty.
The macro of each lane takes one row write a cycle, chosen in stage 3, and
a row write takes up to two held fields of its row with it:

* a walk operation's heads, merged with the enqueue's field when both are
  of one flow, while a list start of another flow parks in a slot;
* otherwise a list start that meets a held field of its own row;
* otherwise, while no slot of the lane has waited ``HOLD_WAIT`` (120)
  cycles, a list start of a row that no slot holds, so that the held
  starts wait for their own flow's next start;
* otherwise the first slot of the lane that has waited ``HOLD_WAIT``
  cycles (in a cycle without a list start, the first slot of the lane that
  holds a field), with the other held fields of its row, and a list start
  of another row parks in a slot.

A held field of a plane that the row write itself writes is dropped, not
written. Taking two held fields at most keeps the slot multiplexers two
fields wide; a third field of the row stays held for a later write. A
parking start takes the slot of its own row and plane if there is one,
else a free slot (lane 0 the first, lane 1 the last that lane 0 leaves),
else a slot that the write takes or drops, so no two slots ever hold one
lane, row and plane. Stage 2 forwards the held fields
after stages 3 and 4 and ahead of the macro, with hit bits registered in
the pick, and a field that a parking start replaces in the read cycle
comes from a copy one cycle late, so walk starts, relink operations and
register reads see every held head. The pick takes a head-writing walk
operation (``TOP_FREE_END`` or ``TOP_FREE_FIX`` with a head mask) beside
an enqueue of another flow in the lane that may write a head only while
the held fields of both lanes, plus one for each such pair in stages 2 and
3 of either lane, leave a slot free. Lane 1 also counts a head-writing
request of lane 0 at the pick, which may be taken in the same cycle. Such
an enqueue is one whose plane has no list by the valid
bits, or whose flow has a walk operation in stage 2 or a ``TOP_FREE_END``
at the free port that may clear them. For example, in the bench's
``rate_open`` run 112 flows start lists plane by plane in turn, so a
flow's next start comes 112 enqueues later, and a free walk ends inside a
long list every 8 cycles: each end goes to the macro while the start
beside it parks, and the parked start leaves with the next start of its
flow in one row write, 112 cycles later. Starts whose flow starts again
only after more than ``HOLD_WAIT`` cycles gain nothing from the hold.

The tail valid bits (``tail_valid``, one for each flow and plane, 1,024 in
all) are flip-flops, with one clock gate for each group of 16 rows. The tail
macro keeps only the pointers, which enqueues and relink operations use. The
valid bits are read and updated in stage 2, the walk operation's clears
first and then the enqueue's set, and they are cleared by a core reset and
while the table clears after reset.

The PSN macro is shared. It has one read and one write port, and each row
holds flow 2k in bits 31:0 and flow 2k+1 in bits 63:32, so lane *m* always
uses half *m*. Writes are masked by field, the recorded PSN (bits 23:0 of the
half) and the failover byte (bits 31:24), so an operation that writes one
field never needs to read the row first. Only the readers below get the
recorded PSN and failover byte in their answer. The other answers carry
zeros there.

======================  ==========================  ============================
operation               PSN reader                  PSN writer
======================  ==========================  ============================
``TOP_ENQ``             no                          yes (recorded PSN, when the
                                                    flow had no list)
``TOP_FREE_START``      yes                         no
``TOP_FREE_END``        no                          when ``psn_we``
``TOP_RL_START``        no                          yes (failover byte)
``TOP_RL_END``          yes                         yes (failover bit 4)
``TOP_RL_SPLICE``       yes                         yes (failover bit 4)
``TOP_REG_READ``        yes                         no
others                  no                          no
======================  ==========================  ============================

In one cycle at most one PSN reader is taken across both lanes, and readers
and writers may pair. Whether an enqueue writes is only known in stage 2, so
the pick counts it as a writer unless the valid bits show a list of its flow
and no walk operation of the flow, in stage 2 or a ``TOP_FREE_END`` at the
free port, may still clear them. An enqueue that cannot write thus leaves
the next pick its full budget. Two writers may go in one cycle, from any of
the four slots of the two lanes, because a write hold register absorbs the
second write. When two slots write in stage 3, the first of lane 0's
enqueue slot, lane 0's walk slot, lane 1's enqueue slot and lane 1's walk
slot writes the macro, and the other write waits in the hold register,
which goes ahead of any new write in the next cycle. The pick takes a second
writer only when the hold register will be empty by its stage 3, counting
the writers already in stages 2 and 3, so a write is at most one cycle late.
The held write lands in the read cycle of the operations behind it, which
the read-first macro does not return, so stage 2 forwards it from a copy.

With the line-rate workload the PSN port takes about 0.7 writes a cycle
(enqueues onto empty flows and free ends), so without the hold register an
enqueue and a free end in the same cycle would keep one of them waiting and
the free walks would fall behind during a relink.

The pick goes through the requesters in order and takes each one whose slot
of its lane is still free, that adds no second PSN reader, that fits the
writer budget and that keeps the head-write rule. The enqueue goes first.
The leader, the first request other than the enqueue in round-robin order
from a pointer, goes second, and the other requests follow in round-robin
order. The pointer moves past the leader when it is taken and onto it when
it is not, so a leader that lost keeps the lead even when a request ahead of
it in the order arrives. A leader that has lost ``LEAD_PATIENCE`` (6) cycles
in a row goes first for one cycle, ahead of the enqueue. The first request
in the order is always taken, so the enqueue loses at most one cycle in
seven, and any other request waits at most 21 cycles (three leaders of 7
cycles each).

A walk operation waits for the enqueue only when it clashes with it: a
relink operation or register read in the enqueue's lane, a head write
against an enqueue of another flow that may write a head while the head
hold may have no free slot, a PSN writer while the writer budget is one, or a free start of the enqueue's own flow.
The enqueue loses a cycle only to such a leader. Retransmit starts, and free
starts of other flows, always go beside it.

A free start never goes in one cycle with an enqueue of its flow, because
an item that waited for that enqueue could still join the walk. Such an
enqueue counts as the later one and links behind the walk's stop entry,
while ``rbm_ack`` releases an ACK that covers it from the next cycle on,
and a parking slot takes merges until its start answer, two cycles after
the start. The ACK's PSN would then be in the walk's limit but its entry
behind the stop, and once the walk ended the entry stayed listed until a
further ACK. With the rule, an enqueue of the flow is taken either before
the start, so the walk sees it, or after it, so an item that waited for it
arrives in the answer cycle at the earliest and opens a new slot.
Whichever of the two the order reaches first is taken, and the other waits
a cycle. For example, in the one-lane phase of
the rate run, where every enqueue and every acknowledged flow is even,
``enq_ready`` stays high throughout while the free starts and ends of lane 0
go in its walk slot.

The table also keeps, in flip-flops, three bits a flow: ``walk_busy`` (a
free or retransmit walk runs), ``merge_busy`` (a relink merge runs) and
``merge_wait`` (a merge waits for a walk to end). They are read and set in
stage 2 of the walk slot of the flow's lane.

Walk holds keep a flow's walks from starving one another. Without them a
request waits for as long as ACKs of its flow keep a free walk running,
because a new parked item starts the next free walk as soon as the last one
ends, and the ACKs wait the same way behind back-to-back replays. A refused
free or retransmit start holds its flow for its kind until a start of that
kind is taken. While only one kind holds the flow, a start of the other kind
is refused. While both hold it, a turn bit picks the next one. A new hold
gives the turn to the retransmit, because a free start is mostly refused by
the previous free walk of its own flow, and a taken start passes the turn to
the other kind. A merge keeps its own guarantee: ``TOP_RL_START`` looks only
at ``walk_busy``, and the starts of both kinds still wait while
``merge_wait`` or ``merge_busy`` is set.

The holds sit in 24 entries shared by the two lanes, each with a flow, a free
wait bit, a retransmit wait bit and the turn. An entry is in use while either
wait bit is set. Stage 2 compares its flow with every entry and takes the
bits of the one that matches. A lane writes the entry of its flow, or else
takes an idle one (lane 0 the lowest, lane 1 the highest), and every entry
has its own clock gate. Only a requester that was refused and has not
started yet holds a flow. There are at most 16 such free parking slots, one a
flow, and 8 retransmit slots, so at most 24 flows are held and a new hold
always finds an idle entry.

Free items of one flow share one parking slot, so the free hold needs no
owner. The retransmit hold belongs to the oldest waiting request of the flow,
because ``rbm_retx`` sends a queued start (``queued`` set) only for the oldest
request of each flow. A start sent straight from the request port has
``queued`` clear. It is sent only while no other request of its flow is in
a slot, so it is the oldest, and it is refused while either kind holds the
flow. Its refusal sets the retransmit hold, which its queued retry then
uses.

Both requesters try again at the earliest 12 cycles after a refused start
reaches stage 2 (the answer, the backoff of 7 and the trip through the start
register). Once the walk that refused a start has ended, the start is taken
on its next try, unless the other kind holds the flow and has the turn, in which case it
is taken on the first try after that kind's walk. A start waits for at most
two walks of its flow, a merge that was waiting, and a try of 12 cycles plus
the pick's wait after each. A retransmit request also waits for the requests
of its flow taken before it, at most seven, each of which adds its own replay
and at most one free walk. A walk lasts as long as its list, so the bound
grows with the entries a flow holds.

Walks never read the tail macro. A walk finds the end of each list from the
link words, whose bit 30 is clear on the newest entry of a list, and from
the append notes. The table sends the flow, plane and old tail of every
enqueue that linked onto a list out of stage 3 (``append_valid``,
``append_flow``, ``append_plane``, ``append_old_tail``), in the cycle of the
enqueue's answer, and the enqueue's link write to the old tail is granted in
the next cycle. A walk takes the notes of its flow from the cycle of its
start answer on. That cycle is included, because an enqueue taken in the
same cycle as a replay start counts as the later one. For each plane the walk
keeps the old tail of the first note, its stop entry, which is the tail that
the list had when the walk started. A walk never reads past its stop entry,
nor past an entry whose link word has bit 30 clear, so it sees exactly the
list that its start saw. For example, list (12, 0) holds entries A and B
when a replay starts, and an enqueue of the same cycle links C behind B. The
note names B, so the replay ends at B whether its read of B returns the link
word that names C or the old one with bit 30 clear.

``TOP_FREE_START`` and ``TOP_RETX_START`` answer the head row and, in the
tail row, only the valid bits (bit 12 of each field, with the pointer bits
zero). The relink operations and ``TOP_REG_READ`` answer the full tail row,
the pointers from the macro and the valid bits from the flip-flops.

A free walk ends with ``TOP_FREE_END``. Its ``last_mask`` gives the planes
that the walk freed up to the entry where it stopped, and ``appended`` the
planes of ``last_mask`` with a note since the start. ``rbm_free`` keeps
``appended`` up to date while the end waits for the table, so it holds every
note up to the cycle before the table takes the end. The enqueues that send
later notes were taken one and two cycles before the end, and stage 2 adds
the linked ones of the flow from stages 3 and 4. The answer gives
``moved_mask`` = ``last_mask`` & ``appended``, the valid bits of the other
planes of ``last_mask`` are cleared, and ``walk_busy`` clears when
``moved_mask`` is zero. A moved plane's head still names the freed stop
entry. A plane whose stop entry the walk read after the append's link
write is not moved: the walk gives its successor as the head. ``rbm_free`` reads the stop entry's link word at least 4 cycles after
the end answer and sends ``TOP_FREE_FIX`` with the successor as the head.

After a core reset the table writes zeros to all 128 rows of its five macros,
clears the valid bits and then raises ``table_ready``. No operation is taken
before that.

=====================  =============================================================
operation              what stage 2 does with the forwarded rows H, T, P and the
                       valid bits V of flow f
=====================  =============================================================
``TOP_ENQ``            plane q, entry n, PSN s. If V[q] is set, after the clears of
                       a walk operation of f taken in the same cycle, the answer
                       gives the old tail T[q] and ``linked``, the table sends an
                       append note, and enqueue writes the old tail's link word.
                       If not, H[q] := (n, s[3:0]). T[q] := n and V[q] is set. If
                       all four valid bits were clear and ``merge_busy`` is
                       clear, the recorded PSN := s - 1. Never refused.
``TOP_FREE_START``     Refused, with the free hold set, if any busy bit of f is
                       set or if the retransmit holds f and free does not have
                       the turn. Else sets ``walk_busy``, clears the free hold,
                       passes the turn to retransmit and answers H, V and the
                       recorded PSN.
``TOP_FREE_END``       For each plane in ``head_mask``, H[q] := the given field.
                       Each plane of ``last_mask`` that is in ``appended`` or
                       has a linked enqueue of f in stage 3 or 4 is set in
                       ``moved_mask``. V[q] is cleared for the other planes of
                       ``last_mask``. The recorded PSN := the given PSN when
                       ``psn_we``. ``walk_busy`` clears when ``moved_mask`` is
                       empty.
``TOP_FREE_FIX``       H[q] := the given field (the successor read from the
                       stop entry's link word). ``walk_busy`` clears when
                       ``done`` is set.
``TOP_RETX_START``     Refused, with the retransmit hold set, if any busy bit
                       of f is set, if free holds f and retransmit does not
                       have the turn, or if ``queued`` is clear and either kind
                       holds f. Else sets ``walk_busy``, clears the retransmit
                       hold, passes the turn to free and answers H and V.
``TOP_RL_PROBE``       Answers H, T, V and the busy bits. Writes nothing.
``TOP_RL_START``       Source plane p, target t. Refused, with ``merge_wait``
                       set, while ``walk_busy``. Else sets ``merge_busy``,
                       clears ``merge_wait``, answers H, T and V, and clears
                       T[p], T[t], V[p] and V[t]. New enqueues on t then build
                       the side chain.
``TOP_RL_END``         Merged head field h, tail entry m. If V[t] is clear,
                       H[t] := h, T[t] := m, V[t] is set and ``merge_busy``
                       clears. Otherwise the answer gives the side chain's head
                       H[t] and ``splice``, and nothing is written.
``TOP_RL_SPLICE``      H[t] := h. ``merge_busy`` clears. Relink has written the
                       merged tail's link word to the side chain's head first.
``TOP_REG_READ``       Answers H, T, V and P of f for a register read.
=====================  =============================================================

Fields of ``heads``, ``head_mask``, ``last_entries``, ``last_mask`` and
``appended`` are indexed by plane. ``TOP_FREE_FIX`` writes the heads under
``head_mask``. ``TOP_RL_END`` writes H[t] only under ``head_mask[t]`` and
T[t] only under ``last_mask[t]``, taking the entry from ``last_entries``, and
``TOP_RL_SPLICE`` writes H[t] only under ``head_mask[t]``, so a merge that
found both lists empty ends without a list write. No other operation uses
``last_entries``. ``TOP_RL_START`` sets failover bit 4 and the source plane's
bit, and the operation that clears ``merge_busy`` clears bit 4.

Each requester has a port ``<unit>_tbl_valid``, ``<unit>_tbl_ready`` and
``<unit>_tbl_req`` (``table_req_t``); ready in a cycle means the operation is
taken in that cycle. The answer comes back two cycles later on
``<unit>_tbl_rsp_valid`` and ``<unit>_tbl_rsp`` (``table_rsp_t``), from
whichever lane took the operation. Since a requester has at most one
operation taken a cycle, its operations are answered in order.

A retransmit walk's ``walk_busy`` is cleared by the top (``retx_done_valid``,
``retx_done_flow``) in the cycle after the pin takes the walk's ``retx_last``
beat (``retx_valid`` and ``retx_ready`` with ``retx_last``), with that beat's
flow. The last beat can wait in the top's port register or spare entry while
``retx_ready`` is low, so clearing it earlier would let a free release, and
the allocator reuse, entries whose beats have not left yet.

Top level (``rbm``)
-------------------

The ACK and retransmit request pins go into a boundary register and then a
queue, so that ``ack_ready`` and ``retx_req_ready`` come from flip-flops and
still allow one transfer a cycle. An ACK passes its queue while the queue is
empty. A retransmit request passes its queue while no queued request may go
and no enqueue of its flow accepted before it is still on its way to the
table (see ``rbm_ack`` below). The queue holds the requests that wait, and
the oldest whose wait has ended goes first. So without other traffic an ACK
or a request reaches ``rbm_ack`` or ``rbm_retx`` in the cycle after the pin
took it.

Every core flip-flop resets at the third rising edge after ``core_rst_n``
falls, and a ready flip-flop clears only there, so the ready seen at that
edge would still be high and a transfer taken there would be lost. Each of
``enq_ready``, ``ack_ready`` and ``retx_req_ready`` is therefore its
flip-flop ANDed with a synchronized reset, which goes high one cycle
earlier. Each ready has its own two-stage synchronizer of ``core_rst_n``,
whose last stage the floorplan puts beside the pin with the ready's
flip-flop, so the pin is one gate after two flip-flops by the pin and no
input reaches it. A first stage feeds only its second. The core's own reset
is the AND of its synchronizer and the three readies' ones, so when the
first stages resolve a marginal edge differently the core resets with the
last of them and no ready is masked later than the core resets.

The ACK queue has three entries, and ``ack_ready`` counts the ACK taken at
the pin as queued. The request queue has four entries, and
``retx_req_ready`` is high while at most two are held after this cycle,
whatever the request taken at the pin does next. The fourth entry takes that
request when it has to wait. Counting it as queued instead, as for the ACK,
dropped the ready in every other cycle while two requests waited (6 requests
of other flows took 11 cycles at the pin, design review of release 1.4's
change, finding E3), and telling at the pin whether it will wait would put
the flow compare of the pin's request into the ready's path (30 ps short in
synthesis at SS). Release 1.3's request queue has three entries and counts
the request at the pin as the ACK queue does. The free handle and retransmit
beat pins leave from a port register with one spare entry behind it, and the
units see a ready that comes from flip-flops. No path runs from a pin to a
pin.

Without other traffic, the first handle of an ACK shows at the free pin 8
cycles after the ACK was taken, plus 3 cycles for each list of the flow on
a lower-numbered plane whose head PSN has the same four low bits as the
first PSN to free. An enqueue of the ACK's flow accepted in the
cycle before adds up to 2 cycles, and one that waits for a free entry adds
its wait. Enqueues of other flows add nothing, since the start goes into the
walk slot of its lane beside any enqueue:

=====  =============================================================
cycle  step
=====  =============================================================
0      ``ack_valid`` and ``ack_ready`` at the pins
1      the boundary register holds the ACK, which passes both queues,
       and ``rbm_free`` parks it and loads its ``TOP_FREE_START``
2      the table takes the start
3      table stage 2
4      answer; ``rbm_free`` loads the first head read into its request
       register
5      the crossbar grants the read and the SRAM reads
6      the descriptor and link word come back and are registered
7      the PSN matches and the handle passes the empty handle buffer
       into the port register
8      ``free_valid`` at the pins
=====  =============================================================

Without other traffic, the first beat of a replay shows at the pins 7 cycles
after the request was taken (6 for an empty list). Enqueues of other flows
add nothing, for the same reason:

=====  =============================================================
cycle  step
=====  =============================================================
0      ``retx_req_valid`` and ``retx_req_ready`` at the pins
1      the boundary register holds the request, ``rbm_retx`` takes it
       and the table takes its ``TOP_RETX_START``
2      table stage 2
3      answer; ``rbm_retx`` loads the head read into its request register
4      the crossbar grants the read and the SRAM reads
5      the descriptor and link word come back, and the descriptor enters the
       completion queue with its last flag
6      the completion queue retires it and the unit offers it to the top
7      ``retx_valid`` at the pins
=====  =============================================================

Units
-----

``rbm_enqueue``
  Registers the port, takes an entry from the allocator, remaps a down plane
  to ``target_plane(flow, relink_down, plane)``, sends ``TOP_ENQ`` and posts
  the descriptor write and, if ``linked``, the old tail's link write with
  bit 30 set. Ready is
  low while the core is in reset or threading, while the allocator has no
  entry in the registered count (a free in the same cycle does not count),
  or while its own queue toward the table or crossbar is full.

``rbm_alloc``
  Keeps one free FIFO of eight entries for each bank and a threaded free list
  in that bank's link macro (head pointer and count in flip-flops). After
  reset it threads every row of every bank through the maintenance port (256
  cycles, all banks at once), then raises ``alloc_ready``. It takes back one
  freed entry a cycle from free and hands one entry a cycle to enqueue. The
  entry comes from the first bank after the last one used whose FIFO holds at
  least six entries, or else from the first bank after the last one used that
  has an entry. The bank used last is never among the nearly full ones, so
  two entries in a row come from one bank only when no other bank has one.
  FIFOs that run low are refilled through the maintenance port. A return that finds its FIFO full goes into a spill queue of eight
  entries shared by the banks, so free's returns are taken one a cycle while
  the queue has room. The queue's head goes back into its FIFO as soon as
  that FIFO has room, and is otherwise spilled onto its list through the
  maintenance port, with priority over refills. A refill answer and a return
  can enter the same FIFO in one cycle, since the pending refill holds a
  place. The free count that gates ``enq_ready`` is registered and counts the
  entries in the spill queue as free.

  The maintenance port serves one request at a time, and its spill writes go
  to link macros that free and retransmit read in most cycles, so a spill can
  wait many cycles for its grant. When a return had to wait for its spill,
  free's returns backed up and its reads stopped. In a run with eight
  flows freed at the enqueue rate (one ACK every 8 cycles) the spill queue
  brought the cycles in which free's backed-up returns stopped its reads
  from 564 to 16, and the 4,096th handle from cycle 4,784 to 4,194.

  Entries taken one after another thus sit in different banks. Handing out
  the bank of the last return instead (release 1.0) copies free's read order
  into the next generation of entries, and a workload whose ACKs free entries
  enqueued a fixed stride apart turns that copy into long runs of one bank.
  In the peak run the four entries that one ACK frees were enqueued 64 cycles
  apart, and from cycle 1,100 on free read runs of 12 or more entries of one
  bank while enqueue wrote the same descriptor macro. Rotation leaves runs of
  returns to one bank instead, which the eight-entry FIFOs absorb. With four
  entries they spilled, and the spill writes and refill reads held back
  free's returns.

  Plain rotation still spilled and refilled about 1,500 times in the rate
  run's 4,096 transfers, because there every free flow's list lies in one
  bank and a walk returns its entries to that bank at up to one every three
  cycles, while rotation takes one from it every eight cycles. A full bank
  took a spill write, which held back free and retransmit reads at that link
  macro whenever its write buffer was full, and the bank that had lost its
  entries took a refill read. In the balanced phase these two causes cost
  free 92 of its 122 lost cycles and retransmit 15 of its 40. Taking nearly
  full banks first drains such a run at up to one entry every other cycle,
  and the same phase now spills 3 times and refills 37 times, with the
  4,096th handle at cycle 4,118 instead of 4,222 and the 4,096th beat at
  4,106 instead of 4,140. The peak run went from 4,128 to 4,120 cycles.

``rbm_ack``
  Keeps a queue of (flow, PSN) items for free. An item whose wait has ended
  (below) leaves from any place in the queue, the oldest such first, and the
  items behind it move up. An ACK passes the queue in its own cycle when no
  queued item may leave and it waits for no enqueue.

  An enqueue can wait for an entry from the allocator for a long time (a
  refill read of a busy link macro has the lowest priority), and an ACK that
  starts its walk before that enqueue's ``TOP_ENQ`` reaches the table would
  miss the entry. So the enqueue unit shows the flows of the enqueues that
  were accepted but have not yet reached the table, in acceptance order
  (``flight_flow`` and ``flight_valid``, at most five: the table request,
  the four-entry input queue from its head, and the acceptance register;
  ready keeps the input queue and the acceptance register at four). The top
  compares the flow at the ACK and retransmit request pins with each of
  them, and keeps with each ACK and request a five-bit mask of the places
  that hold enqueues of its flow (``ack_port_mask``, ``ack_queue_mask``,
  ``queue_mask`` in ``rbm_ack``, ``retx_req_port_mask`` and
  ``retx_req_queue_mask``). Enqueues reach the table in acceptance order, so
  at every ``TOP_ENQ`` that the table takes each mask moves down a place
  and its lowest bit, the enqueue just taken, drops out
  (``rbm_pkg::flight_advance``). The pin's own compare takes the move of its
  cycle, and an enqueue accepted in the same cycle as the ACK is not yet
  among the places. ``rbm_ack`` hands an item to free only with an empty
  mask, and the top's request queue hands a request to ``rbm_retx`` only
  with an empty mask. A later ACK or request of a flow has every bit of an
  earlier one of that flow, so items of one flow keep their order, while an
  item of another flow passes one that waits. ACKs pass the top's queue in
  order, so an ACK waits behind others only while ``rbm_ack`` holds four
  items that wait. Behind an enqueue of another flow that waits 30 cycles
  for a refill, an ACK's first handle comes 8 cycles after it, as on a
  quiet block (47 with release 1.3's count of every flow's enqueues; review
  bench ``tests/review``).

  An ACK covers no enqueue of its flow accepted in its own cycle or later.
  Every place that holds an ACK (the top's port register and queue, the
  queue of ``rbm_ack`` and the parking slots of ``rbm_free``) watches the
  ``TOP_ENQ`` that the table takes in each cycle. One of the ACK's flow that
  its mask does not name lowers the ACK's PSN to that enqueue's PSN minus
  one, when that is earlier. For example, an ACK of PSN *x* taken in the
  same cycle as the enqueue of *x* frees up to *x* - 1, however late its
  walk starts.

  The compare adds to the pin paths: at the ACK pins (555 ps input delay)
  the flow passes an 8-bit compare with each of the five places and the
  move into the mask flops, where the port register took it directly
  before. On the synthesized netlist with ideal wires at SS it leaves
  262 ps from ``ack_flow`` (474 ps to ``ack_port_flow`` before) and 396 ps
  from ``retx_req_flow`` (638 ps). The places' flows come from flip-flops
  through a multiplexer by the queue head, ahead of the pin's arrival, and
  the masks' move takes the table's ``enq_tbl_ready`` through one
  multiplexer, as the count's decrement did.

``rbm_free``
  Runs up to six walks. A walk starts with ``TOP_FREE_START``; if refused,
  the item parks in one of 16 slots, held for that flow, where a later item
  for the same flow raises its PSN. With every slot taken, an item of a flow
  that already has a slot still merges into it. A flow holds at most one
  slot, which takes merges until its start is accepted, so the walks of a
  flow follow its ACKs in order. Pending slots start in turn, so a slot
  waits for every other slot at most once. The walk frees the head whose
  low PSN bits equal the recorded PSN plus one, reading the head's descriptor and link word in
  one request, and reads ahead on the other planes of its flow for the PSNs
  after it, so that several reads of one walk are in flight. A read ahead
  carries the low bits of its PSN and is dropped when an earlier read of the
  walk does not match. A descriptor whose full PSN differs is not freed, and
  the walk tries the next plane whose head bits match. A plane's walk stops
  at an entry whose link word has bit 30 clear or at the plane's stop entry
  (see the table section). A stop entry whose own read already shows bit
  30 has its successor in hand, the entry that the append linked behind it,
  so the plane ends inside its list with that successor as its new head.
  The walk ends when no head holds the next PSN or the next PSN is after
  the item's PSN, with ``TOP_FREE_END`` and, for each moved plane (one whose
  stop entry was read before the append's link write), a link read of its
  stop entry and ``TOP_FREE_FIX``. Each freed handle leaves on
  ``free_handle``.

  Freed entries wait in a return pool of 24 entries. An entry freed from
  inside a list needs a clear of its link word before it goes back to the
  allocator, and so does a stop entry whose plane was moved or had a note,
  once its fix read has taken the successor. A list's last entry that no
  enqueue linked behind goes back without one. An entry that ended its list
  enters the pool only after the walk's last table operation, since an
  enqueue may link behind it until the table has seen the end. Each bank is
  offered the clear of its lowest pool entry that needs one (``clear_valid``,
  ``clear_row``), so a busy link macro holds back only its own entries, and
  clean entries go to the allocator one a cycle in any order. A freed entry
  thus reaches the allocator, and ``FREE_ENTRIES``, only after its clear.
  The walker stops issuing reads while the pool could overflow with the
  reads in flight, and raises ``clear_press`` while the pool is within 4
  entries of full.

  The user may restart a flow at any PSN once its last handle is out, which
  can be before the walk's ``TOP_FREE_END`` reaches the table. The restart's
  ``TOP_ENQ`` then finds the old valid bits set and keeps the recorded PSN.
  So a walk notes the first ``TOP_ENQ`` of its flow that the table takes from
  its start on, one taken in the same cycle as the start included, and an
  end that empties every list the walk saw writes that enqueue's PSN minus
  one as the recorded PSN, also while it waits in the end register. With
  consecutive PSNs that is the PSN the walk freed last.

  Starts wait in one register and ends and fixes in another, and the port
  offers the end first. An item that arrives while no other item waits to
  start goes into the start register in its own cycle. The walk's first read
  issues with the start answer, and a handle passes the handle buffer while
  the buffer is empty.

  The bank hint for ``rbm_retx`` names the bank of the read that free will
  likely present next. For a start it takes the head whose tag matches in
  the table's answer, without the PSN compare of the item and without the
  hop evaluation, which would put the answer's 24-bit compare onto the
  path into the retransmit pick. A wrong hint costs a cycle at most.

  The walk whose read has just come back normally issues first. When its
  link word names another entry of the bank just read and that bank's link
  write buffer is full (``link_full`` from the crossbar), a waiting walk
  issues first instead, and the hint names that walk's read. Walks that
  drain lists lying in one bank each would otherwise take every free read
  between them, and those banks' link macros, which also take a clear for
  each freed entry and the link writes of the enqueues that reuse the
  entries, would stay full and hold reads back.

``rbm_retx``
  Queues up to eight requests, starts each with ``TOP_RETX_START`` (waiting
  while refused), and walks each list from the head to its stop entry or to
  an entry whose link word has bit 30 clear, one hop per three cycles,
  interleaving walks for one read a cycle.
  Each request keeps a mask of the requests of its flow taken before it and
  not yet ended, and its start is sent only when the mask is empty, so the
  requests of one flow start in the order taken and never refuse one another.
  Pending starts of different flows are sent in round-robin order. A new
  request goes straight to the table only while no start is pending and no
  slot holds a request of its flow, also one whose last beat leaves in that
  cycle.
  Every read takes the descriptor and the link word, the last one's too. The
  stop entry is compared with the read's pointer in its grant cycle, and the
  last flag of a beat comes with its entry's read and is kept in the
  completion queue beside the descriptor.
  When no walk waits for its turn, the walk whose link word is back issues
  its next read in the same cycle, whatever the link word's list bit, so the
  last walks of a burst hop in two cycles and the SRAM output reaches no
  enable. With bit 30 set the read takes the successor. With it clear the
  read is void: it reads the row that the link word names, in bank 0 where
  the word's bank does not exist, since a list end's pointer need not name
  a bank, takes its place in the completion queue, gives no beat and
  changes no walk.
  The read pick of the waiting walks avoids the bank of free's hint. When
  free's request and retransmit's wait for the same bank, or a full link
  write buffer holds free's read back (``read_held`` of the crossbar), it
  avoids the bank of free's request register instead (``free_req_bank``),
  since free's request then stays in its register and reads that bank
  again in the next cycle, whatever the hint names. Both come from
  registers, so they reach the pick early, and the late hint still only
  selects among picks made ahead for each bank.
  The first read of a start answer issues in the answer's cycle unless its
  head lies in the bank that free uses and a waiting walk can read in
  another bank. That walk then reads, and the new walk waits for its turn
  like the others. Replay lists filled one flow after another often start
  in one bank, for example lists of 96 entries at 6 or 8 banks, and their
  first reads would otherwise meet free there.
  While free names a bank and retransmit's own read is in its request
  register, the pick also passes over a walk in that read's bank when a
  waiting walk clear of free's bank lies elsewhere, and the turn stays with the walk passed over,
  which normally reads in the next cycle. Walks of such lists that read in
  turn keep step from bank to bank, so that every waiting walk sits in the
  bank that free reads next and the pick has no other choice. Reading the
  walks in two banks at least breaks that step, and keeping the turn
  delays the walk passed over by about one read. When every waiting walk
  still sits in free's bank, the walk whose link word is back reads on
  instead, as in the bypass, since its next entry usually lies in another
  bank, and the turn again stays where it is.
  A full link write buffer holds the reads of its macro back in every
  cycle with a write for it, and the enqueue writes a link word in most
  cycles. So the pick also passes over walks in banks whose link buffer is
  full (``link_full``) when a waiting walk clear of free's bank lies in a
  bank with room, and the turn stays with the walk passed over.
  Descriptors return through an in-order completion queue of ``NUM_BANKS``
  slots whose pointers carry a wrap bit, and leave through an elastic buffer.
  An empty list, whose valid bit is clear in the start answer, gives one
  beat with ``retx_empty`` and ``retx_last``.

``rbm_relink``
  On a synchronized plane going down while idle, latches ``relink_down``,
  probes every flow, and merges each flow's list on the down plane into the
  target list in PSN order by rewriting link words, keeping at least two
  merges in flight. Before the first comparison it reads both head
  descriptors for their full PSNs; after that the link words' 16 PSN bits
  order the entries. It counts ``RELINK_CYCLES`` from the synchronized
  plane-down to the last list written. A plane that returns is taken back out
  of ``relink_down`` when the engine is idle.

``rbm_regs``
  AHB-Lite slave on ``fabric_clk`` and the request and acknowledge crossing
  to the core. The register map is in the interface specification.
