Kurume-RBM integration notes
============================

The NIC has two instances of ``rbm``, one for each 800 Gb/s port. They share
nothing, and each is placed as one hard block of 227.772 x 152.55 um, with
the west edge toward its transmit scheduler and the east edge toward the
receive path. The block is an obstruction on every layer from M1 to M7, and
the product has no layer above M7, so the top level routes nothing over it.

Release 3.0 has the function of release 2.1 (Kurume-RBM interface
specification) and reads the same ID, 0x5242_4D02. It is implemented again
from the RTL on the outline, pins and pin order of release 2.0's LEF, which
2.1 kept. Figures on this page come from the release run r22
(its sign-off report, make log, views and own checks) unless another run is
named. Earlier releases are described in Kurume-RBM releases.

A top level built with release 2.1's views needs no change at the pins and
none for the ID. It must take three things again:

* The timing views, which are the Liberty models and resolved SDCs of the
  new layout (section Hand-off views).
* The clock that it builds to each clock pin of the block, because the port
  budgets count from the mean clock arrival at the block's registers, which
  moves with the new clock tree (section Timing).
* The scan chain lengths of the test program. The eight chains are stitched
  anew and balanced to within 2 flops (section Test).

Pins
----

Each group of ports keeps to its stretch of the edge, spread evenly over it
with the single pins between the buses in the middle, and every bus is in
bit order from the start of the stretch (south on the west and east edges,
west on the north and south edges). The floorplan computes each pin's point
from the stretches and the track grid of its layer (``flow/settings.tcl``,
section Pins), so no pin moves with the netlist, the placement or its seed.
Centres are in um from the die's south-west corner, along the edge, and
have stood since release 1.3:

=====  ======================================================================================  =====  ======  =======================  ==========  ============
edge   ports, in order along the edge                                                          count  layers  pins at (um)             apart (um)  stretch (um)
=====  ======================================================================================  =====  ======  =======================  ==========  ============
west   ``retx_desc``, ``retx_plane``, ``retx_flow``, ``retx_valid``, ``retx_ready``,           90     M4      y 2.892 to 75.084        0.81        2.5 to 75.5
       ``retx_last``, ``retx_empty``, ``retx_req_valid``, ``retx_req_ready``,
       ``retx_req_plane``, ``retx_req_flow``
west   ``enq_flow``, ``enq_plane``, ``enq_valid``, ``enq_ready``, ``enq_desc``                 76     M4, M6  y 77.484 to 149.520      0.96        77.0 to 150.0
east   ``ack_psn``, ``ack_flow``, ``ack_valid``, ``ack_ready``                                 34     M4, M6  y 60.300 to 80.912       0.63        60.0 to 92.5
east   ``free_ready``, ``free_valid``, ``free_handle``                                         18     M4, M6  y 81.552 to 92.172       0.63        60.0 to 92.5
north  ``ahb_haddr``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_hsel``, ``ahb_hwrite``,             86     M5      x 2.700 to 40.524        0.44        2.5 to 42.5
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hwdata``, ``ahb_hrdata``
north  ``plane_down``                                                                          4      M5      x 40.956 to 42.300       0.44        2.5 to 42.5
south  ``scan_in``                                                                             8      M5      x 3.612 to 19.356        2.25        2.5 to 20.5
south  ``fabric_clk``                                                                          1      M5      x 22.428                 -           fixed
south  ``core_rst_n``, ``fabric_rst_n``, ``test_mode``, ``scan_en``                            4      M5      x 26.748 to 40.236       4.5         24.5 to 42.5
south  ``core_clk``                                                                            1      M5      x 100.572                -           fixed
south  ``scan_out``                                                                            8      M5      x 187.548 to 222.972     5.06        185.0 to 225.5
=====  ======================================================================================  =====  ======  =======================  ==========  ============

``enq_desc``, ``enq_plane`` and the east pins other than ``ack_psn`` and
``free_handle`` are on M6, and the other west and east pins on M4.
``flow/pin_table.tsv`` lists every pin with its edge, layer, centre and
size. The pin table check holds release 3.0's pins to it, and its LEF has
release 2.0's pins and outline.

The outline, the pins and the pin order change only with a note in these
integration notes that names the pins, their old and new positions and the
reason, and ``make pin-table`` writes the table again in the same change.
Until then ``make check-floorplan``, which CI runs on the placed design,
fails on every pin that has moved from the table, is missing or is not in it.

Clocks and resets
-----------------

