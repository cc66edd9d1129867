Clock tree: buffers and the SRAM clock pins
===========================================

The first tree was built on the placed design of RTL 6bb17f4 (60,100
synthesized cells, setup -8.4 ps on ideal clocks), with LVT buffers, a skew
limit of 30 ps and the 26 SRAM clock pins taken off before the tree and hung
on the nearest register leaf after it. Setup fell to -58 ps, and the fast
corner missed hold at 1,381 endpoints, which took 4,834 hold buffers.

The worst hold paths were the SRAM inputs. The macro clock pin had come
72 ps after the flop that feeds it:

::

  167.2 ^ u_table.g_lane[0].s3_tail[30]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  243.7 v u_table.g_lane[0].u_tail.u_macro/wdata_in[30] (fakeregfile_128x64)
  239.4 ^ u_table.g_lane[0].u_tail.u_macro/wclk (fakeregfile_128x64)
   50.0   library hold time
  -47.4   slack (VIOLATED)            fast corner

A macro clock pin is 25 fF, about fifty flop clock pins, so the leaf buffer
that also drove it slowed down, and the 10 to 25 um of wire to the macro
added 20 to 30 ps more. Each macro now gets its own ``BUFx8`` beside its
pins, fed from the net one level above its nearest leaf, so it arrives with
the flops. The other settings were judged on the same placement:

========================================  ===========  ==========  ==============  ==================  ============
tree                                      latency      skew, tree  setup after     hold before repair  hold buffers
                                          (SS, ps)     / timer     repair (ps)     SS / FF (ps)
========================================  ===========  ==========  ==============  ==================  ============
LVT, limit 30, SRAMs on leaves            302 to 330   28 / 78     -58.0 / -4,010  -115.6 / -61.0      4,834
same with ``-useful_skew 40``             same tree    same        same            same                same
SLVT, limit 30, SRAMs on leaves           255 to 286   31 / 75     -57.9 / -3,677  -95.6 / -59.0       4,250
SLVT, limit 15, SRAMs on leaves           288 to 312   24 / 68     -49.3 / -2,416  -40.3 / -47.4       4,654
SLVT, limit 15, SRAM buffers (kept)       288 to 312   24 / 68     -45.3 / -2,349  -12.6 / -17.9       2,186
========================================  ===========  ==========  ==============  ==================  ============

Setup is given as worst and total slack. The timer's skew includes the 5%
derates on the branches below the last shared buffer, which is why it is
about three times the tree's own.

We kept SLVT buffers with a 15 ps limit and the SRAM buffers. Setup repair
did not move the worst path in any of the trials. It runs from
``u_free.walk_next`` in the east column to ``u_retx.u_cplq.meta`` in the west
one, about 40 cells and 1,070 ps of logic, and launches from a gated branch
60 ps after its ungated capture. Not checked here: the tree's slew at the
typical corner, which sign-off judges.

Release 1.2's tree: gates sized first, SRAM pins to the builder
===============================================================

Trials t38a to t38d, on release 1.2's netlist (6a40af5, 58,546 cells),
change only the clock tree stage. Figures are the clock check's
(``scripts/check_clocks``) at SS on the parasitics of each layout's own
``make slack``, whose setup and hold they quote; an arrival is the mean of
a sink's early and late arrival, as the check takes insertion.

Where the skew came from
------------------------

Release 1.2 (r15, seed 2) met the check with 69.9 ps of skew for 75 and
its latest sink at 296.5 ps for 300. Its 14,801 core_clk sinks, by arrival
at SS:

=================================  ======  =======================
sinks                              count   earliest / median /
                                           latest (ps)
=================================  ======  =======================
registers without a gate           4,951   270.2 / 277.8 / 282.4
registers on a gate directly       270     271.9 / 280.4 / 284.6
registers in gated subtrees        9,554   259.9 / 271.8 / 286.6
SRAM clock pins                    26      288.9 / 293.2 / 296.5
=================================  ======  =======================

The check's pair ran from ``u_xbar.g_kind[0].g_bank[1].g_desc`` 's macro
clock pin (late 319.6 ps) to ``u_free.id_fifo[1][7]`` in the east column,
behind a gate (early 238.9 ps). Both ends had a cause in the stage:

* Early, the gated subtrees. The tree was balanced with synthesis's ICGx1,
  and the 623 gates whose gated net it had rooted in a BUFx24 became ICGx2
  afterwards. Swapped back to ICGx1 in a timing session on r15's routed
  layout and sign-off's SPEF, the gates are 0.6 to 7.8 ps slower (4.5 on
  average) and the BUFx24 below them sees a slower edge, so the gated
  sinks come 7.9 ps later on average, at 268.1 to 294.5 ps as balanced;
  the other sinks do not move. Sizing after balancing had put the earliest
  sink of the tree 8 ps ahead of where the builder had put it.
* Late, the SRAM clock pins, the 26 latest sinks. Each stood behind the
  flow's BUFx8 and, below it, a BUFx24 that the layout tool's builder roots in
  every net behind a cell of the design (``-root_buf``): two stages where
  a register has one leaf. From the tree leaf to the macro pin took about
  56 to 60 ps late (BUFx8 25 ps, BUFx24 27 ps, the wires the rest).
