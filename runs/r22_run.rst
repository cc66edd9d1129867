Run r22: release 3.0
====================

Run r22 is the release run of Kurume-RBM 3.0: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit c614aee, followed once by ``make signoff-release`` on the same
build. Release 3.0 implements release 2.1's function again from its RTL,
with the same ID (0x5242_4D02), outline and pins, and answers the hand-off
readings of releases 2.0 and 2.1 (Kurume-RBM design review, sections
Hand-off reading of release 2.0 and Hand-off reading of release 2.1).

The sign-off command ended with::

  SIGNOFF PASS rbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project's own checks in the same make run with ``own-checks:
PASS`` (scan shift, four-state reset, targets, clock check and its cases,
spare table and its cases, the wire fit's cases, GDS layers, read-back of
the views and its registered top, the records of the floorplan and the
routed netlist's equivalence, and the clock gate fold's cases). The make
run took 56 minutes with 4 sign-off threads. ``make signoff-release`` on
the same build ended with::

  SIGNOFF PASS rbm: 30 passed; not applicable: frozen, antenna, levels, faults

in 45 minutes. Release 3.0 is signed off.

The released DEF has sha256
33639a3f52468e3d78b89ce18b73f439179a638a8dc51d38d37c09d987612c91 and the
GDS 8d7704045178cad1238693a71d7534a9f16e91995b99a6e1c28b3c0bfd399b91.
``signoff/pending`` is empty. The four control mutant survivors are those
of release 2.1 (the free walker's re-read delay, lane 1's s3_valid reset,
the enqueue post slot 4 load and relink slot 1's current on a refused
start), numbered 99, 104, 105 and 106 in this draw where the bench notes,
written for 2.1's draw, number them 99, 103, 104 and 105.

Changes
-------

* Logic power. Register groups that hold their value in most cycles of
  the workload run sit behind clock gates of their own (power record,
  section Release 3.0). That takes the registers without a gate in the
  synthesized netlist from 5,038 to 2,015 and adds 219 clock gates (961).
* Clock gates by placement cluster. Before the tree is built, every gate
  whose sinks span more than 60 um is copied once for each further cluster
  of its sinks, in passes, since a unit's gate can clock the gates that
  synthesis inferred inside the unit. Port clock gates stay whole, because
  the port check counts a copy as a first register of the port. The
  routed netlist for the equivalence check folds each copy back onto its
  gate where its clock, enable and test enable reach the gate's nets
  through buffers and inverters alone (``tests/cases/clone_fold.sh``).
* Clock tree bounds. The builder is asked for 45 ps of slew and 15 ps of
  skew, and the fallback tree gets the same slew by
  ``set_max_transition``. The clock check fails on the aims as well as the
  limits, prints two decimals, and leaves the SRAM clock pins out of the
  skew as it leaves the clock gates, bounding their lead over the latest
  register at 100 ps instead (Kurume-RBM plan, section Clocks).
* SRAM clocks. Each memory wrapper's clock gate moves a level up the built
  tree, so that hold at the SRAM inputs is met by the clock (SRAM hold
  record, ``runs/sram_hold.rst``).
* Wire RC. The layout tool's estimates and routed extraction take per-layer
  values fitted to sign-off's extraction of release 2.1's layout
  (``flow/layer_rc.tsv``, correlation record ``runs/correlation.rst``).
  The same fit on a layout of 3.0's RTL (trial t53b) gave capacitances
  within 3.3% of that table, so it was not fitted again.
* Spare cells. Five new groups (relink two, enqueue, allocator, ACK queue),
  28 in all, each with a flop on an ungated clock leaf (spare cell record,
  ``runs/spare_cells.rst``).
* Free walker. The next-tag and room adders are single two-input adders
  beside the PSN compare, and seed 2 passes the placement gate.