==================  ========================================  ==============================================
pin                 kind                                      requirement
==================  ========================================  ==============================================
``core_clk``        clock                                     1,111 ps
``fabric_clk``      clock                                     2,222 ps, asynchronous to ``core_clk``
``core_rst_n``      asynchronous, active low                  low for at least 8 core cycles (8,888 ps)
``fabric_rst_n``    asynchronous, active low                  low for at least 8 fabric cycles (17,776 ps)
``plane_down``      asynchronous level, one bit a plane       set while the plane is down
==================  ========================================  ==============================================

Each reset pin passes a two-stage synchronizer into its own domain, and
``plane_down`` one into the core. Every flop resets synchronously, and the
resets may come and go in any order. After a core reset the traffic ports
accept nothing for about 260 core cycles, at most 300 after the pin rises,
and a fabric reset leaves the core running (Kurume-RBM interface
specification, section Resets). The top level must not drive ``test_mode``
or ``scan_en`` high outside test.

Timing
------

The port budgets count from the clock's arrival at the reference register
of each clock (below), and every minimum delay is 0:

=====  =========================================  ============================================  ========  ===========
edge   ports                                      clock                                         outside   output load
=====  =========================================  ============================================  ========  ===========
west   ``enq_*``, ``retx_*``                      ``core_clk``                                  390 ps    4 fF
east   ``ack_*``, ``free_*``                      ``core_clk``                                  555 ps    8 fF
north  ``ahb_*``                                  ``fabric_clk``                                1,000 ps  4 fF
south  ``scan_in``, ``scan_out``, shift mode      ``core_clk`` (0 to 6), ``fabric_clk`` (7)     3,000 ps  4 fF
=====  =========================================  ============================================  ========  ===========

The resets, ``plane_down``, the scan ports in func, and ``scan_en`` and the
functional ports in shift have no budget. They are bounded to 1,111 ps
without clock latency, have no hold check, and the top level bounds its side
of them itself. Every input is timed as driven by a ``BUFx2_ASAP7_75t_R``,
and the top level drives each from a cell at least that strong by the pin.
Every output comes from a register and every input goes to one, through a
buffer within 20 um of the pin and a first register within 40 um
(``check_targets``, farthest 34.9 um, ``ahb_haddr[0]`` at a clock gate of the AHB registers).
Only the AHB address phase passes logic, with 1,155 ps left inside before
derates. The worst output meets its budget by
317.3 ps (``ack_ready``) at SS and its hold by
44.5 ps (``ahb_hrdata[15]``) at FF. The east outputs'
8 fF covers a repeater's input and about 35 um of wire (0.2 fF/um), so the
top level places a repeater that near each and spends its 555 ps from there.

Every stage of the flow that repairs hold keeps 10 ps of margin and ends on
a slack gate, because flat timing at a top level can read hold inside a
block about 5 ps worse than the block's own. Sign-off's worst hold is
+10.0 ps at FF, +16.6 ps at TT and
+24.9 ps at SS (at FF from ``u_free.walk_live[5][2]`` to the scan input of ``u_free.walk_live[3][2]``, a scan path inside the free walker).

Every SRAM clock pin, and every register group that holds its value, stands
behind a clock gate. The macros see the clock
up to 80.7 ps ahead
of the latest register at SS, so the 50 ps of hold at the SRAM inputs is met by the
clock rather than by delay cells (410 of the
998 hold cells pad SRAM inputs).

The top level builds its clock to each clock pin of the block as to a sink
whose insertion delay is that of the block's reference register, so that its
registers on the ports see the clock when the reference register does. The
reference is the register nearest the mean clock arrival at every corner, as
sign-off's constraints rule asks, so it moves with the mean. It is
``u_retx.u_cplq.data[285]`` on ``core_clk`` and
``u_regs.u_ahb.cross_wdata[13]`` on ``fabric_clk``, and
``views/rbm_slow_reference.txt`` and ``views/rbm_fast_reference.txt`` give
its arrival behind the clock pin without the pin's driver. The table gives
it beside the trees as sign-off's clock check reads them in both modes
(insertion and skew as in the Kurume-RBM plan, section Clock trees). The
limits are 300 ps of insertion and 75 ps of skew on ``core_clk``, 200 ps and
35 ps on ``fabric_clk``, and 60 ps of slew.

==============  ======  ==================================  ==========================  ==========================  ==========================================
clock           corner  insertion, first to last pin (ps)   timer skew (ps)             slew (ps)                   reference, early to late (ps)
==============  ======  ==================================  ==========================  ==========================  ==========================================
``core_clk``    SS      208.11 to 253.71                    56.10                       47.12                       208.56 to 242.43
``core_clk``    FF      140.10 to 172.67                    44.61                       38.69                       143.39 to 165.85
``fabric_clk``  SS      132.88 to 136.57                    13.31                       35.88                       111.81 to 129.50
``fabric_clk``  FF      90.19 to 93.17                      8.94                        33.42                       78.99 to 91.08
==============  ======  ==================================  ==========================  ==========================  ==========================================

