Run r20: release 2.1
====================

Run r20 is the release run of Kurume-RBM 2.1: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit ac00dcc, followed once by ``signoff run signoff/rbm.toml
--release`` on the same build. Release 2.1 is a metal-only change of
release 2.0 that makes the ID register read 0x5242_4D02, and it answers
the hand-off reading of release 2.0 (Kurume-RBM design review, section
Hand-off reading of release 2.0).

The sign-off command ended with::

  SIGNOFF PASS rbm: 30 passed; not applicable: antenna, levels, faults, record

and the project's own checks in the same make run with ``own-checks: PASS``
(scan shift, four-state reset, targets, clock check, GDS layers, read-back
of the views and its registered top, and the records of the floorplan, the
metal-only change and the routed netlist's equivalence). The make run took
46 minutes on 4 sign-off threads. ``signoff/pending`` is empty.

The change
----------

``make base`` unpacks the files of commit 46e5803 alone into the build
folder and builds release 2.0's routed database there with its own
Makefile. Its DEF is byte for byte r19's, which ``make metal-record``
checks against ``eco/base_r19.txt``:

==============  ==================================  ==================================
figure          rebuilt base                        r19
==============  ==================================  ==================================
DEF sha256      00e5cf82...0f89edab                 00e5cf82...0f89edab
cells           416,950 (fill and taps included)    416,950
nets            69,837                              69,837
wire            660,548.1 um                        660,548.1 um
routed gate     setup +47.3 ps (SS), hold +12.3     the same
                ps (FF), 1,645 hold cells
==============  ==================================  ==================================

The new RTL, synthesized with the base's constraints, builds ID bit 0 as
a NOR2 of (reset or IDLE) and the inverted ``cross_rdata[0]``, and bit 1
as an AOI21 of (not IDLE, inverted ``cross_rdata[1]``, reset). Release
2.0's netlist has each of those inputs as a net already, and spare group
``spare_regs_0`` lies 60 um south of the two registers, so
``eco/revision_id.tsv`` moves nine pins: the inputs of its ``nor2_0`` and
``aoi21_0`` off the tie net and onto those nets, and the D pins of
``u_regs.u_ahb.ahb_hrdata[0]`` and ``[1]`` onto the two spare outputs. The
stage (``flow/metal_change.tcl``) checks fourteen expected connections
before any edit, destroys the wires of the 10 nets whose pins moved and
routes them again on M2 and M3. The layout tool's routing hook routes them
first and without timing, so that the router goes round the other wires
instead of moving them. Hold after the edit is +124.3 ps at the two D pins
at SS (the first scene, which the stage's endpoint report takes), and the
block's worst hold, +12.3 ps at FF, lies elsewhere and did not move, so no
spare cell was needed for hold. The stage gate passed::

  metal_change: 9 pins moved, 10 nets touched: _013590_ _013591_ _022079_ _022147_ _022171_ _022172_ _022173_ revision_hrdata0_d revision_hrdata1_d spare_regs_0_tie
  metal_change: 0 antenna violations
  metal_change_gate: PASS setup 47.3 >= 40 (slow), hold 12.3 >= 10 (fast) ps, 1645 hold cells

With the plain fallback (``LAYOUT_HOOKS=none``, trial t44a) the stage also
passed its gate with the same 10 nets routed again, but the router took
them up to M7 (60 shapes on M5, 30 on M6, 9 on M7), which the frozen
layers would fail.

Sign-off's frozen check against the rebuilt base passed 13 of 13 items
(ports, pins, pin order, outline, placement, base layers, clock tree and
the layers V4, M5, V5, M6, V6 and M7), with cells added, removed, resized
and moved 0 and nets_rerouted 10. The metal record gives the route
elements that the change added and removed on each layer (a via counts on
its cut and both metals):

=====  =====  =======
layer  added  removed
=====  =====  =======
M1     29     29
V1     29     29
M2     365    118
V2     193    32
M3     298    65
V3     0      6
M4     0      9
=====  =====  =======

V4, M5, V5, M6, V6 and M7 keep every shape, and no layer under M1
changes. M1 changes only by the landing pads of the V1 vias at the moved
pins, and V3 and M4 only lose the old wires of three nets whose pins moved.
The routed wire grows by 413.5 um. Two of the 253 spare cells are used
(``spare_regs_0_nor2_0``, ``spare_regs_0_aoi21_0``), and 251 are left, nine
of them in ``spare_regs_0`` (Kurume-RBM plan, section Spare cells).
Sign-off's equiv proved the released netlist equal to the new RTL's
netlist, its rtl check to the RTL, and the project's equivalence job the
routed netlist equal to the RTL. The scan check shifts all eight chains
with release 2.0's lengths (2,116, 2,115 five times, 2,117 and 85 flops)
and polarity (chain 0 does not invert, 1 to 7 do).

.. image:: metal_change.png
   :width: 480

The picture (``make picture``) shows the change's nets alone, M2 in red
and M3 in green, between the ID registers at the top left and the spare
group below the crossbar macro.

Before and after
----------------

==========================  ======================  ======================
figure                      r19 (2.0)               r20 (2.1)
==========================  ======================  ======================
cells in the layout         59,946 synthesized      the same cells
new RTL's netlist           -                       59,801 cells, which
                                                    equiv compares with
spare cells used, left      0, 253                  2, 251
cells added, removed,       -                       0, 0, 0, 0
resized, moved
nets routed again           -                       10 (10 with changed
                                                    pins)
changed layers              -                       M1 to M4, V1 to V3
setup, func SS, TT, FF      +63.3, +176.2, +239.0   +63.3, +176.9, +239.0
setup, shift SS, TT, FF     +236.0, +516.2, +677.7  +235.9, +516.1, +677.7
hold, both modes SS, TT,    +29.4, +18.9, +12.0     +29.4, +18.9, +12.0
FF
core_clk at SS              230.1 to 248.8 ps,      the same
                            skew 42.9, slew 50.0
fabric_clk at SS            127.0 to 129.4 ps,      the same
                            skew 11.6, slew 38.1
routed wire                 660.6 mm                661.0 mm
static drop, VDD and VSS    0.88%, 0.83%            0.88%, 0.83%
power at TT                 31.7 mW                 31.7 mW
DRC windows checked         74 of 368               74 by the release run,
                                                    257 by 16 runs
DRC markers                 40,781 in 14 stock      40,781 in 14 stock rules,
                            rules                   none outside them in 16
                                                    runs
==========================  ======================  ======================

Setup is sign-off's, in ps. Power is the workload run's without the macro
load of the drop analysis.

DRC coverage
------------

Sign-off's drc runs the deck on 74 of the die's 368 windows, drawn with a
preference for windows with many signal wires. After the release run's
drc, we ran it with seeds 2 to 16, each alone (``signoff run
signoff/rbm.toml --only drc --seed N`` with its own ``--out``), three side
by side. The seed runs checked the GDS streamed at c9cef40 from the same
DEF (sha256 95414bdc...), which equals the release run's GDS record for
record but for the 291 date stamps of its library and cell headers.
``make drc-coverage`` records, from the check's own files (each window's
GDS, ``violations.txt`` and ``report.json``), the windows of each run,
their map, the markers by rule and layer and the signal wiring of every
window. The record of these 16 runs is ``runs/drc_coverage_r20.txt``.

Every run passed: no marker lies outside the rules that stock blocks break
too, which the check allows by rule. The release run's draw is release
2.0's (the same 74 windows as r19), with 40,781 markers in 14 rules. Over
the 16 runs the markers fall in 15 rules (GATE.ACTIVE.S.4 appears in three
seed runs with 1 or 2 markers). By layer in the release run: V5/M6 11,908,
V4/M5 10,181, M1 4,879, LIG 4,789 and LIG/LISD 184, V2/M3 3,964, M4 3,014
in three rules, M5 807, V6/M7 718, V0 317, GATE 11 and V1 9. Each seed
run's count lies between 38,740 and 42,108.

Together the 16 runs reached 257 of the 368 windows (69.8%). The 111
windows never reached hold 3.6% of the signal wire segments, 112 in the
median window against 2,653 in the reached ones: they lie over the two
rows of bank macros, along the north and south edges where only the
supply straps and the pin stubs run, and at a few die corners. The
busiest of them is c10r09 (2,028 segments), and 52 hold fewer than 100.
A marker outside the stock rules in one of these windows would first be
seen in the chip's full DRC, so they stay open, listed in the record.

==========================  ============================
figure                      r20
==========================  ============================
windows, release run        74 of 368 (20.1%)
windows, 16 runs            257 of 368 (69.8%)
never reached               111, the busiest 2,028
                            segments, 52 under 100
markers outside stock       0 in every run
rules
stock markers, release run  40,781 in 14 rules
==========================  ============================

Setup in the two tools
----------------------

The layout tool's gate read +47.3 ps of setup at SS where sign-off reads
+63.3 ps, in release 2.0 and again in 2.1. The two name different worst
paths, but nearly all of the gap is one path timed on different
parasitics. We re-timed r19's routed database in the layout tool, which
gives the gate's 47.34 ps, then read sign-off's SS SPEF into the same
session, and timed the final DEF the way sign-off's timing script sets up
its session, which gives sign-off's own 63.32 ps. The layout tool's worst
endpoint is ``u_xbar.g_kind[1].g_bank[1].forward_slot_q[1]`` (from
``u_enqueue.req_desc_we``), sign-off's is ``u_retx.req_desc_ptr[6]`` (from
``u_free.walk_head[4][13]``), and each tool ranks the other's sixth. Times
in ps:

