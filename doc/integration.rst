Kurume-RBM integration notes
============================

The NIC has two instances of ``rbm``, one for each 800 Gb/s port. They share
nothing, and each is placed as one hard block of 227.772 x 152.55 um, with
the west edge toward its transmit scheduler and the east edge toward the
receive path. The block is an obstruction on every layer from M1 to M7, and
the product has no layer above M7, so the top level routes nothing over it.

Release 3.9 has the function of the Kurume-RBM interface specification and
reads ID 0x5242_4D09. Its table keeps one enqueue a cycle while the list
starts of up to 112 flows come in turn in one table lane (Kurume-RBM
design review, finding H58), which changes no port's protocol; the rest of
its RTL is release 3.7's. It is implemented again from the RTL on the
outline, pins and pin order of release 2.0's LEF, and no pin of either
clock tree is over the 60 ps clock-path slew limit. Figures on this page
come from run r34 (its sign-off report, make log, views and own checks),
unless another run is named. Earlier releases are described in Kurume-RBM
releases.

Release 3.9 is not signed off: the sign-off command ended with SIGNOFF
OPEN, because the static drop at the strap-end feed (section Supply feed)
stands open, and the utilization (72.5% of the core routed, against the
65% that the project's floorplan and targets checks allow) and the
project's clock check (a clock gate's unloaded output, section Timing)
stand open. Sign-off's worst setup (+39.8 ps at SS) and hold (+8.65 ps at
FF) are within the limits but short of the release's aims of +40 and +10
ps, and run r34 signed the layout off on the build folder that made it.

A top level built with release 3.8's views needs no change at the pins.
It must take these things again:

* The ID's revision 0x09 (Kurume-RBM interface specification, section
  Registers), if its software checks it.
* The timing views, which are the Liberty models and resolved SDCs of the
  new layout (section Hand-off views).
* The clock that it builds to each clock pin of the block, because the port
  budgets count from the clock arrival at the block's reference register,
  which moves with the new clock tree (section Timing).
* The scan patterns and the chains' lengths and polarities, since the
  layout is new (section Test): the core chains hold 2,445 or 2,446 flops
  (release 3.8: 2,435 or 2,436), and only chains 3 and 7 invert.

A top level built with release 3.5's views must also take the ID's
revision 0x08 (Kurume-RBM interface specification, section Registers) and
release 3.7's chains: the core chains hold 2,435 or 2,436 flops (release
3.5: 2,393), and chains 0, 2, 4 and 6 no longer invert.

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
size. The pin table check holds release 3.9's pins to it, and its LEF has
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
specification, section Resets). ``enq_ready``, ``ack_ready`` and
``retx_req_ready`` are low at the third rising edge after ``core_rst_n``
falls, at which the core resets, each masked by a synchronizer of the pin
of its own beside its port. The top level must not drive ``test_mode`` or
``scan_en`` high outside test.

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
(``check_targets``, farthest 35.3 um, ``ack_ready`` at its reset synchronizer).
The three readies are each one AND gate after two registers by their pin,
the ready's own and the last stage of its reset synchronizer.
Only the AHB address phase passes logic, with 1,155 ps left inside before
derates. The east outputs'
8 fF covers a repeater's input and about 35 um of wire (0.2 fF/um), so the
top level places a repeater that near each and spends its 555 ps from there.

Every stage of the flow that repairs hold keeps 10 ps of margin (the
routed repair 11 ps) and ends on a slack gate, because flat timing at a
top level can read hold inside a block about 5 ps worse than the block's
own. Sign-off's worst hold is +8.65 ps at FF (+10.74 ps in func), +15.8
ps at TT and +23.8 ps at SS, and its worst setup +39.8 ps at SS, so the
top level has 1.35 ps less of that hold margin than the flow keeps. In the
shift mode the paths
between the two clocks are timed too, since the tester runs both clocks at
one period with their edges together, and sign-off's worst hold of that
mode is the +8.65 ps at FF above.

Every SRAM clock pin, and every register group that holds its value, stands
behind a clock gate. The macros see the clock
up to 82.2 ps ahead
of the latest register at SS, so most of the 50 ps of hold at the SRAM inputs is met by the
clock rather than by delay cells (330 of the
1,367 hold cells pad macro pins, ``make hold-cells``).