For example, a west input may arrive up to 390 ps after the edge reaches the
reference register, at SS 632.4 ps
after the edge at the pin. A top level balanced to release 2.1's arrivals
(Kurume-RBM releases, section Release 2.1) clocks its port registers
2.1 ps off on ``core_clk``
and 10.1 ps off on
``fabric_clk`` at SS, which comes out of one side of every budget.

The budgets leave nothing for skew to the reference register either,
because the setup uncertainty (33 ps and 67 ps) is kept for jitter. Inside
the block the port registers lie within 7.9 ps
of their mean arrival on ``core_clk`` and
1.3 ps on ``fabric_clk`` at SS. The
two clocks, and the two instances, are never balanced against each other.

Power
-----

A top level budgets the block at 27.6 mW at TT and
31.6 mW at FF, the bench's workload run under
sign-off's power check less the 47.4 mW that the check adds to the macros
for the drop analysis. At TT the macros draw 14.3 mW, the
clock network (tree buffers, clock gates and register clock pins)
8.3 mW and the rest of the logic
4.9 mW (run record "Workload power by group").
Everything but the macros is cut by the clock gates of register groups that
hold their value. A top level that budgets the supply for every macro
accessed every cycle takes the 75.0 mW of the
drop analysis.

The macro figures rest on the kit's typical-only SRAM views, which charge
their clock energy on every edge whatever the enable, and that energy is
what the macros' clock gates save. Priced at the specification's energy per
access instead (``make macro-accesses``), the workload's SRAM accesses come
to 9.4 mW, against the views' 14.4 mW.

Supply feed
-----------

The block's supply pins are its M7 straps, 21 a rail, each 0.544 um wide
from the die's south edge to its north edge and centred at
x = 4.264 + n x 10.8 um (VDD) or 3.080 + n x 10.8 um (VSS), n = 0 to 20.
The static drop limit of 3% of 0.7 V (21 mV) from the chip's bumps to the
cells gives 2% (14 mV) to the block and 1% (7 mV) to the top level. A
smaller share would need a denser grid, with tracks taken from the crossbar
buses, because release 1.2's layout dropped 1.58% (VDD) and 1.42% (VSS)
below M7 even with every strap held at the supply (run r15).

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
  centred on its point. More points are allowed, but not fewer or others,
  because where the points fall matters as much as their pitch. 9 points
  spread evenly 19.0 um apart, between the vias, dropped 2.28% in run r15
  (run record "Static drop at the table macros").
* ``signoff/rbm_feed.toml`` lists the points as sign-off's
  ``power.sources``. ``make power-feed FEED_PITCH=25`` writes it from the
  routed DEF, and ``make signoff`` stops where it differs from the layout's.

At the contract's points, with every SRAM at its full load, sign-off's
``ir`` check gives 0.89% (6.2 mV, at ``u_table.g_lane[1].u_head.u_macro``) on VDD and
0.83% (5.8 mV, at ``u_table.g_lane[1].u_tail.u_macro``) on VSS. For electromigration,
``python3 scripts/feed_currents build/signoff-full/ir VDD
signoff/rbm_feed.toml`` (and VSS) gives each join's current at TT. A rail
draws 107.2 mA over its 168 points (0.64 mA a point on average), the busiest join
2.01 mA on VDD at (79.9, 66.8) um and 1.96 mA on VSS at (78.7, 66.4) um, and the busiest
strap's 8 joins 9.45 mA (VDD, x = 79.9 um) and 9.35 mA (VSS, x = 78.7 um).

