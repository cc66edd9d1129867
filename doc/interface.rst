Kurume-RBM interface specification
==================================

``rbm`` keeps a copy of every descriptor that the transmit path has sent and
that the far end has not yet acknowledged. Each descriptor is linked onto one
list for its flow and network plane, in PSN order. There are 256 flows and four
planes, so 1,024 lists share one buffer of ``NUM_BANKS`` x 256 entries (2,048
at the planned eight banks). An enqueue appends to a list, a cumulative ACK
frees from the heads of a flow's four lists and sends the payload handles back
to the payload buffer, and a retransmit request replays one list from its head.
When a plane goes down, its lists are merged into the surviving lists of each
flow.

This page gives everything that can be seen at the ports and registers. A
testbench written from it should need nothing else. Timing is in cycles of the
port's own clock, and a cycle is counted at the rising edge that samples it.
It describes releases 3.7 and 3.8, which share their RTL, and says where
release 1.3 behaves otherwise.

Ports
-----

Every synchronous port is registered inside the block, so no output depends
combinationally on an input, with one exception on the AHB side (see the
register section).

=======================  =====  ===  ==========  ==================================================
port                     width  dir  clock       meaning
=======================  =====  ===  ==========  ==================================================
``core_clk``             1      in               core clock, 1,111 ps
``core_rst_n``           1      in   async       core reset, active low
``fabric_clk``           1      in               register clock, 2,222 ps, asynchronous to core
``fabric_rst_n``         1      in   async       register reset, active low
``enq_valid``            1      in   core        an enqueue is offered
``enq_ready``            1      out  core        the enqueue is taken
``enq_desc``             64     in   core        descriptor
``enq_flow``             8      in   core        flow
``enq_plane``            2      in   core        plane the packet was sent on
``retx_req_valid``       1      in   core        a retransmit request is offered
``retx_req_ready``       1      out  core        the request is taken
``retx_req_flow``        8      in   core        flow to replay
``retx_req_plane``       2      in   core        plane to replay
``retx_valid``           1      out  core        a replayed beat is offered
``retx_ready``           1      in   core        the beat is taken
``retx_desc``            64     out  core        replayed descriptor
``retx_flow``            8      out  core        flow of the replay
``retx_plane``           2      out  core        plane of the replay
``retx_last``            1      out  core        last beat of the replay
``retx_empty``           1      out  core        the list was empty, no descriptor
``ack_valid``            1      in   core        an ACK is offered
``ack_ready``            1      out  core        the ACK is taken
``ack_flow``             8      in   core        flow
``ack_psn``              24     in   core        cumulative PSN
``free_valid``           1      out  core        a freed handle is offered
``free_ready``           1      in   core        the handle is taken
``free_handle``          16     out  core        payload handle of a freed entry
``ahb_hsel``             1      in   fabric      AHB-Lite slave select
``ahb_haddr``            12     in   fabric      byte address
``ahb_htrans``           2      in   fabric      transfer type
``ahb_hwrite``           1      in   fabric      write
``ahb_hsize``            3      in   fabric      transfer size
``ahb_hwdata``           32     in   fabric      write data, in the data phase
``ahb_hready``           1      in   fabric      previous transfer on the bus is done
``ahb_hrdata``           32     out  fabric      read data
``ahb_hreadyout``        1      out  fabric      this slave's data phase ends
``ahb_hresp``            1      out  fabric      ERROR response
``plane_down``           4      in   async       bit *p* set while plane *p* is down
``test_mode``            1      in               held at 0 in functional use
``scan_en``              1      in               held at 0 in functional use
``scan_in``              8      in               scan chain inputs
``scan_out``             8      out              scan chain outputs
=======================  =====  ===  ==========  ==================================================

The enqueue and retransmit ports face the transmit scheduler on the west edge,
the ACK and free ports face the receive path on the east edge, and the AHB and
plane-down inputs come in on the north edge.

Descriptor
----------

=========  ===============================================================
bits       field
=========  ===============================================================
23:0       PSN
39:24      payload handle, sent back on ``free_handle``
63:40      carried unchanged, never read by the block
=========  ===============================================================

