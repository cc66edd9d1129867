ECO stage on the routed database
================================

A fix after release goes in as patches in ``eco/`` (unified diffs against
``rtl/``, applied with ``patch -p1`` in name order) and is made on the
routed database without a new layout. ``make eco-rtl`` copies ``rtl/`` to
``build/eco/rtl`` and applies every patch, failing on one that does not
apply exactly. ``make eco-synth`` synthesizes that copy with the same script into
``build/eco/synth``, against ``constraints/eco_synth.sdc`` (the functional
constraints with 200 ps more setup uncertainty on core_clk; ``ECO_SYNTH_SDC``
names another). ``make eco`` builds the base
database if needed and runs ``flow/eco.tcl`` on ``build/flow/10_final.odb``,
which it only reads, and ``make eco-equiv`` proves the ECO's netlist against
the patched RTL. ``ECO_PATCH_DIR`` takes the patches from another folder.

The stage writes the base layout's netlist from the routed database and
compares it with the new synthesized netlist endpoint by endpoint (register
D pins, clock gate enables, SRAM inputs and output ports but the scan
outputs), with registers, ports, macro outputs and clock gates as cut
points paired by name (``scripts/eco_cones``). An endpoint keeps its base
cone only if both cones have the same structure or ABC proves them equal
(``&fraig`` on an XOR miter of the two cones). The values of 8,192 random
patterns only choose the pairs that go to the proof, and a base gate is
reused for a net of a new cone on the same terms. We compare the layout
and not the base's synthesized netlist because the layout's repair rewired
gates that kept their synthesized names (148 of 40,684 compute another
function in release 1.3's layout). The new cones are copied in, the
endpoints are moved to them and the dead gates are removed.

The stage keeps the base's clock tree. A register that the base gates and
the new netlist does not is moved to the clock net in front of its gate,
and the gate goes with the dead logic once it drives nothing. The ECO's
synthesis leaves every register vector ungated that the base clocks
straight from a port (``build/eco/synth/ungated.txt``). A clock gate of
the new netlist with no counterpart in the base, such as the one of a new
queue entry, is copied in as a new cell with the cone of its enable, like
any changed endpoint. Its clock input joins the leaf of the base's tree for
its clock whose driver lies nearest to the gate's first place, its test
enable the scan enable net of the nearest inferred base gate (synthesis ties
it low, as it did in the base), and its new registers hang on its output. A
register whose clock changes any other way stops the stage.

Every base cell is LOCKED from the start of the stage to its end, and gets
its own status back before the DEF is written. New cells start at the mean
of the pins they connect to and are spread by the placer in incremental,
timing-driven mode, with the base under ``dont_touch``, then legalized. The
changed nets are globally routed and every signal wire is routed again on
the kept guides. Setup and hold are repaired on the extracted wires with
the repair's cell moves turned off, and the nets are routed again. The stage writes
``build/eco/flow`` (a database after each step, ``base.v``,
``changes.tsv``, ``rbm_eco.def``, ``rbm_eco.gds``, ``rbm_eco_equiv.v``,
``eco_cells.txt`` with the cells added, removed, resized and moved, and
``frozen_except.toml`` for ``signoff/rbm_eco.toml``).

Run record of release 1.4's first patches
-----------------------------------------

These figures come from ``make eco`` with release 1.4's patches as they stood before the review of the change (design review, section Review of release 1.4's change, findings E1 to E3, whose fixes changed both patches), on the base that ``make final`` built
with release 1.3's flow (setup at SS +47.8 ps and hold at FF +12.7 ps in
the layout tool's timing), and from the sign-off runs ``signoff run
signoff/rbm_eco.toml --only frozen,equiv,routing,placement`` (eco-part) and
``--only slack,electrical`` (eco-slack). ``make eco-synth`` gives 59,551
cells, 14,877 registers and 673 clock gates, against 58,546, 14,860 and 677
in the base.

