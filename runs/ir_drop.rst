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
are generated from the routed DEF by ``scripts/power_feed.tcl``: it finds
every strap of every supply net on the top supply layer (M7) and the net's
vias from each strap down to M6, and puts a point at each end of every strap
(half a strap width in) and, between the ends, on the fewest of those vias
that leave no gap wider than the pitch P. It writes them as the [power]
sources of ``signoff/rbm_feed.toml``, which ``signoff/rbm.toml`` now
includes in place of its hand-written end points:

::

  make power-feed FEED_PITCH=22
  power_feed: VDD: 21 straps on M7, 189 points (9 a strap), widest gap 21.600 um
  power_feed: VSS: 21 straps on M7, 189 points (9 a strap), widest gap 21.600 um
  power_feed: wrote signoff/rbm_feed.toml

The table is the flow's own grid analysis, in OpenROAD sessions of our own
that re-run sign-off's ir script of run r15 (``build/signoff-r15/ir``: the
same power per instance, 132.3 mW at TT, the same layer resistances and
solver, and sign-off's database ``build/signoff-r15/layout/final.odb``)
with the sources replaced, each made as sign-off makes it (a square as wide
as the strap at the point, stretched along the strap to the solver's
nearest node). All rows are on release 1.2's layout (run r15):

::

  scripts/power_feed_sweep --out build/feed_sweep ends 76 51 38 25 22 19 11 whole
  FEED_ALIGN=none scripts/power_feed_sweep --out build/feed_sweep_even 76 51 38 31 25 19

===================  =======  ===========  ==========  ==========  =====================
feed                 points   widest gap   VDD         VSS         worst point
                     a strap
===================  =======  ===========  ==========  ==========  =====================
ends only            2        152.0 um     15.54%      15.42%      head table, lane 1
P = 76, on vias      4        54.0 um      5.46%       5.38%       head table, lane 1
P = 76, even         3        76.0 um      5.07%       5.11%       link macro, bank 5
P = 51, on vias      5        43.2 um      2.72%       2.50%       head table, lane 1
P = 51, even         4        50.7 um      5.60%       5.47%       head table, lane 1
P = 38, on vias      6        32.4 um      2.48%       2.30%       head table, lane 1
P = 38, even         5        38.0 um      2.74%       2.44%       head table, lane 1
P = 31, even         6        30.4 um      2.99%       2.86%       head table, lane 1
P = 25, on vias      8        23.3 um      1.81%       1.61%       head table, lane 1
P = 25, even         8        21.7 um      2.10%       1.82%       head table, lane 1
**P = 22, on vias**  **9**    **21.6 um**  **1.81%**   **1.61%**   head table, lane 1
P = 19, on vias      15       12.5 um      1.58%       1.42%       head table, lane 1
P = 19, even         9        19.0 um      2.28%       2.03%       head table, lane 1
P = 11, on vias      16       10.8 um      1.58%       1.42%       head table, lane 1
whole straps         --       --           1.58%       1.42%       head table, lane 1
===================  =======  ===========  ==========  ==========  =====================

"On vias" is the generator's rule; "even" spreads the points evenly along
the strap wherever they fall (``FEED_ALIGN=none``). The head table of lane 1
is ``u_table.g_lane[1].u_head.u_macro`` at (64.3, 76.4) um, in the middle of
the band; the link macro is bank 5 of kind 1 at (109.8, 130.3) um. With whole
straps the worst VSS point is the PSN table at (179.9, 76.0) um, at the same
figure.

Sign-off's ``ir`` check at the chosen pitch and at the ends alone, with the
workload's power on the final netlist (the check runs the activity and power
of the ``power`` check first; 712 s and 932 s with ``-j 4``):