* The far columns and the fabric/AHB corner are not causes. By 25 um
  column the medians of the ungated registers lie within 274.1 to
  278.6 ps, the west column 3 ps after the east, and the 410 core_clk
  registers of ``u_regs`` arrive at 266.3 to 279.7 ps. fabric_clk is a
  tree of its own (skew 22.7 ps for 35).

Fixes
-----

**Gates sized before the tree** (t38a). ``flow/clock_tree.tcl`` sizes a
clock gate to ICGx2 before the tree when the clock pins on its gated net
add up to ``clock_gate_strong_load``, 2.2 fF, or more, summed from the
Liberty pin capacitances; the pass by instance name after the tree is
gone. The threshold comes from r15's tree on the same placement: every gate
with 3.0 fF or more (seven flop clock pins and up) drove a subtree, 87 of
96 at 2.7 to 3.1 fF (six pins), 15 of 51 at 2.2 to 2.3 fF (five) and none
of 9 at 1.8 fF (four). The gates left without a subtree drove their
registers at up to 53.0 ps, under the 54 ps that the builder aims at, so
it seems to give a gate a subtree where the gate could not drive its net
within that. 2.2 fF takes every gate that drove a subtree; 668 of 677
gates (core and fabric) are sized at seeds 2 and 3, 669 at seed 1. Knowing
the stronger gate, the builder gives fewer of them a subtree: at seed 2,
184 core_clk gates root one and 484 drive their registers themselves,
and the tree takes 1,010 buffers for 1,392. Skew fell to 54.7 ps, but the
latest sink, a gated subtree of ``u_xbar.g_kind[0].g_bank[6].g_slot[0]``,
came at 294.3 ps, over the 290 ps aimed at. The SRAM pins, still behind two
stages, sat at 273.2 to 283.6 ps in this tree, inside the registers' range.

**SRAM clock pins left to the builder** (t38b). A new hook,
``tools/hooks/clock_tree_macros.tcl``, tells the stage that the layout tool's
builder buffers the macro clock pins itself; the stage then leaves them on
the clock nets, and the builder gives each its own BUFx12 leaf beside the
macro, balanced with the registers. Without the hook (another layout tool,
or ``LAYOUT_HOOKS=none``) the flow's BUFx8 go in as before. The 26 SRAM
paths lose a stage and 52 cells for 26. On the routed layout at seed 2 the
tree came out a level shallower (8 levels for 9) and 22 ps earlier.
That gain is more the builder's choice of levels than the SRAM pins
alone: in trees built on r15's placement and timed on placement estimates,
leaving the pins to the builder moved the latest sink by -23.4, -16.7,
-2.7 and +4.5 ps with the gates sized at 2.2, 2.6, 3.0 and 0 fF, and by
+8.9 ps with no gate sized (5.9 ps earlier on average), while the
builder's figure for the registers' spread with derates (``CTS-0928``)
moved by -3.5 to +1.4 ps. The SRAM pins stay inside the registers' range
at all three seeds, their median 5.5 to 6.6 ps after that of the ungated
registers.

Not kept, from trees built and timed the same way at seed 2 (the
builder's ``CTS-0928`` spread, 63.9 ps for t38b's tree): a bound on sink
clusters of 20 or 40 um (71.5 and 64.5 ps), clusters of 32 or 48 sinks
(73.7, 71.3 ps), ``-max_skew`` 30 or 52 (75.9 ps, the latest sink 2 ps
earlier), BUFx16f or BUFx24 as roots (70.1 ps), and ``-apply_ndr full`` or
``-max_skew`` 20 or 25, which built the same tree. The slew aim, the
buffer list and the clock wire layer are as in release 1.2.

Figures
-------

At SS on sign-off's extraction (``make slack``, then ``make check-clocks
CLOCK_PARASITICS=build/signoff-slack/parasitics``). The aim was skew of
65 ps or less, the latest sink at 290 ps or less, setup at SS by 20 ps
and hold met at every corner and mode.

==========================  ==============  ==============  ==============  ==============  ==============
figure                      r15 (seed 2)    t38a (seed 2)   t38b (seed 2)   t38c (seed 1)   t38d (seed 3)
==========================  ==============  ==============  ==============  ==============  ==============
core_clk insertion, SS      259.9 to 296.5  272.4 to 294.3  244.6 to 271.9  265.6 to 288.6  247.6 to 274.8
core_clk skew, SS / FF      69.9 / 49.2     54.7 / 37.9     57.9 / 38.4     51.9 / 39.0     60.9 / 40.6
core_clk slew, SS           53.0            54.5            55.1            50.2            51.5
fabric_clk skew, SS         22.7            16.1            15.9            19.1            15.9
setup, func SS              +63.3           +62.8           +68.0           +67.8           +55.7
hold, worst (FF)            +11.9           +11.7           +11.9           +12.4           +12.1
clock buffers (core)        1,392 + 26      1,010 + 26      1,002           932             897
hold buffers, all stages    8,195           7,569           6,864           6,275           9,635
against the aim             insertion       insertion       met             met             met
==========================  ==============  ==============  ==============  ==============  ==============