Warning: a top level that joins the straps only at the die's north and
south edges, as a seven-layer top level on its own M7 can, is outside the
contract, and the block is not signed off for it (on that feed release
1.2's layout dropped 15.54% on VDD and 15.42% on VSS, run r15). The
seven-layer technology has no via from the Pad layer to M7, so the chip's
power plan must give one (a redistribution or bump layer with a via onto M7
at each point) in the technology and decks that the chip is checked with.

Timing at SS holds only with the contract met, because sign-off times SS
with every cell at 0.63 V and no drop. Cells at 0.54 V are about 20% slower
(an alpha-power estimate, not a sign-off figure), which the worst setup
slack of +45.8 ps at SS would not survive.

Test
----

Scan is full, with eight chains that never cross a clock domain, chain *n*
from ``scan_in[n]`` to ``scan_out[n]``. Both clocks shift at 100 MHz, so the
longest chain loads in 21.2 us (2,116 flops). The scan check
shifted every chain in simulation of the routed netlist
(14,893 flops) and gives the lengths and polarities:

=====  ==============  =========================  ============================  ====================
chain  clock           flops                      ``scan_out`` inverted         in release 2.1
=====  ==============  =========================  ============================  ====================
0      ``core_clk``    2,115                      inverted                      2,116, not inverted
1      ``core_clk``    2,116                      not inverted                  2,115, inverted
2      ``core_clk``    2,115                      inverted                      2,115, inverted
3      ``core_clk``    2,116                      not inverted                  2,115, inverted
4      ``core_clk``    2,115                      inverted                      2,115, inverted
5      ``core_clk``    2,116                      not inverted                  2,115, inverted
6      ``core_clk``    2,115                      inverted                      2,117, inverted
7      ``fabric_clk``  85                         inverted                      85, inverted
=====  ==============  =========================  ============================  ====================

The chains are stitched by location after placement and ordered again by
clock leaf once the tree is built, and the spare flops are on no chain.
``scan_en`` selects the scan input of every flop and opens the test enable
of every clock gate, and its buffer tree reaches all 14,893 scan flops and
1,020 clock gates. The tester changes it and every input only 1,000 to 3,000 ps after
their clock's rising edge and strobes the outputs from 7,500 ps (Kurume-RBM
interface specification, section Scan test). ``test_mode`` is read by no
cell, and the constraints hold it at 0 in func and 1 in shift.

Rebuild
-------

A clean checkout needs the installed ASAP7 platform (``$FLOW_HOME``), the
``signoff`` command and the tools that ``tools/`` names, and ``make`` points
``SIGNOFF_SDC_PROCS`` at the ``sdc.tcl`` beside the installed ``signoff``
unless it is set. Release 3.0 is rebuilt from a clean checkout of its
commit by ``make signoff SIGNOFF_FLAGS=--record`` and ``make
signoff-release``. The first took 56
minutes on 8 cores in the release run.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from
``build/flow/10_final.odb`` and makes the GDS and the technology:

==========================================================  ================================================================================================
file                                                        content
==========================================================  ================================================================================================
``rbm_final.gds``                                           routed block, the cells' layouts merged, each SRAM an empty cell, no shape on M8, M9 or V7 to V9
``rbm.lef``                                                 abstract, pins on M4 to M6, M7 straps as VDD and VSS, M1 to M7 blocked elsewhere
``rbm_slow.lib``, ``rbm_fast.lib``                          timing model of the ports at SS and at FF, each from a session of its own corner
``rbm_slow_reference.txt``, ``rbm_fast_reference.txt``      clock arrival, early and late, at the registers that the port budgets count from
``rbm_slow_sram_arcs.txt``, ``rbm_fast_sram_arcs.txt``      ports whose worst path at that corner passes a macro pin
``rbm_func.sdc``, ``rbm_shift.sdc``                         constraints of each mode as sign-off applies them to the routed block, in ps, fF
``rbm.v``, ``rbm_lvs.v``                                    netlist with the macros, taps and fillers, the LVS one with every supply pin joined
``rbm.spef``                                                parasitics of the routed block, with the couplings
==========================================================  ================================================================================================

The LEF, both Liberty models, both SDCs and both reference arrival files
are released under ``views/`` by ``make release-views``, each with a first
line saying that ``make views`` wrote it and that it must not be edited.
Sign-off compares each with its rebuilt copy (``[[rebuilt]]`` in
``signoff/rbm.toml``, to 1% or 0.5 ps in Liberty), and in the release run
all 7 passed.

The SDC in ``constraints/`` sets each port budget against the mean clock
arrival through a procedure of the sign-off command (``at_mean_arrival``),
read from the file that ``SIGNOFF_SDC_PROCS`` names, and stops with a plain
message where that variable is unset or names no readable file
(``tests/cases/sdc_procs.sh``, in ``make test``). The SDC views have the
procedure resolved. Each budget names the register nearest the mean arrival
as its ``-reference_pin``, and no driving cell names a library, so a file
reads at either corner (``scripts/check_sdc`` fails a view that sources a
file, names an absolute path, that procedure or a library). The block can
therefore be timed flat, or synthesized again, with ``views/rbm_func.sdc``
and ``views/rbm_shift.sdc`` and without the sign-off installation.

