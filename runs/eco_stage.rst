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
reused for a net of a new cone on the same terms, if the base gives its
output 200 ps of setup slack at SS or more. We compare the layout
and not the base's synthesized netlist because the layout's repair rewired
gates that kept their synthesized names (148 of 40,684 compute another
function in release 1.3's layout). The new cones are copied in, the
endpoints are moved to them and the dead gates are removed.

The stage keeps the base's clock tree. A register that the base gates and
the new netlist does not is moved to the clock net in front of its gate,
and the gate goes with the dead logic once it drives nothing. The ECO's
synthesis leaves every register vector ungated that the base clocks
straight from a port (``build/eco/synth/ungated.txt``), and so are the new
registers that ``eco/ungated.txt`` lists, because a new clock gate has no
tree behind it. A clock gate of the new netlist with no counterpart in the
base is still copied in as a new cell with the cone of its enable: its
clock input joins the leaf of the base's tree nearest to its first place,
its test enable the scan enable net of the nearest inferred base gate, and
its registers hang on its output. A register whose clock changes any other
way stops the stage.

New registers are the scan twins of the flops that synthesis chose, as the
base's are. Once placed, each takes the ungated clock leaf of the nearest
base register of its clock, and joins a scan chain just ahead of the
nearest base scan flop of its domain, whose scan enable net it shares. A
flop that is the second stage of a synchronizer (its D cone reaches the
driver of its scan input within three gates) is passed over, so that no
register comes between the two stages.

Every base cell is LOCKED from the start of the stage to its end, and gets
its own status back before the DEF is written. New cells start at the mean
of the pins they connect to and are spread by the placer in incremental,
timing-driven mode, with the base under ``dont_touch``, then legalized. A
new register that an input port reaches through logic alone is held 12 um
inside the edge at its pins while the placer runs, so that the floorplan's
port targets hold. The changed nets are globally routed, and every signal
wire but the clock tree's is routed again on the kept guides. A clock net
is routed again only where its pins changed. Setup and hold are repaired on
the extracted wires with the repair's cell moves turned off, and the nets
are routed again. Base cells off the clock tree may then take another
threshold voltage of the same footprint, which changes neither place nor
wire. The routed repair (which routes what it changed, extracts again and
undoes a round that loses) repairs setup and hold once more on the wires
that stay, and the threshold swaps run once more after it. The stage writes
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

Run record of release 1.4's revised patches
-------------------------------------------

These figures come from ``make eco`` with the revised patches on the same
base, from the layout tool's timing at the end of the stage (``eco:``
lines of ``build/eco/flow/eco.log``), and from the sign-off runs
``signoff run signoff/rbm_eco.toml --only slack,electrical -j 4`` (eco-slack)
and ``--only frozen,equiv,routing,placement -j 4`` (eco-part). Runs A, B
and C are three successive states of the stage, in that order.

The fourth entry of the retransmit request queue brings 10 new registers
behind two clock gates that the base has no counterpart for, and the stage
stopped in its comparison. It now copies such a gate in as a new cell with
the cone of its enable, joins its clock to the nearest leaf of the base's
core_clk tree and hangs its registers on its output::

    eco_cones: 17351 endpoints compared, 7625 changed (icg 282, macro 200, reg 7143)
    eco_cones: 83 new registers, 50 registers gone from the netlist, 0 registers taken from their clock gate, 2 new clock gates
    eco: new clock gate eco_clockgate__129 on clknet_leaf_122_core_clk, 3.096 um from its driver, test enable net11236
    eco: new clock gate eco_clockgate__130 on clknet_leaf_122_core_clk, 6.147 um from its driver, test enable net11236

Setup. The first patches' ECO missed setup at SS by 100.2 ps on sign-off's
extraction where the ECO's synthesis had met the clock by 3 ps on its own
estimate: the new cones are placed in what room the routed base leaves, on
longer wires than the estimate, and no base cell may be resized to help.
Run A synthesized the ECO's RTL with 120 ps more setup uncertainty on
core_clk (``constraints/eco_synth.sdc``). Its worst path then ran 1,216 ps
through base gates to a net that a new cone reused (``_102392_/Y``, 74.8 ps
of setup slack in the base), and 150 ps of new cells after it missed by
62.3 ps. The stage now computes a net with its own new cells where the base
gives the matching gate under 200 ps of setup slack (run B: 3,359 of 8,480
such nets). Run B's worst path moved to another kind: 400 ps of base logic
to a reused net with slack, then 650 ps of new cells (from
``u_enqueue.enq_tbl_valid`` to ``u_alloc.alloc_count[10]``). Run C
synthesizes with 200 ps more (the synthesis then misses its own estimate by
33 ps, 7.2% SLVT cells), which took setup before repair from -93.6 to
-54.6 ps.

