Run r19: release 2.0
====================

Run r19 is the release run of Kurume-RBM 2.0: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit 46e5803, followed once by ``signoff run signoff/rbm.toml --release``
on the same build. Release 2.0 implements release 1.4's function again from
its RTL, from synthesis to GDS, on release 1.4's outline and pins, and
answers the hand-off reading of release 1.4 (Kurume-RBM design review,
section Hand-off reading of release 1.4).

The sign-off command ended with::

  SIGNOFF PASS rbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project's own checks in the same make run with ``own-checks:
PASS`` (scan shift, four-state reset, targets, clock check, GDS layers,
read-back of the views and its registered top, and the records of the
floorplan and the routed netlist's equivalence). The make run took 49
minutes on 8 cores. ``signoff/pending`` is empty.

Changes
-------

* RTL. The two patches of release 1.4 (crossbar turn, per-flow wait) are
  the RTL (16d0201). Each SRAM macro's clock runs only in cycles that
  access it, behind a clock gate in its memory wrapper (f8a26f1), and the
  crossbar's write buffer slots and the enqueue slots are clocked in parts
  of 40 bits (fa62448, 57af66b). The reasons are the power breakdown
  (run record "Workload power by group") and the clock check's worst pins
  (run record "Clock trees", trials t42a to t42g).
* Scan order. The chains are ordered again by clock leaf once the tree is
  built, which takes the hold cells at scan inputs from 5,785 in release
  1.3 to 424.
* Stage gates. Every stage that edits the netlist or the placement repairs
  hold to 10 ps after its last edit and ends on a slack gate, and every
  step of the layout tool's own has a plain fallback (``make final
  LAYOUT_HOOKS=none`` passed every gate, at 015e32a).
* Clock tree. Gates that drive a subtree are ICGx4 in SLVT, and the flow's
  seed is 1.
* Spare cells. 23 groups of 11 cells (253 cells, 24.8 um2) near the table,
  free walker, retransmit, register block and each crossbar slot
  (Kurume-RBM plan, section Spare cells).
* The ECO stage, its patches, constraints and sign-off configuration left
  main.

Before and after
----------------

Release 1.3 is run r16 and release 1.4 run r18. Power is the workload run's
at TT without the macro load that the drop analysis adds.

==========================  ====================  ====================  ====================
figure                      r16 (1.3)             r18 (1.4)             r19 (2.0)
==========================  ====================  ====================  ====================
synthesized cells           58,546                60,096                59,946
registers, clock gates      14,860, 677           14,893, 677           14,893, 742
setup, func SS, TT, FF      +61.3, +274, +377     +28.2, +210, +285     +63.3, +176, +239
setup, shift SS, TT, FF     +401, +640, +767      +399, +615, +726      +236, +516, +678
hold, SS, TT, FF            +27.6, +19.5, +12.2   +22.8, +15.1, +5.2    +29.4, +18.9, +12.0
clock insertion, SS         238.3 to 264.2 ps     246.6 to 277.7 ps     230.1 to 248.8 ps
clock skew, SS (own check)  54.8 ps               61.0 ps               42.9 ps
clock slew, worst tree pin  53.4 ps at SS         57.1 ps at SS         50.0 ps at SS
static drop, VDD and VSS    1.81%, 1.61%          1.81%, 1.61%          0.88%, 0.83%
power at TT                 83.1 mW               84.2 mW               31.7 mW
power at FF                 88.3 mW               89.7 mW               36.9 mW
cell area                   11,478 um2            12,355 um2            11,218 um2
utilization, routed         63.4%                 66.0%                 62.6%
SLVT share                  7.9%                  14.0%                 9.0%
hold cells                  7,217                 7,813                 1,645
routed wire                 692.9 mm              875.5 mm              660.6 mm
==========================  ====================  ====================  ====================

Hold cells by the endpoint that they pad (``make hold-cells``; a cell that
reaches ends of more than one kind counts once, at the first):

=================  ==========  ==========
endpoint           r16 (1.3)   r19 (2.0)
=================  ==========  ==========
scan input         5,785       424
data input         382         312
macro pin          1,035       892
other              15          17
all                7,217       1,645
=================  ==========  ==========

The macro pins keep most of what is left. The SRAM inputs ask 50 ps of
hold, and each macro clock pin hangs on a branch of its own that splits
from its launching registers high in the tree, so the 5% derates on the
parts that they do not share come on top.