=====================  ===================================  =====  =======  ========
endpoint               timed by                             slack  arrival  required
=====================  ===================================  =====  =======  ========
layout tool's worst    layout tool, own extraction          47.34  1241.56  1288.90
layout tool's worst    layout tool, sign-off's SPEF         64.99  1223.86  1288.85
layout tool's worst    sign-off                             66.11  1223.06  1289.17
sign-off's worst       layout tool, own extraction          52.26  1226.23  1278.49
sign-off's worst       layout tool, sign-off's SPEF         63.00  1216.41  1279.41
sign-off's worst       sign-off                             63.32  1216.09  1279.41
=====================  ===================================  =====  =======  ========

From the gate's 47.34 ps to sign-off's 63.32 ps, the extraction gives
+17.65 ps, the timer +1.13 ps and the other worst path -2.79 ps. The
layout tool's extraction puts 123.43 pF of net capacitance on the block
against 107.78 pF in sign-off's SS SPEF (+14.5%), most of the excess on
short nets (+24% under 0.5 fF, +9% over 10 fF), with 1.8% less resistance.
The gate's path has 26 mostly x1 gates on short nets, whose capacitance
reads 18% higher, so it gains 17.65 ps; sign-off's path has strong SLVT
drivers on longer nets, which read only 6% higher, so it gains 10.74 ps
and ends up the worse of the two in sign-off. With the same parasitics
the two timers differ by 1.07 to 1.13 ps, from slightly larger output
slews of a few gates in the layout tool. Derates, uncertainty, the SRAM
views' derate and CRPR are the same in both, since both read the same
constraints. Why the layout tool's extraction reads 15% more capacitance
from the same rules, and which of the two is nearer the silicon, could
not be settled. On paths like these a gate slack of 40 ps reads about 51
to 59 ps at sign-off, which was not checked over other endpoints.