::

  make power-feed FEED_PITCH=22
  signoff run signoff/rbm.toml --only ir -j 4 --out build/signoff/ir-22
    pass drop/VDD: 1.8127 % (at most 3), 12.7 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416)
    pass drop/VSS: 1.6143 % (at most 3), 11.3 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.032)
    note: static, with ideal supplies: VDD at the 189 points of power.sources; VSS at the 189 points of power.sources

  make power-feed FEED_PITCH=ends
  signoff run signoff/rbm.toml --only ir -j 4 --out build/signoff/ir-ends
    fail drop/VDD: 15.543 % (at most 3), 109 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416)
    fail drop/VSS: 15.416 % (at most 3), 108 mV at u_table.g_lane[0].u_tail.u_macro (80.684, 76.032)
    note: static, with ideal supplies: VDD at the 42 points of power.sources; VSS at the 42 points of power.sources

Both agree with the table to the last digit, and the ends-only run repeats
run r15's figures. The check at 22 um also fails its two ``pending`` items,
since nothing fails under the rows ``rbm:ir:drop/VDD`` and ``drop/VSS`` any
more; those rows are to be removed.

What the table shows:

* The drop is the straps' own resistance between the points. M7 has
  0.401 ohm a square, 0.737 ohm a micron along a 0.544 um strap, so the sag
  between two points grows with the square of their distance, and it is
  worst where the load is: the table macros in the middle of the band.
* Where the points fall matters as much as how far apart they are. A point
  between two M6 crossings sends its current along up to 5.4 um of strap
  (4 ohm) before it reaches a via: evenly spread points 19.0 um apart drop
  2.28%, points on every second via 21.6 um apart 1.81%. And a row whose
  points straddle the middle of the band drops more than a sparser one with
  a point there (P = 31, even: 2.99%; P = 38, even: 2.74%). So the contract
  is the listed points, on the vias, not a pitch alone; a top level may add
  points, which can only raise the voltage everywhere, but not move them.
* Below about 21.6 um the straps no longer matter: points on every via give
  the figure of whole straps, 1.58% and 1.42%, which is the drop of the grid
  below M7. Holding every M6 strap at the supply instead leaves 0.86% (VDD)
  and 0.95% (VSS), and every M5 strap 0.75% and 0.85%, both on the cell
  rails at (102.5, 42.4) and (172.5, 42.7) um rather than at the macros
  (same sessions, sources on every M6 or M5 strap of the net). So of the
  1.58% at the head table, at least 0.7% is the vias from M7 to M6 and M6
  around the table macros, and the rest the M5 straps, the via stacks and
  the rails, about 0.75% at worst, which no feed from above can reduce.

The chosen pitch is 22 um, on the vias: every strap is joined at its ends
and over every second M6 crossing, 9 points a strap and 189 a rail. The
block then takes 1.81% (VDD) and 1.61% (VSS), within the 2% that it keeps of
the 3%; the top level keeps 1% (7 mV) for its own drop from the bumps to the
points. Joining over every via (15 points a strap) would give the block only
0.23% more (1.58%), for 126 more joins a rail. No grid change in the block is
needed for the 2%.

Current at the points, from sign-off's ``build/signoff/ir-22/ir/NET.current.csv``
(``scripts/feed_currents build/signoff/ir-22/ir VDD``; a point is held at the
supply, so every segment leaving it carries current out of it):

::

  VDD: 189 points, total 189.05 mA
  VDD: point most 3.861 mA at (79.864, 88.377), least 0.020 mA at (220.264, 152.274), mean 1.000 mA
  VDD: strap most 17.28 mA at x = 79.864, least 2.06 mA, mean 9.00 mA
  VSS: 189 points, total 189.06 mA
  VSS: point most 3.763 mA at (78.680, 66.393), least 0.023 mA at (219.080, 152.274), mean 1.000 mA
  VSS: strap most 17.22 mA at x = 78.680, least 1.84 mA, mean 9.00 mA

Inside the block the largest current in an M7 strap segment is then
1.03 mA (VDD) and 1.12 mA (VSS), at the south ends, and in a via from M7 to
M6 3.08 mA and 2.98 mA, under the busiest points; fed at the ends alone, a
strap's end carried up to 7.57 mA. Not checked: current density, which
sign-off does not judge.
