Kurume-RBM plan
===============

Kurume-RBM (``rbm``) is the retransmit buffer manager on the transmit path of
our multi-plane RDMA NIC. The NIC has two of them, one for each 800 Gb/s port,
and each port sprays its packets over four 200 Gb/s network planes. The block
keeps every descriptor that has been sent and not yet acknowledged, so that it
can be sent again, and it tells the payload buffer when a payload may be
released. It is one flat level in ASAP7 on a seven-layer metal stack (M1 to
M7), with about 78,300 cells and 21 SRAM macros, and it runs at 900 MHz.

This page is the plan that the RTL, the testbench and the layout are built
from. The contracts between units are in the Kurume-RBM microarchitecture, and
what is seen at the ports and registers is in the Kurume-RBM interface
specification.

Function
--------

Every packet belongs to one of 256 flows and is sent on one of four planes. We
keep one linked list for each flow and plane, in PSN order, so 1,024 lists in
all. The block has three traffic ports, the plane-down inputs and a register
port:

* The enqueue port takes a 64-bit descriptor with its flow and plane and
  appends it to that list. The descriptor carries the PSN in bits 23:0 and the
  payload handle in bits 39:24. The upper bits are stored and never read.
* The ACK port takes a flow and a 24-bit PSN. The ACK is cumulative, so every
  entry of the flow up to and including that PSN is freed, whichever plane it
  is on, and its payload handle leaves on the free port.
* The retransmit port takes a flow and plane and replays that list from its
  head, one descriptor a beat, with the last beat marked.
* The plane-down inputs report a failed plane. The relink engine then moves
  that plane's entries of each flow into one surviving list of the flow, in
  PSN order, while traffic goes on.
* The AHB-Lite slave on the fabric clock gives status, counters and debug
  access to the banks.

A short example shows the normal path. Flow 12 sends PSN 0x000105 on plane 2.
Enqueue takes a free entry from the allocator, say 0x3A7 (bank 3, row 0xA7),
and reads the tail of list (12, 2) in the table pipeline. The tail is 0x1F0,
so the table sets the tail to 0x3A7 and enqueue writes the descriptor into
row 0xA7 of descriptor bank 3 and the link word {0x3A7, 0x0105}, with its
list bit set, into row 0xF0 of link bank 1. Later an ACK for flow 12 with PSN 0x000108 arrives. The PSN
table says that the flow is freed up to 0x000104, so the free walker looks for
PSN 0x000105. The head fields carry the low four PSN bits, and the head of
plane 2 shows 5, so the walker reads that head's descriptor and link word,
checks the full PSN, sends handle bits 39:24 out, moves the head to the
successor and goes on with 0x000106 until 0x000108 is freed.

Storage
-------

Descriptors live in ``NUM_BANKS`` banks, planned at 8. A bank is one
descriptor macro and one link macro that share a row address. An entry is a
12-bit pointer (bank in bits 11:8, row in bits 7:0), so 8 banks give 2,048
entries. The link word of an entry describes its successor in the list, with
the successor's pointer, the low 16 bits of its PSN and a list bit that says
that the word names a successor. Linking a new tail is then a single write
to the old tail's link word, and a walk knows the next PSN before it reads
the next entry. The newest entry of a list has the list bit clear, so a walk
finds the end of a list from the link words and the table's append notes
(below) and never reads the tail table. A
free entry's link word holds the next free entry of its bank, which threads
the free list through the link macro, and an entry freed from inside a list
has its link word cleared before it is handed out again, so that it reads as
a list's end.

=================  ======================  =====  ==========================================
memory             macro                   count  content
=================  ======================  =====  ==========================================
descriptor bank    ``fakeram_256x64``      8      the descriptor of each entry
link bank          ``fakeram7_256x32``     8      successor pointer, its PSN bits 15:0 and
                                                  the list bit, or the next free entry
head table         ``fakeregfile_128x64``  2      per flow and plane: head pointer and
                                                  the head's PSN bits 3:0
tail table         ``fakeregfile_128x64``  2      per flow and plane: tail pointer (the valid
                                                  bits are flip-flops)
PSN table          ``fakeregfile_128x64``  1      per flow: PSN freed up to, failover state
=================  ======================  =====  ==========================================

A head or tail row holds the four planes of one flow, 16 bits each, and flow
bit 0 picks one of the two macros. The tail valid bits, one for each flow
and plane, are kept in flip-flops beside the table. The PSN table holds two flows a row and is
written with its bit mask. The exact row formats and the rules for a
same-row read and write are in the Kurume-RBM microarchitecture, section
"Entries and memories". We use our own models of the three macros, because
the kit's single-port models OR a new word into the old one.

Link comparisons use 16 PSN bits. They are exact while the unacknowledged
PSNs of one flow span less than 2^15, which always holds here because the
buffer has at most 2,560 entries (10 banks) and a flow's PSNs are sent in
sequence.

Units and pipeline
------------------

==================  ===========================================================
unit                job
==================  ===========================================================
``rbm_enqueue``     takes an entry, updates the list's tail, posts the
                    descriptor write and the old tail's link write
``rbm_alloc``       an eight-entry free FIFO for each bank, refilled from and
                    spilled to the threaded free lists, handing out the
                    banks in turn
``rbm_ack``         queues ACKs as (flow, PSN) items
``rbm_free``        walks a flow from its freed-up-to PSN to the ACK's PSN,
                    up to six walks at once, and clears the link words of
                    freed entries
``rbm_retx``        replays up to eight lists at once and puts the beats back
                    in list order
``rbm_relink``      merges a down plane's lists into the surviving ones
``rbm_table``       head, tail and PSN tables with a three-stage
                    read-modify-write pipeline of two slots a lane and
                    same-flow forwarding
