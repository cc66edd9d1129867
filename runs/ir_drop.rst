Static drop at the table macros
===============================

The whole sign-off of run r3 measured 3.22% on VSS and 2.91% on VDD against
the 3% limit, both at the table macros in the band:

::

  fail drop/VSS: 3.2159 % (at most 3), 22.5 mV at u_table.u_psn.u_macro (180.582, 76.56)
  figures: power_mw=129.81 macro_power_mw=113.16

Sign-off loads each macro with its Liberty power plus the stated access
power, 113 mW for the 21 macros against the 47 mW of the power grid
section of the plan, so the grid carries about twice the current it was
sized for. A table macro is 8.36 um wide and had a single M5 pair over it
at the 5.4 um pitch, which fed all 44 of its M4 supply stripes.

The macro grid now adds M5 pairs every 1.8 um over each macro, joined to M6.
The flow's own grid analysis at SS (default activity) gave:

=======================  ==============  ==============
layout                   VSS             VDD
=======================  ==============  ==============
r3, one pair a macro     4.20%           3.65%
r4, pairs at 1.8 um      3.26%           3.48%
=======================  ==============  ==============

Sign-off of r4, on a later netlist and its own workload, still measured
3.38% on VSS and 3.48% on VDD, now at the head macro of lane 1 and the tail
macro of lane 0 in the west cluster. The extra M5 pairs moved the worst
point but did not bring it under the limit. What is left is the path from
the M7 straps (21.6 um apart) through three M6 crossings of each macro.
Denser M6 straps over the band, or M7 straps at 10.8 um, are the next step,
and both take tracks from the crossbar buses, so they have to be judged at
global route. Not checked: current density, which sign-off does not judge.

Feed at the strap ends
----------------------

Up to release 1.0, sign-off held every M7 strap at the supply over its whole
length, as a mesh on M8 and M9 above the block would. The product has no
layer above M7, so a seven-layer top level reaches the block's straps only
on M7, where they meet the die's north and south edges. The straps now run
to those edges, and sign-off's sources sit at both ends of every VDD and VSS
strap and nowhere else. On release 1.0's layout (run r13), and on copies of
its DEF in which only the M7 straps were widened for the analysis (they
overlap their neighbours there, which a per-net drop analysis does not
see), sign-off's ``ir`` check read:

=====================================  =========  ==========  ===========
grid                                   VDD        VSS         M7 share
=====================================  =========  ==========  ===========
0.544 um straps held whole (r13)       1.58%      1.42%       10%
0.544 um straps fed at their ends      14.91%     14.69%      10%
2.16 um straps fed at their ends       6.70%      6.67%       40%
4.8 um straps fed at their ends        4.19%      4.05%       89%
=====================================  =========  ==========  ===========

The worst point stays at the head and tail tables in the middle of the
band (64.3, 76.4 um), and the voltage falls along the straps in a parabola
from both edges, so the drop is the straps' own resistance. Sign-off takes
M7 at 0.401 ohm a square. A 0.544 um strap is 280 squares, or 112 ohm,
from edge to edge, and each carries about 9 mA of the block's 130 mW at
0.7 V. Widening the straps divides the profile but leaves the drop below
M7 (about 1.6%), and even M7 nine-tenths covered, with no room left for
signals, drops 4.2%. No grid on M5 to M7 holds the 3% limit, let alone
leaves a share for the top level, as long as the block is fed at its edges
alone. Release 1.1's layout (trial t29b) drops 15.47% on VDD and 15.39% on
VSS so fed. The grid is kept as it is, and the item stays open: the
product needs a supply feed over the block, such as a bump or
redistribution layer above M7, or less power in the block.

Feed points over the straps: the supply-feed contract
-----------------------------------------------------

The block now states where the top level must join its M7 straps, and
sign-off's ``ir`` check runs at exactly those points. The top level brings
the supply onto the straps from above, which the chip's stack must allow
(the derived seven-layer technology has no via from Pad to M7). The points
are generated from the routed DEF by ``scripts/power_feed.tcl``. It finds
every strap of each supply net on M7 and the net's vias from the strap down
to M6, and puts a point at each end of every strap (half a strap width in)
and, between the ends, on the fewest of those vias that leave no gap wider
than the pitch P. It writes them as the ``[power]`` sources of
``signoff/rbm_feed.toml``, which the sign-off configuration includes in
place of the hand-written end points:

::

  make power-feed FEED_PITCH=25
  power_feed: VDD: 21 straps on M7, 168 points (8 a strap), widest gap 23.305 um
  power_feed: VSS: 21 straps on M7, 168 points (8 a strap), widest gap 22.921 um