* Scan. The core chains are cut by flop count, a synchronizer's two stages
  being one unit, because the register block's crossing words now keep 57
  flops ahead of their followers and chains cut by unit count ran 2,108 to
  2,159 flops.
* Stage gates. The clock tree stage repairs hold once more after legalising
  its repair, which had left 9.9 ps against its 10 ps floor at seed 3.
* The metal-only stage keeps the wires of nets that only gain or lose a pin,
  freezes V3 to M7 and checks them itself, takes its base by a variable and
  has its own sign-off configuration for the frozen check (metal trial
  record, ``runs/metal_trial.rst``).
* Constraints and views. The SDCs stop with a plain message without the
  sign-off procedures, and both resolved SDCs and the reference arrivals
  are released views.

Clock trees at three seeds
--------------------------

The release commit's flow was laid out at seeds 1, 2 and 3 through the
routed repair, and once without hooks at its own seed, each in a build of
its own, with sign-off's slack check on each (``--only slack`` with its own
``--out``) and the clock check on the parasitics that it extracted.
Trials t64a (seed 1), t64c (seed 3) and t64d (seed 2 without hooks) ran at
aad2d49, whose flow is c614aee's, and r22 is seed 2 with hooks. t64a and t64c repeat t63a and t63c
stage for stage, at 6674473 and 3ef984d, whose flow differs only in the
default seed. Figures at SS in ps unless named:

================================  ===========  ===========  ===========  ===========
figure                            t64a, s1     r22, s2      t64c, s3     t64d, s2 no
                                                                         hooks
================================  ===========  ===========  ===========  ===========
routed repair gate, setup / hold  +46.3/+10.2  +46.4/+10.2  +49.3/+12.3  +56.7/+11.8
setup func SS, sign-off           +41.4        +45.8        +48.5        +62.3
setup func FF, sign-off           +308.9       +254.8       +241.5       +252.0
hold func SS, sign-off            +19.1        +24.9        +26.6        +25.7
hold func FF, sign-off            +10.1        +10.0        +12.3        +11.7
core_clk insertion                229.5-290.8  208.1-253.7  233.5-276.0  207.8-265.4
core_clk skew                     73.85        56.10        60.49        70.20
slew, worst tree pin              65.88        47.12        47.12        53.44
SRAM pins' lead                   98.79        80.68        80.72        94.04
clock check                       fails        passes       passes       fails
hold cells, SRAM inputs / all     470 / 1,432  410 / 998    451 / 1,591  469 / 1,666
SLVT share                        13.8%        7.7%         8.4%         13.4%
utilization, routed               63.0%        62.7%        62.6%        62.8%
longest gated net, copied          223.40 um    76.95 um     70.04 um     76.95 um
================================  ===========  ===========  ===========  ===========

Shift setup at SS is +371.1, +199.8, +364.1 and +203.1 ps, and shift hold
the same as func hold at FF in each. The equivalence of the routed netlist
passed at every seed.

Seed 1 misses the skew and slew aims, and the slew limit (65.88 ps at
``clkbuf_2_2_0_core_clk/A``, an upper buffer of the tree), its latest
register comes 0.79 ps over the 290 ps aim, and two of its leaf nets carry
no parasitics in sign-off's extraction, which the clock check counts as a
fault. Seed 3 meets the clock aims but has 451 hold cells at SRAM inputs,
5 over the aim of 446. Seed 2 meets every aim, so the flow takes seed 2.
Without hooks, seed 2 goes through routing with the plain OpenROAD tree
builder (45 ps on the clock path by ``set_max_transition``) and meets the
clock limits, but not the skew and slew aims (70.20 and 53.44 ps) nor the
SLVT aim (13.4%).
The three seeds differ more than their placements suggest: the latest
register moves from 253.7 ps (seed 2) to 290.8 ps (seed 1), and the skew
from 56.1 to 73.9 ps, while the longest gated net left is a port clock
gate's at every seed (77.0, 70.0 and 223.4 um at seeds 2, 3 and 1), since
port gates stay whole. Three seeds meeting the aims stays open.