A replayed descriptor is the exact 64-bit word that was enqueued.

Handshakes
----------

Every core port is a valid/ready pair. A transfer happens at a rising edge of
``core_clk`` at which both are high. Once valid is raised it stays high, with
the data unchanged, until the transfer. Ready may be high or low without
valid. The block keeps these rules on its outputs (``retx_valid``,
``free_valid``) and expects them on its inputs. Each port moves at most one
transfer a cycle.

While the core is in reset, and while it threads its free lists after reset,
``enq_ready``, ``ack_ready`` and ``retx_req_ready`` are low and ``retx_valid``
and ``free_valid`` are low.

Normal operation
----------------

Enqueue
~~~~~~~

An accepted enqueue appends the descriptor to the list of its flow and plane.
The user must give each flow consecutive PSNs (modulo 2\ :sup:`24`) across all
four planes. A flow may start at any PSN after a core reset, and again once
every entry of it has been freed (its last handle taken). Payload handles of
live entries should be distinct, because the free port returns only the
handle.

The recorded PSN of a flow is the PSN up to which its entries are freed. When
an enqueue finds all four lists of its flow empty, the recorded PSN becomes the
new PSN minus one.

An enqueue is refused (``enq_ready`` low) while the buffer has no free entry.
The count that decides this is registered, so an entry freed in the same cycle
does not make room for an enqueue in that cycle.

ACK and free
~~~~~~~~~~~~

An accepted ACK (flow *f*, PSN *a*) frees every entry of *f* whose PSN is
after the recorded PSN and not after *a*, and then sets the recorded PSN to the
last PSN freed. PSNs are compared modulo 2\ :sup:`24` within half the space:
*x* is after *y* when ``(x - y) mod 2^24`` is between 1 and 2\ :sup:`23` - 1.
An ACK that covers nothing new does nothing. For example, with the recorded
PSN at 0xFFFFFD and entries 0xFFFFFE, 0xFFFFFF and 0x000000 on the lists, an
ACK for 0xFFFFFF frees two entries and an ACK for 0x000000 then frees the
third.

An ACK covers only the entries of enqueues of its flow accepted in earlier
cycles, however long such an enqueue waits for a free entry: the ACK's walk
starts only once those enqueues are in their lists. An ACK accepted in the
same cycle as an enqueue does not cover it, and neither does it cover an
enqueue accepted after it, whatever the PSN. Enqueues of
other flows do not hold an ACK back, and an ACK that waits for enqueues of
its flow does not hold back ACKs of other flows while fewer than four ACKs
wait. Release 1.3 holds an ACK back until every enqueue accepted before it,
of any flow, is in its list, and its ACKs leave in the order accepted.

With no other traffic, the first handle of an ACK that covers an entry is
offered at most 8 cycles after the ACK is accepted, counting the accepting
edge as 0 and the edge that takes the handle as the last. Enqueues of other
flows in flight, however long they wait for a free entry, leave this
unchanged, except that enqueues of flows with the same flow bit 0 may add
up to 6 cycles. An enqueue of the ACK's own flow accepted in the two cycles
before the ACK adds up to 2 cycles, and one that waits for a free entry adds
its wait. Each list of the flow on a lower-numbered plane whose head PSN has
the same four low bits as the first PSN to free adds 3 cycles. In release
1.3 an enqueue of any flow adds to it in the same way.

Each freed entry sends its payload handle once on the free port. The handles
of one flow leave in PSN order. Handles of different flows interleave in any
order. A handle never leaves before the ACK that covers it is accepted, and
every covered entry is freed without a further ACK, also while
``free_ready`` is held low for a while.

Retransmit
~~~~~~~~~~

An accepted request (flow *f*, plane *q*) replays the list of *f* and *q* as it
stands when its walk starts, from the head to the tail. The walk starts only
once every enqueue of *f* accepted in an earlier cycle is in its list. Every beat carries
``retx_flow`` = *f* and ``retx_plane`` = *q*, and the beats of one replay come
in list order, which is PSN order. ``retx_last`` marks the last beat. A request
for an empty list gives one beat with ``retx_empty`` and ``retx_last`` set,
whose ``retx_desc`` is of no meaning.

