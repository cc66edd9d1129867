Reasons behind the flow's settings
==================================

The layout stages and their settings say what each step does and, where it
is not obvious, why. This record keeps the runs and figures that gave those
reasons, by stage of the flow, so that a setting can be traced back to the
layout that showed the need for it. The figures are as the runs reported
them and were not measured again on the present flow.

Floorplan
---------

The outline was fixed at RTL freeze, at 3:2 with the synthesized cells and
macros at 55% of the core, and it no longer follows synthesis.

Every macro has its signal pins in one column of short M4 shapes, 24 nm
from its M4 supply stripes, and the router reaches a pin through a V4 cut on
an M5 track. With a track through the pin's centre, the cut's M4 enclosure
came 13 nm from the supply stripe beside the first pin, and each table macro
kept a marker there. That is why every macro is moved east until its pin
column lies midway between two M5 tracks.

The table macros once stood in facing pairs, one of each pair with its pins
on the west edge. They left router markers at every pin of the west-facing
macro, and only there (runs r5 and two trials after it: 636 to 680 markers
and 12 LVS shorts). With its pins facing the band, the PSN macro left 330
markers at its dense pins. Every table macro now has its pins east.

Pins
----

From release 1.3 on, the outline, pins and pin order change only with a
note in the integration notes. The pin placer chooses nothing. Left to
itself it packed a group into a few microns at one end of its stretch (the
retransmit pins into 19 of 73 um in release 1.2), which crowded the port
cells of the wide buses.

The south-west stretch of release 1.2, 2.5 to 42.5 um, is cut in two at
fabric_clk (x 22.428 um). The scan inputs take 2.5 to 20.5 um and the
resets, test_mode and scan_en 24.5 to 42.5 um, as the pin placer had them on
either side of the clock. Spread over the whole stretch, the eight scan_in
bits stood on both sides of fabric_clk, which no bus may enclose.

The enqueue, ACK and free pins keep the layer that each bus had in releases
1.1 and 1.2, so that they stand where they stood.

Power grid
----------

=============================  ========================================
setting                        what the runs showed
=============================  ========================================
M5 pitch over the macros       at 5.4 um a table macro had one pair and
                               dropped 4.2% on VSS at SS, at 1.8 um 3.2%
M7 pitch                       at 21.6 um the drop was 3.50% on VDD at
                               the west table cluster (run r5)
=============================  ========================================

In run r5 the table macros' current ran along M6 to the next M7 pair, so the
pairs now stand at 10.8 um. Signals take about 5% of M7's tracks (run r12).

Global placement
----------------

The net between each signal pin and its port buffer is kept from repair.
Timing-driven placement rebuffered 25 input nets otherwise, and the pins
then drove wires of up to 116 um, which a timing model of the block holds
only as a lumped pin capacitance.

The first registers of a port are moved beside its buffer because
timing-driven placement pulled some of them to their loads across the die
(the enqueue descriptor's registers some 185 um east, and enq_valid's
acceptance flop 184 um).

Detailed placement and spare cells
----------------------------------

The scan enable tree is kept through the repairs before routing. Those
repairs time the functional mode alone, where scan_en is held, and they took
its tree back to 1,370 ps against the 1,111 ps bound in shift.

Port buffers are fixed once legal because the placement improvement pulled
a buffer with a wide cone toward its gates (enq_valid's buffer moved 30 um
in a trial).

Placement puts the descriptor and link slots of a crossbar bank apart
(those of bank 0 some 85 um apart at commit b5c05c5), so each slot gets a
spare group of its own. Each spare flop takes the clock net of its unit's
nearest register. On core_clk itself, the 23 flops took the tree's latest
sink at SS from 301.3 to 308.2 ps against the clock check's 300 ps. On their
neighbours' clock nets the tree passed at 283.5 ps.

Hold repair
-----------