All three seeds of t38b's flow meet the aim; hold at SS and TT is at
least 17.5 ps in both modes. Seed 1 has the least room on insertion
(1.4 ps under 290): its latest sinks are ``u_regs.u_core.retx_total``,
eight registers that ``clockgate$_472`` drives itself, 39.6 ps through the
gate with a 44.5 ps edge. The remaining skew at seeds 2 and 3 runs from
gated subtrees of the crossbar slots' data registers (a BUFx24 root and
BUFx12 leaves whose registers spread over up to 50 um of the band, the
latest sinks) to gates of the west column that drive their registers
themselves (``u_retx`` slot and ``u_relink`` slot registers, the
earliest). The builder's choice of levels moves the whole tree: the latest
sink came at 271.9 to 288.6 ps over the three seeds, and at 283 to 313 ps
on the estimates of eight variants at seed 2 with the gates sized (four
thresholds, with and without the SRAM buffers), whose ``CTS-0928`` figures
stayed within 62.5 to 64.7 ps. Insertion is the figure with the least
room.

At seed 2 the target check passed on the routed design: utilization 63.3%
(r15: 64.2%), SLVT 9.4% of logic instances (r15: 12.0%), no port cell or
first register over its distance. Not run: the whole sign-off, the own
checks but the clock check (and the target check at seed 2), and the
targets at seeds 1 and 3 (seed 3 took 9,635 hold buffers, 2,771 more than
seed 2). The pins at fixed points of release 1.3 are not in these
layouts; trials t39a to t39c below have them.

With the fixed pins
-------------------

The pins at fixed points (``doc/integration.rst``, section Pins) move the
retransmit, AHB and scan_out ports and with them the placement, so the
three seeds were laid out again with both changes (t39a to t39c, commit
949204a, release 1.2's netlist). On sign-off's parasitics:

==========================  ==============  ==============  ==============
figure                      t39a, seed 1    t39b, seed 2    t39c, seed 3
==========================  ==============  ==============  ==============
core_clk insertion, SS      247.7-276.5     288.2-321.7     238.3-264.2
core_clk skew, SS           59.3            68.1            54.8
core_clk slew, SS           62.7            57.7            53.4
setup, func SS              +65.1           +58.0           +61.3
hold, worst (FF)            +12.2           +12.1           +12.2
clock check                 fails (slew)    fails           passes
==========================  ==============  ==============  ==============

Only seed 3 meets the aim, with 25.8 ps to spare on insertion against
the 290 ps aimed at and 10.2 ps on skew against 65 ps. At seed 2 the
builder made the tree 8 to 10 levels deep (its own estimate 308.6 to
330.6 ps, against 260.5 to 282.5 ps at seed 3), and the latest sink is
``u_xbar.g_kind[0].g_bank[6].g_slot[3].data_q[42]``: the clock reaches the
slot's gate through three leaf-level buffers in a row (one of fanout 2),
then the gate's BUFx24 root and a BUFx12 leaf. At seed 1 the input of the
upper tree buffer ``clkbuf_leaf_1__015970_`` sees 62.7 ps of slew on the
routed wires, over the 60 ps limit, while the builder aims at 54 ps only at
the register pins. A trial at seed 2 without the builder's fixed root
buffer for gated subtrees came out at 266.9 to 287.3 ps on the builder's
estimate, but the same change at seed 3 went to 281.3 to 300.2 ps, so it
was not kept. The flow takes seed 3. The tree's depth, and with it the
insertion, still moves by some 40 ps with the placement, which remains a
weakness of the clock closure.

Release 2.0's netlist: faster clock gates
==========================================

Runs t40a to t40c lay out release 2.0's netlist (59,044 cells, 683 clock
gates) with the flow of commit b5c05c5 at seeds 1, 2 and 3. Runs t41a to
t41c change only the strong clock gate, from ``ICGx2_ASAP7_75t_R`` to
``ICGx4_ASAP7_75t_SL``. The figures are the clock check's at SS on the
SPEF that OpenROAD extracts from the routed DEF (the flow's SPEF view).
That file equals sign-off's extraction but for its date line, which was
compared at t40a, t40b and t41a against ``signoff run signoff/rbm.toml
--only parasitics``. Setup is the layout tool's figure at the routed
repair (func, SS).

Where slew and insertion came from
----------------------------------

At all three seeds the worst slew and the latest sinks were behind clock
gates. The RVT ``ICGx2`` drove its registers at up to 51.4 ps where it
clocked them itself (``clockgate$_253``, eight registers on 17 um at
t40c), and at t40b a crossbar slot gate drove two leaf buffers over 26 um
at 55.3 ps:

::

  clkbuf_leaf_17_core_clk/Y              BUFx16f_SL  fo 10   63 um  in 181.6 ps, 38.1 ps slew
  u_xbar.g_kind[0].g_bank[6].g_slot[0].u_icg.u_icg/GCLK
                                         ICGx2_R     fo  2   26 um  in 233.7 ps, 55.4 ps slew

The gate took 37.6 ps on average at t40c, against about 20 ps for a BUFx16f
stage, and a gated branch has the gate and usually a root buffer below it.
The latest sinks were crossbar slot registers and the table's row
registers, three or four stages below their gate, at t40c 301.3 ps
(``u_xbar.g_kind[0].g_bank[0].g_slot[2].row_q[2]``, over the 300 ps limit).

``ICGx4_ASAP7_75t_SL`` has twice the drive of ``ICGx2``, a clock pin of
2.20 fF for 2.06 fF, and at 5.76 fF of load 23.8 ps of delay and 20.4 ps
of edge for 40.9 and 45.6 ps (the slow Liberty). The builder knows the
stronger gate when it balances, so the whole tree moves. The gated sinks
now come about as early as the others, and the latest sink fell by 23 to
25 ps at seeds 1 and 3.

Figures
-------

==========================  ==============  ==============  ==============  ==============  ==============  ==============
figure                      t40a, seed 1    t40b, seed 2    t40c, seed 3    t41a, seed 1    t41b, seed 2    t41c, seed 3
==========================  ==============  ==============  ==============  ==============  ==============  ==============
core_clk insertion, SS      271.2-296.0     236.4-261.2     275.7-301.3     241.5-272.7     242.8-262.9     249.8-276.7
core_clk skew, SS           56.7            55.9            56.7            58.8            47.4            58.1
core_clk slew, SS           49.6            55.4            53.4            51.5            52.6            52.6
fabric_clk skew, SS         17.9            18.3            16.4            12.3            11.0            19.6
setup, func SS              +46.7           +48.9           +46.6           +49.5           +47.2           +48.6
builder's latency (est.)    293.4-311.1     259.0-279.2     299.4-317.8     267.1-283.9     261.8-277.8     276.0-292.4
clock check                 passes          passes          fails           passes          passes          passes
==========================  ==============  ==============  ==============  ==============  ==============  ==============

The worst slew pin (with the wire ahead of it) and the ends of the insertion
range:

====  ===========================================  ===============================  ==============================
run   worst slew, wire                             earliest sink                    latest sink
====  ===========================================  ===============================  ==============================
t40a  ``clockgate$_212`` (ICGx2) at its registers  ``retx_spare_beat`` (west edge)  crossbar bank 4, slot 0
t40b  bank 6 slot 0 gate at two leaf buffers       ``retx_plane``                   SRAM clock pins, banks 2 and 3
t40c  ``u_enqueue.g_in[3]`` root, 144 um           ``u_enqueue.g_post[4].desc_q``   crossbar bank 0, slot 2 rows
t41a  table lane 0 row gate root, 174 um           ``u_enqueue.g_post[2].desc_q``   crossbar bank 4, slot 3 rows
t41b  ``u_enqueue.g_in[2]`` subtree, 99 um         ``u_free.ret_fifo[2][0]``        crossbar kind 1 bank 5, slot 3
t41c  ``u_enqueue.g_in[3]`` subtree, 91 um         ``u_alloc.list_count``           ``u_enqueue.g_in[0].item_q``
====  ===========================================  ===============================  ==============================

Each worst slew pin at t40b to t41c is the far end of a net inside a gated
subtree, and at t40a a gate that drives its registers itself. Every
latest sink but t40b's, an SRAM clock pin, is a register behind a gate.

All three seeds pass the clock check, and none meets the slew aim of
50 ps. The flow takes seed 1 (t41a), which comes nearest to it. Against
the release aims of 290 ps, 65 ps and 50 ps it has 17.3 ps to spare on
insertion and 6.2 ps on skew, and misses the slew aim by 1.5 ps, with
8.5 ps under the check's 60 ps. Seed 2 has more room on insertion and
skew (27.1 and 17.6 ps) but 52.6 ps of slew.

What is left
------------

The slew over 50 ps is now on the long nets inside the subtrees of gates
whose registers lie far apart. ``u_enqueue.g_in[0..3]`` and
``u_enqueue.g_post[0..7]`` each clock 74 to 76 registers spread over
190 um of the band, the table's two row gates 497 registers over 175 um,
and the crossbar slot gates 72 registers over 60 to 100 um. The builder
roots such a gate in a BUFx24 and then drives 90 to 175 um nets with
BUFx12 and BUFx24, whose far ends see 51 to 53 ps. A copy of the gate
beside each group of its registers would cut those nets. It was not
tried, because copied gates change the netlist that sign-off's
equivalence compares register by register, and the SRAM clock gates to
come will add 26 gates of their own.

Not kept, from trees built on the placements of t40 and t41 and judged on
the builder's latency (``CTS-0901``, which came out 11 to 18 ps over the
routed check in these runs):