The walk starts after the request is accepted and before its first beat. A
request waits, without blocking requests of other flows, while a free walk
or a merge of its flow runs, for the replays of the requests of its flow
accepted before it, and likewise for the enqueues of its flow accepted
before it, as said below. Up to eight requests are replayed
interleaved, and up to four more wait, so with the beat output stalled the
port takes twelve. Beats of different flows mix at the port. Beats of one flow
never mix: the free and retransmit walks of one flow never overlap, and the
walk ends when its ``retx_last`` beat is taken. As a result a replayed entry
is never freed before the replay's last beat has been taken, and no beat
carries a handle that has already left on the free port.

With no other traffic, the first beat of a replay is offered at most 7
cycles after the request is accepted, counting the accepting edge as 0 and
the edge that takes the beat as the last. Enqueues of other flows in flight,
however long they wait for a free entry, leave this unchanged, except that
enqueues of flows with the same flow bit 0 may add up to 6 cycles. An
enqueue of *f* accepted in the two cycles before the request adds up to 2
cycles, and one that waits for a free entry adds its wait, because the walk
starts only once such enqueues are in their lists. A request that waits
for enqueues of its flow does not hold back requests of other flows. While three or four
requests wait, ``retx_req_ready`` is low. While one or two wait, the port
takes requests of other flows at one a cycle, as long as fewer than eight
replays are under way. In release 1.3 a request waits for the enqueues of
every flow accepted before it, and an enqueue of any flow adds to its first
beat as one of *f* does here.

Throughput
~~~~~~~~~~

The block sustains one enqueue, one freed handle and one retransmit beat a
cycle at the same time, with the retransmit beats coming from several queued
requests (one list on its own replays at about one beat every two cycles).
The performance run moves 4,096 transfers on each of the three ports from a
standing start in at most 4,128 cycles. This holds for any flows, also when
every enqueue and every acknowledged flow have the same flow bit 0.

