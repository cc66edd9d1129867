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