``rbm_xbar``        five requesters to 16 bank macros, with a write buffer at
                    each macro and a clear register at each link macro
``rbm_regs``        AHB-Lite slave and the handshake crossing to the core
==================  ===========================================================

Two structures set the pace of the design. The crossbar takes a request that
was registered at its requester, arbitrates it at the macro in the next cycle
and registers the read data back at the requester one cycle later. A pointer
hop therefore costs three cycles, so free, retransmit and relink each keep
several walks in flight and issue whichever one has a free macro. All writes
go through a four-word write buffer at their macro, in the order in which the
crossbar accepts them, and drain in cycles that no read uses. The table
pipeline reads a flow's rows in stage 1, forwards into them every write that
lands from the read cycle on in stage 2, and writes them in stage 3. Walks
that span several hops are ordered by three busy bits for each flow, which
are read and set in stage 2. A walk stops at the tail that its list had when
it started. The table sends a note with the old tail of every enqueue that
links onto a list, and the walk keeps the first note of each plane as its
stop entry. The Kurume-RBM microarchitecture gives each table operation and
crossbar signal.

Relink
------

When plane *p* goes down, enqueues for *p* go at once to the flow's target
plane (``target_plane()`` in the package, which spreads the flows over the
survivors). The engine probes every flow's head and tail rows and merges
each list on *p* into the target list of its flow. Entries are not copied.
Their link words are rewritten in PSN order, and enqueues that arrive for
either list during the merge are kept on a side chain that is spliced on at
the end.

Capacity. The goal is a failed plane holding 1,024 entries over 64 flows,
with enqueue and ACK each at 0.35 a cycle. With even spraying those 64 flows
would hold about 4,096 entries, more than even 10 banks give (2,560). The
workload we plan for therefore has 16 entries a flow on the failed plane and
4 on each of the three survivors:

===========================================  =======
entries                                      count
===========================================  =======
64 flows x 16 on the failed plane            1,024
64 flows x 3 x 4 on the surviving planes     768
192 other flows, 0.35 a cycle x 256 cycles   about 90
total                                        about 1,880
===========================================  =======

Seven banks hold 1,792 entries and eight hold 2,048, so ``NUM_BANKS`` must be
at least 8, and 8 leaves about 170 entries (8%) for the allocator's FIFOs and
for bursts. Under even spraying, 8 banks can hold at most about
(2,048 - 90) / 4, or about 490 entries, on one plane, which is why the
interface specification states the relink figure for the skewed state.

Budget. The relink requester makes one bank access a cycle. A merge of a
16-entry list into a 4-entry list reads the 20 link words and the two head
descriptors (for their full PSNs) and writes at most one link word for each
merged entry plus the splice. That is about 42 accesses, and we budget 52 a
flow to cover accesses that must be repeated after a refused table operation.
Sixty-four flows then need about 3,300 accesses. Line-rate traffic takes
priority at the banks and costs about one relink slot in ten, and a single
merge waits three cycles for each hop, so at least three merges must be in
flight to issue every cycle. The head probe of 256 flows overlaps the
merges except for its first few hundred cycles.

=============================================  ============
step                                           cycles
=============================================  ============
merge accesses, 64 x 52                        3,330
slots lost to line-rate traffic (10%)          370
probe time not overlapped                      about 150
total                                          about 3,850
limit                                          8,192
=============================================  ============

This leaves a factor of about 2.1. The ``RELINK_CYCLES`` register counts from
the synchronized plane-down to the last list written, and the workload bench
run prints the figure.

Throughput
----------

Every traffic port can move one transfer a cycle. At the crossbar, the peak
load is one enqueue (a descriptor write and a link write), one freed entry
(a descriptor and link read, and a clear of its link word when it was freed
from inside a list) and one retransmit hop (a descriptor and link read) a
cycle, with the allocator's refills and spills on the link macros. Spread
over 8 banks, a descriptor macro sees about 3/8 of a cycle's use and a link
macro about 6/8, so the walkers usually find a free macro among their
candidates. A backlog that lies in one bank costs its link macro a read and
a clear for each entry freed, and a spill write once the bank's FIFO is
full, so free drains it at about one entry in three cycles where release
3.2 took two. A single list replays at one beat every three cycles (two when
no other walk waits for its turn), so the retransmit engine runs up to eight
walks to reach one beat a cycle. Its
in-order completion queue has ``NUM_BANKS`` slots, with pointers that carry a
wrap bit so that a non-power-of-two bank count also works.

The peak bench run starts three streams at once and runs until each port has
moved 4,096 transfers (12,288 in all). At one transfer a port a cycle that is
4,096 cycles. We allow 32 more for the pipeline, whose longest port latency
is the ACK to its first freed handle (about 10 cycles), so the bound is
4,128 cycles. A retransmit request gives the first descriptor of its list 7
cycles after it is accepted, which is the limit, and the empty answer of an
empty list after 6. The bench's retx run fails on any request over 7.

Table rate. The peak run needs one ``TOP_ENQ`` a cycle, two operations
(start and end) for each ACK walk, which is 0.5 a cycle at one ACK every
fourth cycle, and one ``TOP_RETX_START`` for each replayed list. That is
about 1.6 operations a cycle, and the workload run needs 0.35 + 2 x 0.35 =
1.05 a cycle before relink adds its own. Flow bit 0 already splits the head
and tail tables over two macros, so the table has one lane for each flow
parity, with the single PSN macro shared between the lanes (one read and one
masked write a cycle, and a hold register for a second write). All traffic
can also fall on one lane, when every enqueue and every acknowledged flow
have the same flow bit 0. A stream of one enqueue a cycle then uses both
ports of the lane's tail macro in every cycle, for the old tail's read and
the new tail's write. Each lane therefore takes an enqueue and a walk
operation in the same cycle, in two slots, and the walk operations use only
the head and PSN macros and the valid bits. Relink operations and register
reads take both slots of their lane.