The SRAM inputs ask for 50 ps of hold at every corner. With BUFx2 and BUFx4
alone, hold repair placed 8,411 cells (684 um2, 2 points of the core) in
trial t31. The kit's HB delay cells give about twice the delay for their
area at FF (HB4xp67 34 ps against BUFx4's 18 ps, both 0.10 um2), so hold
repair may take them.

Every stage that repairs hold takes it to 10 ps. At 5 ps the stages before
routing handed on +5.2 ps at FF (commit b5c05c5), and a layout whose last
edit came after the routed repair kept that.

Global route
------------

Routed on M2 to M4 as well, a 162 um trunk behind a clock gate reached
63 ps of slew at SS against the 60 ps limit, so the nets between tree
buffers are routed on M5 and above. The same trunk, a BUFx12 driving
162 um to four buffers, still reached 62 ps on M5 to M7, so the trunks are
also routed at twice the width and spacing.

Repair on the routed design
---------------------------

In run r5 the stage's own extraction read setup 12 ps worse and hold at the
fast corner 0.3 ps better than sign-off did. Hold keeps 10 ps in hand for
the top level, and at 4 ps run r9 met hold by 4.6 ps.

Setup aims at 45 ps. The stages before stop a few ps past their own margin,
and what detailed routing then takes or gives varies by 15 ps between
placements. The setup at SS of the routed design on sign-off's extraction,
for no change in utilization:

=================  ======================  ============
routed margin      setup at SS             runs
=================  ======================  ============
0 ps               +22.9 to +38.1 ps       t33a, t33c
45 ps              +50.1 to +50.2 ps       t34a, t34c
=================  ======================  ============

The setup floors of the stages on estimated wires are the margin that their
repair aims at. These stages reached 20.8 to 38.5 ps at commit b5c05c5.

The scan enable tree is freed for the routed repair, where both modes are
timed. Kept, seed 2 left a clock gate's SE pin at 327 ps against its
320 ps limit.

Hand-off views
--------------

The abstract's obstructions are grown around the pins by the wide-metal
spacing (72 nm from M4 to M7). With the minimum spacing, pin access found no
way into 37 pins.

The SPEF view is extracted by OpenROAD as sign-off extracts. The layout
tool's own extraction read 14% more wire capacitance than sign-off's
(120.1 pF against 105.1 pF at run r13) and put the worst setup slack at SS
at -6.5 ps against sign-off's +3.1 ps, so the slow model asked for a
core_clk period of 1,117.5 ps. The layout tool's own extraction also chose
another reference register for core_clk at run r13, which is why the SDC
view takes the models' SPEF.

The read-back of the views allows 25 ps at the slow corner and 15 ps at the
fast one. With every port's buffer and register by its pin the ports lay
within 19 ps of sign-off at SS and 6 ps at FF (run r13), and a pin that
drove a 90 um wire had read 47 ps off (run r12).

The read-back compares each input with its own worst path in the block,
because sign-off's table can hide it. In run r14 enq_valid read 238.8 ps
there, at a clock gate, while its path to enq_ready's register, behind a
worse path from inside, had 199.0 ps.

Clock tree
----------

The tree takes SLVT buffers, which against LVT cut the insertion delay by
about 30 ps. With BUFx12 at most, the tree of r13 was 8 to 10 levels deep,
and its latest gated branches arrived 40 ps after the earliest sinks, so
BUFx16f and BUFx24 drive the upper levels. On release 1.2's netlist BUFx8
put most sinks 9 levels deep, with stages of up to 36 ps, and the latest
register came at 303.5 ps (t32a). Without it the tree took 1,407 buffers
instead of 1,799 and arrived at 258.6 to 288.8 ps (t33a).

ICGx1 drove the BUFx24 at the root of a gated subtree at 59.6 ps of slew
against 60 ps (t36), so gates that drive a subtree take a stronger cell.
Sized after the tree was balanced (release 1.2, t37), they brought their
branches 7.9 ps earlier on average. On t37's placement every gate with
3.0 fF or more of clock pins (seven flop pins and up) drove a subtree, 87
of 96 at 2.7 to 3.1 fF (six pins), 15 of 51 at 2.2 to 2.3 fF (five) and
none of 9 at 1.8 fF (four), which gave the 2.2 fF threshold. The nine gates
under it drive four registers each, at under 40 ps (t40c). ICGx2 in RVT
drove its own registers at up to 51.4 ps and two leaf buffers at 55.3 ps
on the routed wires, and took 37.6 ps on average (t40a to t40c), so the
strong gate became ICGx4 in SLVT (t41a to t41c).

A builder that gave the macros a tree of their own, or hung them on a
register leaf (run r1), needed each macro clock pin behind a buffer of its
own. Hung on the built tree instead, as in run r10, the buffers' input
wires gave the nets above them up to 87 ps of slew at SS.

Release 2.0's placement seed is 1. With the strong gates in SLVT all three
seeds passed the clock check on release 2.0's netlist before the macro
clock gates and spare cells (t41a to t41c), and seed 3, the seed of
releases 1.3 and 1.4, had put a crossbar slot's registers at 301.3 ps with
the RVT gates (t40c). With the crossbar and enqueue slots clocked in parts
of 40 bits, seed 1 gave 230.1 to 248.8 ps, 42.9 ps of skew and 50.0 ps of
slew at SS (t42d, ``runs/clock_tree.rst``).

Port clock gates
----------------

With the retransmit pins spread over 73 um (trial t38p), the tree builder
took the gate of ``retx_desc[13:6]`` 56.7 um from ``retx_ready``'s pin,
over the 40 um that the port check allows a first register. Fixed at the
pin instead (t38pb), such a gate drove its subtree's root buffer over some
50 um of wire, at 61.2 ps of slew against 60 ps. Fixing all 29 port gates,
each at the middle of its registers within 30 um of its pin (t38pc), took
the tree's skew at SS to 77.5 ps against 75, so only gates whose registers
lie over 30 um from the pin are fixed (t38pd: 8 gates, the clock check
passes).