The top level builds its clock to each clock pin of the block as to a sink
whose insertion delay is that of the block's reference register, so that its
registers on the ports see the clock when the reference register does. The
reference is the register nearest the mean clock arrival at every corner, as
sign-off's constraints rule asks, so it moves with the mean. It is
``ack_port_psn[8]`` on ``core_clk`` and
``u_regs.u_ahb.cross_wdata[13]`` on ``fabric_clk``, and
``views/rbm_slow_reference.txt`` and ``views/rbm_fast_reference.txt`` give
its arrival behind the clock pin without the pin's driver. The table gives
it beside the trees as sign-off's clock check reads them in both modes
(insertion and skew as in the Kurume-RBM plan, section Clock trees). The
limits are 300 ps of insertion and 75 ps of skew on ``core_clk``, 200 ps and
35 ps on ``fabric_clk``, and 60 ps of slew at every pin of a tree.
Every pin of both trees is within the release's slew aim of 50 ps at
every corner.

==============  ======  ==================================  ==========================  ==========================  ==========================================
clock           corner  insertion, first to last pin (ps)   timer skew (ps)             slew (ps)                   reference, early to late (ps)
==============  ======  ==================================  ==========================  ==========================  ==========================================
``core_clk``    SS      215.64 to 261.43                    57.81                       49.15                       211.30 to 245.90
``core_clk``    FF      145.40 to 178.22                    47.37                       43.87                       147.15 to 170.11
``fabric_clk``  SS      142.73 to 146.27                    12.15                       38.26                       119.92 to 139.51
``fabric_clk``  FF      96.45 to 101.62                     10.74                       32.03                       84.41 to 97.59
==============  ======  ==================================  ==========================  ==========================  ==========================================

For example, a west input may arrive up to 390 ps after the edge reaches the
reference register, at SS 635.9 ps
after the edge at the pin. A top level balanced to release 3.8's arrivals
(views of release 3.8) clocks its port registers
19.0 ps late on ``core_clk``
and 9.7 ps late on
``fabric_clk`` at SS (the mean of the early and late arrival), which comes
out of one side of every budget.

The budgets leave nothing for skew to the reference register either,
because the setup uncertainty (33 ps and 67 ps) is kept for jitter. Inside
the block the port registers lie within 9.2 ps of their mean arrival at
SS (sign-off's port skew). The two clocks, and the two instances, are never
balanced against each other.

Power
-----

A top level budgets the block at 28.1 mW at TT, the bench's workload run
under sign-off's power check less the 47.5 mW that the check adds to the
macros for the drop analysis (the FF figure was not measured for 3.9). At
TT the macros draw 12.3 mW and the logic 15.7 mW, of which sign-off counts
6.4 mW as clock network (``make power-breakdown`` was not run on r34).
Everything but the macros is cut by the clock gates of register groups
that hold their value. A top level that budgets the supply for every macro
accessed every cycle takes the 75.6 mW of the drop analysis.

The macro figures rest on the kit's typical-only SRAM views, which charge
their clock energy on every edge whatever the enable, and that energy is
what the macros' clock gates save. Priced at the specification's energy per
access instead (``make macro-accesses``, release 3.0), the workload's SRAM
accesses come to 9.4 mW, against the views' 14.4 mW.

Supply feed
-----------

The block's supply pins are its M7 straps, 21 a rail, each 0.544 um wide
from the die's south edge to its north edge and centred at
x = 4.264 + n x 10.8 um (VDD) or 3.080 + n x 10.8 um (VSS), n = 0 to 20.
The product has no layer above M7 and the block is an obstruction on M1 to
M7, so a seven-layer top level joins the straps on its own M7 where they
meet the die's north and south edges, at y = 0.272 and 152.278 um. That is
the block's supply-feed contract, 42 points a rail, each join at least as
wide as the strap and centred on its point. ``signoff/rbm_feed.toml`` lists
the points as sign-off's ``power.sources`` (``make power-feed`` writes it
from the routed DEF, and ``make signoff`` stops where it differs from the
layout's), so sign-off's drop (the ``ir`` check) is run at exactly the feed
that the top level can build.

The static drop limit of 3% of 0.7 V (21 mV) from the chip's bumps to the
cells gives 2% (14 mV) to the block and 1% (7 mV) to the top level. Fed at
the strap ends, with every SRAM at its full load, the block drops
7.54% (52.8 mV) on VDD and 7.57% (53.0 mV) on VSS,
worst at ``u_table.g_lane[0].u_tail.u_macro`` and beside it in the middle
of the die (run r34). It meets neither its share nor the 3% of the whole, and it is
not signed off for the drop (``signoff/pending``). Each strap carries its
share of the current along up to 76 um of M7 at 0.401 ohm a square. Wider
straps cannot close the gap: copies of release 1.0's layout with every M7
strap 2.16 um or 4.8 um wide still dropped 6.70% and 4.19% so fed. A top
level that must meet the drop needs a supply feed over the block, which the
seven-layer stack does not have.

Sign-off times SS with every cell at 0.63 V and no drop, so the timing
figures do not include the drop at the strap ends. Cells at 0.57 V, the
supply at the worst macro so fed at SS, are about 13% slower (an
alpha-power estimate, not a sign-off figure), which the worst setup slack
of +39.8 ps at SS would not survive.

Test
----

Scan is full, with eight chains that never cross a clock domain, chain *n*
from ``scan_in[n]`` to ``scan_out[n]``. Both clocks shift at 100 MHz, so the
longest chain loads in 24.5 us (2,446 flops). The scan check
shifted every chain in simulation of the routed netlist
(17,206 flops) and gives the lengths and polarities:

=====  ==============  =====  ======================
chain  clock           flops  ``scan_out`` inverted
=====  ==============  =====  ======================
0      ``core_clk``    2,446  not inverted
1      ``core_clk``    2,446  not inverted
2      ``core_clk``    2,446  not inverted
3      ``core_clk``    2,445  inverted
4      ``core_clk``    2,446  not inverted
5      ``core_clk``    2,446  not inverted
6      ``core_clk``    2,446  not inverted
7      ``fabric_clk``  85     inverted
=====  ==============  =====  ======================

The chains are stitched by location after placement and ordered again by
clock leaf once the tree is built, and the spare flops are on no chain.
``scan_en`` selects the scan input of every flop and opens the test enable
of every clock gate, and its buffer tree reaches all 17,206 scan flops and
the clock gates. The tester changes it and every input only 1,000 to 3,000 ps after
their clock's rising edge and strobes the outputs from 7,500 ps (Kurume-RBM
interface specification, section Scan test). ``test_mode`` is read by no
cell, and the constraints hold it at 0 in func and 1 in shift.