Clocks and resets
-----------------

``core_clk`` (1,111 ps) runs the whole data path. ``fabric_clk`` (2,222 ps)
runs the AHB slave and its registers. The two are asynchronous. Control goes
to the core and status comes back through a request and acknowledge
handshake whose data is held stable while the request is up, and only the
request and acknowledge bits pass two-stage synchronizers. The hold registers
on each side are not reset, and a side starts no new request until the
previous handshake has completed both phases. A fabric reset in the middle of
a core register write then cannot hand the core a changed row.

Both reset pins are asynchronous and active low. Each passes a two-stage
synchronizer in its own domain, and every flop resets synchronously, because
no ASAP7 scan flop has an asynchronous reset. A reset must stay low for at
least 8 cycles of its own domain's clock: two cycles to pass the
synchronizer, one edge for every flop to see it, and the rest as margin for a
reset net that timing may need to pipeline.

=================  ===============  =============================================
reset              minimum length   effect
=================  ===============  =============================================
``core_rst_n``     8 core cycles    clears every list, table, queue and counter,
                   (8,888 ps)       then threads the free lists (256 cycles, all
                                    banks at once) and clears the 128 rows of
                                    each table macro in the same time
``fabric_rst_n``   8 fabric cycles  clears the AHB slave and the fabric side of
                   (17,776 ps)      the crossing, the core runs on
=================  ===============  =============================================

After a core reset the ports accept nothing for about 260 cycles (threading
plus a few pipeline cycles). In that time ``enq_ready``, ``ack_ready`` and
``retx_req_ready`` stay low, and an AHB access to core state ends with an
error response. A reset of one domain alone leaves the other running.

Clock trees
~~~~~~~~~~~

Each clock gets one tree, built after placement. ``core_clk`` enters in the
channel of bank 1, so its root starts in the middle of the band and the tree
spreads from there to about 16,800 flops behind some 1,280 clock gates and to
the 21 SRAMs. ``fabric_clk`` clocks 85 flops under the north-west corner and
needs a small tree of its own. The two are never balanced against each
other, because every path between them is a bounded crossing.

The trees use SLVT buffers (``BUFx12`` to ``BUFx24``) and no inverters.
The constraints of both modes limit the slew to 60 ps at every pin of the
clock network. The release aims lie under the limits (insertion 290 ps,
skew 65 ps and slew 50 ps for ``core_clk`` at SS), and the builder is asked
for the aims or less, never for the limits: 15 ps of skew and 45 ps of slew
at the register pins, since the nets above the registers come out a few ps
over what the builder meets at its sinks. Clock wires are estimated on M5,
where the trunks run, rather than with the kit's average wire, which
overstates their resistance by more than two times. The router keeps the
trunks, the nets between tree buffers, on M5 to M7 at twice the width and
spacing, so that they stay near that estimate. Against LVT buffers the SLVT
tree is about 30 ps shorter, and the shorter the tree, the less the 5%
derates cost between two branches.

Branches behind a clock gate are balanced against the free ones, so a gate's
clock pin is reached about 100 ps before the flops that it drives. The
enable paths of the gates have that much less time, which they can afford.
A gate that drives a subtree is an ``ICGx4_ASAP7_75t_SL``, sized before the
tree is built.

A clock gate whose registers lie far apart drives a long net inside its
subtree, and the far ends of such nets set the tree's worst slew and its
latest sinks (release 2.0's layouts had gated nets of 80 to 190 um). Before
the tree is built, every gate whose sinks span more than 60 um (half the
perimeter of their box) is copied once for each further cluster of its
sinks, each copy on the gate's own clock, enable and test enable and placed
at its cluster (``flow/clock_gate_clones.tcl``). A gate can clock other
gates, such as a unit's gate in front of the gates that synthesis infers
inside the unit, so copies are made in passes until no gated net is too
wide. Port clock gates stay whole, because the port check counts a copy as
a first register of its port. The routed netlist that the equivalence check
reads has each copy folded back onto its gate, where its three inputs reach
the gate's nets through buffers and inverters alone.

An SRAM clock pin loads its net like fifty flop pins (25 fF), and each
macro's clock runs only in the cycles that access it: its memory wrapper
puts a clock gate in front of the macro's clock pin, with the macro's own
enable on the gate's enable (one gate for a bank macro, one for each port
of a table macro, 26 in all), because the kit's macro views charge their
clock energy on every edge whatever the enable. The builder balances each
wrapper's gate like a register. The macro inputs ask for 50 ps of hold,
which delay cells met up to release 2.1. Once the tree is built, each
wrapper's gate is moved a level up, onto the input net of the buffer that
drove it, and placed beside that buffer, so that the macro captures ahead of
the registers that launch into it and its hold is met by the clock
(``flow/sram_clock.tcl``). A move goes back where the macro would come more
than 48 ps ahead of the latest register on the estimated wires, or where the
net that takes the gate would end over 45 ps of slew. The read paths out of
the macros gain what the inputs lose, and the repair on the tree recovers
the setup of the inputs.

The plan for the insertion delay, the skew and the slew is:

=======================  ==============  ==============  ==================================
figure                   ``core_clk``    ``fabric_clk``  notes
=======================  ==============  ==============  ==================================
insertion delay at SS    at most 300 ps  at most 200 ps  aim 290 ps for ``core_clk``
skew asked of the tree   15 ps           15 ps
skew seen by the timer   at most 75 ps   at most 35 ps   aim 65 ps for ``core_clk``
SRAM clock pins' lead    at most 100 ps  no SRAM         over the latest register
slew                     60 ps           60 ps           aim 50 ps, every pin of the tree,
                                                         every corner