Earlier integrations, on the way to the release commit:

================================  ===========  ===========  ===========  ===========
figure                            t62a, s1     t62b, s2     t62c, s3     t62d, s3 no
                                                                         hooks
================================  ===========  ===========  ===========  ===========
setup func SS, sign-off           +41.8        +55.4        +44.5        +49.4
hold func FF, sign-off            +7.5         +12.0        +12.4        +11.9
core_clk insertion                236.6-289.1  223.4-275.9  209.8-246.9  228.3-284.0
core_clk skew                     70.01        65.46        54.41        60.77
slew                              52.67        56.15        48.38        49.31
SRAM pins' lead                   91.04        91.38        73.25        92.96
hold cells, SRAM inputs / all     205 / 1,066  490 / 2,262  355 / 1,382  356 / 1,779
SLVT share                        14.8%        12.7%        8.6%         14.3%
================================  ===========  ===========  ===========  ===========

Trials t62a to t62d ran at 0a8754f, before the chains were cut by flop
count. Before them, trials t61a to t61d (at 7ffc8de) stopped at seed 1 in
the shift hold stage (setup -5.8 ps against its 5 ps floor) and failed the
clock check at the other seeds with the SRAM pins counted in the skew
(70.25 to 78.29 ps) and a relink slot's gated net of 212 um behind a copy
of an inferred gate (87.00 ps of slew at seed 2), which the copies in
passes and the SRAM pins' lead answered.

Hold cells and SRAM clocks
--------------------------

Hold cells by the endpoint that they pad (``make hold-cells``; a cell that
reaches ends of more than one kind counts once, at the first):

=================  ==========  ==========
endpoint           r19 (2.0)   r22 (3.0)
=================  ==========  ==========
scan input         424         307
data input         312         241
macro pin          892         410
clock gate enable  0           2
other              17          38
all                1,645       998
=================  ==========  ==========

Each memory wrapper's gate hangs a level up the tree, so the macros capture
ahead of the registers that launch into them. The clock check reads the
SRAM pins' lead over the latest register on sign-off's parasitics: 80.68 ps
at SS, under its bound of 100 ps, at
``u_table.g_lane[0].u_tail.u_macro/wclk``. The register tree alone reads
208.1 to 253.7 ps of insertion and 56.10 ps of skew at SS. Worst hold is
+10.0 ps at FF and +24.9 ps at SS (sign-off), both on scan paths.

The longest clock net behind a gate, through the tree's buffers (``make
gated-nets``), is 60.18 um in r22 (``u_enqueue.g_in[0].g_part[0]``, one of
1,020 gates, 59 of them copies) against 165.78 um in r20 (742 gates, 11 of
them with a net over 60 um), whose longest was the same enqueue part.

Correlation
-----------

With the layout tool's wire RC fitted to sign-off's extraction, the
routed repair read +46.4 ps of setup at SS and sign-off's slack check
+45.8 ps on the same layout, 0.6 ps apart (r20: +47.3 against +63.3 ps, 16
ps apart). At FF hold the two read +10.2 and +10.0 ps. The other seeds came
within 6.7 ps: +46.3 against +41.4 at seed 1, +49.3 against +48.5 at seed
3, and +56.7 against +62.3 ps without hooks. The repair no longer works on
the 16 ps that the extraction used to add, and the SLVT share came down to
7.7% of the logic instances (r19: 9.0%).

Power
-----

Power by group at TT (mW, ``make power-breakdown`` on the release run's
power check), against release 2.0's r19, whose layout release 2.1 kept:

=====================================  ===============  ===============
group                                  r19 (2.0)        r22 (3.0)
=====================================  ===============  ===============
macros                                 21 / 14.31       21 / 14.31
clock tree buffers                     518 / 5.49       540 / 4.15
clock gates                            742 / 0.80       1,020 / 0.96
register clock pins                    14,916 / 5.70    14,949 / 3.18
clock network in all                   11.98            8.29
registers without their clock pins     2.07             1.61
combinational logic                    50,847 / 3.16    50,857 / 3.27
hold cells                             1,645 / 0.10     998 / 0.05
all but the macros                     17.31            13.22
all                                    31.62            27.53
=====================================  ===============  ===============

All but the macros come to 13.22 mW, 23.6% under r19's 17.31 mW and under
the aim of 14.7 mW, and the macros stay at 14.31 mW. Sign-off's own
figures without the macro load are 27.6 mW at TT and 31.6 mW at FF (75.01
and 79.02 mW with it; the FF figure is ``signoff run signoff/rbm.toml
--only power -D power_corner=FF`` on the same build). The clock gates count
the 59 copies and the 26 SRAM gates, and the registers the 56 spare flops.

Registers whose clock pin toggles on 99% or more of its clock's edges in
the power check's activity (``tests/power/register_loads clock-pins``),
before on release 2.1's run r20 and after on r22:

======================  ==========  ==========  ==========
unit                    registers   r20         r22
======================  ==========  ==========  ==========
table                   2,477       1,443       419
free walker             2,648       852         852
retransmit              1,127       780         164
allocator               871         799         159
relink                  1,500       489         169
register block          493         360         111
enqueue                 1,407       333         159
crossbar                3,775       191         191
ACK queue               151         23          23
others (top, spares)    455 / 488   208         236
synchronizers           12          12          12
all                     14,916 /    5,490       2,495
                        14,949
======================  ==========  ==========  ==========

The free walker's 852 are left as they are (power record, section Release
3.0). Priced at the specification's energy per SRAM access, the workload's
accesses come to 9.444 mW in r22 as in releases 2.0 and 2.1 (``make
macro-accesses``), against the views' 14.381 mW.

DRC coverage
------------

Sign-off's drc runs the deck on 74 of the die's 368 windows of about 10 um,
drawn with a preference for windows with many signal wires. The first
release run r21 drew them without a seed, and seeds 2 to 8 drew others, each
run with its own ``--out`` and side by side, on the GDS that r21 streamed
(sha256 7bc731de...6bfd3ec, from the DEF 33639a3f...7612c91, which is r22's
DEF byte for byte). r22's GDS (8d770404...fd399b91) differs from it only in
its date stamps, by KLayout's layout compare. ``make drc-coverage``
over the eight runs (``runs/drc_coverage.txt``):

* Every run passed, with 0 markers outside the stock rules, and 39,291 to
  42,081 allowed stock markers a run (40,757 in the release draw).
* Together they reached 233 of the 368 windows (63.3%); the release draw
  alone 74 (20.1%).
* The markers fall in 15 stock rules over all runs (14 in the release
  draw; GATE.S.1 only in seeds 3 to 8). In the release draw by layer:
  V5/M6 12,676, V4/M5 10,284, M1 4,415, LIG 4,357, V2/M3 3,734, M4 2,591
  (three rules), M5 851, V6/M7 724, LIG/LISD 632, V0 470, V1 22 and
  GATE/ACTIVE 1.
* 135 windows were never reached, with 9.0% of the signal wire segments
  (median 162 a window, against 2,856 in the windows reached), 38 of them
  with fewer than 100. The busiest never reached is c15r05 (4,347
  segments). Each stands in the record with its count.

Before and after
----------------

Release 2.1 is run r20, on release 2.0's layout. Figures of r22 are
sign-off's and the own checks' on the release build; where r20 repeats r19,
the figure is the layout's.

===============================  ==========================  ==========================
figure                           r20 (2.1)                   r22 (3.0)
===============================  ==========================  ==========================
synthesized cells                59,801                      59,508
cell area                        11,218 um2                  11,246 um2
registers, clock gates           14,893, 742                 14,893, 961 (and 59 copies)
registers without a gate         5,038 (netlist), 5,490      2,015 (netlist), 2,495
                                 (workload)                  (workload)