Rebuild
-------

A clean checkout needs the installed ASAP7 platform (``$FLOW_HOME``), the
``signoff`` command and the tools that ``tools/`` names, and ``make`` points
``SIGNOFF_SDC_PROCS`` at the ``sdc.tcl`` beside the installed ``signoff``
unless it is set. Release 3.9 is rebuilt from a clean checkout of its
commit by ``make signoff SIGNOFF_FLAGS=--record``; release 3.8's took 117
minutes with 4 sign-off threads on a machine that nothing else used, and
run r34's sign-off alone, on the layout's build folder, 96 minutes.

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
1,068.2 ps against sign-off's worst
internal path of 1,067.8 ps, and the fast
model's 691.9 ps. The SRAM arc lists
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
SS      setup  -8.8 to +8.2                         -6.1 to +22.0                        +456.3 (``free_valid``)
SS      hold   -4.8 to +4.7                         -8.9 to +18.0                        -101.1 (``ack_flow[0]``)
FF      setup  -2.9 to +2.6                         -4.0 to +6.1                         +722.3 (``enq_ready``)
FF      hold   -1.9 to +1.9                         -4.2 to +6.5                         -115.3 (``ack_flow[0]``)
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
be made in metal alone. Release 3.9 has the same 28 groups, each with at least
one flop on an ungated clock leaf. The frozen clock tree also keeps
the reference register of the port budgets (section Timing) in place.

``make metal`` applies a patch of ``eco/`` to the routed base that
``METAL_BASE_ODB`` and ``METAL_BASE_DEF`` name (for 3.9, the released
``build/flow/10_final.odb`` and its DEF, whose digest must match the
release run's) and writes the result into ``build/metal``. Spare cells are
the only new logic. A net that only gains or loses a pin keeps its wires,
the change routes on M2 and M3, and the stage stops on any shape from V3 up
that differs from the base, as ``signoff/rbm_metal.toml``'s frozen check
does. ``make metal-record`` names the masks changed and fails on a net
whose wires changed while its connections did not, and ``make drc-coverage
DRC_CHANGE=...`` flags every window of the change that no DRC run reached.
Release 2.1 is rebuilt by ``make base`` and ``make metal`` at ac00dcc.