=======================  ==============  ==============  ==================================

The insertion delay of a clock is taken at its register and SRAM clock pins,
midway between the early and the late arrival, and the limit holds for the
latest pin. The skew seen by the timer is taken between any two register
pins, as the late arrival at one less the early arrival at the other, less
the spread at the last pin that their paths share. Most of it is the 5%
derates on the branches below the last shared buffer. With the slower late
edges counted they spread each level of the tree by about 15% at SS, or
5 ps on a level of 30 ps, and the limits leave the estimates that much room,
one level more on some branch. The clock gates' pins and the SRAM clock
pins are left out of the skew, because the tree reaches them early on
purpose. The SRAM pins' lead is the latest register's late arrival less the
early arrival at the macro pin. A macro that comes up to 48 ps ahead on the
layout tool's late estimate has the derates on the branches that the two do
not share (about 25 ps) and some 20 ps of routing on top, so 100 ps bounds
what the move gives, and a larger lead is a fault of the tree. ``make
signoff`` checks the insertion delay, the timer's skew, the SRAM pins' lead
and the slew on the routed design, with the parasitics that sign-off
extracts, at SS, TT and FF in both modes, and prints a line for each clock,
mode and corner. It fails on the aims as well as on the limits. The limits
hold at every corner, and SS is where they bind.

The setup uncertainty (33 ps and 67 ps) is kept for jitter and is not spent
on skew. The port budgets count from the mean clock arrival at the
registers, so the insertion delay costs the ports nothing, but each
register on a port path must lie within 30 ps of that mean.

Timing is repaired once the tree stands, with the constraints read again so
that the port budgets follow it, and again on the global routes. Hold is
repaired at SS and FF in one session. While repairing, ``scan_en`` is left
free, so that the scan paths get their hold repair with the functional
ones, and the scan inputs, which have no hold check in the functional mode,
get theirs in a separate pass under the shift constraints. On the routed
design the routed repair stage times both modes at both corners on extracted wires
and repairs setup and hold once more, with a hold margin of 10 ps, which
leaves room for the few ps that flat timing at the top level can take from
hold inside a block. In run r10 sign-off measured 270 ps of insertion delay
for ``core_clk`` at SS and 36 ps of skew, and hold was met by 11.4 ps at FF.

Test
----

Scan is full, with eight chains. Seven are in the core domain and one
(``scan_in[7]`` to ``scan_out[7]``) in the fabric domain, so no chain
crosses clocks and no lockup latch is needed. The chains are stitched after
placement. The 14,518 core flops give seven chains of 2,073 to 2,075
flops, or 20.8 us of shift at 100 MHz, and the fabric chain has 85 flops
(run r12). Every clock gate has ``scan_en`` on its test enable, so all
gated clocks run while shifting. From release 2.0 the chains are ordered
again once the clock tree is built, so that the flops under one clock leaf
follow one another. Each chain keeps its flops, its ends and its
synchronizer pairs. In run r19 the chains pass from one leaf to another
1,388 times in all, against 10,666 in the order by location alone, and 424
hold cells pad scan inputs, against 5,785 in release 1.3 (run r16).
``test_mode`` reaches no cell, because the gates open on ``scan_en`` and
every flop resets synchronously. The constraints hold it at the level that
the tester drives.

=========  ==========================  ====================================
mode       clocks                      held values
=========  ==========================  ====================================
``func``   1,111 ps and 2,222 ps       ``test_mode`` = 0, ``scan_en`` = 0
``shift``  both at 10,000 ps           ``test_mode`` = 1
=========  ==========================  ====================================

In the shift mode ``scan_en`` is not held, so its buffer tree is timed from
the port to every scan flop and clock gate. The tester sets it some cycles
ahead of the clock pulses that it governs and the specification gives it no
budget, so it is bounded like the asynchronous pins, to one core period
from a zero delay and with no hold check. With ``scan_en`` free, the shift
mode also times the functional paths, at the shift period. The repair after
placement times both modes, so that the tree is built to that bound, and its
cells are then kept as they are. The later repairs time the functional mode
alone, where ``scan_en`` is held, and before they were kept they took the
tree back to 1,370 ps at SS.

Floorplan
---------

Outline. The macros are taken from their abstracts:

==========================  ===============  =====  ===========
macro                       size (um)        count  area (um2)
==========================  ===============  =====  ===========
``fakeram_256x64``          16.72 x 42.0     8      5,618
``fakeram7_256x32``         8.36 x 42.0      8      2,809
``fakeregfile_128x64``      8.36 x 33.6      5      1,404
total                                               9,831
==========================  ===============  =====  ===========

For the logic we count about 10,000 scan flops at 0.36 um2 and about 38,000
other cells at an average of 0.065 um2, or about 6,100 um2. At 55%
utilization the core needs (9,831 + 6,100) / 0.55, about 29,000 um2. A 3:2
outline of that area is 208 x 139 um, which we round to 210 x 140 um
(29,400 um2, 54%). The floorplan script snaps it to the row and site grid,
and the first synthesis replaces the logic estimate with its own figure.