Power by group at TT (mW, ``make power-breakdown``), against release 1.3's:

=====================================  ==========  ==========
group                                  r16 (1.3)   r19 (2.0)
=====================================  ==========  ==========
macros                                 65.69       14.31
clock tree buffers                     5.97        5.49
clock gates                            0.45        0.80
register clock pins                    5.61        5.70
registers without their clock pins     2.08        2.07
combinational logic                    3.07        3.16
hold cells                             0.15        0.10
all                                    83.01       31.62
=====================================  ==========  ==========

Clock trees
-----------

The clock check of r19 (``check_clocks`` on sign-off's parasitics), at SS:
``core_clk`` 230.1 to 248.8 ps, skew 42.9 ps, slew 50.0 ps; ``fabric_clk``
127.0 to 129.4 ps, skew 11.6 ps, slew 38.1 ps. Against the aims of 290 ps,
65 ps and 50 ps that leaves 41.2 ps, 22.1 ps and 0.0 ps. The same flow at
other seeds (trials t42e to t42g, run record "Clock trees", on the flow's
SPEF view, which equals sign-off's on this kit):

======  =====================  ======  ======  =========  =======================
seed    insertion, SS          skew    slew    setup SS   clock check
======  =====================  ======  ======  =========  =======================
1       230.1 to 248.8 ps      42.9    50.0    +47.3      passes (r19's layout)
2       -                      -       -       -          stops at the detailed
                                                          placement's gate (setup
                                                          -25.3 ps, ideal clocks)
3       267.0 to 298.6 ps      61.6    59.8    +49.7      passes, 0.2 ps of slew
                                                          and 1.4 ps of insertion
                                                          to spare
4       238.4 to 266.3 ps      54.0    56.0    +50.1      passes
======  =====================  ======  ======  =========  =======================

Setup is the layout tool's figure after the routed repair, which at seed 1
read +47.3 ps where sign-off reads +63.3 ps. Seed 2's placement leaves a
free walker path (``u_free.back_walk[0]`` to ``u_free.req_desc_ptr[11]``,
through full adders at 157 to 173 ps of slew) 25.3 ps short before the
tree, and the gate stops the stage there. That path was not analysed
further.

Port budgets and their reference
--------------------------------

The port budgets count from the register nearest the mean clock arrival,
which sign-off's rule asks for at every corner. In r19 it is
``u_xbar.g_kind[1].g_bank[7].g_slot[3].g_part[0].bits_q[7]`` for
``core_clk`` (207.1 to 240.4 ps at SS, 144.2 to 166.7 ps at FF) and
``u_regs.u_ahb.ahb_hrdata[31]`` for ``fabric_clk`` (102.3 to 119.3 ps at SS,
73.4 to 85.1 ps at FF). Trial t43f named a fixed register instead
(``u_enqueue.g_post[0].desc_q[10]``, on t40c's layout), so that an ECO would
not move the reference. Sign-off's sdc check failed it::

  FAIL  sdc          21 of 23 items passed, 2652 s
        fail input_delay/func: ack_flow[0], ack_flow[1], ack_flow[2] and 31 more:
          [-0.002801, 0.5522] ns against the mean clock arrival at FF
          (min at most 0, max at least 0.555); ...

A register 2.8 ps from the mean at FF already makes one side of the budget
easier than the specification, so the reference cannot be held by name.
It moves with the mean, and a top level balances to the arrivals that the
views give with each release (integration notes, section Timing).

The release run
---------------

The release bars ran once, afterwards, on the same build (``signoff run
signoff/rbm.toml --release``, 42 minutes)::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rbm: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed under the release bars, the record check among them
against r19's own figures, so release 2.0 is signed off. The power check at
FF ran beside it on the same build (``signoff run signoff/rbm.toml --only
power -D power_corner=FF``): 84.25 mW with the specification's macro load,
36.9 mW without it, against 79.07 mW and 31.7 mW at TT.

Not run or not checked: the release run times the block alone, not flat in
a top level. The SRAM figures rest on typical-only views and are
estimates, the power figures most of all, because the kit's macro views
draw their clock energy on every edge whatever the enable. The drop holds
only for a top level that meets the supply-feed contract. Seeds 2 to 4
were laid out at 57af66b, not at the release commit, whose flow differs
from it only in comments and the pictures.