The timing models are written in func mode without the ports' driving
cells. They leave out the exceptions with ``-through`` or ``-to`` (the
register handshake's crossings), so they are tighter there than the block.
The top level's delay derates apply to their nominal delays, while their
checks already hold the block's 5% derates. A model times the asynchronous
and scan ports like clocked pins, so the top level bounds them itself. The
slow model's ``core_clk`` minimum period is
1,067.0 ps against sign-off's worst
internal path of 1,065.2 ps, and the fast
model's 736.6 ps. The SRAM arc lists
hold no port at SS or FF, and a listed port's arcs are
estimates, since the kit's SRAM views are typical only.

The SPEF view is extracted by OpenROAD from the routed DEF as sign-off
extracts and serves SS, TT and FF. The abstract blocks M1 to M3 and the Vt
implant layers over the whole block, and on M4 to M7 it leaves 72 nm around
each pin and M7 strap, because the kit's technology counts an obstruction
as wide metal (``USEMINSPACING OBS OFF``). A top-level LVS reads
``rbm_lvs.v``, and a timing run may prefer ``rbm.v``, whose taps and fillers
have no Liberty model. The design has no decap cells.

Read-back
~~~~~~~~~

``make check-views`` reads the LEF abstract and the Liberty model as a macro
in a small wrapper at SS and at FF, after the sign-off command under ``make
signoff``. It fails where a LEF pin and a model port differ, where the
budgets of ``rbm_func.sdc`` (304 ports) differ from sign-off's, or where a
port's slack in the wrapper, or under a top that registers the ports, lies
more than 25 ps from sign-off's at SS or 15 ps at FF. It also fails a pin
that misses the edge, leaves on a layer that does not cross it, lies off
the track grid, has an obstruction within 72 nm or cannot be reached by the
router, and a model whose minimum period exceeds its clock's or strays from
sign-off's worst internal path.

The wrapper counts each budget from the model's clock pin moved by the
reference register's arrival, and each input is compared with its worst
path timed in the block on sign-off's parasitics (the 22 asynchronous and
scan ports are not compared). The registered top drives each input from a
``DFFHQNx1`` and ends each output on one. With those flops clocked straight
from the clock port, the last column shows why the top level must clock its
port registers as the reference register is clocked:

======  =====  ===================================  ===================================  ==========================================
corner  check  wrapper minus sign-off (ps)          registered top minus sign-off (ps)   top's flops at the clock port, lowest (ps)
======  =====  ===================================  ===================================  ==========================================
SS      setup  -7.6 to +7.0                         -6.7 to +11.2                        +569.2 (``retx_valid``)
SS      hold   -5.0 to +5.0                         -7.6 to +16.2                        -66.3 (``free_ready``)
FF      setup  -3.1 to +2.8                         -3.6 to +5.7                         +790.2 (``retx_valid``)
FF      hold   -1.9 to +1.9                         -4.2 to +7.1                         -87.0 (``ack_flow[6]``)
======  =====  ===================================  ===================================  ==========================================

Changes after release
---------------------

``make final`` ends with the routed repair, which is no ECO, and writes the
released layout (``build/flow/10_final.odb``, with ``rbm_final.def`` and
``rbm_final.gds``), which sign-off reads. A change to a released block
starts from a copy of that database, never from a new build, so that
everything it does not touch stays as it was signed off. It must:

* Route again only the nets whose connections it changes.
* Keep the outline, pins, pin order, ports, placement and clock tree frozen
  in its sign-off configuration, and the base's layers for a metal-only
  change.
* Repair hold after its last netlist edit and end each of its stages on a
  slack gate, as every stage of the flow does (hold at 10 ps).
* Run no step of the layout tool's own without a plain fallback.
* Keep every scan chain's polarity, and state its new chain lengths.

The spare cell groups (Kurume-RBM plan, section Spare cells) let a small fix
be made in metal alone. Release 3.0 has release 2.0's 23 groups and new ones
at relink (two), enqueue, the allocator and the ACK queue, each with at
least one flop on an ungated clock leaf. The frozen clock tree also keeps
the reference register of the port budgets (section Timing) in place.

``make metal`` applies a patch of ``eco/`` to the routed base that
``METAL_BASE_ODB`` and ``METAL_BASE_DEF`` name (for 3.0, the released
``build/flow/10_final.odb`` and its DEF, whose digest must match the
release run's) and writes the result into ``build/metal``. Spare cells are
the only new logic. A net that only gains or loses a pin keeps its wires,
the change routes on M2 and M3, and the stage stops on any shape from V3 up
that differs from the base, as ``signoff/rbm_metal.toml``'s frozen check
does. ``make metal-record`` names the masks changed and fails on a net
whose wires changed while its connections did not, and ``make drc-coverage
DRC_CHANGE=...`` flags every window of the change that no DRC run reached.
Release 2.1 is rebuilt by ``make base`` and ``make metal`` at ac00dcc.