Hold. In both runs hold at FF met after the stage's repair on the
extracted wires, then broke on the routed wires (run B: -2.9 ps in the
routed repair's first extraction). The routed repair, with no cell moves
and the base locked, now repairs it after the last route::

    [INFO RCX-0910] Routed: setup slack -48.731, total -950.118, hold slack 4.155, pins at or over limits 230.
    [INFO RCX-0911] Round 1 kept: setup slack -20.208, total -294.960, hold slack 9.920, pins at or over limits 202.
    [INFO RCX-0911] Round 2 kept: setup slack -15.665, total -178.214, hold slack 10.340, pins at or over limits 202.

=====================================  ===============  ===============  ===============
figure                                 run A            run B            run C
=====================================  ===============  ===============  ===============
added setup uncertainty, synthesis     120 ps           120 ps           200 ps
base nets under 200 ps not reused      none             3,359 of 8,480   3,435 of 8,652
routed repair at the end               no               yes              yes
cells copied, dead cells removed       13,877, 12,066   19,085, 14,131   19,529, 13,913
cells added after repair               18,393           24,775           24,825
base cells moved or resized            0, 0             0, 0             0, 0
router markers                         0                0                0
setup at SS before repair, layout      -63.9 ps         -93.6 ps         -54.6 ps
setup at SS, layout tool               -62.3 ps         -45.8 ps         -15.7 ps
hold at FF, layout tool                +4.2 ps          +10.1 ps         +10.3 ps
setup at SS, sign-off (eco-slack)      not run          -32.0 ps (58)    +0.1 ps (0)
hold at FF, sign-off (eco-slack)       not run          +4.3 ps          +7.2 ps
electrical (eco-slack)                 not run          pass, 13 of 13   pass, 13 of 13
frozen, routing, placement             not run          not run          pass (eco-part)
equiv (eco-part)                       not run          not run          fail, 20 regs
=====================================  ===============  ===============  ===============

What failed or stays open:

* Sign-off's equiv check fails on run C: 20 of 14,899 registers' next
  states differ from the ECO's synthesized netlist, the ten registers of the
  new queue entry (``retx_req_queue[30]`` to ``[39]``) and ten of
  ``u_retx.slot_flow[1]`` and ``u_retx.slot_plane[1]``. Synthesis names the
  new gates ``clockgate$_129`` and ``clockgate$_130``, as the base names two
  gates of its own, and the list of changes gave both pairs of enables under
  the same names, so the new gates took the base gates' enable and the base
  gates kept their old one. New gates' enables are now listed apart
  (``new_icg``), and the list that the comparison writes gives each gate its
  own enable (``_046575_`` for the new gates, ``_043258_`` for the base
  ones). The figures of run C are from the faulty stage. A run with the
  fix (``make eco``, no sign-off run) ended at -52.8 ps of setup at SS and
  +10.1 ps of hold at FF in the layout tool's timing, with 24,553 cells
  added, 13,915 removed and no base cell moved or resized, so setup at SS
  is open again once the enables are right.
* Setup at SS meets on sign-off's extraction by 0.1 ps (run C), 19.9 ps
  short of the +20 ps that the stage aims at; the layout tool read it at
  -15.7 ps. The worst path still ends in about 650 ps of new cells behind a
  base net, from ``u_table.g_lane[1].s3_port[0]`` to
  ``u_retx.u_cplq.meta[7][1]``. No margin between 120 and 200 ps, nor
  above 200 ps, was tried.
* The ECO's synthesis at 200 ps more misses its own estimate by 33 ps and
  takes 7.2% SLVT cells, against 3.8% with the functional constraints alone.
* The 200 ps bound on reused base gates rests on one path. Run B brought it
  in together with the routed repair, and its setup before repair was
  worse than run A's, so its own gain is not measured.
* One new cell went with the sweep of dead gates in run C, since the gate
  it fed was removed; which gate that was is not looked into.
* ``make eco-equiv`` was not run; the equivalence of run C rests on
  sign-off's equiv group (eco-part).
* The new registers and clock gates stay outside the scan chains, and
  sign-off's clock and scan checks were not run on the ECO. Runs A and B
  were not kept in the build folder.

Run record of the stage's clock, scan and threshold steps
---------------------------------------------------------

Runs D to I are successive states of the stage on release 1.4's revised
patches and release 1.3's base, in that order. Their figures come from the
``eco:`` lines of each run's ``eco.log``, from ``signoff run
signoff/rbm_eco.toml --only slack,electrical,clocks -j 8`` (eco-slack), from
``tools/equiv`` on each run's equivalence netlist against the patched RTL
(the recipe of ``make eco-equiv``), and from ``scripts/check_scan`` and
``scripts/check_targets`` on each run's DEF.

Clock routes. Run D, the stage with the new gates' enables apart, routed
every wire again, the clock tree's too. Its clock nets grew from 34.9 to
39.9 mm of wire (182 of 1,652 by more than a tenth, a gated subtree's
root ``clknet_0__015971_`` from 56 to 275 um), and core_clk's insertion at
SS rose by 35.8 ps on average and by 83.2 ps at most, against the base in
the layout tool's timing. The worst path of run D, at -52.8 ps, was
launched 78 ps late by that alone. The stage now routes a clock net again
only where the ECO changed its pins. Run E, with that change, ended at
+9.2 ps of setup at SS in the layout tool and +23.0 ps on sign-off's
extraction, with the base's sinks 7.8 ps later on average.

New registers. Run E stitched the 83 new registers into the chains, but
the ten registers of the fourth retransmit request entry sat behind two new
clock gates, whose gated nets had no tree: 83 um of wire on an ICGx1 put
them 417 ps after core_clk with 257 ps of slew, over the clock check's
300 ps and 60 ps. The ECO's synthesis now leaves them ungated
(``eco/ungated.txt``), and each new register takes the leaf of the nearest
base register on the same clock after placement (run F). In run F the new
ACK and retransmit request masks, which the ACK and request flow pins reach
through logic alone, lay up to 101.5 um from those pins against the 40 um
of the port targets. Run G holds them near their pins while the placer
runs, and the port targets then pass (34.5 um at the farthest).

Threshold swaps. Runs F and G ended at -38.5 and -18.7 ps of setup at SS in
the layout tool. Their worst paths start in base logic: in run G,
``u_table.g_lane[0].s3_rsp[128]`` drives four base cells in RVT and LVT
(340 ps) ahead of 25 new SLVT cells into ``u_retx.u_cplq.meta[0][1]``. Base
cells may now take another threshold voltage of their footprint, which
keeps their places and wires. The repair resizes no LOCKED cell, so in run
G the swap step changed 2 cells; with the cells PLACED while it runs, run H
swapped 37 and reached +5.6 ps in the layout tool and +20.0 ps on sign-off's
extraction.

Equivalence. ``tools/equiv`` found run H's netlist different from the
patched RTL at 15,958 points. The stage's own comparison of run H's
netlist with the ECO's synthesized netlist showed why: 26 new registers lay
behind base clock gates. A leaf that no gate drives can still lie in a gated
subtree, whose buffers the leaf's driver is, and the nearest leaf was taken
by its driver alone. A new register now takes only a leaf whose clock comes
from the same port through buffers and inverters, with the same inversion.
Run I's netlist is proved equal to the patched RTL, with scan_en and
test_mode held at 0 (``tools/equiv``)::

    equiv: PASS

=====================================  ===============  ===============  ===============  ===============  ===============  ===============
figure                                 run D            run E            run F            run G            run H            run I
=====================================  ===============  ===============  ===============  ===============  ===============  ===============
clock routes kept                      no               yes              yes              yes              yes              yes
new clock gates                        2                2                none             none             none             none
new registers on scan chains           none             83               83               83               83               83
port registers held near their pins    no               no               no               10               10               10
threshold swaps of base cells          none             none             none             2                37               28
cells added, removed                   24,553, 13,915   23,584, 13,915   23,678, 14,024   23,778, 14,024   23,818, 14,024   23,854, 14,024
base cells moved                       0                0                0                0                0                0
setup at SS, layout tool               -52.8 ps         +9.2 ps          -38.5 ps         -18.7 ps         +5.6 ps          +11.2 ps
hold at FF, layout tool                +10.1 ps         +12.8 ps         +13.0 ps         +12.3 ps         +12.3 ps         +12.7 ps
setup at SS, sign-off (eco-slack)      not run          +23.0 ps         not run          not run          +20.0 ps         +27.8 ps (r17)
hold at FF, sign-off (eco-slack)       not run          +12.5 ps         not run          not run          +11.6 ps         +12.3 ps (r17)
latest new clock sink, layout tool     not measured     417.1 ps         not measured     not measured     not measured     not measured
port registers over 40 um              not measured     not measured     16               0                0                0
utilization (port targets' check)      66.4%            not measured     66.2%            66.3%            66.3%            66.3%
equivalence with the patched RTL       pass             not run          not run          not run          fail             pass
scan shift, 8 chains                   not run          not run          not run          not run          pass             pass
=====================================  ===============  ===============  ===============  ===============  ===============  ===============

Run I is the layout of run r17, the first release run of 1.4, which
sign-off's comparison with the RTL failed (``runs/r17_run.rst``): the
base's copies of the 50 registers that the new netlist no longer has stayed
in the layout with their old next-state logic, among them seven of the
crossbar's eight turn flags, which the patched RTL keeps equal and
synthesis joins. The comparison now lists such registers (``gone`` in
``changes.tsv``), and the stage removes each one that no kept logic reads,
with the logic that only it reads, and splices it out of its scan chain.
Where a chain reaches the next scan input through repeaters that the
repair shares with the function, the next scan input takes the removed
flop's scan input net and the repeaters go with the dead logic.

Run J removed them with the dead gates, before placement: 50 registers and
891 cells. The new cells then took other places, the setup repair before
routing stopped after 7 resizes on a path into ``u_head.u_macro`` that it
cannot change, and setup at SS ended at -43.5 ps in the layout tool. Run K
removes them from the routed layout, after the repairs and the threshold
swaps, and routes the 420 nets that change; up to that step it equals run
I. Setup at SS is +11.7 ps in the layout tool, and hold at FF +6.8 ps,
6 ps less than run I, at two scan inputs whose chain now comes straight
from the flop ahead of a removed one (``u_enqueue.g_in[2].item_q[11]``
and ``u_free.handle_fifo[2][2]``). Run K's netlist is proved equal to the
patched RTL, and all eight chains shift (14,893 flops).

=====================================  =============  =============
figure                                 run J          run K
=====================================  =============  =============
removed registers and their logic      before place   after routing
registers removed, cells removed       50, 14,926     50, 14,926
cells added, swapped, moved            22,946, 15, 0  23,846, 28, 0
setup at SS, layout tool               -43.5 ps       +11.7 ps
hold at FF, layout tool                +12.4 ps       +6.8 ps
equivalence with the patched RTL       not run        pass
scan shift, 8 chains                   not run        pass
=====================================  =============  =============

Run K is release 1.4's layout, which run r18 rebuilds from a clean
checkout.

What failed or stays open:

* The ECO fills 66.3% of the core, over the 65% that the port targets'
  check allows (55% at the floorplan and up to ten points from scan, the
  tree and repair). The copied cones take 2,151 um2 where the dead cells
  gave back 1,537 um2, because the ECO's synthesis keeps 200 ps more
  setup margin, and the repair adds 290 um2 of buffers and 32 um2 of hold
  cells (run F). No area recovery was tried.
* Setup at SS rests on a few ps over the +20 ps aim at best, and moves by
  tens of ps with the ECO's synthesis (runs E and F differ by one clock
  gate pattern and by 47.7 ps in the layout tool).
* The stage's check of its own result is ``make eco-equiv``, which
  ``make signoff-eco`` runs; the stage itself does not prove the new
  registers' clocks. The proof against the patched RTL did not see the
  stale registers of run I, because their outputs reach no port; only
  sign-off's comparison with the RTL, register by register, found them.
* Hold at FF on run K's layout rests on two spliced scan inputs, with no
  hold repair after the removal.