spare groups, cells              23, 253                     28, 336
core_clk insertion, SS           230.1 to 248.8 ps           208.11 to 253.71 ps
core_clk skew, SS                42.9 ps (SRAM pins          56.10 ps (registers), SRAM
                                 counted)                    pins' lead 80.68 ps
slew, worst tree pin, SS         50.0 ps                     47.12 ps
fabric_clk, SS                   127.0 to 129.4, 11.6, 38.1  132.88 to 136.57, 13.31,
                                                             35.88
setup func SS, TT, FF            +63.3, +176.9, +239.0       +45.8, +200.0, +254.8
setup shift SS, TT, FF           +235.9, +516.1, +677.7      +199.8, +500.8, +672.9
hold SS, TT, FF (both modes)     +29.4, +18.9, +12.0         +24.9, +16.6, +10.0
hold cells (at SRAM inputs)      1,645 (892)                 998 (410)
SLVT share                       9.0%                        7.7%
utilization, routed              62.6%                       62.7%
routed wire                      661.0 mm                    731.4 mm
power, all but macros, TT        17.31 mW                    13.22 mW
power, macros, TT                14.31 mW                    14.31 mW
power at TT and FF (sign-off)    31.7, 36.9 mW               27.6, 31.6 mW
static drop, VDD and VSS         0.88%, 0.83%                0.89%, 0.83%
scan chains                      2,116, 2,115 x5, 2,117, 85  2,115 and 2,116 by turns, 85
===============================  ==========================  ==========================

Setup at SS is 17.5 ps lower than r20's, most of it because the layout
tool no longer reads 14.5% more capacitance than sign-off and so repairs
to its 45 ps margin on sign-off's wires, not 16 ps beyond them. The routed
wire grew by 70.4 mm: the 1,020 gates' trees and the copies' branches, and
a repair that sizes and buffers less and leaves longer nets between cells
(not analysed further). Chains 0, 2, 4, 6 and 7 invert from ``scan_in`` to
``scan_out`` and chains 1, 3 and 5 do not (release 2.1: chain 0 did not and
1 to 7 did), so the tester's program changes with the lengths.

Not checked and open
--------------------

* Three seeds meeting the clock aims: only seed 2 does at the release
  commit (section Clock trees at three seeds). Seed 1's tree is deeper on
  the relink and allocator branches and its upper buffer
  ``clkbuf_2_2_0_core_clk`` reads 65.88 ps of slew, over the limit, which
  was not traced further.
* Port clock gates are not copied, so a port gate's net spans up to 223 um
  at placement at seed 1 (77.0 um at seed 2).
* 135 DRC windows never checked (section DRC coverage), and c04r12 and
  c04r14 of release 2.1's change.
* The cycle-for-cycle equality of the new gates rests on the bench and the
  enables; the proof against release 2.1's netlist got no answer.
* Hold at FF is +10.0 ps with nothing to spare over the aim.
* The routed wire grew by 70.4 mm, not analysed.
* The metal-only stage on release 3.0's database is untried.
* The four control mutant survivors remain (80%).

The first release run r21 (aad2d49) passed sign-off (SIGNOFF PASS rbm: 29
passed; not applicable: frozen, antenna, levels, faults, record) but its
own checks failed on the view read-back: the check took the register
block's request gate (``u_regs.u_core.u_request_icg``), which the AHB
side's held index enables, for an end on ``fabric_clk`` and compared the
model's 528.1 ps minimum period with that 1,775.7 ps crossing. The check
now takes each gate's clock from its own clock pin (c614aee), and on r21's
views it passes with the fabric model 0.0 ps from sign-off's worst internal
path. r22 runs the release commit with that fix and the same layout.