The table is sign-off's own ``ir`` check at each feed, on release 1.2's
layout (run r15) with the workload's power at TT (132.3 mW). The feed of
each row is a file from the same script, passed to the configuration's
``feed`` variable, and each run has its own folder:

::

  FEED_DEF=build/flow/rbm_final.def FEED_PITCH=38 FEED_TOML=build/feed/feed_38.toml \
    openroad -no_init -exit scripts/power_feed.tcl
  signoff run signoff/rbm.toml --only ir -j 4 -D feed=build/feed/feed_38.toml --out build/signoff/ir-38

"Whole straps" passes a file with no sources, so that sign-off feeds every
strap over its whole length (its block pins), and "19, even" spreads 9
points evenly along each strap wherever they fall (``FEED_ALIGN=none``).

====================  =======  ==========  ==========  ==========  ============================
feed, P in um         points   widest gap  VDD         VSS         worst point (VDD)
                      a strap
====================  =======  ==========  ==========  ==========  ============================
ends only             2        152.0 um    15.54%      15.42%      head table, lane 1
76, on vias           4        54.0 um     5.45%       5.37%       head table, lane 1
38, on vias           6        32.4 um     2.48%       2.30%       head table, lane 1
22, on vias           9        21.6 um     1.81%       1.61%       head table, lane 1
**25, on vias**       **8**    **23.3 um** **1.81%**   **1.61%**   head table, lane 1
19, on vias           15       12.5 um     1.58%       1.42%       head table, lane 1
19, even              9        19.0 um     2.28%       2.03%       head table, lane 1
whole straps          --       --          1.58%       1.42%       head table, lane 1
====================  =======  ==========  ==========  ==========  ============================

The head table of lane 1 is ``u_table.g_lane[1].u_head.u_macro`` at
(64.3, 76.4) um, in the middle of the band. Some lines of the runs:

::

  ir-25:    pass drop/VDD: 1.8114 % (at most 3), 12.7 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416)
  ir-25:    pass drop/VSS: 1.613 % (at most 3), 11.3 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.032)
  ir-25:    note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources
  ir-ends:  fail drop/VDD: 15.543 % (at most 3), 109 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416)
  ir-whole: note: static, with ideal supplies: VDD over its 63 pin shapes on M7; VSS over its 63 pin shapes on M7

What the table shows:

* The drop above the grid's own is the straps' resistance between the
  points. M7 has 0.401 ohm a square, 0.737 ohm a micron along a 0.544 um
  strap, so the sag between two points grows with the square of their
  distance, and it is worst where the load is, at the table macros in the
  middle of the band.
* Where the points fall matters as much as how far apart they are. A point
  between two M6 crossings sends its current along up to 5.4 um of strap
  (about 4 ohm) before it reaches a via, so 9 points spread evenly 19.0 um
  apart drop 2.28%, and 9 points on the vias 21.6 um apart drop 1.81%. The
  contract is therefore the listed points, on the vias, and not a pitch
  alone. A top level may add points, which can only raise the voltage, but
  it may not move them.
* Below about 23 um the straps no longer dominate. P = 25 and P = 22 give
  the same figure, and points on every via (P = 19, 15 points a strap) give
  that of whole straps, 1.58% and 1.42%, which is the drop of the grid
  below M7 (the vias from M7 to M6 around the table macros, the M5 straps,
  the via stacks and the rails).

The chosen pitch is 25 um, on the vias: every strap is joined at its two
ends and over six of its M6 crossings, 8 points a strap and 168 a rail.
The block then takes 1.81% (VDD) and 1.61% (VSS) of the 3%, within the 2%
that it keeps; the top level keeps 1% (7 mV) for its own drop from the
bumps to the points. Joining over every via would give back only 0.23
points, for 147 more joins a rail. No grid change in the block is needed.

Current at the points, from sign-off's current file of run ir-25 (``python3
scripts/feed_currents build/signoff/ir-25/ir VDD signoff/rbm_feed.toml``; a
point is held at the supply, so every segment leaving it carries current
out of it):

::

  VDD: 168 points, total 188.20 mA
  VDD: point most 3.859 mA at (79.864, 88.377), least 0.020 mA at (220.264, 152.274), mean 1.120 mA
  VDD: strap most 17.21 mA at x = 79.864, least 2.07 mA, mean 8.96 mA
  VSS: 168 points, total 188.20 mA
  VSS: point most 3.755 mA at (78.680, 66.393), least 0.023 mA at (219.080, 152.274), mean 1.120 mA
  VSS: strap most 17.12 mA at x = 78.680, least 1.86 mA, mean 8.96 mA

Fed at the ends alone (run ir-ends), one strap end carried up to 7.57 mA.
Not checked: current density, which sign-off does not judge and the kit
gives no limit for.

The release run of 1.3 repeats the check on its own layout at these points
(run record "Run r16: release 1.3").