The earlier stage kept an endpoint whose cone gave the same values on the
random patterns. On these patches ABC disproves 1,417 such endpoints, of
which the old rule would have kept 1,405. A first run with the proof still
reused base gates by their synthesized names, and 1,234 endpoints of its
routed netlist differed from the ECO's synthesized netlist, because 148 of
the 40,684 base gates that keep their synthesized name and family compute
another function after the layout's repair. The stage now compares the
layout's own netlist::

    eco_cones: 17329 endpoints compared, 310 equal in structure, 14326 of 15743 candidates of equal signature proved equal
    eco_cones: 22374 of 24860 base nets of equal signature proved equal
    eco_cones: proof: 123657 SAT calls, 120286 proved, 3371 disproved, 0 undecided
    eco_cones: 17329 endpoints compared, 2693 changed (icg 161, macro 40, reg 2492)
    eco_cones: 60 new registers, 43 registers gone from the netlist, 32 registers taken from their clock gate

The 328 base cells that the stand-in run moved all moved in its repair
step, where only ``dont_touch`` held them. The base is now locked from
start to end and the repair runs without cell moves.

The much larger cones of the real patches, placed at the mean of their
pins and legalized, left an incremental global route with an overflow of
54,946 and 723,693 router markers, so the placer now spreads the new cells
in incremental mode first (overflow 516, no marker). In timing-driven mode
it took setup at SS before repair from -2,829.2 to -252.7 ps in the layout
tool's timing. Sign-off's electrical check found 0.43 ns of slew (limit
0.32 ns) on the clock pins of the 60 new registers, which all hung on one
leaf of the tree, so each new register now joins the leaf of another base
register.

=================================  ====================  ====================
figure                             stand-in run          release 1.4 patches
=================================  ====================  ====================
endpoints compared                 17,324                17,329
endpoints changed                  3,482                 2,693
kept by proof                      none                  14,326
cells copied, dead cells removed   1,547, 1,237          7,221, 5,843
cells added after repair           3,846                 9,939
base cells moved or resized        328, 0                0, 0
router markers                     0                     0
setup at SS, layout tool           -18.3 ps              -107.9 ps
hold at FF, layout tool            -3.0 ps               -2.1 ps
setup at SS, sign-off (eco-slack)  not run               -100.2 ps (26 ends)
hold at FF, sign-off (eco-slack)   not run               -3.2 ps (5 ends)
frozen, equiv, routing, placement  not run               all pass (eco-part)
electrical (eco-slack)             not run               pass, 13 of 13
=================================  ====================  ====================

What failed or stays open:

* ``make eco-equiv`` stops before the proof, because the patched RTL
  leaves a value open (``x Index in rbm``). The patch reads
  ``retx_req_queue[retx_req_pick]`` in ``rbm.sv``, a three-entry array by a
  two-bit index. With that one read written as a choice of the three
  entries, the reference has no such finding. The patch is left as it is.
  Sign-off's equiv check proves the ECO's netlist against the ECO's
  synthesized netlist instead, and the ECO's routed netlist proves equal to
  it endpoint by endpoint (17,329) with the stage's own proof.
* Setup at SS misses by 100.2 ps on sign-off's extraction, far from the
  +20 ps that the stage aims at. The worst path runs from
  ``u_retx.state[7][2]`` to ``u_alloc.alloc_count[10]`` through 43 cells,
  most of them new, with 1.12 ns of logic after the clock. The ECO's
  synthesis met the clock by 3 ps on its estimate of the layout, and the
  new cells are placed in the room that the base leaves, with no base cell
  to resize.
* Hold at FF misses by 3.2 ps at five scan inputs of the crossbar
  (``u_xbar.g_kind[0].g_bank[5].g_slot[1].data_q[6]`` SI in both modes),
  base paths whose wires were routed again.
* New registers are plain flops outside the scan chains, and sign-off's
  clock and scan checks were not run on the ECO.
