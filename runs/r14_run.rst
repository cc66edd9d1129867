Run r14: release 1.1
====================

Run r14 is the release run of Kurume-RBM 1.1: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit 0aa02af, followed once by ``signoff run signoff/rbm.toml --release``
on the same build. The RTL is that of release 1.0, and synthesis again gave
55,435 cells. The changes since r13 are in the layout, the views, the
sign-off configuration and the project's checks, each for a finding of the
hand-off reading of release 1.0 (Kurume-RBM design review, that section).
Trials t27 to t29 led to the layout, and their sign-off figures come from
our own session on OpenROAD's extraction of the routed DEF, which gave
sign-off's slack and clock figures to 0.1 ps on r13's layout (+3.0 ps
against +3.1 ps at SS, +9.6 ps at FF, skew 70.5 ps).

Clock tree
----------

On r13's routed layout with sign-off's parasitics, the ``core_clk`` sinks
arrived at SS (late arrival, derates included) as follows:

====================  ======  ===============  =============  ===============
sinks                 count   r13, range (ps)  r13, mean      t29b, mean
====================  ======  ===============  =============  ===============
8 levels deep         6,661   280.5 to 306.8   292.0          285.2 (13,894)
9 levels deep         7,506   291.9 to 318.4   303.7          290.5 (469)
10 levels deep        372     313.1 to 320.6   316.4          295.5 (176)
free flops            5,492   283.8 to 310.2   292.6          285.5
gated flops           9,026   280.5 to 320.6   302.3          285.6
SRAM clock pins       21      301.8 to 314.3   308.8          291.8
====================  ======  ===============  =============  ===============

The skew came from the depth of the tree, not from one region: every 25 um
column of the die spread over 24 to 34 ps. The builder drove the upper
levels with ``BUFx12`` at most, so the tree needed 8 to 10 levels, and a
gated branch, one clock gate and up to two buffers behind a leaf, came a
level later than a free one. The latest sinks were crossbar slot registers
behind their gates in the middle of the band (320.6 ps), the earliest the
allocator's list counters behind a gate hung high in the tree (241.0 ps
early). The worst path, from the free walker's state in the east column to
a retransmit slot's state in the west one, was launched by a gated branch
(306.5 ps late) and captured by a free one (251.7 ps early), 45.7 ps apart
after 9.1 ps of reconvergence credit, of which 27 ps is the nominal
difference and the rest the 5% derates.

