SRAM input hold at the clock
============================

Every SRAM macro takes its clock from the clock gate in its memory wrapper,
and the tree builder balances each macro clock pin with the registers. A
macro therefore captures at the time its launching flops do, and the 50 ps
of hold that the SRAM inputs ask for, with the 8 ps of hold uncertainty and
the 10 ps that repair keeps in hand, had to come from delay cells. In
release 2.0 (r19) 892 of the 1,645 hold cells padded macro pins.

Trials t51a to t51h lay out the 3.0 netlist at seeds 1 and 3 and are
compared with main at 9448e54 on the same placements. t51c is a whole run
of ``make final`` from the netlist, and the other trials of a seed start
from the placed database of the first run at that seed, because the
placement repeats (at seed 1 a second whole run gave a placed DEF equal
byte for byte to the first). Hold cells are counted by ``make
hold-cells``, and clock figures are the clock check's at SS in the
functional mode, on the flow's SPEF view of each routed layout. t51b and
t51c ran the flow of commit 8d81d85, t51d and t51f to t51h that of
48ddd70, t51e that of 48ddd70 with the builder's target in place of the
moves, and t51a a first version that was not kept.

Cause
-----

On main at seed 1, in the tree before any repair (placement estimates, FF),
the macro clock pins arrive at 182.1 to 194.5 ps and the registers' median
is 187.9 ps, so the macros sit inside the registers' range. Of the 1,392
SRAM input pins, 323 read under the 10 ps hold margin and 668 under 20 ps,
1,868 ps short in all. The routed layout ends with 1,181 hold cells at
macro pins.

Each wrapper gate (an ``ICGx4_ASAP7_75t_SL``, sized before the tree) hangs
on a leaf buffer of its own branch and drives the builder's ``BUFx24``
beside the macro. The level of the tree above that leaf buffer takes 23
to 36 ps at SS, and the whole tree at FF takes 0.68 of its time at SS, so
a level up gives the macro 16 to 24 ps at FF, about what the short pins
need.

Fix
---

