Run r31: layout of release 3.6's RTL
====================================

Run r31 is ``make final`` on release 3.6's RTL (commit 755d6e2, ID
0x5242_4D07), the layout flow of release 3.5 unchanged, from synthesis to
the routed repair. It finished, but no views, sign-off run or release
commit were made from it, so release 3.6 has no signed-off layout and the
views under ``views/`` stay release 3.5's (run r30). The routed DEF has
sha256 e6ac69e5e2b57510a4080ca6d2161cf9aa4c1cb39d88409313a0b0546aa6bd0f.
The picture is ``runs/r31_routed.png``.

What changed in the RTL
-----------------------

Three throughput shortfalls of release 3.5 were mended where they lay
(Kurume-RBM design review, findings H58, H62 and H63), and the bench's
``order`` run now holds its rate phases ``rate_peaks``, ``rate_serial``,
``rate_spread`` and ``rate_starts`` to 4,128 cycles a port. The first
attempt at H63 made free's bypass wait for free's own pick, and placement
missed setup at SS by 16.9 ps (and by 61.0 ps in a synthesis of the same
RTL before the ID change), against +19.9 ps with neither change of H63. The yield
now looks at the walks that may wait without their head compare, which
gave +21.7 ps and the same cycle figures in every rate phase.

Figures
-------

From the flow's own timing (estimated wires up to global route, extracted
after detailed route), setup at SS and hold at FF, in ps:

==================  ==========  =========  =========  ============
stage               setup       hold SS    hold FF    hold cells
==================  ==========  =========  =========  ============
placement           +21.7       +19.8      not timed  0
clock tree          +15.6       +26.7      +10.1      750
global route        +17.6       +27.2      +10.1      1,539
shift hold          +11.7       +27.3      +10.0      1,695
detailed route      +29.1       +26.6      +6.6       1,695
routed repair       +47.7       +26.9      +10.2      1,701
==================  ==========  =========  =========  ============

Synthesis gave 76,160 cells (release 3.5: 83,160, the same RTL varies by
several thousand between syntheses) with 16,934 registers (16,836), 98 of
them the table's head holds. Placement reports 69% utilization (release
3.5's placed design: 70.2%) and the global route's tightest area at 121% of
what detailed routing can fill, with 5.0% of the die above 100%. Detailed
routing ended with 0 violations and the routed repair with 0 router
markers. The stages took 78, 49, 47, 165 and 104 s from the clock tree on.

Sign-off's timing check alone
-----------------------------

``signoff run signoff/rbm.toml -j 4 --only timing`` ran on this build with
its own output folder. These items passed:

::

  PASS  electrical   13 of 13 items passed, 1398 s
  PASS  parasitics   3 of 3 items passed, 1398 s
  PASS  slack        36 of 36 items passed, 1401 s
  PASS  corners      11 of 11 items passed, 1401 s

Its reports give, in ps:

======  ===========================  ===========================
mode    setup SS, TT, FF             hold SS, TT, FF
======  ===========================  ===========================
func    +45.9, +215.2, +288.3        +26.4, +16.0, +10.2
shift   +214.6, +490.3, +635.8       +26.4, +16.0, +10.2
======  ===========================  ===========================

The check had not ended when this record was written, so it gave no
verdict, and it is not a sign-off of the layout.

Not run
-------

The whole sign-off, the project's own checks after layout (targets,
clocks, scan, hold cells, views), the views and the GDS checks were not
run on this layout, so its utilization, clock tree, drop and power are
not known against their limits. Placement's own utilization check reads
69.0% against 65% (``signoff/pending``).