At RTL freeze the synthesized cells took 8,977 um2, about half again the
estimate, and 58,525 cells against the planned 48,000, because the design
holds 14,576 registers rather than 10,000. The units that outgrew the plan
are the crossbar, whose write buffers of four words at each of the 16
macros hold about 3,800 registers, the free walker with six walks and
sixteen parking slots (about 2,500) and the table pipeline (about 2,300),
as the first synthesis at full size counted them (run record "Trial
synthesis and the bank count").
Synthesis now runs at its highest effort, which meets the core clock where
the default effort missed it, and the frozen RTL (f184d55) comes to 8,831 um2
and 56,493 cells. The outline was derived once from that netlist and is now
fixed:

=================================  ======================================
step                               result
=================================  ======================================
cells and macros                   8,831 + 9,831 = 18,662 um2
core at 55%                        33,931 um2
height at 3:2, in 0.27 um rows     150.40 um, 557 rows = 150.39 um
width, in 0.054 um sites           225.63 um, 4,178 sites = 225.612 um
core                               225.612 x 150.39 um (33,929.8 um2)
die, four rows of margin (1.08)    227.772 x 152.55 um (34,746.6 um2)
=================================  ======================================

The die and core are numbers in the flow's settings and no longer follow
synthesis. The floorplan reports the share of the core that the netlist
fills (55.0% for the frozen netlist) and stops above 65%. The floorplan
check holds the placed cells, taps and macros to the same 65%. Scan flops,
port buffers, taps and repair take the frozen netlist to about 60% there.

Release 3.3's layout (runs r26 and r27) is above the aim, on the same
outline:

===============================  ==============  ==============
figure                           release 3.2     release 3.3
===============================  ==============  ==============
synthesized cells                63,906          78,330
synthesized area (um2)           19,450          21,265
utilization, placed and routed   -, 64.5%        69.1%, 71.0%
hold cells                       1,405           2,626
setup at SS, sign-off            +51.0 ps        +44.6 ps
===============================  ==============  ==============

The growth comes from the 1,024 tail valid bits, the table's second slot
with its pipeline and forwarding, the free walker's return pool of 24
entries and the clear registers. At 71.0% the layout lies above the 65% to
which the floorplan and targets checks hold it, and this is open
(``signoff/pending``).

Banks. The eight banks stand in two rows of four, one row against the south
edge and one against the north edge. The macro pins are all on the west edge
on M4, with read data at the bottom and address and control at the top. In
each bank the descriptor macro is mirrored so that its pins face the link
macro's pins across a 10 um channel, and neighbouring banks abut back to
back. A bank is 16.72 + 10 + 8.36 = 35.08 um wide and a row is 140.3 um, so
the rows are centred with about 42.6 um to spare at each side. The north row
is also flipped top to bottom, so that in both rows the address and control
pins sit at the end of the channel nearest the band.

=====================  ================  ========================================
region                 size (um)         content
=====================  ================  ========================================
west column            42.7 x 150.4      port registers of enqueue (north half)
                                         and retransmit (south half)
east column            42.6 x 150.4      port registers of ACK and free
south bank row         140.4 x 42        banks 0 to 3
north bank row         140.4 x 42        banks 4 to 7
central band           140.4 x 66.4      table macros
bank channels          10 x 42, eight    routing only, soft placement blockage
table channels         8 x 33.6, four    routing only, soft placement blockage
=====================  ================  ========================================

The logic between the port registers and the macros has no region. The
table pipeline, the crossbar with its bank ports, both walkers, relink and
the allocator are placed where the timing-driven placement pulls them.
Regions for the table forwarding, for the bank ports at the mouths of their
channels and for the two ends of the worst path were tried, and none
gained (run record *Logic regions of the plan at placement*). Fenced bank
ports cost about 100 ps of setup at placement, and the table regions
matched free placement after global route on the mean of three placement
seeds while taking 3 to 4 points more of the router.

Tables. The two head macros and the two tail macros stand in one row at the
west end of the band, near enqueue and retransmit, vertically centred. Each
is mirrored so that its pins face east, into a channel of its own, so the
cluster is 4 x 8.36 + 4 x 8 = 65.4 um wide. Facing pairs, with one macro of
each pair pinned on its west edge, left router markers at every pin of that
macro (``runs/psn_pins.rst``). The PSN macro stands at the east end of the
band, mirrored so that its pins face the east column.

Pin columns. Every macro's signal pins stand in one column of short M4
shapes, 24 nm from the macro's M4 supply stripes. Each macro is moved east
by less than one M5 pitch so that the column lies midway between two M5
tracks. The router then reaches each pin from the outer track, and a via
centred on a pin cannot come within the spacing of the supply stripe beside
the first pin.

Every macro gets a 2 um halo.

Band routing. Each requester drives 124 wires toward the banks (64 + 32 data
bits, four strobes and two 12-bit addresses), and the four reading
requesters get 96 bits back. In the middle of the band all five pass, which
is 5 x 124 + 4 x 96 = 1,004 wires along the band. The band's 66.4 um gives
about 1,380 M4 tracks, and M6 runs over the whole height of 150.4 um, both
bank rows included, because the macros block only M1 to M4, which is about
2,350 M6 tracks. That is about 3,500 horizontal tracks once the M6 straps
are taken off, so the buses take between a quarter and a third of them. They drop into
the channels on M5 and M7, where a 10 um channel has about 640 vertical
tracks on M3, M5 and M7 against the 214 signal pins of its two macros.

Pins. The port registers sit by their pins, so each group of ports takes
a stretch of its edge, and every bus stands in bit order. The flow puts
each port's buffer at its pin and the first registers of a port beside it after
global placement, which would otherwise pull some of them to their loads.
The clock gates among those registers stay fixed there through the clock
tree, whose builder would otherwise move them to their sinks.
The pins of every stretch are spread evenly over it in bit order, with
the valid and ready pins between the buses in the middle, so that the port
cells in front of them are not crowded into a few microns. With the fixed
outline the west column spans x = 1.08 to 43.76 um, the east column x =
184.1 to 226.7 um and the band y = 43.1 to 109.5 um.

=======  ============================  =====  ======  ======================================
edge     ports                         count  layers  stretch along the edge (um)
=======  ============================  =====  ======  ======================================
west     ``enq_*``                     76     M4, M6  77.0 to 150.0, the north half
west     ``retx_*``                    90     M4, M6  2.5 to 75.5, the south half
east     ``ack_*``, ``free_*``         52     M4, M6  60.0 to 92.5, centred on the band
north    ``ahb_*``, ``plane_down``     90     M5      2.5 to 42.5, over the west column
south    ``scan_in``                   8      M5      2.5 to 20.5, under the west column
south    resets, ``test_mode``,        4      M5      24.5 to 42.5, under the west column
         ``scan_en``
south    ``scan_out``                  8      M5      185.0 to 225.5, under the east column
south    ``core_clk``                  1      M5      100.572, the middle of bank 1's channel
south    ``fabric_clk``                1      M5      22.428, the middle of the west column
=======  ============================  =====  ======  ======================================

``core_clk`` enters through the channel of bank 1 so that the root of its
tree starts in the middle of the band. ``fabric_clk`` enters under the west
column and runs north to the registers. Both clock pins are fixed on the M5
track nearest those points, and every other pin on the track that the
floorplan computes from its stretch, its place in the group's order and its
layer's track grid (``flow/settings.tcl``, section Pins); the pin placer
chooses none. The floorplan check holds every pin to its stretch and
layers, every bus to bit order with no other pin of its layer between its
ends, the two clock pins to within 0.1 um of their points, and every pin to
the committed pin table, ``flow/pin_table.tsv``.


Spare cells
~~~~~~~~~~~

A fix after tape-out should need new masks for the metal layers only, so
the layout carries groups of spare cells beside the logic that such a fix
would most likely touch. A group is two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, an ``AOI21x1``, an ``OAI21x1`` and a ``BUFx2``, all RVT, two
``DFFHQNx1`` in LVT like every other register, and a ``TIELOx1`` that
drives every input but the flops' clocks. The outputs are left open. A fix
takes the pins it needs off the tie net and wires them in metal, and it can
build an enabled register from a flop and an AOI21 or OAI21 as its hold
mux.

There are 28 groups. The table, free walker, retransmit and relink units
have two each, because their registers spread over much of the die (relink
is also the one control-heavy unit), and the register block, enqueue, the
allocator and the ACK queue have one each. The crossbar's slots are placed
apart from their banks, and a bank's descriptor slot and its link slot
far apart from each other (the groups of bank 0's two slots stand 122 um
apart in trial t52e), so each of the 16 slots has a group of its own.

The groups are placed after global placement and before detailed
placement. Synthesis keeps hierarchical names only on registers and clock
gates, so a unit is found by the names of its registers. Where a unit has
two groups, its registers are split in two clusters by location. Each group
goes to the free row stretch nearest the unit's register closest to the
middle of its cluster, avoiding taps, macros and the pin channels. A
stretch ends where its row ends, since the rows are cut at each macro's
halo. The cells are FIRM and, except for the flops, dont_touch, so detailed
placement works round them and no repair resizes, moves or removes them.
The flops are left without dont_touch because the clock tree builder must
connect their clock pins. They have no data path, so no repair works on
them, and they are placed after the scan chains are stitched, so they are
in no chain.

Before the tree is built, the first flop (``dffhqn_0``) is put on the clock
net of the unit's register nearest the group, and the second
(``dffhqn_1``) on the root net of that register's clock port. The tree
builder balances each with the registers beside it. Where the neighbour
sits behind a clock gate, the first flop shares that enable, and the second
ticks on every edge, so a fix has a free-running register in every group.
With its clock on the tie cell a flop would be an unclocked register to the
timer, and a fix would have to route to a clock leaf and balance the flop
by hand. The second flops add 28 sinks to the ungated tree of
``core_clk``.

The table is generated by ``make spare-table`` from the routed DEF of
release 3.3 (the layout of runs r26 and r27). It
gives each group's place as the lower left corner of its row stretch, each
flop's clock leaf with its port and whether a clock gate stands behind it,
and the cells in use. The same command fails a layout where a group is
missing or has no flop on an ungated clock.

======================  ================================  =============  =====  ===================================================================================================================  ======
group                   near                              location (um)  cells  flop clocks                                                                                                          in use
======================  ================================  =============  =====  ===================================================================================================================  ======
``spare_table_0``       ``u_table.*``                     104.6, 55.6    12     dffhqn_0 on _018858_ (core_clk, gated)                                                                               -
                                                                                dffhqn_1 on clknet_leaf_170_core_clk (core_clk)
``spare_table_1``       ``u_table.*``                     204.4, 45.6    12     dffhqn_0 on clknet_leaf_2__018177_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_195_core_clk (core_clk)
``spare_free_0``        ``u_free.*``                      59.0, 101.2    12     dffhqn_0 on clknet_leaf_162_core_clk (core_clk)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_162_core_clk (core_clk)
``spare_free_1``        ``u_free.*``                      189.2, 110.7   12     dffhqn_0 on clknet_leaf_185_core_clk (core_clk)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_185_core_clk (core_clk)
``spare_retx_0``        ``u_retx.*``                      12.0, 57.2     12     dffhqn_0 on clknet_leaf_152_core_clk (core_clk)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_55_core_clk (core_clk)
``spare_retx_1``        ``u_retx.*``                      6.0, 85.0      12     dffhqn_0 on clknet_leaf_4__017931_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_160_core_clk (core_clk)
``spare_regs_0``        ``u_regs.*``                      17.6, 125.8    12     dffhqn_0 on clknet_0__018164_ (core_clk, gated)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_166_core_clk (core_clk)
``spare_relink_0``      ``u_relink.*``                    7.3, 141.8     12     dffhqn_0 on _018630_ (core_clk, gated)                                                                               -
                                                                                dffhqn_1 on clknet_leaf_168_core_clk (core_clk)
``spare_relink_1``      ``u_relink.*``                    150.6, 58.3    12     dffhqn_0 on _018983_ (core_clk, gated)                                                                               -
                                                                                dffhqn_1 on clknet_leaf_200_core_clk (core_clk)
``spare_enqueue_0``     ``u_enqueue.*``                   17.0, 99.1     12     dffhqn_0 on clknet_0__019118_ (core_clk, gated)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_161_core_clk (core_clk)
``spare_alloc_0``       ``u_alloc.*``                     17.7, 27.5     12     dffhqn_0 on clknet_leaf_149_core_clk (core_clk)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_153_core_clk (core_clk)
``spare_ack_0``         ``u_ack.*``                       210.1, 125.5   12     dffhqn_0 on _018720_ (core_clk, gated)                                                                               -
                                                                                dffhqn_1 on clknet_leaf_183_core_clk (core_clk)
``spare_xbar0_desc_0``  ``u_xbar.g_kind[0].g_bank[0].*``  32.2, 28.4     12     dffhqn_0 on clknet_0__017934_ (core_clk, gated)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_153_core_clk (core_clk)
``spare_xbar0_link_0``  ``u_xbar.g_kind[1].g_bank[0].*``  68.4, 58.0     12     dffhqn_0 on clknet_leaf_1_u_xbar_g_kind_1__g_bank_0__g_slot_0__g_part_0__u_icg_u_icg_clone_1_gclk (core_clk, gated)  -
                                                                                dffhqn_1 on clknet_leaf_169_core_clk (core_clk)
``spare_xbar1_desc_0``  ``u_xbar.g_kind[0].g_bank[1].*``  42.9, 57.5     12     dffhqn_0 on clknet_leaf_1_u_xbar_g_kind_0__g_bank_1__g_slot_0__g_part_0__u_icg_u_icg_clone_1_gclk (core_clk, gated)  -
                                                                                dffhqn_1 on clknet_leaf_153_core_clk (core_clk)
``spare_xbar1_link_0``  ``u_xbar.g_kind[1].g_bank[1].*``  113.2, 79.4    12     dffhqn_0 on clknet_leaf_1__018014_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_165_core_clk (core_clk)
``spare_xbar2_desc_0``  ``u_xbar.g_kind[0].g_bank[2].*``  40.8, 50.5     12     dffhqn_0 on clknet_leaf_1__017954_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_153_core_clk (core_clk)
``spare_xbar2_link_0``  ``u_xbar.g_kind[1].g_bank[2].*``  128.6, 79.1    12     dffhqn_0 on clknet_leaf_1__018019_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_172_core_clk (core_clk)
``spare_xbar3_desc_0``  ``u_xbar.g_kind[0].g_bank[3].*``  34.1, 48.3     12     dffhqn_0 on clknet_leaf_0__017965_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_153_core_clk (core_clk)
``spare_xbar3_link_0``  ``u_xbar.g_kind[1].g_bank[3].*``  143.4, 79.1    12     dffhqn_0 on clknet_leaf_1__018022_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_174_core_clk (core_clk)
``spare_xbar4_desc_0``  ``u_xbar.g_kind[0].g_bank[4].*``  33.6, 118.8    12     dffhqn_0 on clknet_0__017976_ (core_clk, gated)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_162_core_clk (core_clk)
``spare_xbar4_link_0``  ``u_xbar.g_kind[1].g_bank[4].*``  69.8, 104.5    12     dffhqn_0 on clknet_leaf_1__018029_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_164_core_clk (core_clk)
``spare_xbar5_desc_0``  ``u_xbar.g_kind[0].g_bank[5].*``  38.3, 106.7    12     dffhqn_0 on clknet_leaf_1__017982_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_157_core_clk (core_clk)
``spare_xbar5_link_0``  ``u_xbar.g_kind[1].g_bank[5].*``  110.2, 103.7   12     dffhqn_0 on clknet_leaf_2__018032_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_164_core_clk (core_clk)
``spare_xbar6_desc_0``  ``u_xbar.g_kind[0].g_bank[6].*``  32.7, 130.7    12     dffhqn_0 on clknet_leaf_0__017994_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_166_core_clk (core_clk)
``spare_xbar6_link_0``  ``u_xbar.g_kind[1].g_bank[6].*``  125.1, 99.1    12     dffhqn_0 on clknet_leaf_1__018039_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_173_core_clk (core_clk)
``spare_xbar7_desc_0``  ``u_xbar.g_kind[0].g_bank[7].*``  35.5, 122.3    12     dffhqn_0 on clknet_leaf_0__018001_ (core_clk, gated)                                                                 -
                                                                                dffhqn_1 on clknet_leaf_162_core_clk (core_clk)
``spare_xbar7_link_0``  ``u_xbar.g_kind[1].g_bank[7].*``  134.7, 100.7   12     dffhqn_0 on clknet_leaf_173_core_clk (core_clk)                                                                      -
                                                                                dffhqn_1 on clknet_leaf_173_core_clk (core_clk)
======================  ================================  =============  =====  ===================================================================================================================  ======

The 28 groups hold 336 cells with 38.37 um2 of area, 0.11% of the core, and
none of them is in use. Release 2.1's metal-only change took a NOR2 and an
AOI21 of release 2.0's ``spare_regs_0`` for the ID register
(``eco/revision_id.tsv``), and every later layout is placed anew with
every spare cell free. A cell in use counts in the logic like any other.
The floorplan and targets checks count them in the utilization, which in
the layout of release 3.3 is 71.0% on the routed design (run r26). The
floorplan check also holds every group to its cells, tie net and open
outputs, and exempts the spare flops from the scan flop rule by name.

Power grid
----------

The grid is a mesh on the seven-layer stack:

=======  ==========  =========  ==========  ========================================
layer    direction   width      pair pitch  use
=======  ==========  =========  ==========  ========================================
M1, M2   along rows  0.018 um   0.54 um     standard cell rails
M5       vertical    0.12 um    5.4 um      reaches the rails and the macros' M4
                                            supply pins
M6       horizontal  0.288 um   10.8 um     joins M5 to M7
M7       vertical    0.544 um   10.8 um     block supply pins, run to the die's
                                            north and south edges, where the top
                                            level joins them
=======  ==========  =========  ==========  ========================================

The pitches come from the 3% IR budget, which at the typical 0.7 V that
sign-off analyzes is 21 mV for each rail. The SRAMs are loaded as if each
were accessed every cycle: 3.0 mW for each 256x64 macro and 1.8 mW for each
256x32 and each 128x64 macro, 47.4 mW in all. We estimated the logic at
about 20 mW, so the block would draw about 96 mA. The densest load is a
descriptor macro, 4.3 mA over 702 um2, or 6.1 uA/um2. With sources on the M7
straps, a rough sum of the drops in that area gives:

==============================================  ==========
path                                            drop (mV)
==============================================  ==========
V6 stack, M7 to M6                              0.7
M6 between M7 straps (10.8 um)                  1.3
V5, M6 to M5                                    1.4
M5 between M6 straps (10.8 um)                  1.9
V4 into the macro pins                          0.5
total                                           5.8 of 21
==============================================  ==========

In the logic the density is lower and the rails and via stacks add less than
1 mV, so the SRAM rows set the grid. A strap pair and its inner space cover
about 6% of M5 over the logic (17% over the macros, at the 1.8 um pitch), 6%
of M6 and 16% of M7, and leave the rest to the buses. The M7 pairs first stood
at 21.6 um, and the routed block dropped 3.50% at the table macros (run
r5), more than this sum, because the macros' current enters through their
M4 stripes and only a few M5 pairs. At 10.8 um the routed block drops
1.58% on VDD and 1.41% on VSS (run r10).

The built design draws more than the estimate. Sign-off puts 129.9 mW on
the workload run at TT (run r10): 16.8 mW in the logic and its clock tree,
65.8 mW that the SRAM views give at the run's activity, and the stated
47.4 mW, which sign-off adds to each macro on top of its view for the drop
analysis. That is about 186 mA, nearly twice the 96 mA above, and the measured
drop of 1.58% is taken with that load, with every M7 strap held at the
supply over its whole length.

The product has no layer above M7, so the top level cannot hold the straps
at the supply over the block. It joins them on its own M7 where they meet
the die's north and south edges, and the straps run to those edges for it.
Fed there alone, each strap carries its share of the current along up to
76 um of M7 at 0.401 ohm a square, and the block drops 15.5% (run r14).
Wider straps cannot mend that: with M7 nine-tenths covered it still drops
4.2%, so the 3% cannot be met by the block's grid, and the limit stays open
(Kurume-RBM integration notes, section Power).

Seven-layer technology. The set-up script derives it from the kit at build
time. It removes the layers M8, M9, V7, V8 and V9, and every via and via rule
that names any of them (VIA78, VIA89, VIA9Pad, M8_M7, M9_M8 and Pad_M9), and
changes nothing else, so the kit's DRC and LVS decks still apply. The router
uses M1 to M7 only, and the GDS must have no shape on M8, M9, V7, V8 or V9.
Parasitic settings for V7 and V8 are left out with them.

Timing
------

The slow corner is SS, 0.63 V, 100 C, with 5% OCV. Hold is also checked at
the fast corner with 8 ps uncertainty. A core path has (1,111 - 33) / 1.05,
about 1,027 ps, before the capture flop's setup, so about 1,020 ps. The SRAM
views are typical only, and the kit's cells are about 1.43 times slower at SS
than at TT, so the macros get a 40% derate, early and late. Every figure that
depends on an SRAM is an estimate.

====================================  ==========  ==========================
path                                  estimate    against
====================================  ==========  ==========================
SRAM read (218 ps derated to 305)     about 500   1,020, with the read mux
plus read mux and 150 um back                     and wire
request over 150 um, arbitration      about 400   1,020
and SRAM setup (50 derated to 70)
grant back to the requester           about 500   1,020
table read, forwarding and update     about 700   1,020, the longest path
====================================  ==========  ==========================

The table path is the SRAM read, the forwarded row mux (the flow compare and
youngest pick are ready earlier from flops) and the operation's update
logic. It is placed beside the table macros for that reason.

Port budgets leave the following for the logic between pin and register:

=========  ==============  ==============  ====================================
ports      delay outside   uncertainty     left inside, before derate
=========  ==============  ==============  ====================================
west       390 ps          33 ps           688 ps
east       555 ps          33 ps           523 ps
AHB        1,000 ps        67 ps           1,155 ps
=========  ==============  ==============  ====================================

The AHB address phase is decoded straight into the registered
``ahb_hreadyout`` and ``ahb_hresp``, and those 1,155 ps are enough for it.
``plane_down`` is asynchronous and synchronized inside. Outputs see 4 fF, the
east ones 8 fF because they cross the die, and every input is driven by a
``BUFx2_ASAP7_75t_R``. The crossing data is bounded to one core period and
has no hold check, since it is held for the two synchronizer cycles.

Flops are LVT. SLVT is used only where a path needs it and stays under 25% of
the instances. The design is one flat level, so the check of timing across
a hierarchy does not apply to it.

Verification
------------

The list protocol is model-checked before the table and walker RTL, and the
testbench is written from the interface specification. Two bench runs give
the goals: the workload run, which reaches the relink state above, takes a
plane down and prints the relink figure (limit 8,192 cycles), and the peak
run, which prints the peak figure (limit 4,128 cycles). Both also print
grant and lost-grant counts for each requester. The design review lists the
case that each other run must cover.