* ``ICGx3_ASAP7_75t_SL``, ``ICGx4_ASAP7_75t_L`` and ``ICGx2_ASAP7_75t_SL``
  as the strong gate. Against ICGx4 in SLVT, ICGx3 in SLVT came 25 ps
  earlier at seed 2 and 15 ps later at seed 3, with the weaker edge, ICGx4
  in LVT 11 and 30 ps later at seeds 1 and 3 and 15 ps earlier at seed 2,
  and ICGx2 in SLVT reached 305.9 ps at seed 3.
* ``clock_max_slew`` at 48, 50, 52 or 55. At 55 or more the builder aims
  at 54 ps, as at 60. At 48 to 52 the latest sink moved by -29 to +21 ps
  with the seed and placement, and the long nets in the wide gated
  subtrees stayed.
* The buffer list without BUFx12, which left 35 to 185 pins over 50 ps on
  the placement estimate against 5 to 20, and ``-distance_between_buffers
  80``, which came up to 46 ps later.

Not checked: sign-off's slack and electrical checks, hold beyond the
layout tool's own figures (12.1 to 12.9 ps at FF at the routed repair),
and the target check, in which the 665 SLVT gates add about 1.1 points to
the SLVT share.

Clock gates in parts
====================

Main at commit 0ac6e83 has the SRAM clock gates, the scan order on the
built tree, the stage gates and the spare cells. Runs t42a to t42c lay it
out at seeds 1, 2 and 3, and at seed 1 the clock check fails on insertion.
Runs t42d to t42g add the two RTL changes below (commit 57af66b). The
figures are the clock check's at SS in the functional mode, on the flow's
SPEF view, setup and hold are the layout tool's figures at the routed
repair, and the SLVT share and utilization are the target check's.

