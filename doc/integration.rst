Kurume-RBM integration notes
============================

The NIC has two instances of ``rbm``, one for each 800 Gb/s port. They share
nothing, and each is placed as one hard block of 227.8 x 152.6 um, with the
west edge toward its transmit scheduler and the east edge toward the receive
path. The block is an obstruction on every layer from M1 to M7, and the
product has no layer above M7, so the top level routes nothing over it.

Every figure on this page names the run that made it. The block is released
as 2.1, and its release run is r20, described in the run record "Run r20:
release 2.1". Its figures come from that run's sign-off report
(``build/signoff-full/report.json``), its make log, the views it wrote and
the project's own checks (``build/checks/``). Release 2.1 changes release
2.0 in metal only, so the figures of the layout that it keeps (clock trees,
grid, pins, placement) are release 2.0's from run r19, which r20 repeats.
Earlier releases are listed with their commits and runs in Kurume-RBM
releases, and each is rebuilt from its own commit.

Release 2.1 changes one thing that software sees: the ID register reads
0x5242_4D02, whose low byte is the revision (0x01 in releases 1.0 to 2.0),
so a driver can tell the 1.4 function from release 1.3's (interface
specification, section Registers). It is made in metal on release 2.0's
routed database, with two spare cells of ``spare_regs_0`` wired to the two
ID bits that change. The masks of M1, V1, M2, V2 and M3 get new shapes, and
V3 and M4 lose the old wires of the nets whose pins moved. Every layer below
M1 and the masks of V4, M5, V5, M6, V6 and M7 are release 2.0's (section
Changes after release). A top level built with release 2.0's views needs no
change at the pins: the LEF is the same file, and the Liberty models, made
again from the changed layout, move the fabric_clk reference arrival by
0.05 ps at SS. Scan chains keep 2.0's lengths and polarity.

Release 2.0 has release 1.4's function, implemented again from synthesis to
GDS. The outline, every pin, the pin order and the port budgets are those
of release 1.4, and the released LEF differs from 1.4's only in its first
line. The Liberty models changed with the new layout (section Hand-off
views). A top level built for release 1.4 must change three things:

* The clock that it builds to each clock pin of the block. The port budgets
  count from the mean clock arrival at the block's registers, which is
  earlier in 2.0 than in 1.4 (section Timing), so a top level balanced to
  1.4's reference register arrives late at 2.0's ports.
* The scan test program. Every chain is stitched anew, with new lengths,
  and chains 1 to 7 now invert while chain 0 does not (section Test).
* The power figures of its budget, which fall from 84.2 to 31.7 mW at TT
  and from 89.7 to 36.9 mW at FF (the workload run without the macro load
  of the drop analysis), because each SRAM macro's clock now runs only in
  the cycles that access it (section Power).

Release 1.4 made two changes to the function of release 1.3, which 2.0
keeps:

* Free and retransmit take turns at the bank memories by one turn for the
  whole crossbar, the same order at every macro, which passes when its
  holder is granted.
* An ACK or a retransmit request waits only for the enqueues of its own
  flow accepted in an earlier cycle.

At the ports this gives the rules of the Kurume-RBM interface specification
(sections ACK and free, Retransmit and Throughput). With no other traffic
the first handle of an ACK comes at most 8 cycles after the ACK and the
first beat of a replay at most 7 cycles after the request. Each takes 1
cycle more when the block's table takes an enqueue of another flow in the
same table lane (the same flow bit 0) in the cycle in which the walk would
start, so a replay's first beat comes within 8 cycles then. An enqueue of
its own flow accepted in the two cycles before adds up to 2 cycles, and one
that waits for a free entry adds its wait. Enqueues of other flows add
nothing else, so an ACK or a request does not wait behind another flow's
refill.

An ACK or a request that waits for its own flow holds back none of another
flow, and ACKs of different flows can be served out of the order in which
they were accepted. While one or two requests wait, the retransmit request
port still takes requests of other flows at one a cycle, and
``retx_req_ready`` is low while three or four wait. Free and retransmit
reading one bank each wait at most 3 counted cycles and get half of its
reads.

Pins
----