Two limits of the flow tables remain, each within one value of flow bit 0.
The flows of one value take one walk operation a cycle between them: a free
walk's start and its end, and a replay's start, so their handles and beats
keep to one a cycle each only while a free walk frees *k* entries and a
replay gives *L* beats with 2/*k* + 1/*L* at most 1 on average (one-entry
replays alone take every such cycle). And they write one head row a cycle:
an enqueue that starts a list writes a head, and so does a free walk that
ends inside its list. A list start may wait up to 120 cycles for the next
start of its flow, which then shares its row write, in a hold of eight
starts that the two values of flow bit 0 share. Starts of a flow that come
further apart take a row write each. While every enqueue of one value
starts a list and free walks of other flows of that value end inside
their lists, an end for which no paired start has left a cycle (a flow's
next start comes more than 120 enqueues later, or the eight held starts
are taken) waits up to 6 cycles and then takes a cycle from the enqueue,
so the enqueue port then keeps to six transfers in seven.

Free and retransmit read the same bank memories, and when both read one bank
they take turns. Either waits at most 1 cycle for the other's read, so each
gets half of the reads that the bank gives. Relink and maintenance requests
come first once they have waited 8 cycles, and each adds at most one cycle,
so the worst wait of free or retransmit at a bank is 3 cycles (a wait counts
the cycles from the request to its grant, not the grant's own), not counting
cycles in which a full write buffer or a clear holds its reads back. A bank's
descriptor or link memory posts writes into a buffer of four words, which
when full takes no read in a cycle in which a write for that memory is
presented. A free or retransmit request that such a buffer holds back at
one memory takes no part in the reads of the other memories in that cycle,
so it never keeps the other one out of a memory that it cannot use.

The link word of an entry freed from inside a list is cleared before the
entry goes back to the allocator, and a link memory writes such a clear in a
cycle without a read. While freed entries wait for their clears, a clear
that has waited 3 cycles can hold back the reads of its link memory for a
cycle, so that a memory that is read in every cycle still takes its clears.
When a write of an entry's link word drops the entry's waiting clear, the
next clear of that memory keeps the dropped clear's wait and can hold the
reads back in the cycle that it is taken.

Precisely, a cycle counts against a free or retransmit request unless a full
buffer or a clear so holds back one of its own reads, or a read of a relink
or maintenance request that has waited 8 cycles, or an enqueue write takes
the memory that such a waiting request writes. A read of the other one of free and
retransmit held back elsewhere does not excuse the cycle. With enqueue
writing one bank's link memory every other cycle while free and retransmit
read that bank in every cycle, each gets a read every fourth cycle and waits
3 cycles, 2 of them held back by the full buffer. With enqueue writing the
link memory that only retransmit reads in every cycle, retransmit waits for
as long as the writes go on, and free, which shares the descriptor memory
with it, still reads in every cycle. How long writes keep a buffer full is
set by the traffic, not by the bank memories: the block hands out new
entries from the banks in turn, a bank with many freed entries waiting
first, never the same bank twice in a row. In release 1.3 the turn also passes in a
cycle in which a full link buffer holds both reads back, so in that case
free can get as few as 20 of 100 reads and wait 9 cycles (the review
benches' turn case).

Plane down and relink
---------------------

``plane_down`` passes a two-stage synchronizer into the core. When the
relink engine is idle and sees a plane *p* newly down, it adds *p* to
``relink_down`` and starts a relink. From then on an enqueue for plane *p* of
flow *f* goes to the list of ``target_plane(f, relink_down, p)``: the
surviving planes are counted upward from *p* (modulo 4), and the flow picks
one of them (flow modulo the number of survivors, where two survivors use
flow bit 0). With one plane down, flows spread evenly over the three others.
An enqueue for *p* accepted around the change of ``relink_down`` may still
land on the list of *p*, and the merge moves it with the rest.

The engine then merges, for every flow with entries on *p*, that list into
the target list in PSN order. The merged list holds the entries of both,
sorted by PSN, and the list on *p* is empty afterwards. Entries are not copied,
so handles and descriptors are unchanged. Enqueues that reach either list
during the merge are kept on a side chain and appended when the merge ends.
Because PSNs are consecutive per flow, they always sort after the merged
entries. Other flows run as normal.

While a flow waits for its merge or merges, its retransmit requests wait and
its ACKs park. A merge does not start while a walk of the flow runs, and once
a merge waits, no new walk of the flow starts. A request for the down plane's
list is answered from the list as it stands: before the merge with its
entries, after it with one empty beat. No entry is lost, duplicated or freed
early by a relink.

The relink counter (``RELINK_CYCLES``) counts core cycles from the cycle in
which the synchronized ``plane_down`` first shows the plane down to the last
list written. The synchronizer adds at most three core cycles, so the time
from the pin is at most ``RELINK_CYCLES`` + 3. A relink of a plane holding
1,024 entries over 64 flows (16 each, with 4 on each surviving plane) takes
at most 8,192 cycles while enqueue and ACK each run at 0.35 a cycle.

A second plane that goes down during a relink waits until the relink ends,
and is then relinked with ``relink_down`` holding both planes. Planes that go
down in the same cycle are relinked one at a time, the lowest-numbered first.
With all four planes down nothing is relinked until one returns. That plane
leaves ``relink_down`` first, and the fourth is then relinked. A plane whose
bit falls is
taken out of ``relink_down`` when the engine is idle, and its enqueues go to
its own list again. Entries already merged stay on the target list.

Capacity. With even spraying a plane holds a quarter of a flow's entries, so
1,024 entries on one plane mean about 4,096 in the buffer, more than the 2,560
entries that the largest allowed bank count (10) gives. The relink figure is
therefore stated for the skewed state above, 1,792 entries for the 64 flows
plus about 90 entries of line-rate traffic, which fits the 2,048 entries of
eight banks.

Registers
---------

The registers are an AHB-Lite slave on ``fabric_clk`` with 32-bit word access.
The decode of the address phase drives the registered ``ahb_hreadyout`` and
``ahb_hresp`` directly. IDLE and BUSY transfers, and cycles with
``ahb_hsel`` or ``ahb_hready`` low, get a zero-wait OKAY. An error is the usual
two-cycle response: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both
high. Read data is valid in the last cycle of an OKAY read. A transfer gets
ERROR when its address is not in the table, when ``ahb_haddr[1:0]`` is not
zero, or when ``ahb_hsize`` is not 2.

=======  ================  ======  ===============================================================
addr     name              access  content
=======  ================  ======  ===============================================================
0x000    ID                RO      0x5242_4D09, answered in the fabric domain, also during core reset
0x004    STATUS            RO      bit 0 core ready (out of reset, threading done), bit 1 relink
                                   active, until every flow has been probed and merged, which can
                                   be after the last list written, bits 7:4 ``plane_down`` as
                                   synchronized in the core, bits 11:8 ``relink_down``
0x008    RELINK_CYCLES     RO      core cycles of the last relink (see above), saturates at
                                   0xFFFF_FFFF
0x00C    FREE_ENTRIES      RO      free entries in the allocator (the registered count)
0x010    ENQ_TOTAL         RO      enqueues accepted, wraps
0x014    FREE_TOTAL        RO      handles taken on the free port, wraps
0x018    RETX_TOTAL        RO      retransmit beats taken on the port, empty beats included, wraps
0x020    MEM_ADDR          RW      bits 11:0 entry pointer (bank 11:8, row 7:0), bit 16 selects
                                   the link word (0: descriptor word)
0x024    MEM_WDATA_LO      RW      write data 31:0
0x028    MEM_WDATA_HI      RW      write data 63:32, not used for a link word
0x02C    MEM_CTRL          W, R    write: bit 0 starts a read, bit 1 starts a write of the word at
                                   MEM_ADDR; read: bit 31 busy
0x030    MEM_RDATA_LO      RO      bits 31:0 of the word of the last read (link word below)
0x034    MEM_RDATA_HI      RO      bits 63:32 of that word (0 for a link word)
=======  ================  ======  ===============================================================

A link word of an entry on a list names its successor: bits 11:0 the
successor's entry pointer, bits 27:12 the successor's PSN bits 15:0, and
bit 30 set. The link word of the last entry of a list has bit 30 clear, and
so has the link word of a free entry.

The low byte of ID is the revision, which changes whenever what the ports
or registers do changes. A driver reads it to tell the releases apart.

========  ==========  =============================================================
revision  releases    what the ports and registers do
========  ==========  =============================================================
0x01      1.0 to 2.0  1.0 to 1.3 without the crossbar turn and the per-flow wait;
                      1.4 and 2.0 already have both, under the same revision
0x02      2.1, 3.0    the crossbar turn and the per-flow wait; an ACK can free an
                      enqueue of its flow accepted in its own cycle or later, a flow
                      restarted just after its last handle can keep its old recorded
                      PSN, the readies are still high at the edge at which the
                      core resets, and ACKs and requests can wait without bound
                      under sustained load
0x03      3.1         as described here, except that a retransmit request of a flow
                      can start before an older request of the flow that waits
                      after a refusal
0x04      3.2         as described here, except that the enqueue port falls short of
                      one transfer a cycle when every enqueue and every acknowledged
                      flow have the same flow bit 0, no link word read through
                      ``MEM_RDATA_LO`` has bit 30 set, and ``FREE_ENTRIES`` counts a
                      freed entry again without waiting for a clear of its link word
0x05      3.3         as described here, except that an ACK that covers an entry
                      enqueued one or two cycles before it can leave that entry on
                      its list, so its handle leaves only after a further ACK of
                      the flow and replays still show it
0x06      3.4, 3.5    as described here, except that each list start writes a head
                      row of its own, and free and retransmit can fall short of one
                      transfer a cycle with replay lists filled one flow at a time
                      or free-side flows spread over the planes
0x07      3.6         as described here, except that list starts of one flow
                      share a row write only within four enqueues of each other,
                      and free and retransmit can fall short of one transfer a
                      cycle in the peak workloads at 6 and 9 banks
0x08      3.7 on      as described here
========  ==========  =============================================================

Unused bits read 0. All registers from 0x004 up live in, or are fetched from,
the core. An access to them crosses to the core by a request and acknowledge
handshake with the data held stable, and its data phase is stretched with
``ahb_hreadyout`` low until the answer is back, within 16 fabric cycles at
the rated clocks. A read returns the value of one core cycle during the
access. ``FREE_ENTRIES`` counts an entry again only once it is back in the
allocator, which can be some cycles after its handle has been taken, since
an entry freed from inside a list first waits for the clear of its link
word. While the core is in reset or threading its free lists, such an
access ends with ERROR. The fabric side learns that the core is ready through
a two-stage synchronizer, so an access that starts within 4 fabric cycles
after the core ports become ready can still end with ERROR. A write to a
read-only register is ignored with OKAY.

MEM_CTRL reaches the banks through the maintenance port, which has the lowest
priority at the banks, so busy stays set for a few tens of core cycles under
load. A MEM_CTRL write while busy is ignored. Writing both start bits at once
is not allowed. The pointer must name an existing bank. Writing the word of
an entry that is on a list or on a free list changes what that list holds, so
maintenance writes are meant for a quiet buffer. A core reset clears the
counters, ``RELINK_CYCLES`` and the MEM registers.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and pass a
two-stage synchronizer into their own domain, where they act as synchronous
resets. Each must stay low for at least 8 cycles of its own clock (8,888 ps
for the core, 17,776 ps for the fabric domain), which clears every pipeline
and both sides of the crossing handshake. A domain still runs for two rising
edges of its clock after its pin falls, and transfers on those edges count.
``enq_ready``, ``ack_ready`` and ``retx_req_ready`` are low at the third
rising edge, at which the core resets. A domain leaves reset at the third
rising edge after its pin rises.

Core reset. Every list, table row, counter and queued request is cleared.
Pending retransmits and frees are dropped, and descriptors still held are
lost without a handle on the free port. After the reset the core threads its
free lists and clears its tables, which takes about 260 cycles, at most 300
after the pin rises. Core ready (STATUS bit 0) then rises and the ports
accept transfers. A reset of the core alone leaves the fabric domain running:
ID still reads normally, and a core register access that is pending when the
core reset takes effect, or that starts during the reset or the threading,
ends with ERROR. An access whose answer came back before the reset took
effect ends with OKAY.

Fabric reset. While the fabric domain is in reset ``ahb_hreadyout`` is high
and ``ahb_hresp`` low. A reset of the fabric domain alone leaves the core
running with all its traffic. A pending core register access is abandoned. It
has no effect in the core beyond that of a completed access: a bank write
through MEM_CTRL happens exactly as requested or not at all, and the next
access after the reset gets its own answer, never that of the abandoned one.

Both resets together act as each one alone. The first access after a reset
may start at the edge at which its domain leaves reset. An access to ID in the
first fabric cycle after a fabric reset returns the ID value. A core register
access in the first fabric cycle after a core reset gets ERROR, since
threading has only begun.

Boundary rules
--------------

* A full buffer refuses an enqueue, also in a cycle in which an entry is
  freed. FREE_ENTRIES then reads 0.
* A recycled entry never shows stale data. Its replay gives the new
  descriptor in all 64 bits, also when each bit differs from the old one.
* Queue pointers carry a wrap bit, so they tell full from empty at any depth,
  including the non-power-of-two bank counts 6 and 10. Long interleaved
  replays at the planned count go through every wrap.
* A read and a write of the same row of any memory in the same cycle return
  the old word. The forwarding inside the block hides this from the ports.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one flow, list,
entry, bank or table row. "Order is free" means that either order can be
seen and both are correct.

=====================================  =========================================================
requests                               outcome
=====================================  =========================================================
enqueue and ACK of one flow            The ACK frees only PSNs it covers, so the new entry
                                       stays, whichever comes first. A one-entry list that the
                                       ACK empties while the enqueue lands keeps the new entry.
two enqueues of one list               Appended in acceptance order, at any distance.
enqueues of one flow on two lists      Each list keeps its order, with a full table update
                                       between them at any distance.
ACK and ACK of one flow                The second waits for the first walk and frees only what
                                       the first left. The walks follow the ACKs in acceptance
                                       order. Every entry is freed exactly once, in PSN order.
ACKs of two flows sharing a table row  Independent. Flows 2k and 2k+1 share a PSN table row
                                       and neither update is lost.
enqueue and retransmit of one list     An entry whose enqueue was accepted in a cycle before
                                       the request is replayed. One accepted in the request's
                                       cycle or later is the last beat or absent.
ACK and retransmit of one flow         The walks do not overlap, so order is free: the replay
                                       shows the list before or after the free. No beat carries
                                       a freed handle, and no replayed entry is freed before
                                       the last beat is taken, however long ``retx_ready``
                                       stays low. While an ACK and a request of the flow both
                                       wait, free walks and replays take turns, so neither
                                       waits for more than one walk of the other kind.
two retransmits of one flow            The replays follow each other, each whole, in the order
                                       the requests were accepted.
retransmits of different flows         Replayed interleaved, each beat tagged.
merge and enqueue of the flow          The entry lands on the side chain and is appended to the
                                       target list in PSN order.
merge and ACK or retransmit            The ACK parks, the request waits. A walk already running
of the flow                            finishes first, then the merge runs, then the waiting
                                       walks. The replay shows the list before or after the
                                       merge.
free and enqueue at a full buffer      The enqueue waits a cycle longer than the free.
freed entry and its next use           The new descriptor replaces the old word. The entry
                                       never shows the old descriptor or the old link.
read and write of one row, any         The read returns the old word. The block's own
memory                                 pipelines forward the new one, so this is never seen.
requesters on one bank                 Only timing changes. Free and retransmit reading one
                                       bank take turns: either waits at most 1 cycle for the
                                       other and 3 cycles in all, plus the cycles in which a
                                       full write buffer holds reads back (see Throughput).
                                       Release 1.3 gives no such bound.
MEM_CTRL and traffic on one entry      Order is free. Maintenance accesses belong to a quiet
                                       buffer.
plane down during a relink             Waits for the running relink to end.
core reset and a register access       ERROR, or OKAY if the answer came back first.
fabric reset and a register access     Abandoned, with no effect beyond a completed access.
=====================================  =========================================================

Scan test
---------

In test the tester holds ``test_mode``, ``core_rst_n`` and ``fabric_rst_n``
at 1 and ``plane_down`` at 0, and runs both clocks at 100 MHz (10,000 ps) with
their rising edges together. While ``scan_en`` is high, every flop loads from
its scan input and every clock gate is open, so each rising edge shifts the
eight chains by one bit, chains 0 to 6 on ``core_clk`` and chain 7 on
``fabric_clk``. A rising edge with ``scan_en`` low is a capture, at which
every flop loads its functional input and no flop reads ``scan_in``. The
chain lengths and the inversion on each ``scan_out`` are given in the
Kurume-RBM integration notes, section Test.

The tester changes each input and strobes each output only inside a window
of the cycle. The distances are counted at the pins from the rising edge of
the clock that the signal belongs to:

======  ================================================  ==============  ==========  ===========
action  signals                                           clock           after the   before the
                                                                          edge        next edge
======  ================================================  ==============  ==========  ===========
change  ``scan_en``                                       both            1,000 ps    7,000 ps
change  ``enq_*``, ``retx_req_*``, ``retx_ready``,        ``core_clk``    1,000 ps    7,000 ps
        ``ack_*`` and ``free_ready``
change  the AHB inputs (``ahb_hsel`` to ``ahb_hready``)   ``fabric_clk``  1,000 ps    7,000 ps
change  ``scan_in[0]`` to ``scan_in[6]``, around an edge  ``core_clk``    1,000 ps    7,000 ps
        at which ``scan_en`` is high
change  ``scan_in[7]``, around an edge at which           ``fabric_clk``  1,000 ps    7,000 ps
        ``scan_en`` is high
strobe  every output                                      its own         7,500 ps    500 ps
======  ================================================  ==============  ==========  ===========

So with both clocks in phase, every input changes between 1,000 and 3,000 ps
after an edge, and every output is strobed between 7,500 and 9,500 ps. A scan
input may change at any time between two edges at which ``scan_en`` is low.
The functional outputs carry chain data while the chains shift, so a pattern
compares them in capture cycles only. Outside test nothing may read
``scan_out``, which follows the last flop of each chain.

Hold by construction
~~~~~~~~~~~~~~~~~~~~

An input that changes 1,000 ps after the edge at its pin reaches no register
earlier than that, whatever its path. It therefore keeps the old value at
every register for as long as hold needs, provided the latest clock arrival
plus the largest hold time and the hold uncertainty stay below 1,000 ps. With
the figures of run r13 they do, by 630 ps or more:

==============  ======  ==============  ============  ===========  ========  ========
clock           corner  latest arrival  largest hold  uncertainty  sum       margin
==============  ======  ==============  ============  ===========  ========  ========
``core_clk``    SS      298.2 ps        63.2 ps       8 ps         369.4 ps  630.6 ps
``core_clk``    TT      227.1 ps        46.1 ps       8 ps         281.2 ps  718.8 ps
``core_clk``    FF      188.2 ps        35.3 ps       8 ps         231.5 ps  768.5 ps
``fabric_clk``  SS      170.8 ps        63.2 ps       8 ps         242.0 ps  758.0 ps
``fabric_clk``  TT      128.4 ps        46.1 ps       8 ps         182.5 ps  817.5 ps
``fabric_clk``  FF      105.6 ps        35.3 ps       8 ps         148.9 ps  851.1 ps
==============  ======  ==============  ============  ===========  ========  ========

The arrivals are those that the clock tree check measures over every flop on
sign-off's parasitics and derates (``core_clk`` 260.7 to 298.2 ps at SS and
163.9 to 188.2 ps at FF, ``fabric_clk`` 151.8 to 170.8 ps at SS). The clock
gates sit ahead of their flops on the tree, so their clock arrives earlier
still. The hold times are the largest entries of the ASAP7 tables for any pin
of a scan flop or clock gate at any threshold voltage and slew (the scan
enable of ``SDFHx3_ASAP7_75t_R`` at SS, the enable of ``ICGx1_ASAP7_75t_SL``
at FF). The inputs in the table reach only scan flops and clock gates of
their own clock, and ``scan_en`` reaches the scan enable of all 14,603 flops
and the test enable of all 681 clock gates.

Setup asks nothing more of the tester. Sign-off bounds every path from
``scan_en`` and the functional inputs to a register to 1,111 ps with setup
included, so a change 7,000 ps ahead of an edge has settled 5,889 ps before
that edge even reaches the pin. The scan inputs have a shift budget of
3,000 ps after the clock at the reference register (Kurume-RBM integration
notes, section Timing), and a change at most 3,000 ps after the edge at the
pin lies inside it.

On the output side, ``scan_out`` is timed against 3,000 ps outside the block
and so is valid 7,000 ps after the clock reaches the reference register, at
most 7,298.2 ps after the edge at the pin. The functional outputs are bounded
in the shift mode to 1,111 ps after their register's clock, so they are valid
by 1,409.2 ps. Every output comes from a register, and no register sees the
clock earlier than 163.9 ps after the edge, so no output moves before the next
edge has passed the pin. A strobe from 7,500 ps after an edge to 500 ps before
the next sees settled outputs with at least 201.8 ps to spare, and no output
needs a hold check in the shift mode.

In functional use ``scan_en`` is held low, so a scan input reaches only the
deselected scan input of its chain's first flop and may change at any time.
The functional mode takes no hold check from the scan inputs, nor towards
``scan_out``, which nothing reads there.

The scan shift check (``make check-scan``) asserts every rule of the table on
its own tester's waveforms. It also runs 64 cycles with ``scan_en`` low in
which the scan inputs are driven unknown 1 ps before each edge, inverted at
the edge and random 1 ps after it, and shows that afterwards every flop holds
the same value as in a twin of the design whose scan inputs stayed still.