The release run
---------------

The release bars ran afterwards on the same build. The first call of
``signoff run signoff/rbm.toml --release`` was typed in a shell without
``SIGNOFF_SDC_PROCS``, which the SDC sources and make sets, and ended in 11
minutes with::

  ERROR slack        0 of 1 items passed, 96 s
          error run: openroad exited with 1: Error: constraints/func.sdc:24: can't read "::env(SIGNOFF_SDC_PROCS)": no such variable; ...
  FAIL  record       12 of 13 items passed, 0 s
          fail measured: 8 recorded figures were not measured: excepted_endpoints, exceptions, hold_slack_ns, max_delays_ns, period_ns and 3 more
  SIGNOFF FAIL rbm (not signed off): 19 passed; failed: crossings, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: antenna, levels, faults

Every check that reads the SDC stopped at that line, and the record check
then missed their figures. The checks that ran (frozen, equiv, rtl, drc,
lvs, bench, gatesim, mutants, coverage and the rest) passed. The second
call, with the variable set as make sets it, ended in 18 minutes with::

  PASS  frozen       13 of 13 items passed, 259 s
  PASS  drc          3 of 3 items passed, 675 s
          note: the deck ran on 74 of the die's 368 windows; --seed draws others
          note: 40781 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rbm: 31 passed; not applicable: antenna, levels, faults

Release 2.1 is signed off: the sign-off command and every own check passed
in the one make run, and the release bars passed on the same build. The
release bars now run through ``make signoff-release``, which sets the
variable. The power check at FF ran beside it on the same build
(``signoff run signoff/rbm.toml --only power -D power_corner=FF``):
84.25 mW with the specification's macro load, 36.9 mW without it, as in
release 2.0.

Not run or not checked: 111 of the die's windows were never reached by
sign-off's drc. The release run times the block alone, not flat in a top
level. The SRAM figures rest on typical-only views and are estimates, the
power figures most of all. The clock trees, placement and grid are release
2.0's, so the seeds of release 2.0's flow (r19) were not run again.