West and east pins are on M4 and M6, and north and south pins on M5. Each
group of ports keeps to its stretch of the edge, with every bus in bit
order, lowest bit nearest the start of the stretch (south on the west and
east edges, west on the north and south edges). The floorplan places every
pin itself, at a point computed from the group's stretch, the order of its
ports and the track grid of its layer (``flow/settings.tcl``, section
Pins); the pin placer chooses nothing, so the points follow neither the
netlist nor placement nor its seed. The pins of each stretch are spread
evenly over it, with the single pins (valid, ready and the like) between
the buses in the middle of the stretch. The positions below are pin
centres in um from the die's south-west corner, along the edge, as
released in 1.3 (run r16) and kept in 1.4 and 2.0 (the floorplan check
holds every pin of r19's placed design to the table, and r19's LEF has
release 1.4's outline and pins). ``flow/pin_table.tsv`` lists every
pin with its edge, layer, centre and size; ``make pin-table`` writes it from
the floorplan database, and ``make check-floorplan`` fails on any pin of the
placed design that has moved from it, is missing or is not in it.

=====  ==============================  =====  ======  =======================  ==========  ===============
edge   ports, in order along the edge  count  layers  pins at (um)             apart (um)  stretch (um)
=====  ==============================  =====  ======  =======================  ==========  ===============
west   ``retx_desc``, ``retx_plane``,  90     M4      y 2.892 to 75.084        0.81        2.5 to 75.5
       ``retx_flow``, ``retx_valid``,
       ``retx_ready``, ``retx_last``,
       ``retx_empty``,
       ``retx_req_valid``,
       ``retx_req_ready``,
       ``retx_req_plane``,
       ``retx_req_flow``
west   ``enq_flow``, ``enq_plane``,    76     M4, M6  y 77.484 to 149.520      0.96        77.0 to 150.0
       ``enq_valid``, ``enq_ready``,
       ``enq_desc``
east   ``ack_psn``, ``ack_flow``,      34     M4, M6  y 60.300 to 80.912       0.63        60.0 to 92.5
       ``ack_valid``, ``ack_ready``
east   ``free_ready``,                 18     M4, M6  y 81.552 to 92.172       0.63        60.0 to 92.5
       ``free_valid``,
       ``free_handle``
north  ``ahb_haddr``, ``ahb_htrans``,  86     M5      x 2.700 to 40.524        0.44        2.5 to 42.5
       ``ahb_hsize``, ``ahb_hsel``,
       ``ahb_hwrite``,
       ``ahb_hready``,
       ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hwdata``,
       ``ahb_hrdata``
north  ``plane_down``                  4      M5      x 40.956 to 42.300       0.44        2.5 to 42.5
south  ``scan_in``                     8      M5      x 3.612 to 19.356        2.25        2.5 to 20.5
south  ``fabric_clk``                  1      M5      x 22.428                 -           fixed
south  ``core_rst_n``,                 4      M5      x 26.748 to 40.236       4.5         24.5 to 42.5
       ``fabric_rst_n``,
       ``test_mode``, ``scan_en``
south  ``core_clk``                    1      M5      x 100.572                -           fixed
south  ``scan_out``                    8      M5      x 187.548 to 222.972     5.06        185.0 to 225.5
=====  ==============================  =====  ======  =======================  ==========  ===============

``core_clk`` enters in the middle of bank 1's pin channel, so that its tree
starts in the middle of the band, and ``fabric_clk`` under the west column.
The enqueue buses and ``enq_valid`` and ``enq_ready``, and ``ack_flow``,
``ack_valid``, ``ack_ready``, ``free_ready`` and ``free_valid``, are on M6
and M4 as listed in ``flow/pin_table.tsv``, each bus on one layer.

Against release 1.2, the enqueue, ACK, free and clock pins stand where they
stood. The retransmit pins spread from y 56.6 to 75.5 um over their whole
stretch, all on M4, with the descriptor bus at the south end; the AHB and
``plane_down`` pins spread from x 27.2 to 39.7 um over theirs, with
``plane_down`` moved to the east end; the scan inputs now take 2.5 to
20.5 um, west of ``fabric_clk``, and the resets, ``test_mode`` and
``scan_en`` 24.5 to 42.5 um, east of it (release 1.2 had one stretch of
2.5 to 42.5 um for both, which spread pins would have put on both sides of
the clock pin); ``scan_out`` spreads from x 200.7 to 201.4 um over its
stretch. The top level routes to the new positions once, or takes them from
the released LEF.

Spread pins put a port's registers along its whole stretch, and the clock
tree builder moved the clock gates that ``retx_ready`` enables to their
registers, one of them 56.7 um from the pin (trial t38p), over the port
check's 40 um. The flow now places each port clock gate whose registers lie
over 30 um from its pin 30 um toward them and fixes it there (eight gates:
six of the retransmit outputs and two of the AHB port). The port check
passes on release 1.3's routed design (run r16): 310 ports, no first cell
over 20 um and no first register over 40 um from its pin, the farthest
34.5 um (``ahb_haddr[0]`` at a clock gate of the AHB registers; 28.2 um in
r15). The trials are in ``runs/table.rst``. On release 2.0's routed design
(run r19) the port check finds 310 ports, none with its first cell over
20 um or a first register over 40 um from its pin, the farthest 35.1 um
(``ahb_haddr[0]``), and the utilization is 62.6% of the core.

From release 1.3 on, the outline, the pins and the pin order change only
with a note in these integration notes that names the pins, their old and
new positions and the reason. ``flow/pin_table.tsv`` is regenerated with
``make pin-table`` in the same change, and ``make check-floorplan``, which
CI runs on the placed design, fails until it is.

Clocks and resets
-----------------

==================  ================================  ==============================================
pin                 kind                              requirement
==================  ================================  ==============================================
``core_clk``        clock                             1,111 ps
``fabric_clk``      clock                             2,222 ps, asynchronous to ``core_clk``
``core_rst_n``      asynchronous, active low          low for at least 8 core cycles (8,888 ps)
``fabric_rst_n``    asynchronous, active low          low for at least 8 fabric cycles (17,776 ps)
``plane_down``      asynchronous level, one bit a     set while the plane is down
                    plane
==================  ================================  ==============================================

Each reset pin passes a two-stage synchronizer into its own domain, where
every flop resets synchronously. A domain still runs for two rising edges of
its clock after its pin falls, and it leaves reset at the third rising edge
after the pin rises. The two resets may be asserted and released in any
order, and both together act as each one alone.

A core reset clears every list, table row, counter and queued request.
Pending retransmits and frees are dropped, and descriptors still held are
lost without a handle on the free port. The core then threads its free
lists and clears its tables, which takes about 260 core cycles and at most
300 after the pin rises. Until then ``enq_ready``, ``ack_ready`` and
``retx_req_ready`` stay low, ``retx_valid`` and ``free_valid`` stay low,
and STATUS bit 0 (core ready) reads 0. The fabric domain runs on. ID reads
normally, and a core register access that is pending when the reset takes
effect, or that starts during the reset or the threading, ends with ERROR.
Because the fabric side learns of core ready through a synchronizer, an
access in the first 4 fabric cycles after the traffic ports become ready
can still end with ERROR.

A fabric reset holds ``ahb_hreadyout`` high and ``ahb_hresp`` low, and the
core runs on with all its traffic. A core register access in flight is
abandoned and has no effect beyond that of a completed access. The register
handshake makes this safe. Its request fields are held in registers that the
reset leaves alone and that load only when a request is raised, which lets
the core take a whole request or nothing. On the core side the request's
synchronizer resets to the raised level, and the core takes a new request
only after it has seen the level low. A bank write through MEM_CTRL
therefore happens exactly as requested or not at all, and the next access
gets its own answer.

``plane_down`` passes a two-stage synchronizer on ``core_clk``, which adds
at most three core cycles. When the relink engine is idle and sees a plane
newly down, it sends that plane's enqueues to the flow's target plane and
merges the plane's lists into the surviving ones while traffic goes on.
STATUS bits 7:4 show the synchronized levels, bits 11:8 the planes whose
enqueues are redirected, and RELINK_CYCLES the length of the last relink. A plane that goes
down during a relink waits for it to end, and a plane whose bit falls is
taken back when the engine is idle. The synchronizer is cleared by a core
reset, and a plane that is still down afterwards is relinked again.

The top level must not drive ``test_mode`` or ``scan_en`` high outside test.

Timing
------

The port budgets count from the clock's arrival at the reference register of
each clock (see Hand-off views), and every minimum delay is 0:

=====  ==============================  =====================  ========  ===========
edge   ports                           clock                  budget    output load
                                                              outside
=====  ==============================  =====================  ========  ===========
west   ``enq_*``, ``retx_*``           ``core_clk``           390 ps    4 fF
east   ``ack_*``, ``free_*``           ``core_clk``           555 ps    8 fF
north  ``ahb_*``                       ``fabric_clk``         1,000 ps  4 fF
south  ``scan_in``, ``scan_out``,      ``core_clk`` (chains   3,000 ps  4 fF
       shift mode                      0 to 6),
                                       ``fabric_clk`` (7)
=====  ==============================  =====================  ========  ===========

The resets, ``plane_down``, the scan ports in func, and ``scan_en`` and the
functional ports in shift have no budget. They are bounded to 1,111 ps
without clock latency and have no hold check, and the top level bounds its
side of them itself. Every input is timed as driven by a
``BUFx2_ASAP7_75t_R`` at the pin, and the top level drives each one from a
cell at least that strong, placed by the pin. Inside, each port meets a
buffer of its own within 20 um of the pin and every first register within
40 um (``check_targets``, 310 ports in runs r16, r18 and r19). Every
output comes from a register and every input goes to one. Only the AHB
address phase passes logic on its way, since it is decoded straight into
the registered ``ahb_hreadyout`` and ``ahb_hresp``, and its budget leaves
it 1,155 ps inside before derates. In run r19 the worst output met its
budget by 293.6 ps at SS (``free_valid``) and its hold by 40.6 ps at FF
(``ahb_hrdata[8]``).

The east outputs (``ack_ready``, ``free_valid``, ``free_handle``) are timed
with 8 fF. That covers a repeater's input and a short wire, about 35 um at
the 0.2 fF/um of a port wire in the block (17.6 fF over 86.8 um at
``enq_desc[6]`` in run r12), but not the wire across the die to the receive
path. The top level therefore places a repeater within that distance of
each east output and spends its 555 ps from there.

Every stage that repairs hold keeps 10 ps of margin (``hold_margin`` and
``routed_hold_margin`` in the flow's settings), and each ends on a slack
gate that stops it below that, because flat timing at a top level can read
hold inside a block about 5 ps worse than the block's own. In run r19
sign-off's worst hold is +12.0 ps at FF, +18.9 ps at TT and +29.4 ps at
SS, the same in both modes, all on scan paths inside the free walker (at
FF from ``u_free.walk_head[1][60]`` to the scan input of
``u_free.walk_head[1][56]``).

Release 2.0 builds the trees from a placement at seed 1. Before the trees
are built, every clock gate whose gated net loads 2.2 fF or more of clock
pins is sized to ``ICGx4_ASAP7_75t_SL`` (724 gates in run r19). Each SRAM
clock pin stands behind a clock gate of its memory wrapper, which the
macro's enable opens, and the layout tool's tree builder balances the 26
gated macro pins with the registers. Only without the layout tool's hook
for these pins (``tools/hooks/clock_tree_macros.tcl``) does the flow place
a ``BUFx8_ASAP7_75t_SL`` of its own beside each macro before the tree.
Sign-off's ``clocks`` check passed in run r19 with 14,937 clock pins, a
slew of at most 34.5 ps at TT and a mean ``core_clk`` arrival at SS of
239.4 ps (259.8 ps in r18). The table gives release 2.0's trees as the
clock check of run r19 read them on sign-off's parasitics, with insertion
and skew as the Kurume-RBM plan defines them (section Clock trees). The
shift mode gives the same figures:

==============  ======  =====================  ==========  ========
clock           corner  insertion, first to    timer skew  slew
                        last pin
==============  ======  =====================  ==========  ========
``core_clk``    SS      230.1 to 248.8 ps      42.9 ps     50.0 ps
``core_clk``    FF      154.6 to 169.0 ps      29.8 ps     40.7 ps
``fabric_clk``  SS      127.0 to 129.4 ps      11.6 ps     38.1 ps
``fabric_clk``  FF      86.2 to 89.0 ps        8.8 ps      35.5 ps
==============  ======  =====================  ==========  ========

The check's limits are 300 ps of insertion on ``core_clk`` and 200 ps on
``fabric_clk``, 75 ps and 35 ps of skew, and 60 ps of slew. In release 1.4
(run r18) ``core_clk`` read 246.6 to 277.7 ps, 61.0 ps and 57.1 ps at SS.

The top level builds its clock to each clock pin of the block as to a sink
whose insertion delay is that of the block's reference register, so that
its registers on the block's ports see the clock when the reference register
does. The reference is the register nearest the mean clock arrival at every
corner, as sign-off's constraints rule asks, so it moves whenever the mean
moves. A register named once and kept across releases would leave one side
of each budget easier than the specification by its distance from the
mean, and sign-off's sdc check failed such a register 2.8 ps from the mean
at FF (trial t43f, run record "Run r19: release 2.0"). In run r19's views
the arrival is, behind the clock pin and without the pin's driver:

==============  ===================================================  =================  =================
clock           reference register                                   SS, early to late  FF, early to late
==============  ===================================================  =================  =================
``core_clk``    ``u_xbar.g_kind[1].g_bank[7].g_slot[3].g_part[0]``   207.1 to 240.4 ps  144.2 to 166.7 ps
                ``.bits_q[7]``
``fabric_clk``  ``u_regs.u_ahb.ahb_hrdata[31]``                      102.3 to 119.3 ps  73.4 to 85.1 ps
==============  ===================================================  =================  =================

For example, a west input may arrive up to 390 ps after the clock edge
reaches the reference register, which at SS is 630.4 ps after the edge
reaches the ``core_clk`` pin (240.4 ps late arrival and the 390 ps budget).
Release 1.4's reference for ``core_clk`` arrived at 228.7 to 263.4 ps at SS
and 154.3 to 176.6 ps at FF, and for ``fabric_clk`` at 134.7 to 158.9 ps and
92.0 to 107.3 ps (run r18). A top level balanced to 1.4's views therefore
clocks its port registers 23.0 ps late on ``core_clk`` and 39.6 ps late on
``fabric_clk`` at SS (the late arrivals' difference), which comes out of
the input budgets and adds to the output budgets, and it must build its
clock to the block's pins again to 2.0's arrivals. The views give these
arrivals with each release (``rbm_slow_reference.txt`` and
``rbm_fast_reference.txt``), and the next change of the block must keep its
clock tree (integration notes, section Changes after release), so that the
mean moves only by the registers that the change adds or removes.

The budgets leave nothing for skew between the top level's registers and
the reference register, because the setup uncertainty (33 ps on
``core_clk``, 67 ps on ``fabric_clk``) is kept for jitter. Any difference
between the two comes out of the port's budget. Inside the block the port
registers lie within 8.1 ps of their mean arrival on ``core_clk`` and
1.2 ps on ``fabric_clk`` at SS (sign-off's port skew in run r19, over
231 and 73 port registers). The two clocks, and the two instances, are
never balanced against each other.

Power
-----

The workload run of the bench draws 31.7 mW at TT and 36.9 mW at FF in
release 2.1 (run r20, as in release 2.0's r19; sign-off's power check less
the 47.4 mW that it adds to the macros for the drop analysis), against
84.2 mW and 89.7 mW in release 1.4. The cut is the kit's macro views'
clock energy, which they charge on every clock edge whatever the enable.
Priced at the specification's energy per access, the workload's SRAM
accesses draw 9.4 mW against the views' 14.3 mW (run record "Workload
power by group", section SRAM power by access count). Each SRAM macro's clock is gated by the macro's enable, so a
macro draws clock power only in the cycles that access it. The macros draw
14.3 mW of the 31.7 mW at TT, the clock network (tree buffers, clock gates
and register clock pins) 12.0 mW and the rest of the logic 5.3 mW (run
record "Workload power by group"). The macro figures rest on the kit's
typical-only SRAM views and are estimates. A top level that budgets the
block's supply for a macro accessed every cycle takes the 79.1 mW of the
drop analysis at TT.

The supply grid is a mesh on the block's seven layers. Rails run along the
cell rows on M1 and M2, M5 straps reach them through via stacks and reach the
macros' M4 supply pins, M6 straps join M5 to M7, and the M7 straps are the
block's supply pins. The table gives each layer's share of its routing
tracks taken by the grid (where a shape, widened by its spacing and half a
track wire, covers a track) and by signal wire, by net class, on release
2.0's layout (run r19, ``runs/layers.txt``). Sign-off's routed wire is
660.6 mm in run r19 (692.9 mm in r16, 875.5 mm in r18). Crossbar nets are
those under ``u_xbar`` by name or driver and those that reach a macro pin.

=====  ==========  ============================  ========  =====  ========  =====
layer  direction   supply shapes                 grid      clock  crossbar  other
=====  ==========  ============================  ========  =====  ========  =====
M1     vertical    rails along the rows,         12.2%     0      0         0
                   0.018 um, every 0.54 um
M2     horizontal  rails, 0.018 um, every        8.7%      0.3%   0.8%      8.4%
                   0.54 um
M3     vertical    via stacks, M2 to M5          0.4%      0.8%   1.3%      14.1%
M4     horizontal  via stacks, M2 to M5          1.1%      0.7%   1.3%      17.5%
M5     vertical    straps, 0.12 um, every        11.6%     0.6%   5.1%      11.7%
                   5.4 um, 1.8 um over macros
M6     horizontal  straps, 0.288 um, every       7.6%      1.1%   3.1%      17.4%
                   10.8 um
M7     vertical    straps, 0.544 um, every       13.0%     0.8%   1.1%      4.7%
                   10.8 um
=====  ==========  ============================  ========  =====  ========  =====

M1 carries cell pins only, since routing starts at M2. The crossbar's buses
between the requesters in the band and the bank macros hold 88.7 mm of wire,
most of it on M5 (36.6 mm), where they drop into the bank channels, and on
M6 and M3 (16.8 mm and 12.2 mm). The clock trees' nets between their
buffers route on M5 to M7 at twice the width and spacing, and the nets to
the registers on any layer. The macros block M1 to M4 over their area, and
their pins stand on M4. M7 is the least used layer, with 6.6% of its tracks
in signals. Note that the grid share counts each strap alone, and the
0.64 um between the two straps of an M7 pair counts as free.

VDD and VSS are each 21 M7 straps, 0.544 x 152.55 um from the die's south
edge to its north edge, with centres at x = 4.264 + n x 10.8 um for VDD and
3.080 + n x 10.8 um for VSS (n = 0 to 20). Each strap is one pin, and the
LEF adds a 32 nm shape at each end where it meets the die's edge. The block
is an obstruction on M1 to M7 but for its pins, and has no shape on M8, M9
or V7 to V9 (the GDS layer check of run r19 counts none).
M6 straps cross every M7 strap every 10.8 um, at y = 1.977 + m x 10.8 um
for VDD and 1.593 + m x 10.8 um for VSS (m = 0 to 13), each joined to it by
a via.

Supply feed
-----------

The static drop limit of 3% of 0.7 V (21 mV) runs from the chip's bumps to
the cells, so the top level and the block share it. The block takes 2%
(14 mV) and leaves 1% (7 mV) to the top level for its own drop from the
bumps to the block's straps. The block cannot do with much less: with every
strap held at the supply over its whole length it still drops 1.58% (VDD)
and 1.42% (VSS), in the grid below M7 (the vias to M6 around the table
macros, the M5 straps, via stacks and rails), so a smaller share would need
a denser grid in the block, and its tracks would come from the crossbar
buses. Within 2% the top level keeps a third of the limit for its bumps,
its redistribution layer and its vias onto the straps.

The block's supply-feed contract is the feed that gives it that share, and
sign-off's drop (the ``ir`` check) is run at exactly that feed:

* The top level joins every VDD and VSS M7 strap from above, at each of the
  strap's two ends and, between them, over the block's own vias from the
  strap to M6, no more than 25 um apart along the strap (centre to
  centre). That is 8 points a strap and 168 a rail: y = 0.272 and
  152.278 um (the ends) on every strap, and y = 23.577, 45.177, 66.777,
  88.377, 109.977 and 131.577 um on the VDD straps, y = 23.193, 44.793,
  66.393, 87.993, 109.593 and 131.193 um on the VSS straps.
* Each join is at least as wide as the strap (0.544 um square) and is
  centred on its point. The top level may join the straps at more points,
  but not at fewer or at others. The contract is the points, not a pitch
  alone, because where the points fall matters as much as how far apart
  they are: 9 points spread evenly 19.0 um apart, between the vias, drop
  2.28%, more than these 8 on the vias (run record "Static drop at the
  table macros", section on the supply-feed contract).
* ``signoff/rbm_feed.toml`` lists the points as sign-off's
  ``power.sources``, and the sign-off configuration includes it. It is
  generated from the routed DEF by ``make power-feed FEED_PITCH=25``
  (``scripts/power_feed.tcl``, which finds the straps and their vias by
  query), and ``make signoff`` generates it again from the routed DEF and
  stops where the committed file differs from the layout's points. Its header gives the command.

Sign-off's ``ir`` check, in the typical corner with every SRAM drawing its
full load (132.3 mW, 188 mA a rail), gives on release 1.2's layout
(run r15):

====  ==========================  ===================  ==================  ==============
rail  at the contract's points    fed at the strap     every strap held    worst point
                                  ends alone           whole               in the block
====  ==========================  ===================  ==================  ==============
VDD   1.81% (12.7 mV)             15.54% (109 mV)      1.58% (11.1 mV)     head table of
                                                                           lane 1
VSS   1.61% (11.3 mV)             15.42% (108 mV)      1.42% (9.9 mV)      head table of
                                                                           lane 1
====  ==========================  ===================  ==================  ==============

Each column is a run of sign-off's ``ir`` check with its own feed. The head
table of lane 1 is at (64.3, 76.4) um; fed at the ends the worst VSS point
is the tail table of lane 0 at (80.7, 76.0) um. On release 1.3's layout (run
r16) sign-off's ``ir`` check at the contract's points gives 1.81% (12.7 mV)
on VDD and 1.61% (11.3 mV) on VSS, both at the head table of lane 1. On
release 2.0's layout (run r19), with its lower power, it gives 0.88%
(6.18 mV) on VDD at the same macro and 0.83% (5.82 mV) on VSS at the root
buffer of ``core_clk``. Release 2.0 keeps the grid and the feed points: its
DEF gives the same 336 points (``make signoff`` generates them again and
compares). The other columns and the pitch study were run on release 1.2's
layout only.

Warning: a top level that joins the straps only where they meet the die's
north and south edges, as a seven-layer top level on its own M7 can, leaves
the block at 15.54% (VDD) and 15.42% (VSS), five times the whole limit,
with the cells in the middle of the band up to 109 mV below the supply at
the straps' ends. That is outside the contract, and the block is not
signed off for it.

Condition on the chip's power plan: the product has no layer above M7, and
the derived seven-layer technology removes M8 and M9 and every via that
names them, so it has no via from the Pad layer to M7. The chip's power plan
must give one (a redistribution or bump layer over the block with a via
onto M7 at each of the contract's points) and have it in the technology and
the decks that the chip is checked with. Without it the contract cannot be
met, and only the ends-only feed above remains.

Current for the chip's electromigration check, from sign-off's current file
at the contract's points on release 1.2's layout (run r15, ``python3
scripts/feed_currents build/signoff/ir-25/ir VDD signoff/rbm_feed.toml``,
TT, the power above):

==================================  ====================  ====================
                                    VDD                   VSS
==================================  ====================  ====================
all points of a rail                188.2 mA              188.2 mA
one point, most                     3.86 mA at            3.76 mA at
                                    (79.864, 88.377)      (78.680, 66.393)
one point, mean                     1.12 mA               1.12 mA
one strap, most (its 8 points)      17.2 mA, x = 79.864   17.1 mA, x = 78.680
one strap, mean                     9.0 mA                9.0 mA
==================================  ====================  ====================

The busiest points are over the table macros in the middle of the band, so
each join must carry 3.9 mA and each strap's joins together 17.2 mA. Fed at
the ends alone, one strap end would carry up to 7.6 mA.

On release 2.0's layout the same script on the current files of its release
run (run r19, ``build/signoff-full/ir``) gives 113.0 mA a rail, 2.02 mA
(VDD) and 1.97 mA (VSS) at the busiest point and 9.5 mA on the busiest
strap, at the same points and straps as above, because the macros' clocks
now run only when they are accessed.

Timing at SS holds only with the contract met. Sign-off times the slow
corner with every cell at the library's 0.63 V and takes no drop into the
timing, so the 3% limit is what keeps the cells near that voltage. At the
contract's points the block's cells are within 1.81% of the supply at the
points on release 1.3's layout and within 0.88% on release 2.0's. Fed at the ends
alone they would be up to 15.5% (109 mV) below it on release 1.2's layout, 7.1% (49.5 mV) on
average, and the worst path's margin of 63.3 ps at SS (run r19), 6% of the
1,020 ps that a core path has, would not survive: by an alpha-power
estimate (threshold 0.25 V, exponent 1.3; not a sign-off figure), cells at
0.54 V instead of 0.63 V are about 20% slower.

Test
----

Scan is full, with eight chains that never cross a clock domain. Both clocks
shift at 100 MHz (10 ns). In release 2.0 the longest chain loads in
21.17 us (run r19):

======  ==============  ======  ===========  ==================  ==============
chain   clock           flops   shift time   scan_out inverted   in 1.4
======  ==============  ======  ===========  ==================  ==============
0       ``core_clk``    2,116   21.16 us     no                  2,108, no
1       ``core_clk``    2,115   21.15 us     yes                 2,120, no
2       ``core_clk``    2,115   21.15 us     yes                 2,122, no
3       ``core_clk``    2,115   21.15 us     yes                 2,120, no
4       ``core_clk``    2,115   21.15 us     yes                 2,114, no
5       ``core_clk``    2,115   21.15 us     yes                 2,110, no
6       ``core_clk``    2,117   21.17 us     yes                 2,114, no
7       ``fabric_clk``  85      0.85 us      yes                 85, yes
======  ==============  ======  ===========  ==================  ==============

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths and
polarities are those of the scan check, which shifted every chain in
simulation of r19's routed netlist (14,893 flops). The chains are stitched
by location after global placement and ordered again by clock leaf once
the tree is built, each keeping its flops and its ends. Note that a test
program written for release 1.4 must change: every core chain's length
changed, and chains 1 to 6 now invert at ``scan_out``. The floorplan check
traced each chain of r19's placed design to its clock (chains 0 to 6 on
``core_clk``, chain 7 on ``fabric_clk``), and the 23 spare flops are on no
chain.

``scan_en`` selects the scan input of every flop and opens the test enable
of every clock gate, so all gated clocks run while shifting. Its buffer tree
reaches 15,635 loads in release 2.0 (the floorplan check on r19's placed
design). In func it is
held at 0. The tester changes it, the functional inputs and the scan inputs
only from 1,000 to 3,000 ps after a rising edge of their clock, and strobes
the outputs from 7,500 ps after the edge (Kurume-RBM interface
specification, section Scan test). The shift mode therefore bounds them like
the asynchronous pins, without a hold check, and the scan check asserts
those windows on its own tester. ``test_mode`` is read by no cell, because
the clock gates open on ``scan_en`` and every flop resets synchronously, and
sign-off lists it as an unread input with that reason. It has no buffer. The
constraints hold it at 0 in func and at 1 in shift.

Rebuild
-------

A clean checkout needs the installed ASAP7 platform (``$FLOW_HOME``), the
``signoff`` command and the synthesis, layout, simulation and equivalence
tools that ``tools/`` names. Each target builds what it needs. Release 2.0
is rebuilt from commit 46e5803 by ``make signoff``, and the earlier
releases from their own commits (Kurume-RBM releases). The steps, with
their times in the make log of run r19:

=============================================  ==============================================  ==============
command                                        does                                            r19
=============================================  ==============================================  ==============
``make synth``                                 synthesis, with the seven-layer technology      57 s
``make place``                                 floorplan, scan, placement and stitching        37 s
``make final``                                 clock trees, scan order, routing and the        110 s
                                               routed repair
``make views``                                 hand-off views, each in its own session         0 to 37 s each
``make signoff SIGNOFF_FLAGS=--record``        sign-off, view read-back and own checks         49 min
``make report-layers RUN=rNN``                 layer, grid and pin report                      not timed
=============================================  ==============================================  ==============

In run r19 the sign-off command's last item ended 2,602 s after its start,
and the whole ``make signoff`` took 49 minutes on 8 cores (make log). The
views depend on these inputs, where the flow's common inputs are
``flow/settings.tcl``, ``flow/load.tcl``, ``flow/rc.tcl`` and the SDC of
``constraints/``:

===================  =====================  ======================================  ========================================
view                 make target            file                                    inputs
===================  =====================  ======================================  ========================================
technology           ``make tech``          ``build/tech/asap7_tech_7m.lef``,       the kit's technology, ``make_tech7``
                                            ``asap7_7m.lyt``
GDS                  ``make gds``           ``build/metal/rbm_final.gds``           ``rbm_final.def``, the technology, the
                                                                                    kit's cell LEF and GDS, ``def2gds``
LEF                  ``make views``         ``build/metal/views/rbm.lef``           ``11_metal.odb``, ``flow/views.tcl``,
                                                                                    the flow's common inputs
SDC                  ``make views``         ``rbm_func.sdc``, ``rbm_shift.sdc``     as LEF, checked by ``check_sdc``
Liberty              ``make views``         ``rbm_slow.lib``, ``rbm_fast.lib``      as LEF, and ``rbm_func.sdc``
reference arrivals   ``make views``         ``rbm_slow_reference.txt``,             written with the Liberty view
                                            ``rbm_fast_reference.txt``
SPEF, netlists       ``make views``         ``rbm.spef``, ``rbm.v``,                as LEF
                                            ``rbm_lvs.v``
released views       ``make                 ``views/``                              the LEF and Liberty views of
                     release-views``                                                ``build/metal/views``
layer report         ``make                 ``build/metal/reports/layers.txt``      ``11_metal.odb``, ``report_layers.tcl``,
                     report-layers``                                                the flow's settings
===================  =====================  ======================================  ========================================

Hand-off views
--------------

``make views`` writes the views of the released block into ``build/metal/views``,
each in a layout session of its own, and makes the GDS and the seven-layer
technology too:

==================  ===========================  ============================================
view                file                         content
==================  ===========================  ============================================
GDS                 ``rbm_final.gds``            routed block on the seven-layer stack, with
                                                 the cells' layouts merged and each SRAM an
                                                 empty cell, since the kit's SRAMs have no
                                                 layout
LEF                 ``rbm.lef``                  abstract with the pins on M4, M5 and M6, the
                                                 M7 supply straps as VDD and VSS, and M1 to
                                                 M7 blocked except around the pins and straps
Liberty             ``rbm_slow.lib``,            timing model of the ports at SS and at FF,
                    ``rbm_fast.lib``             each written in a session that read only its
                                                 own corner
reference arrivals  ``rbm_slow_reference.txt``,  clock arrival, early and late, at the
                    ``rbm_fast_reference.txt``   registers that the port budgets count from
SRAM arcs           ``rbm_slow_sram_arcs.txt``,  ports whose worst path at that corner passes
                    ``rbm_fast_sram_arcs.txt``   a macro pin
SDC                 ``rbm_func.sdc``,            constraints of each mode as sign-off applies
                    ``rbm_shift.sdc``            them to the routed block, in ps and fF
netlist             ``rbm.v``                    Verilog of the routed block, with the macros,
                                                 taps and fillers as instances
LVS netlist         ``rbm_lvs.v``                the same with the VDD and VSS pins of every
                                                 instance connected
SPEF                ``rbm.spef``                 parasitics of the routed block, with the
                                                 couplings
technology          ``build/tech``               the seven-layer technology files, derived
                                                 from the kit by ``scripts/make_tech7``
==================  ===========================  ============================================

The LEF and both Liberty files are also released under ``views/``, copied
by ``make release-views``, and the sign-off command compares them with
those of each build (``[[rebuilt]]`` in ``signoff/rbm.toml``, to 1% or
0.5 ps in Liberty). The views that run r19 rebuilt equal the released ones.
Each begins with a line saying that ``make views`` wrote it from the
routed block and that it must not be edited.

The seven-layer technology is the kit's technology LEF less the layers
``V7``, ``M8``, ``V8``, ``M9`` and ``V9``, the vias ``VIA78``, ``VIA89`` and
``VIA9Pad``, and the via rules ``M8_M7``, ``M9_M8`` and ``Pad_M9``. The
``Pad`` layer stays, with no via to M7.

The SDC in ``constraints/`` sets each port budget against the mean clock
arrival at the block's registers through a procedure that the sign-off
command supplies (``at_mean_arrival``), which the top level does not have.
The SDC views are therefore written from the routed design, with both
corners loaded, and that procedure is resolved into plain commands: each
budget names the register nearest the mean arrival at both corners as its
``-reference_pin``, and the driving cells name no library, so that a file
reads at either corner. ``scripts/check_sdc`` fails a view that sources a
file or names an absolute path, that procedure or a library. The reference
registers and their arrivals are given under Timing.

The timing models are written without the ports' driving cells, because the
top level drives the pins with its own cells. They leave out the path
exceptions with ``-through`` or ``-to`` (the register handshake's crossing
paths), so they are tighter there than the block. Their delays are nominal,
as a cell's are, so the top level's delay derates apply to them, while their
setup and hold checks already hold the block's 5% derates and take no check
derate of the top level. The models are written in func mode, and shift mode
has its SDC view only. In func mode the block bounds the asynchronous pins
and the scan ports by a delay limit without clock latency, which a model
cannot hold: the model times them like clocked pins, with the block's clock
insertion in their arcs, so the top level bounds them itself (see Clocks and
resets).

No arc of the models depends on an SRAM, whose views the kit has at the
typical corner only. Both SRAM arc lists are empty in runs r16 and r19,
because every port is registered by its pin and the AHB address phase
reaches only decode logic. Should a later layout list a port there, its
arcs are estimates.

The SPEF view is extracted by OpenROAD from the routed DEF, with the kit's
rules and the kit's via resistances on the cut layers (17.2 ohm on V1 to
V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6), as sign-off extracts, and the SDC
and Liberty views read it. Up to release 1.0 the views were extracted by
the layout tool, which reads 14% more wire capacitance than sign-off (run
r13: 120.1 pF against 105.1 pF), and the slow model then gave ``core_clk`` a
minimum period of 1,117.5 ps against the 1,111 ps clock. In release 1.1 it
gave 1,068.3 ps, sign-off's worst internal path to within 0.1 ps. In
release 1.2 it gave 1,051.1 ps, 3.4 ps above sign-off's worst internal
path. In release 1.3 (run r16) it gave 1,053.3 ps, 3.6 ps above sign-off's
worst internal path (1,049.7 ps), and the fast model 733.8 ps. In release
1.4 (run r18) the slow model gave 1,083.0 ps. In release 2.0 (run r19) the
slow model gives 1,048.0 ps, 0.3 ps above sign-off's worst internal path
(1,047.7 ps, the clock less sign-off's worst setup slack, from
``u_free.walk_head[4][13]`` to ``u_retx.req_desc_ptr[6]``), and the fast
model 715.4 ps, 2.5 ps above sign-off's 712.9 ps.
The SPEF serves SS, TT and FF, because sign-off extracts once with one set
of rules for all three corners.

The abstract blocks M1 to M3 over the whole block. On M4 to M7 it leaves
72 nm around each pin, out to the block's edge, and around each M7 strap.
The kit's technology counts an obstruction as wide metal
(``USEMINSPACING OBS OFF``), which needs 72 nm from a pin, so with the
minimum spacing (24 nm on M4 and M5, 32 nm on M6 and M7) the router found no
way into 37 pins. The Vt implant layers stay blocked over the whole block.

The routed netlist holds the taps and fillers that the GDS holds, and the
design has no decap cells. A top-level LVS reads ``rbm_lvs.v``, which also
connects the VDD and VSS pins of every cell and macro. A top-level timing
run may prefer ``rbm.v``, whose taps and fillers have no Liberty model.

Read-back
~~~~~~~~~

``make check-views`` reads the LEF abstract and the Liberty model as a macro
in a small wrapper, one session at SS and one at FF, and ``make signoff``
runs it after the sign-off command. It fails on any
of these:

============  ==============================================================
part          fails where
============  ==============================================================
ports         a LEF pin and a model port differ in name or direction
budgets       the budgets of ``rbm_func.sdc`` (304 ports) differ from those
              that sign-off applied
port slacks   a port's setup or hold slack in the wrapper lies more than
              25 ps from sign-off's at SS, or 15 ps at FF, where an input's
              is its worst path in the block on sign-off's parasitics and
              constraints, which may lie no higher than sign-off's table
pin shapes    a signal pin does not reach the block's edge, leaves on a layer
              whose direction does not cross that edge, is narrower than the
              layer's wire, lies off the kit's track grid, or has an
              obstruction of its layer within 72 nm
pin access    the router finds no way into a pin, with the abstract placed
              at (8.64, 8.64) um in a wrapper floorplan, an origin on every
              track pitch and the row height
registered    a port's slack under a top that registers the ports lies
top           outside the same tolerance of sign-off's (since c8dc018)
clock         a model's minimum_period is over its clock's period, lies
periods       outside the tolerance of sign-off's worst internal path, or is
              flagged by the timer's own period check, or a clock pin has a
              setup or hold arc that cannot be compared
============  ==============================================================

The wrapper passes each port straight to the block and applies the SDC
view's budgets at its own ports, as the top level's constraints would. In
the wrapper a budget counts from the model's clock pin, moved by the
reference register's arrival, late for setup and early for hold, as
sign-off takes it.

A second session per corner (``scripts/check_views_top.tcl``, since c8dc018)
puts the model under a top that registers its ports: each compared input is
driven by a ``DFFHQNx1`` of its budget's clock through the view's driving
cell, and each output ends on one behind the view's load, with the view's
clocks propagated. The model's arcs are then timed with the slews and loads
of real cells. Each port's slack there is brought back to its budget by
taking the wrapper's arrival (inputs) or required time (outputs) and must
lie within the same tolerance of sign-off's. In runs r16 and r19 it gave
the figures below:

======  =====  ==========================  ====================================
corner  check  registered top minus        lowest slack with the top's flops
               sign-off                    at the clock port, not balanced
======  =====  ==========================  ====================================
SS      setup  -9.8 to +13.0 ps (r16)      +564.4 ps (``free_valid``, r16)
SS      hold   -10.5 to +19.4 ps (r16)     -68.3 ps (``enq_flow[0]``, r16)
FF      setup  -4.9 to +6.7 ps (r16)       +782.8 ps (``free_valid``, r16)
FF      hold   -4.8 to +7.0 ps (r16)       -86.0 ps (``enq_desc[22]``, r16)
SS      setup  -8.4 to +10.5 ps (r19)      +572.5 ps (``free_valid``, r19)
SS      hold   -8.4 to +18.1 ps (r19)      -46.9 ps (``enq_desc[36]``, r19)
FF      setup  -4.7 to +6.8 ps (r19)       +792.1 ps (``free_valid``, r19)
FF      hold   -3.5 to +6.0 ps (r19)       -82.2 ps (``retx_req_plane[0]``, r19)
======  =====  ==========================  ====================================

The last column shows why the top level must clock its registers on the
ports as the reference register is clocked (see Timing): taken straight
from the clock port, they miss hold into the block by up to 82 ps (r19). An
``ack_ready`` arc moved by 100 ps in a copy of the SS model fails this part
(setup 195.6 ps against sign-off's 304.0 ps). The router alone does not see an obstruction drawn over a pin: it
still reached every pin of an abstract that blocks each layer over the whole
block, which the pin shape part fails on all 330 pins. Each part was seen to
fail on a damaged copy of r12's views (an obstruction over ``enq_desc[6]``,
a missing pin, an arc 100 ps late, a budget changed, a pin 12 nm off track).

======  =====  ============================  ============================  ============================  ============================  ============================  ============================  ============================
corner  check  r10, wrapper minus sign-off   r12                           r13 (passes)                  r14, corrected (passes)       r15 (passes)                  r16 (passes)                  r19 (passes)
======  =====  ============================  ============================  ============================  ============================  ============================  ============================  ============================
SS      setup  -36.1 to +10.3 ps             -47.0 to +5.8 ps (fails)      -13.3 to +6.2 ps              -6.9 to +6.5 ps               -6.6 to +6.1 ps               -7.9 to +7.5 ps               -7.6 to +7.2 ps
SS      hold   -11.4 to +34.5 ps             -14.4 to +44.5 ps (fails)     -17.0 to +7.8 ps              -4.9 to +4.8 ps               -6.8 to +6.7 ps               -6.2 to +6.1 ps               -5.8 to +5.7 ps
FF      setup  -22.3 to +3.4 ps              -28.2 to +2.5 ps (fails)      -7.0 to +2.5 ps               -2.7 to +2.4 ps               -2.7 to +2.5 ps               -3.3 to +3.1 ps               -3.0 to +2.7 ps
FF      hold   -4.1 to +22.0 ps              -5.6 to +28.2 ps (fails)      -5.2 to +3.3 ps               -2.0 to +2.0 ps               -2.0 to +2.0 ps               -2.7 to +2.6 ps               -2.9 to +2.9 ps
======  =====  ============================  ============================  ============================  ============================  ============================  ============================  ============================

Runs r10 and r12 were judged with tolerances of 40 ps at SS and 25 ps at FF.
In r12 ``enq_desc[6]`` set both ends of the widest range. Timing-driven
placement had replaced its port buffer by an inverter 90 um inside, so the
pin drove a 17.6 fF wire, which the model holds as a lumped pin load, and
its port register stood 186 um from the pin. The flow now keeps the net
between each pin and its buffer from every repair, puts the buffer at the
pin and moves a port's single register beside it, and ``check_targets``
fails a port cell more than 20 um or a register more than 40 um from its
pin. With no port driving a long wire the tolerances came down to 25 ps and
15 ps.

Sign-off reports an input's slack only where the input starts the worst path
to a register, so its table can show a lesser path of an input and hide the
worst, and can have none at all: in run r13 90 of the 304 budgets at SS had
no setup slack to compare. In run r14 the read-back failed for that reason
on ``enq_valid``: the table gave 238.8 ps at a clock gate's enable, while
the port's worst path, to ``enq_ready``'s register, had 199.0 ps behind a
worse path from inside, and the model's 205.5 ps was compared with the
first. The read-back now times every input's worst path in the block
itself, in a session with sign-off's parasitics and its effective
constraints, which must lie no higher than the table at every input (the
flow's own constraints, with another reference register, read up to 2.4 ps
higher at 96 ports and fail), and compares the wrapper with that. Outputs
keep the table's slack of their own end. With it 303 of the 304 budgets are
compared at each corner and check, and it fails a model whose
``enq_valid`` setup arc is 50 ps late. The correction came after release
1.1's run, and its r14 figures above come from running it on r14's build;
runs r15, r16, r18 and r19 ran it in their release runs, and r17 stopped
before it. The 22 asynchronous and scan ports are not compared. In run
r19, 186 inputs were timed in the block at each corner, none above
sign-off's table.

In run r18, release 1.4's, this step failed at both corners, because the
session timed the ports on release 1.3's database whatever views it read.
The session has read the database of the views it checks since commit
dfcbc6f, after that release (run record "Run r18: release 1.4").

Changes after release
---------------------

The repair stage (``make repair-routed``, in ``flow/repair_routed.tcl``) is
part of every full build and not an ECO. It times func and shift at SS and
FF on the extracted wires of the routed design, repairs setup and hold there
and writes that build's final database, ``build/flow/10_final.odb`` and its
DEF. Release 2.1's released database is the metal-only change's,
``build/metal/11_metal.odb``, with ``rbm_final.def`` beside it.

A change to a released block starts from a copy of the released database,
never from a new build, so that everything the change does not touch stays
as it was signed off. The ECO stage of release 1.4 did not hold to that
well enough (Kurume-RBM design review, findings H31 to H34), and release 2.0
implemented its function again instead. The block's next ECO stage must:

* Synthesize the changed RTL with the base's functional constraints, reuse
  every base gate that is proved equal to the new netlist whatever its
  slack, and route again only the nets whose pins it touched.
* Commit its except list with its sign-off configuration, grouped by cause
  with a reason for each group, and keep ``clock_tree`` in its
  ``[frozen]`` table beside the outline, pins, pin order, ports and
  placement, with ``base_layers`` for a metal-only change.
* Repair hold after its last netlist edit and end each of its stages on a
  slack gate, as every stage of the flow does (hold at 10 ps).
* Run no step of the layout tool's own without a plain fallback.
* Keep every scan chain's polarity, and state its new chain lengths.

The spare cell groups (Kurume-RBM plan, section Spare cells) let a small
fix be made in metal alone. The reference register of the port budgets
moves with any change that moves the mean clock arrival of the registers
(section Timing).

Release 2.1 is such a change. ``make base`` rebuilds release 2.0's routed
database from the files of commit 46e5803 alone, and ``make metal-record``
holds it to r19's (the same DEF, cell count, wire length and gate line).
``make metal`` then applies ``eco/revision_id.tsv``, which moves nine pins:
the inputs of one NOR2 and one AOI21 of ``spare_regs_0`` off their tie net
onto nets that the base already has, and the D pins of
``u_regs.u_ahb.ahb_hrdata[0]`` and ``[1]`` onto the two spare outputs. It
destroys the wires of the 10 nets whose pins moved, routes them again on M2
and M3 and holds every other wire, the clock tree and the fill. Sign-off's
frozen check compares the result with the base. No cell was added, removed,
resized or moved, 10 nets were routed again, and V4 to M7 are unchanged.
The old gates of the two bits stay in place with open outputs.