After the tree is built, ``flow/sram_clock.tcl`` takes each wrapper gate
off its leaf buffer and puts its clock pin on that buffer's input net, one
level up. The gate is placed beside the leaf buffer, so its clock pin sees
what the buffer's input sees, and the timing repair on the tree then
recovers the setup that the earlier capture costs at the SRAM inputs. At
seed 1 the worst setup at SS before that repair is -125.7 ps against
-108.7 ps on main (there at the PSN table's read address), and +47.2 ps
against +48.0 ps after the routed repair. In the routed layout of t51g the
macros' median comes 16.0 ps ahead of the registers' at SS and 11.6 ps at
FF, less than a whole level, because the gate then drives a longer wire to
its ``BUFx24``.

Two bounds take moves back:

* A macro clock pin may come at most 48 ps (``sram_clock_span``, late
  arrival at SS on estimated wires) ahead of the latest register. The
  clock check counts the skew from the latest register to the earliest
  macro pin, which reached 75.6 ps for 75 at t51c.
* A tree net that takes gates may end at most at 55 ps of slew
  (``sram_clock_slew``), or at its own slew before the move where that is
  higher. An overloaded net's driver is first sized up to ``BUFx24``, then
  the gates with the least gain go back. At seed 3 the leaf buffers of 13
  wrapper gates hang on one net, which the estimate put at 101 ps with all
  13 moved (t51d, the tree stage alone, with a bound of 50 ps).

Two other ways were tried and not kept:

* t51a wired the gate to the upper net where the gate stood. The upper
  nets reached 55 to 59 ps at their far ends, and the branches of 10 to
  46 um to the gates took four pins over the 60 ps limit (68.5 ps at the
  clock pin of ``u_xbar.g_kind[0].g_bank[1].g_desc.u_ram.u_icg``).
* t51e gave the builder a target: a latency of -30 ps on each macro clock
  pin, built as skew (the layout tool's own option for that). The macros
  came 27 ps ahead of the registers' median, but the registers came 15 to
  23 ps later than in t51c (placement estimates), and the scan inputs took
  1,031 hold cells against 686 on main, so all hold cells stayed at 1,913.

Results
-------

Hold cells by the endpoint that they pad, and the layout tool's slack after
the routed repair (func, worst of each corner):

=======================  ============  ============  ============  ============
figure                   main, s1      t51g, s1      main, s3      t51f, s3
=======================  ============  ============  ============  ============
scan input               709           719           686           668
data input               371           354           228           335
macro pin                1,181         441           1,061         726
clock gate enable        0             0             0             0
port                     6             1             0             0
other                    25            24            31            28
all                      2,292         1,539         2,006         1,757
setup SS                 +48.0         +47.2         +49.4         +49.8
hold SS / FF             +31.5 / 12.5  +31.2 / 12.3  +27.8 / 11.9  +29.5 / 12.5
shift setup SS           +262.6        +258.3        +201.8        +218.4
SRAM gates moved         -             25 of 26      -             16 of 26
=======================  ============  ============  ============  ============

Clock figures at SS (``core_clk``, the clock check on the flow's SPEF view;
"registers" is the same check with the macro clock pins left out, and the
arrivals are midway between early and late, as the check takes them):

=============================  ==============  ==============  ==============
figure                         main, s1        t51g, s1        t51f, s3
=============================  ==============  ==============  ==============
insertion, all sinks           247.5 to 275.1  231.2 to 274.9  223.9 to 272.0
insertion, registers           247.5 to 275.1  246.3 to 274.9  243.8 to 272.0
skew, all sinks                53.8            68.4            72.8
skew, registers                53.8            55.8            55.4
slew                           54.0            53.6            57.1
macro clock pins               254.9 to 268.8  231.2 to 262.4  223.9 to 267.8
macro clock pins, median       264.3           244.0           240.8
registers, median              259.8           260.0           255.0
clock check                    passes          passes          passes
=============================  ==============  ==============  ==============

At FF the macro clock pins of t51g arrive at 156.1 to 177.5 ps (median
163.3) and the registers at 166.8 to 183.4 ps (median 174.9).

Sign-off's slack check on t51g (``signoff run signoff/rbm.toml --only
slack``), in ps, against t51a's:

=============  ============  ============  ============  ============
check          t51g func     t51g shift    t51a func     t51a shift
=============  ============  ============  ============  ============
setup SS       +59.0         +283.5        +59.6         +182.5
setup TT       +206.2        +557.8        +182.1        +487.6
setup FF       +256.4        +690.5        +245.9        +657.6
hold SS        +30.2         +30.2         +30.2         +30.2
hold TT        +18.7         +18.7         +18.7         +18.7
hold FF        +12.0         +12.0         +11.8         +11.8
=============  ============  ============  ============  ============

The clock check on sign-off's parasitics of t51g passes with the figures
above.

Seed 1 meets the aims: 441 hold cells at macro pins for at most 446, 1,539
in all for at most 1,645, and on the registers 55.8 ps of skew for 65 and
274.9 ps of insertion for 290. Seed 3 does not: 726 at macro pins and
1,757 in all. There 10 of the 26 gates went back for slew, on nets shared
by several wrapper gates, and the eight macros whose clock pins stay at
254 ps or later hold 454 of the 726 hold cells at macro pins. The skew
between the latest register and the earliest macro pin, which the clock
check counts, is 68.4 and 72.8 ps against its 75 ps, so the macros cannot
come much further ahead on these trees.

Trials
------

=====  ====  ==============================================  ==========  ==========  ===============
run    seed  SRAM clock step                                 macro pin   all         clock check
=====  ====  ==============================================  ==========  ==========  ===============
t51a   1     gate a level up, wired where it stands          357         1,466       fails, slew
t51b   1     gate a level up if within 40 ps, beside the     436         1,565       passes
             leaf buffer
t51c   3     as t51b                                         644         1,686       fails, skew and
                                                                                     slew
t51d   3     as t51f with a slew bound of 50 ps, tree stage  -           -           -
             alone
t51e   3     builder target of -30 ps at the macro pins      454         1,913       not run
t51f   3     as t51b, with the two bounds                    726         1,757       passes
t51g   1     as t51f                                         441         1,539       passes
t51h   1     as t51f without the layout tool's hooks, tree   -           -           -
             stage alone
=====  ====  ==============================================  ==========  ==========  ===============

Not checked
-----------

Without the layout tool's hooks (``LAYOUT_HOOKS=none``, t51h), where the
flow's own ``BUFx8`` stands between each gate and its macro, only the tree
stage was run: 20 of 26 gates went up and 6 back for slew, two tree
buffers were sized up, and on the estimates some macro pins came up to
10.5 ps later than before and the latest one 1.5 ps after the latest
register, most likely because a sized buffer loads the net above it more
and so slows the gates left below it. Sign-off's slack check ran on t51a
and t51g only, the clock check did not run on t51e or on main at seed 3,
and sign-off's whole run, the equivalence of the routed netlist and the
power of the moved gates were not run. The slew aim of 50 ps is missed by
main and these trials alike (53.6 to 57.1 ps).