Where slew and insertion came from
----------------------------------

At t42a the latest sink is a descriptor slot register of the crossbar. The
slot's gate drives three leaf buffers over 60 um, and the far one sees the
worst slew:

::

  check_clocks: FAIL core_clk func SS: insertion delay 307.2 ps at
    u_xbar.g_kind[0].g_bank[5].g_slot[3].data_q[49]$_SDFF_PP0_/CLK, over 300 ps
  clkbuf_leaf_2__016010_/A   BUFx12_SL  arr 288.4  slew 53.6  net _016010_ fo 3 bbox 60x2 um
  u_xbar...g_slot[3].u_icg   ICGx4_SL   arr 248.3  slew 14.6

At t42c the same happens at bank 6 slot 3 (three leaf buffers over 43 um,
51.7 ps), and at t42b in the subtree of ``u_enqueue.g_in[0]``, whose root
drives a 90 um net (51.0 ps at ``clkbuf_2_1__f__016076_/A``). In every case
one gate clocks a whole descriptor whose bits follow the macro's or the
port's pins, so its registers spread far, and the path down to them is nine
stages deep.

Fix
---

Each crossbar write buffer slot and each enqueue input and post slot is now
clocked in parts of at most 40 contiguous bits, each with a clock gate of
its own. A descriptor slot of the crossbar gets two gates (40 and 32
registers, the row in the first part) and a link slot keeps one. An enqueue
input slot (74 bits) and a post slot (76 bits, entry first) get two. This
adds 44 clock gates (742 for 698) and no registers.

Figures
-------

==========================  ============  ============  ============  ============  ============  ============
figure                      t42a, s1      t42b, s2      t42c, s3      t42d, s1      t42f, s3      t42g, s4
==========================  ============  ============  ============  ============  ============  ============
core_clk insertion, SS      277.7-307.2   250.1-279.4   223.4-251.8   230.1-248.8   267.0-298.6   238.4-266.3
core_clk skew, SS           59.2          57.1          53.5          42.9          61.6          54.0
core_clk slew, SS           53.6          51.0          51.7          50.0          59.8          56.0
setup, func SS              +45.6         +49.3         +59.4         +47.3         +49.7         +50.1
hold, FF                    +11.9         +12.5         +12.2         +12.3         +12.7         +12.3
SLVT share                  13.9%         7.6%          13.8%         9.0%          7.6%          10.1%
utilization                 62.8%         63.0%         63.0%         62.6%         62.9%         63.1%
clock check                 fails         passes        passes        passes        passes        passes
==========================  ============  ============  ============  ============  ============  ============

Run t42e (seed 2 with the parts) stopped at the detailed placement gate,
with setup at -25.3 ps on the ideal clock from ``u_free.back_walk[0]`` to
``u_free.req_desc_ptr[11]``, a free walker path through two full adders at
157 and 173 ps of slew. The path does not pass the changed slots, and seed
4 was laid out in its place.

The worst slew pin and the latest sink:

====  ==================================================  ===================================================
run   worst slew, wire                                    latest sink
====  ==================================================  ===================================================
t42a  bank 5 slot 3 gate at three leaf buffers, 60 um     ``u_xbar.g_kind[0].g_bank[5].g_slot[3].data_q[49]``
t42b  ``u_enqueue.g_in[0]`` subtree, 90 um                ``u_xbar.g_kind[0].g_bank[4].g_slot[2].row_q[0]``
t42c  bank 6 slot 3 gate at three leaf buffers, 43 um     ``u_xbar.g_kind[0].g_bank[5].g_slot[1].row_q[2]``
t42d  ``u_enqueue.g_in[2].g_part[0]`` subtree             ``u_enqueue.g_in[0].g_part[0].bits_q[39]``
t42f  ``u_enqueue.g_in[2].g_part[0]`` subtree, 82 um      ``u_xbar.g_kind[0].g_bank[7].g_slot[0].g_part[1]``
t42g  kind 0 bank 4 slot 2 part 0 root, 123 um            ``u_xbar.g_kind[1].g_bank[2].g_slot[1].g_part[0]``
====  ==================================================  ===================================================

At seed 1 the parts take the latest sink from 307.2 to 248.8 ps and the
skew from 59.2 to 42.9 ps, and the slew comes to the 50 ps aim. The flow
keeps seed 1 (t42d), with 41.2 ps to spare on insertion against 290 ps,
22.1 ps on skew against 65 ps and none on slew against 50 ps. Setup at SS
is +47.3 ps, the SLVT share 9.0% and the utilization 62.6%.

What is left
------------

At seeds 3 and 4 the worst slew is still on a long net below a part's
gate. At t42f the gate of ``u_enqueue.g_in[2].g_part[0]`` stands at
(104, 100) beside its enable logic and drives a BUFx12 net of 82 um to
registers at the west edge (x = 18 um), 59.8 ps against the check's 60 ps.
Part 0 holds the plane and flow bits, which go to the table request in the
middle, with the low descriptor bits, which follow the west pins. At t42g
part 0 of a crossbar descriptor slot holds the row with the low data bits
and spreads over 123 um. Seed 3 is no longer a safe seed: it passes with
0.2 ps to spare on slew and 1.4 ps on insertion.

