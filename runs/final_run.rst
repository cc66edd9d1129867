Run r10: sign-off OPEN on one goal
==================================

Run r10 is ``make signoff`` from an empty build folder at commit dbf45b0, on
the RTL frozen at f184d55. Synthesis gave 56,493 cells, the layout took
about two minutes from the floorplan to the GDS, and the whole run took 20
minutes with 8 cores. The sign-off was recorded (``runs/signoff.csv``) and
ended with SIGNOFF OPEN: every check passed except the peak run's goal.

Two whole runs came before it on the same layout. Run r8 missed only the
control mutants (13 of 20, before the bench's allocation-order case), and
run r9 was OPEN on the goal alone, with hold met by 4.6 ps at FF. Run r10
raised the ECO stage's hold margin from 4 to 10 ps, because a top level's
flat timing can read hold inside a block about 5 ps worse.

Four changes since run r5 closed its misses.

Router markers, DRC and LVS. Run r5 left 680 markers, all at the pins of the
two table macros that faced west. The router lays the M4 patch of a pin's
via toward the east, which on a west-edge pin lies inside the macro beside
its supply stripe. Every table macro now faces east with a channel of its
own, and every macro's pin column lies midway between two M5 tracks, so the
router reaches each pin from the outer track (``psn_pins.rst``, trials t7 to
t10).

Setup at SS. The worst path of r5, from the free walker's bank hint to the
retransmit pick, had 38 gates and 850 ps of logic. The repair on the
routed wires took 3 to 10 ps from it, and useful skew in the tree with the
repair 15 ps at most (t9a, t9b). Synthesis at its highest effort, whose
netlist is 2,032 cells smaller, met the clock at every corner (t11 to t13).
A registered hint was tried in the bench and made the peak run 4,652 cycles,
so it was not taken.

Hold in shift at FF. The ECO stage now times func and shift together at both
corners on extracted wires, and repairs both with a hold margin of 10 ps;
the scan inputs' paths meet hold with the rest.

Static drop. The M7 supply pairs stand at 10.8 um instead of 21.6 um.

::

  PASS  lvs          7 of 7 items passed, 194 s
  PASS  slack        36 of 36 items passed, 222 s
  PASS  routing      6 of 6 items passed, 750 s
  PASS  ir           2 of 2 items passed, 796 s
  PASS  drc          3 of 3 items passed, 869 s
  PASS  mutants      2 of 2 items passed, 994 s
  OPEN  goals        1 of 2 items passed, 0 s
          fail bench_peak_cycles: 4166 (at most 4128)

=====================  =================  =================
figure                 r5 (15937e5)       r10 (dbf45b0)
=====================  =================  =================
synthesized cells      58,525             56,493
setup, func SS         -45.3 ps           +21.8 ps
endpoints missing      104                0
setup, func TT, FF     +250, +376 ps      +269, +364 ps
hold, func SS, FF      +20.5, +7.6 ps     +27.6, +11.4 ps
hold, shift FF         -4.6 ps            +11.4 ps
router markers         693                0
DRC, LVS shorts        17, 12             0, 0
static drop VDD, VSS   3.50%, 3.36%       1.58%, 1.41%
utilization routed     62.3%              62.5%
SLVT share             9.5%               11.1%
control mutants        13 of 20           14 of 20
power                  129.9 mW           129.9 mW
=====================  =================  =================

The project's own checks passed after the command: all eight scan chains
shift, every control output is known after reset, and the targets check
measured 62.5% utilization and 11.1% SLVT instances. Its clock figures
(core_clk insertion 284 to 404 ps) come from wires estimated on the
placement, and the clock slew is not checked there, because no SDC limits
clock-path transition; sign-off's clock checks passed with 36 ps of skew.
The hand-off views are not part of ``make signoff``; ``make views`` wrote
them on the build of r10 afterwards, and no check reads them. Not run: a release run, which allows nothing
open.