With ``BUFx16f`` and ``BUFx24`` allowed on the upper levels (trial t27, on
r13's placement), 13,894 of the sinks sit 8 levels deep, gated and free
flops arrive alike, the skew fell to 61.6 ps and setup at SS rose from +3.0
to +11.4 ps. Two other remedies were tried on the same placement and
dropped. Skew on purpose (``-useful_skew 30`` under a 55 ps skew bound,
trial t27b) gave +9.4 ps with 71.2 ps of skew, close to the clock check's
75 ps. Evening out the routed tree (t27c) cut the builder's skew from 54.1
to 52.9 ps but lost setup (-8.2 ps in the flow) and needed 1,646 hold
buffers, so it was not judged further.

Port cells
----------

The new port register check walks to every first register of a port, and
r13 failed it on ``enq_valid`` (its acceptance flop ``u_enqueue.enq_accepted``
184.5 um from the pin), ``retx_req_valid`` and ``retx_ready``. The flow now
moves every first register of a port that has up to 32 of them beside its
buffer (a clock gate whose enable the port drives counts). In trial t28 the
check still failed ``enq_valid``, whose cone runs seven gates deep and
which the move's walk of three gates had not reached. With a walk of ten
gates its registers moved, but placement improvement then pulled its buffer
32.3 um toward its 29 gates (t28b), and 31.6 um with the buffer kept from
repair (t28c). The port buffers are now fixed in place once legal, and the
check passes on all 310 ports. ``test_mode`` lost its
buffer, which drove nothing, so there are 310 port buffers against 311.

The enqueue pins, and the ACK and free pins, are spread over their
stretches, with the single pins in the middle between two buses, because
at the end of the stretch ``enq_valid`` had stood in the crowded north-west
corner.

Seeds
-----

The layout of trials t29a to t29c differs only in the placement seed:

=======  ============  ==========  ============  ==============  ===============
seed     setup SS      hold FF     skew SS       clock check     port registers
=======  ============  ==========  ============  ==============  ===============
1 (a)    +43.4 ps      +10.4 ps    53.2 ps       fails, 303.9    fails,
                                                 ps insertion,   ``retx_ready``
                                                 61.8 ps slew    gate at 43.9 um
2 (b)    +42.9 ps      +11.8 ps    61.4 ps       passes          passes
3 (c)    +24.1 ps      +11.0 ps    61.8 ps       passes          passes
=======  ============  ==========  ============  ==============  ===============

The flow takes seed 2. On t29b sign-off's electrical check then failed on
two pins of the scan enable tree (a clock gate's SE pin at 326.9 ps against
its 320 ps limit), which the flow keeps from the repairs before routing,
and on ``scan_out[2]``, whose chain ended on a flop whose output also feeds
logic. The routed repair now frees the scan enable tree, since it times both
modes, and the shift stage buffers a scan output whose net is shared. The
same layout then passed sign-off's slack and electrical checks, and it is
r14's.

The routed repair without the layout tool's hook (``LAYOUT_HOOKS=none``)
was run once on t29b's routed database. OpenROAD's own commands inserted
1,676 hold buffers, the router ended with 0 markers, and the flow's timing
gave setup at SS +32.4 ps and hold at FF +11.2 ps, against the hook's 1,668
buffers, +32.5 ps and +11.8 ps.

Supply feed
-----------

Sign-off now feeds the M7 straps at their two ends alone, where a
seven-layer top level joins them (``runs/ir_drop.rst``, section Feed at the
strap ends). r14 drops 15.47% on VDD and 15.39% on VSS that way, 108 mV at
the head and tail tables in the middle of the band. Copies of r13's layout
with every strap 2.16 um and 4.8 um wide dropped 6.70% and 4.19%, so the
grid was kept as it is, and both rails stand in the pending list. The
straps reach the die's edges, and the layer report gives each net 21
straps of 0.544 x 152.55 um.

Views and read-back
-------------------

The SPEF view is now OpenROAD's extraction of the routed DEF, as sign-off
extracts, and the models read it. The slow model gives ``core_clk`` a
minimum period of 1,068.3 ps, 0.1 ps from sign-off's worst internal path
(r13's model: 1,117.5 ps against the 1,111 ps clock). The read-back in the
release run failed on one input::

  check_views: FAIL slow setup enq_valid 205.5 ps against sign-off's 238.8

Sign-off's table listed ``enq_valid`` at a clock gate's enable (238.8 ps)
and hid its worst path, into ``enq_ready``'s register, behind a worse path
from ``u_relink.tbl_op[2]`` into the same end. On sign-off's parasitics and
constraints that path has 199.0 ps, which the model's 205.5 ps matches to
6.5 ps. The fault was the read-back's. It now times each input's worst path
in a session with sign-off's parasitics and effective constraints, never
above sign-off's table, and compares the wrapper with that (commit 71bdfac,
after the release run). Run on r14's build it passes: 303 ports compared
at each corner and check, the wrapper within -6.9 to +6.5 ps at SS and
-2.7 to +2.4 ps at FF, and the registered top within -8.2 to +15.5 ps at SS
and -3.9 to +6.0 ps at FF. In the release run the registered top ran at FF
only, because the check stops a corner at its first failing part.

Before and after
----------------

==========================  ====================  ====================
figure                      r13 (6bcfedf)         r14 (0aa02af)
==========================  ====================  ====================
synthesized cells           55,435                55,435
setup, func SS, TT, FF      +3.1, +285, +360      +42.8, +299, +357
setup, shift SS             +306 ps               +290 ps
hold, SS, TT, FF            +19.0, +16.1, +9.6    +19.5, +17.7, +10.6
clock insertion, SS         298.2 ps              279.4 ps
clock skew, SS (own check)  70.5 ps               60.0 ps
clock skew, FF (own check)  43.0 ps               41.4 ps
clock slew, worst tree pin  59.7 ps at SS         56.7 ps at SS
worst path's clock skew     45.7 ps               32.9 ps
slow model's core_clk       1,117.5 ps            1,068.3 ps
minimum period
static drop, VDD and VSS    1.58%, 1.42% (every   15.47%, 15.39% (fed
                            strap held whole)     at the strap ends)
power                       130.4 mW              131.7 mW
utilization, routed         62.4%                 63.7%
SLVT share                  9.7%                  14.0%
port buffers and first      311 ports, nearest    310 ports, every
registers by their pins     register              first register
read-back, SS setup         -13.3 to +6.2 ps      -33.3 ps (fails);
                                                  corrected -6.9 to +6.5
coverage, lines, branches   99.3%, 97.6%          99.3%, 97.6%
mutants, all and control    100%, 75%             100%, 75%
peak run                    4,153 cycles          4,153 cycles
==========================  ====================  ====================

The worst path's clock skew is the launch clock's late arrival less the
capture clock's early one, after the reconvergence credit: 306.5 against
251.7 ps less 9.1 ps in r13, 288.9 against 241.1 ps less 14.9 ps in r14,
from ``u_free.walk_live[3][1]`` to ``u_retx.req_last``.

Sign-off
--------

The whole sign-off ended::

  OPEN  ir           0 of 2 items passed, 1699 s
          fail drop/VDD: 15.472 % (at most 3), 108 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416) [open: ...]
          fail drop/VSS: 15.392 % (at most 3), 108 mV at u_table.g_lane[0].u_tail.u_macro (80.684, 76.032) [open: ...]
  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_peak_cycles: 4153 (at most 4128) [open: ...]
  SIGNOFF OPEN rbm (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, levels, faults, record

The own checks that follow it in ``make signoff`` passed but the view
read-back, as above (``runs/signoff_excerpt.txt`` holds their lines), and
``make signoff`` ended with exit 2 after 2,324 s on 8 cores.

The release bars ran once, afterwards, on the same build::

  FAIL  ir           0 of 2 items passed, 1814 s
          fail drop/VDD: 15.472 % (at most 3), 108 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416) [open: ...]
          fail drop/VSS: 15.392 % (at most 3), 108 mV at u_table.g_lane[0].u_tail.u_macro (80.684, 76.032) [open: ...]
  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_peak_cycles: 4153 (at most 4128) [open: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL rbm (not signed off): 28 passed; failed: ir, goals; not applicable: frozen, antenna, levels, faults

Under the release bars the pending items fail instead of staying open, and
every other check passed again, the record check among them against r14's
own figures. The release run took 2,156 s.

Not run or not checked: the release run times the block alone, not flat in
a top level. The SRAM figures rest on typical-only views. The corrected
read-back and its registered top at SS were run on r14's build after the
release run. The tester's windows are asserted on the scan check's own
tester, not on a tester program.