Parts cut along the fields were tried and not kept (t42h to t42k). The
register places at t42f and t42g show where the bits go:

=================================  ===========================  =====================
bits                               placed at (x)                run
=================================  ===========================  =====================
crossbar slot row                  180 to 184 um                t42g, kind 0 bank 4
crossbar slot data                 57 to 84 um                  t42g, kind 0 bank 4
enqueue input plane and flow       18 to 23 um                  t42f, ``g_in[2]``
enqueue input PSN (desc[23:0])     189 to 193 um                t42f, ``g_in[2]``
enqueue input desc[63:24]          6 to 19 um                   t42f, ``g_in[2]``
enqueue post entry and PSN         187 to 204 um                t42f, ``g_post[3]``
=================================  ===========================  =====================

In that trial the crossbar row has a gate of its own, and the data has one
gate per 32-bit word. An enqueue input slot has one gate for the PSN and
one for the other bits, and a post slot one for the entry and PSN and one
for the rest. That makes 806 clock gates. The gated subtrees came out
compact, but the whole tree came 20 to 35 ps later and the worst slew
moved to leaf nets above the gates (``clkbuf_leaf_97_core_clk``, which
drives 20 gate clock pins, 50.7 ps at t42h):

==========================  ============  ============  ============  ============
figure                      t42h, s1      t42i, s2      t42j, s3      t42k, s4
==========================  ============  ============  ============  ============
core_clk insertion, SS      253.7-280.0   (placement)   270.1-293.8   275.2-300.8
core_clk skew, SS           54.8                        55.2          56.8
core_clk slew, SS           50.7                        51.3          52.8
setup, func SS              +46.1                       +49.9         +49.3
SLVT share                  13.6%                       12.5%         13.6%
clock check                 passes                      passes        fails
==========================  ============  ============  ============  ============

At t42i the detailed placement stopped on ``check_placement``, with the
tie cells of the spare group ``spare_xbar7_desc_0`` outside the rows
(``DPL-0033``). That group stood by the SRAM clock gate of bank 7, the
unit's cell nearest to the group's place.

Not checked: sign-off's slack and electrical checks, the equivalence of the
routed netlist, and the clock check of seed 2 with the parts, which did not
reach a routed database.

Release 3.0: clock gates cloned by placement cluster
=====================================================

Release 3.0 lays out the RTL again from synthesis, so the clock tree can be
mended at its cause rather than by the choice of seed (Kurume-RBM design
review, findings H36 and S17). Trials t50a to t50f are ``make final`` at
``LAYOUT_THREADS=4`` on main's RTL (59,801 synthesized cells, 742 clock
gates). t50a is main's flow at seed 1, laid out from the files of commit
9448e54 alone. t50b to t50d are the flow of commit 23614de at seeds 1, 2
and 3, whose scripts differed from the trials' only in comments, and t50e
is the same flow at seed 1 with ``LAYOUT_HOOKS=none``. t50f is the flow
of commit 64098e0 at seed 1, which leaves the port clock gates whole. The
clock figures are the clock check's (``make check-clocks``) on the
parasitics of ``signoff run signoff/rbm.toml --only parasitics``, run with
``build/flow`` linked to each trial's folder. Setup and hold are the layout
tool's figures at the routed repair.

Where the long nets came from
-----------------------------

The clock parts of 40 bits follow the bit index, and the bits of one part
go to pins and macros far apart. At seed 1 the placed design has 46 gates
with a gated net over 60 um, as ``make gated-nets`` lists them from
``5_placed.odb``. A net's length is half the perimeter of the box round its
pins, and the span is that of the gate and its sinks (the column of the
longest net's name is left out here):

::

  gated_nets: build/flow-t50b/5_placed.odb: 742 clock gates, 46 with a net over 60.0 um behind them, longest 287.52 um
  net_um    span_um   sinks  macros buffers  cell                 gate
  287.52    287.52    6      0      0        ICGx1_ASAP7_75t_R    clockgate$_328
  227.83    227.83    497    0      0        ICGx1_ASAP7_75t_R    u_table.g_lane\[1\].u_row_icg.u_icg
  225.42    225.42    498    0      0        ICGx1_ASAP7_75t_R    u_table.g_lane\[0\].u_row_icg.u_icg
  196.88    196.88    40     0      0        ICGx1_ASAP7_75t_R    u_enqueue.g_in\[3\].g_part\[0\].u_icg.u_icg
  195.97    195.97    40     0      0        ICGx1_ASAP7_75t_R    u_enqueue.g_in\[1\].g_part\[0\].u_icg.u_icg
  190.11    190.11    8      0      0        ICGx1_ASAP7_75t_R    clockgate$_444
  122.82    122.82    36     0      0        ICGx1_ASAP7_75t_R    u_enqueue.g_post\[7\].g_part\[1\].u_icg.u_icg
  84.13     84.13     41     0      0        ICGx1_ASAP7_75t_R    u_xbar.g_kind\[0\].g_bank\[4\].g_slot\[1\].g_part\[0\].u_icg.u_icg

The enqueue input parts span the whole band (x = 16 to 192 um), and the two
table row gates clock about 500 registers over 226 um. ``clockgate$_328``
is a gate of synthesis that clocks six ``u_free.start_flow`` registers, five
in the east column and one at x = 40 um. ``clockgate$_444`` stands at its
enable logic in the east, 150 um from its eight ``u_table.hold_flow``
registers in the west. At seed 3 the placed design has 34 such gates, the
longest the table row gate of lane 0 at 228.80 um.

Fixes
-----

**Clones by cluster.** ``flow/clock_gate_clones.tcl``, sourced by the clock
tree stage before the gates are sized, cuts the sinks of every gate whose
sinks span more than ``clock_gate_clone_span`` (60 um) into clusters, and
gives each cluster but the one nearest the gate a copy of the gate on the
same CLK, ENA and SE nets. A cut goes across the longer side of the box, at
the widest gap between sinks weighted by the smaller side's count, so it
falls between groups of registers. Each part is cut again until it fits
within 60 um. The gate and each clone stand at the middle of their cluster,
and detailed placement then makes them legal. A gate whose sinks fit but
which stands away from them is moved to them. Registers keep their names.
A clone is named after its gate with ``_clone_N``, numbered from west to
east, so the same placement gives the same names. A repeat of t50b gave a
DEF equal to t50b's but for its date line.

* The clones' SE pins join the scan enable tree, whose nets detailed
  placement keeps from repair, so each kept net is freed for the new pin
  alone. Scan order runs after the tree and sees the clones' leaves like
  any other.
* The SRAM clock gates of the memory wrappers drive one macro pin each, so
  they have nothing to cut and none is cloned.
* A port clock gate that detailed placement fixes toward its pins is not
  cloned. In t50b to t50e the clone of ``u_enqueue.u_port_icg`` (74
  registers along the west edge over 67 um) stood 51.0 to 55.0 um from the
  ``enq_valid`` pin, and the target check, which counts a gate on a port's
  enable among the port's first registers, failed it against 40 um. That
  gate now keeps its 78 um net (t50f).

At seed 1 the stage now clones 40 gates into 44 more (786 gates), and moves
5:

::

  clock_tree: 40 of 742 clock gates over 60.0 um cloned into 44 more, 1 port gates kept whole, 5 moved to their sinks, longest gated net 287.52 um before, 78.46 um after

**Builder aims.** ``clock_max_slew`` is 50 ps, the aim, where it was the
60 ps limit, and ``clock_max_skew`` stays at 15 ps under the 65 ps aim.
The builder's log now gives 50.0 ps as its aim at the register pins,
where it gave 54.0 ps (Tools, section Layout hooks). It has no bound on
insertion, which the clock check holds to its aim of 290 ps.

**Plain tree.** Without hooks, ``flow/clock_tree.tcl`` sets the clock-path
transition limit to the 50 ps aim for the tree alone and builds with
``-balance_levels``. OpenROAD's ``clock_tree_synthesis`` has no slew or
skew option, so the skew is left to the builder's own balancing. At t50e
the builder aimed at 38.5 ps, under the limit it was given.

**Clock check.** ``scripts/check_clocks.tcl`` fails on the aims as well as
the limits (insertion 290 ps, skew 65 ps and slew 50 ps for ``core_clk``,
the slew aim for ``fabric_clk``, whose insertion and skew have no aim of
their own), at every corner and mode, and prints every figure to two
decimals. ``make check-clock-cases`` (``tests/cases/clock_aims.sh``) runs
the check, which must pass, and then a copy whose three aim lines alone ask
for 100 ps, 10 ps and 20 ps, which must fail on every figure of both clocks
by its aim and on none by its limit. On t50b it passed, the copy failing
with six faults, among them::

  check_clocks: FAIL core_clk func SS: skew 45.79 ps, over the aim of 10 ps
  check_clocks: FAIL core_clk func SS: slew over the aim of 20 ps at 11989 pins, worst 44.03 ps at u_enqueue.g_in[3].g_part[0].bits_q[32]$_SDFF_PP0_/CLK

Main's flow gives the check a bad input of its own, below (t50a).

Figures
-------

Insertion, skew and slew are the clock check's at SS in the functional mode
(the shift mode reads the same). Setup and hold are the routed repair's
figures (func, SS and FF). The builder's latency is its own estimate
(``CTS-0901``). The longest gated net is ``make gated-nets`` on the placed
and the routed database.

==============================  ==============  ==============  ==============  ==============  ==============  ==============
figure                          t50a, s1        t50b, s1        t50c, s2        t50d, s3        t50e, s1,       t50f, s1
                                (main's flow)                                                   no hooks        (port gates
                                                                                                                whole)
==============================  ==============  ==============  ==============  ==============  ==============  ==============
core_clk insertion, SS          247.47-275.15   229.10-249.72   (placement)     213.01-233.08   213.21-238.37   237.39-259.24
core_clk skew, SS               53.82           45.79                           44.79           48.41           48.57
core_clk slew, SS               53.99           44.03                           42.89           44.59           42.35
fabric_clk skew, SS             11.59           11.39                           11.25           10.00           11.93
builder's latency (est.)        273.5-291.7     249.6-265.1                     232.4-247.3     230.9-254.7     258.0-274.6
slew aimed at by the builder    54.0            50.0                            50.0            38.5            50.0
setup, func SS / FF             +48.0 / +260.9  +55.5 / +261.8                  +49.0 / +260.1  +49.0 / +265.5  +46.3 / +260.4
hold, func SS / FF              +31.5 / +12.5   +28.9 / +12.3                   +32.0 / +12.5   +29.4 / +12.1   +31.1 / +12.3
clock gates (cloned)            742 (0)         787 (41 into    742             761 (13 into    787 (41 into    786 (40 into
                                                45 more)                        19 more)        45 more)        44 more)
longest gated net, placed       287.52          287.52          235.61 (at      228.80          287.52          287.52
                                                                scan stitch)
longest gated net, routed       102.92          46.22                           53.46           46.84           56.92
core_clk tree buffers           790             525                             487             621 + 26 BUFx8  711
hold cells, routed              2,292           1,554                           1,433           1,539           1,770
SLVT share (target check)       12.0%           13.1%                           8.0%            10.3%           11.9%
clock check                     fails (slew)    passes                          passes          passes          passes
==============================  ==============  ==============  ==============  ==============  ==============  ==============

At TT and FF, t50f reads 184.36 to 202.98 ps and 156.28 to 173.20 ps of
insertion, and 39.02 and 34.09 ps of skew. Against the aims of 290, 65 and
50 ps, the four routed trials of the new flow keep 30.76 to 56.92 ps on
insertion, 16.43 to 20.21 ps on skew and 5.41 to 7.65 ps on slew, t50f
the least on insertion. Its latest sink is ``u_table.g_lane[1].s3_rsp[137]``
and its slowest edge, 42.35 ps, is at
``u_enqueue.g_in[3].g_part[0].bits_q[10]``, a register of an enqueue input
part. Its longest net behind a gate is the kept port gate's, 56.92 um, and
no other is longer than 50 um.

Main's flow (t50a) fails the check on the slew aim alone, at four pins:

::

  check_clocks: FAIL core_clk func SS: slew over the aim of 50 ps at 4 pins, worst 53.99 ps at clkbuf_4_3__f_core_clk/A
  check_clocks: core_clk func SS: insertion 247.47 to 275.15 ps (aim 290, limit 300), skew 53.82 ps (aim 65, limit 75), slew 53.99 ps (aim 50, limit 60), 14857 sinks, 4 of 17904 pins over the aim: FAIL

Its latest sink is ``u_enqueue.g_in[3].g_part[0].bits_q[29]``, behind the
input part gate whose net ran 196.88 um on the placed design, and 31 of its
routed gates have a net over 60 um behind them, the longest 102.92 um
below the table row gate of lane 1.

Run t50c (seed 2) stopped in detailed placement, before the clock tree
stage, on ``check_placement`` (``DPL-0004``, 11 cells outside the rows,
after ``improve_placement`` had moved tie cells and the buffers behind
them).

At t50b the tree is 8 levels deep on every path where main's flow went 8
to 9 deep (``CTS-0102``), with 480 leaf buffers for 674 and 525 core_clk
buffers for 790, and the layout takes 738 fewer hold cells. At t50f, whose
netlist lacks only the port gate's clone, the builder went 8 to 9 deep
again, with 636 leaf buffers and 711 in all. The depth is thus still the
builder's choice rather than a gain of the clones, as in the trials of
release 1.2. The clones and the slew aim were not tried apart. Before its
repair the tree stage read setup at -299.3 ps at t50b against -108.7 ps at
t50a, and the repair took it to +11.6 ps (+11.2 ps at t50a). Which paths
those were was not looked at.

Target check
------------

``make check-targets`` on each routed DEF gives 62.5% to 62.9% of
utilization and the SLVT shares of the table, under the 25% limit. At seed
1 it fails on ``ack_flow[0]`` to ``ack_flow[2]``, whose farthest first
register (``ack_port_mask[0]`` or ``[2]``) stands 40.0 to 41.9 um from its
pin against 40 um, in main's flow (t50a) as in every seed 1 trial (t50f:
41.5, 41.0 and 40.3 um, as t50a). That placement is main's, before the
clock tree stage, and is left open here. The SLVT share of t50a, 12.0%, is
over the release's aim of 10% as well, at t50f 11.9%.

Equivalence
-----------

Sign-off's equiv passes on the routed netlists of t50b and t50f with their
clones (``signoff run signoff/rbm.toml --only equiv``: PASS, 6 of 6 items,
40 s each, compared with ``scan_en`` and ``test_mode`` at 0). The project's own
routed equivalence job (``make equiv-final``) gives no answer on the same
netlist after about ten minutes, with 969 registers left without a
partner. With each clone's registers put back on its gate, the same
netlist proves equal in half a minute, so the clones alone are what the
job cannot follow (Tools, section Equivalence). ``make
equiv-final`` therefore fails on this flow's routed result, and stays
open.

Not checked
-----------

* ``make equiv-final`` passing, as above, and sign-off's rtl check on the
  cloned netlist.
* Seed 2 with the clones, which stopped in detailed placement, and seed 3
  and the run without hooks with the port gates left whole (t50d and t50e
  have the port gate's clone).
* Sign-off's slack, clocks and electrical checks on the cloned layouts,
  and the scan shift check but at t50f, where ``make check-scan`` passed
  (all eight chains, and 14,893 flops unloaded against the twin after 64
  functional cycles).
