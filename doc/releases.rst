Kurume-RBM releases
===================

A release of Kurume-RBM is one commit of this repository and the release
run made from it: the whole sign-off with ``--record`` from an empty build
folder of a clean checkout of that commit, followed by the project's own
checks in the same make run, and then once ``signoff run ... --release``
on the same build (``make signoff-release``, which sets the SDC's
``SIGNOFF_SDC_PROCS`` as ``make signoff`` does). The hand-off views under ``views/`` are the release's,
and the release is rebuilt the same way from a clean checkout of its own
commit.

A release is signed off only when the sign-off command ends with SIGNOFF
PASS and every own check passes, both in that one release run. An own
check that fails in the release run stands in ``signoff/pending`` under its
own key, which has no colon (for example ``check-targets``), with its
figure. A figure that a later commit produced, even on the release run's
build, is marked as a later run and does not count for the release.

=======  ========  ===========  ==============  ==============  =============  ==============
release  commit    release run  sign-off        ``--release``   own checks     verdict
=======  ========  ===========  ==============  ==============  =============  ==============
1.0      6bcfedf   r13          OPEN (goals)    FAIL (goals)    pass           not signed off
1.1      0aa02af   r14          OPEN (ir,       FAIL (ir,       check-views    not signed off
                                goals)          goals)          fails
1.2      6a40af5   r15          OPEN (ir)       FAIL (ir)       pass           not signed off
1.3      fc17fc8   r16          PASS            PASS            pass           signed off
1.4      fbbc563   r18          PASS            PASS            check-targets  not signed off
                                                                and
                                                                check-views
                                                                fail
2.0      46e5803   r19          PASS            PASS            pass           signed off
2.1      ac00dcc   r20          PASS            PASS, second    pass           signed off
                                                call
3.0      c614aee   r22          PASS            PASS            pass           signed off
3.1      4fa8f49   r23          OPEN (ir)       not run         check-scan     not signed off
                                                                and
                                                                check-clocks
                                                                fail
3.2      3574260   r25          OPEN (ir)       FAIL (ir)       pass           not signed off
3.3      f816efe   r27          OPEN (ir)       FAIL (ir)       three fail:    not signed off
                                                                check-targets
                                                                check-clocks
                                                                and its
                                                                case
3.4      8f5743f   r29          not finished    not run         not run        no verdict
3.5      c7e2a67   r30          OPEN (ir)       not run         three fail:    not signed off
                                                                check-targets
                                                                check-clocks
                                                                and its
                                                                case
3.7      a9779f4   r32          FAIL (clocks,   not run         three fail:    not signed off
                                sdc,                            check-targets
                                constrained,                    check-clocks
                                exceptions                      and its
                                without a                       case
                                verdict; ir
                                open)
3.8      15c097d   r33          OPEN (ir)       not run         three fail:    not signed off
                                                                check-targets
                                                                check-clocks
                                                                and its
                                                                case
3.9      c5f38ff   r34 (on      OPEN (ir)       not run         three fail:    not signed off
                   the                                          check-targets
                   layout's                                     check-clocks
                   build)                                       and its
                                                                case
=======  ========  ===========  ==============  ==============  =============  ==============

Each run has its record (run records "Run r13: release 1.0" to "Run r34:
layout of release 3.9"; "Run r30: release 3.5" also tells of r28 and r29),
from which the figures below come. Release 3.9's run r34 signed off its
layout on the build folder that made it, not on an empty one, so it is not
a release run in the sense above.

Release 3.9
-----------

Release 3.9 (ID 0x5242_4D09) shares the table's head hold of eight slots
between the two lanes and lets a held list start wait up to 120 cycles
for the next start of its flow, so list starts of up to 112 flows taken in
turn in one lane keep the enqueue at one a cycle while free walks end
inside their lists (Kurume-RBM design review, finding H58): the bench's
``lane_starts`` run takes 4,125 cycles for 4,096 enqueues (release 3.8:
4,148). A walk's hits on the held rows are compared for each walk port
ahead of the table's pick. The peak streams with short replay lists stay
open (H64). The flow's setup repairs on estimated wires price speed higher
(``tools/hooks/setup_repair.tcl``), and the shift hold stage repairs setup
again before its hold cells.

Run r34 (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
c5f38ff in the build folder that made its layout, run record "Run r34:
layout of release 3.9"): SIGNOFF OPEN (28 passed; open: ir), own checks
failed on check-targets (72.5% routed), check-clocks (the unloaded clock
gate output) and its case; ``make signoff-release`` was not run. Setup
+39.8 ps and hold +8.65 ps at sign-off, short of the aims of +40 and +10
ps, 1,367 hold cells (330 at macro pins), drop 7.54% on VDD and 7.57% on
VSS. Release 3.9 is not signed off.

Release 3.8
-----------

Release 3.8 is release 3.7's RTL (ID 0x5242_4D08) laid out again with one
change of the clock tree stage and one of the routed repair (commit
91cbcf0). In release 3.7's layout core_clk's one level-1 tree buffer was a
``BUFx12`` between its two level-2 loads, 78 and 82 um away, and
``clkbuf_2_0_0_core_clk/A`` read 60.69 ps of slew at SS in both modes,
over the SDCs' clock-path limit of 60 ps; sign-off's electrical check
passed it. Once the trees are built, a tree buffer whose tree-buffer loads
read a slew over the builder's bound of 45 ps on the placement estimate
now takes the root buffer's cell, ``BUFx24`` (``flow/clock_trunks.tcl``),
and that input reads 49.17 ps at SS. The routed repair keeps 11 ps of hold
instead of 10, since with the sized buffer alone sign-off read +9.95 ps at
FF, under the +10 ps aim. No pin of either tree is over the slew limit at
any corner; fabric_clk's 52.49 ps at SS stays over its aim of 50 ps.

Release run r33 (``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder of a clean checkout of 15c097d, run record "Run r33: release
3.8"): SIGNOFF OPEN (27 passed; open: ir), own checks failed on
check-targets (72.8% routed), check-clocks (fabric_clk's slew over its aim
and the unloaded clock gate output) and its case; ``make signoff-release``
was not run. Setup +47.3 ps and hold +10.97 ps at sign-off, 1,107 hold
cells (158 at SRAM inputs), drop 7.61% on both rails. Release 3.8 is not
signed off.

Release 3.7
-----------

Release 3.7 mends two throughput shortfalls of release 3.6's RTL and is
the first layout of release 3.6's mends (Kurume-RBM design review, section
Port reading of release 3.3, findings H58 and H63). List starts of several
flows taken in turn in one table lane wait in a head hold of four slots
beside the lane's head macro until the next start of their flow, within 16
enqueues, joins them in one row write, so free walks that end inside their
lists no longer take cycles from the enqueue: the bench's
``rate_starts_turn`` and ``rate_starts_groups`` take 4,096 cycles for 4,096
enqueues (release 3.6: 4,136 and 4,149). In the peak workloads at 6 and 9
banks a new replay's first read, and the retransmit pick while free names
a bank or a full link write buffer holds free's read back, keep out of
free's bank whenever a walk can read elsewhere, and the peak run takes
4,113 and 4,107 cycles there (release 3.6: 4,127 and 4,130). Release 3.6's
RTL (ID 0x5242_4D07) mended H62 and H63 at eight banks and had no release
commit, views or release run; its only layout was run r31 (run record "Run
r31: layout of release 3.6's RTL"). The ID reads 0x5242_4D08. The layout
is made again from the RTL on release 2.0's outline, pins and pin order,
with release 3.6's flow, and synthesis keeps the best of four draws.

Release run r32 (``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder of a clean checkout of a9779f4, run record "Run r32: release
3.7"): SIGNOFF FAIL (23 passed; failed: clocks, sdc, constrained,
exceptions, whose shared timing run of the SDC audit had not finished after
60 minutes; open: ir), own checks failed on check-targets (72.8% routed,
and ``enq_valid``'s first register 40.8 um from its pin), check-clocks
(core_clk's slew 60.69 ps at SS against 60, slews over their aim and the
unloaded clock gate output) and its case; ``make signoff-release`` was not
run. Setup +42.5 ps and hold +10.16 ps at sign-off, 1,172 hold cells (138
at SRAM inputs), drop 7.61% and 7.60%. Release 3.7 is not signed off.

Release 3.5
-----------

Release 3.5 is release 3.4's RTL laid out again with one change of the
flow. In release 3.4's layout core_clk's level-1 tree buffer stood 17 um
above its two loads and fed them over 73 and 85 um of least-width wire, and
their inputs read 67.16 and 65.56 ps at SS (down to 62.99 and 60.99 at FF),
over the SDCs' clock-path slew limit of 60 ps in both modes; sign-off's
electrical check, which holds clock pins to that limit at the registers,
passed it. The clock tree stage now moves a tree buffer whose farthest
tree-buffer load lies over 70 um away to the nearest point of its loads'
bounding box (``flow/clock_trunks.tcl``), and no pin of release 3.5's
layout is over a slew, capacitance or fanout limit at any corner; the two
inputs read 51.84 and 50.51 ps at SS. The ID stays 0x5242_4D06.

Release run r30: SIGNOFF OPEN (27 passed; open: ir), own checks failed on
check-targets (72.0% routed), check-clocks (insertion up to 305.91 ps at
SS against 300, skew 69.90 and slew 51.84 ps over their aims, and the
unloaded clock gate output) and its case; ``make signoff-release`` was not
run. Setup +43.2 ps and hold +9.95 ps at sign-off, 1,579 hold cells (265 at
SRAM inputs), drop 7.66% and 7.65%.

Release 3.4
-----------

Release 3.4 mends a fault of release 3.3 that lost data (Kurume-RBM design
review, section Port reading of release 3.3, finding H61). An ACK that
covered an entry enqueued one or two cycles before it could leave the
entry on its list for good when another flow's walk end pushed the start
of its flow's walk into the enqueue's cycle: the enqueue counted as later
than the start, while the ACK that it released merged into the walk's
parking slot before the start answer. The table now never takes a free
start in the cycle of an enqueue of its flow. The bench's ``ack_merge``
phase (in the ``races`` run, also at 6 and 10 banks in CI), the table unit
test and the table protocol model show the fault on release 3.3's rules
and pass on 3.4's. The ID reads 0x5242_4D06. The layout is made again from
the RTL on release 2.0's outline, pins and pin order, with release 3.3's
flow.

The throughput shortfalls H58 (list starts in one lane), H62 (free-side
flows spread over the planes) and H63 (peak workloads with each replay
list over every bank) have no mend in this release or in 3.5.

Its release run r29 (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 8f5743f) did not finish: the session that ran it ended during
the sign-off command's mutant check, after the checks before it had passed
but for the open drop, and its build did not survive, so release 3.4 has
no verdict. Its layout, rebuilt from 8f5743f with the same DEF, breaks the
SDCs' clock-path slew limit of 60 ps at two clock tree buffer inputs
(67.16 and 65.56 ps at SS, run record "Run r30: release 3.5"), which
release 3.5 mends.

Release 3.3
-----------

Release 3.3 mends the enqueue port of release 3.2 with every enqueue and
acknowledged flow in one table lane (Kurume-RBM design review, section Port
reading of release 3.1, finding H55) and is laid out again from its RTL on
release 2.0's outline, pins and pin order. Walks leave the tail table
alone: a link word that names a successor has bit 30 set, every entry freed
from inside a list has its link word cleared before it goes back, the
tails' valid bits are 1,024 flip-flops in the table, and each table lane
takes an enqueue and a walk operation in one cycle, in two slots. Free walks
stop at the old tail of the first append note of their plane, and the
crossbar's link macros write the clears from a register of their own. The
bench's one-lane rate run takes 4,096 enqueues in 4,271 cycles on 3.2's RTL
and in 4,096 on 3.3's, and it joins the runs that the bench list, sign-off
(as three goals) and CI run. The ID reads 0x5242_4D05. The review of the
change left two limits of the flow tables, which the interface
specification states (findings H57 and H58).

Release 3.3 is commit f816efe, with release run r27 (run record "Runs r26
and r27: release 3.3"). ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder of a clean checkout ended with SIGNOFF OPEN (28 passed;
open: ir), and three own checks failed: check-targets (utilization 71.0%
routed against 65%), check-clocks (core_clk's insertion 302.11 ps at SS
against 300 ps, its skew and slew over their aims, and one clock gate's
output net without a load or parasitics) and check-clock-cases (whose case
needs a layout that passes the clock check). ``make signoff-release`` on
the same build ended with SIGNOFF FAIL (29 passed; failed: ir). Release 3.3
is not signed off; the drop, the utilization and the clock check stand in
``signoff/pending``. It is rebuilt from a clean checkout of f816efe.

The first run of 3.3, r26 at 4225b13, has r27's layout byte for byte and
the same verdicts. The commits between them change only tests, the peak
probe, the floorplan check's reading of the open items and the pending
list, so that ``make test`` passes at the release commit.

Release 3.2
-----------

Release 3.2 mends the retransmit order of release 3.1 (Kurume-RBM design
review, section Port reading of release 3.1, finding H54) and is laid out
again from its RTL on release 2.0's outline, pins and pin order. A new
retransmit request goes straight to the table only when no older request of
its flow is under way, so the replays of one flow follow its requests in
acceptance order also when a request arrives while an older one backs off
after a refusal. The bench's ``retx_order`` phase fails on 3.1's RTL in 27
of its 378 cases and passes on 3.2's. The ID reads 0x5242_4D04, so that a
driver can tell 3.2 from 3.1. The enqueue port with every enqueue and
acknowledged flow in one table lane (finding H55) is not mended, since it
needs walks that leave the tail table alone.

Release 3.2 is commit 3574260, with release run r25 (run record "Run r25:
release 3.2"). ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder of a clean checkout ended with SIGNOFF OPEN (28 passed; open: ir)
and every own check passed. ``make signoff-release`` on the same build
ended with SIGNOFF FAIL (29 passed; failed: ir), since its release bars
take the open drop as a failure. Release 3.2 is not signed
off: the static drop at the strap-end feed (8.45% and 8.44% against 3%)
and the enqueue port with every enqueue and acknowledged flow in one table
lane (4,271 cycles for 4,096 enqueues against 4,128) stand in
``signoff/pending``. It is rebuilt from a clean checkout of 3574260.

The first release run of 3.2, r24 at ff81d43, ended with the same sign-off
verdict, but its own checks failed on the utilization (65.2% routed
against 65%). The release's retransmit unit counts every busy slot of a
request's flow in the direct-start condition, which keeps the beat port's
handshake out of the table's request, and its layout routes at 64.5%.

Release 3.1
-----------

Release 3.1 mends what release 3.0 did wrong at its ports, found by driving
it with sustained and racing traffic (Kurume-RBM design review, section
Port reading of release 3.0, findings H45 to H53), and is laid out again
from its RTL on release 2.0's outline, pins and pin order. ACKs and
retransmit requests are answered within a bound under load, an ACK covers
only the enqueues of its flow from earlier cycles, a flow restarted just
after its last handle keeps its new PSN, one flow's walks follow its ACKs
and its requests in the order taken, the readies are low at the edge at
which the core resets, and the enqueue and free ports keep one transfer a
cycle while the traffic uses both table lanes. The shift mode times hold
between the two clocks, and sign-off feeds the static drop at the ends of
the M7 straps. The ID reads 0x5242_4D03, so that a driver can tell 3.1
from 3.0. What a top level built with release 3.0's views must change is
given in the Kurume-RBM integration notes.

Release 3.1 is commit 4fa8f49, with release run r23 (run record "Run r23:
release 3.1"). ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder of a clean checkout ended with SIGNOFF OPEN (28 passed; open: ir) and the own checks with
FAIL on the scan check, the clock check and its cases. ``make signoff-release`` was not run, since its release bars fail on ``ir`` while the drop is open. Release 3.1 is not signed off: the static
drop at the strap-end feed (8.37% and 8.36% against 3%), the
enqueue port with every enqueue and acknowledged flow in one table lane
(4,271 cycles for 4,096 enqueues against 4,128), the clock check's slew
aim (55.06 ps against 50 ps) and 6 bits that the scan check's capture
leaves unknown stand in ``signoff/pending``. It is rebuilt
from a clean checkout of 4fa8f49.

The metal-only stage and its patch (``eco/``, ``make base``, ``make
metal``) serve release 2.1 and run at its commit ac00dcc. Release 3.1's
layout does not need them, and they stay outside the build and CI.

Release 3.0
-----------

Release 3.0 implements release 2.1's function again from the RTL, through
synthesis, placement, clock trees and routing, on the outline, pins and pin
order of release 2.0's LEF, and reads the same ID (0x5242_4D02). It takes up
at their cause the clock trees, the logic power, the spare groups and the
SRAM hold cells, which the hand-off reading of release 2.0 left to a full
implementation (Kurume-RBM design review, findings H36 to H38 and S20).
Register groups that hold their value are clock gated, the macros' clock
arrives ahead of the registers so that hold at the SRAM inputs is met by the
clock, and spare groups stand at relink, enqueue, the allocator and the ACK
queue beside release 2.0's 23. The resolved SDCs of both modes and the
reference arrivals are released under ``views/`` with the LEF and the
Liberty models. What a top level built with release 2.1's views must change
is given in the Kurume-RBM integration notes.

Release 3.0 is commit c614aee, with release run r22 (run record "Run r22:
release 3.0"). ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder of a clean checkout ended with SIGNOFF PASS (29 passed) and the own
checks with PASS, and ``make signoff-release`` with SIGNOFF PASS (30 passed). The first
release run r21 (aad2d49) passed sign-off, but its own view read-back failed
on a clock gate that the other clock's register enables, which c614aee's
check reads correctly. Release 3.0 is signed off. It is rebuilt from a clean
checkout of c614aee, as releases 2.0 (46e5803) and 2.1 (ac00dcc, with
``make base`` and ``make metal``) are from theirs.

Release 2.1
-----------

Release 2.1 is commit ac00dcc, with release run r20. It is a metal-only
change of release 2.0 that makes the ID register read 0x5242_4D02, so a
driver can tell the 1.4 function from release 1.3's, and it answers the
hand-off reading of release 2.0 (Kurume-RBM design review, section Hand-off
reading of release 2.0). ``make base`` builds release 2.0's routed database
from the files of commit 46e5803 alone, equal to r19's, and ``make metal``
wires a NOR2 and an AOI21 of spare group ``spare_regs_0`` into the two ID
bits that change and routes the 10 nets whose pins moved on M2 and M3. No
cell was added, removed, resized or moved, and the masks of V4 to M7 and
every layer under M1 are release 2.0's. Sign-off's drc ran with 16 draws of
its windows, which together checked 257 of the die's 368 windows.

``make signoff SIGNOFF_FLAGS=--record`` ended the sign-off command with
SIGNOFF PASS (30 passed, frozen among them) and the own checks with PASS.
The first call of ``signoff run signoff/rbm.toml --release`` on the same
build was typed without the SDC's ``SIGNOFF_SDC_PROCS`` and ended in
SIGNOFF FAIL (19 passed), every check that reads the SDC stopping at its
first line. The second, with the variable set as make sets it (now ``make
signoff-release``), ended in SIGNOFF PASS (31 passed, the record check among
them). Release 2.1 is signed off.

The change moved nine pins. The inputs of the NOR2 and the AOI21 left their
tie net for nets that the base already had, and the D pins of
``u_regs.u_ahb.ahb_hrdata[0]`` and ``[1]`` went onto the two spare outputs.
The old gates of the two bits stay in place with open outputs. ``make
metal-record`` held the rebuilt base to r19's (the same DEF, cell count,
wire length and gate line). The masks of M1, V1, M2, V2 and M3 got new
shapes, and V3 and M4 only lost the old wires of three nets whose pins
moved.

A top level built with release 2.0's views needed no change at the pins,
because release 2.1's LEF is release 2.0's file. The Liberty models, made
again from the changed layout, moved the ``fabric_clk`` reference arrival
by 0.05 ps at SS, and the scan chains kept release 2.0's lengths and
polarity (2,116 flops on chain 0, which does not invert, 2,115 on chains 1
to 5, 2,117 on chain 6 and 85 on chain 7, all inverting). The port budgets
of release 2.1's views count from release 2.0's reference registers, whose
arrivals behind the clock pin were these in run r19:

==============  =============================================================  =================  =================
clock           reference register                                             SS, early to late  FF, early to late
==============  =============================================================  =================  =================
``core_clk``    ``u_xbar.g_kind[1].g_bank[7].g_slot[3].g_part[0].bits_q[7]``   207.1 to 240.4 ps  144.2 to 166.7 ps
``fabric_clk``  ``u_regs.u_ahb.ahb_hrdata[31]``                                102.3 to 119.3 ps  73.4 to 85.1 ps
==============  =============================================================  =================  =================

Release 2.0 stays rebuildable from a clean checkout of 46e5803 with ``make
signoff``, and its routed database from any later commit with ``make
base``.

Release 2.0
-----------

Release 2.0 is commit 46e5803, with release run r19. It has release 1.4's
function, implemented again from its RTL, from synthesis to GDS, on release
1.4's outline, pins and pin order, and answers the hand-off reading of
release 1.4 (Kurume-RBM design review, section Hand-off reading of release
1.4). The two patches of 1.4 are the RTL, and each SRAM macro's clock now
runs only in cycles that access it, which takes the workload's power at TT
from 84.2 to 31.7 mW. The scan chains are ordered by clock leaf after the
tree (hold cells 1,645 against release 1.3's 7,217), every layout stage
ends on a slack gate with hold repaired to 10 ps, the crossbar and enqueue
slots are clocked in parts of 40 bits for the clock tree's slew, and 23
spare cell groups stand ready for a metal-only fix. The ECO stage and its
configuration left main.

``make signoff SIGNOFF_FLAGS=--record`` ended the sign-off command with
SIGNOFF PASS (29 passed) and the own checks with PASS, and ``signoff run
signoff/rbm.toml --release`` on the same build ended with SIGNOFF PASS (30
passed, the record check among them). Release 2.0 is signed off. It is
rebuilt with ``make signoff`` from a clean checkout of 46e5803.

Release 2.0's LEF differed from release 1.4's only in its first line, and
the port budgets were 1.4's. A top level built for release 1.4 had to
change three things:

* Its clock to the block's clock pins. The mean ``core_clk`` arrival at SS
  came to 239.4 ps against 259.8 ps in r18. Release 1.4's reference
  registers arrived at 228.7 to 263.4 ps at SS and 154.3 to 176.6 ps at FF
  on ``core_clk``, and at 134.7 to 158.9 ps and 92.0 to 107.3 ps on
  ``fabric_clk`` (run r18), so a top level balanced to 1.4's views clocked
  its port registers 23.0 ps late on ``core_clk`` and 39.6 ps late on
  ``fabric_clk`` at SS.
* Its scan test program. Every chain was stitched anew, and chains 1 to 6
  invert where release 1.4's did not. Release 1.4's chains held 2,108,
  2,120, 2,122, 2,120, 2,114, 2,110 and 2,114 flops on ``core_clk``, none
  inverting, and 85 on ``fabric_clk``, inverting.
* Its power budget, which fell at FF from 89.7 to 36.9 mW with the TT
  figure above (the workload run without the macro load of the drop
  analysis). Of the 31.7 mW at TT the macros drew 14.3 mW, the clock
  network 12.0 mW and the rest of the logic 5.3 mW (run record "Workload
  power by group").

On release 2.0's layout the drop at the contract's points was 0.88%
(6.18 mV) on VDD at the head table of lane 1 and 0.83% (5.82 mV) on VSS at
the root buffer of ``core_clk``, with the same 336 points as release 1.3.
From the current files of run r19 a rail drew 113.0 mA, the busiest point
2.02 mA (VDD) and 1.97 mA (VSS) and the busiest strap 9.5 mA, at the points
and straps that were the busiest in run r15. The port check found no first
register of the 310 ports over 40 um from its pin, the farthest 35.1 um
(``ahb_haddr[0]``). Release 2.0's other hand-off figures were these in run
r19:

=======================================  ========================================================================
figure                                   run r19
=======================================  ========================================================================
worst output, setup at SS                +293.6 ps (``free_valid``)
worst output, hold at FF                 +40.6 ps (``ahb_hrdata[8]``)
worst hold path at FF                    +12.0 ps, ``u_free.walk_head[1][60]`` to the scan input of
                                         ``u_free.walk_head[1][56]``
``core_clk`` at SS                       230.1 to 248.8 ps, skew 42.9 ps, slew 50.0 ps
``core_clk`` at FF                       154.6 to 169.0 ps, skew 29.8 ps, slew 40.7 ps
``fabric_clk`` at SS                     127.0 to 129.4 ps, skew 11.6 ps, slew 38.1 ps
``fabric_clk`` at FF                     86.2 to 89.0 ps, skew 8.8 ps, slew 35.5 ps
clock check                              14,937 clock pins, slew at most 34.5 ps at TT
clock gates sized to ``ICGx4``           724, before the tree was built from the placement at seed 1
port register skew at SS                 8.1 ps on ``core_clk`` (231 registers), 1.2 ps on ``fabric_clk`` (73)
``scan_en`` loads                        15,635
longest chain's load at 100 MHz          21.17 us (chain 6)
make log                                 ``make synth`` 57 s, ``make place`` 37 s, ``make final`` 110 s, sign-off
                                         command 2,602 s, ``make signoff`` 49 minutes on 8 cores
=======================================  ========================================================================

Release 1.4
-----------

Release 1.4 is commit fbbc563, a functional ECO of release 1.3's routed
database that mends findings H27 and H28 (Kurume-RBM design review,
section Hand-off reading of release 1.2). Free and retransmit take one turn
for the whole crossbar, which passes when its holder is granted both halves
of its read, and an ACK or a retransmit request waits only for the enqueues
of its own flow that were accepted before it. The change was two RTL
patches, and the ECO stage copied the changed logic into release 1.3's
layout. It added 23,846 cells, removed 14,926, gave 28 base cells another
threshold voltage in place and moved none, and release 1.3's outline, pins,
macros and clock tree stayed. The scan chains took 83 new registers and
lost 50, so chain 0 no longer inverts, and the views' port budgets count
from another reference register.

The release run is r18. ``make signoff-eco SIGNOFF_FLAGS=--record`` ended
the sign-off command with SIGNOFF PASS (30 passed), and ``signoff run
signoff/rbm_eco.toml --release`` on the same build with SIGNOFF PASS (31
passed). In the same run the own checks ended ``own-checks-eco: FAIL:
check-targets check-views``: the utilization was 66.0% against the
floorplan targets' 65%, and the read-back of the views timed release 1.3's
database against the ECO's views (16 inputs at SS and 27 at FF above
sign-off's worst path). Release 1.4 passed the sign-off command and
``--release`` but is not signed off. The read-back that passed on r18's
build came from the check as mended at commit dfcbc6f, a later run that
does not count. The first release run, r17 at commit 1df982e, failed
sign-off's comparison with the RTL, because the layout still held the
base's copies of 50 registers that the patched RTL no longer has.

Release 1.4 is rebuilt with ``make signoff-eco`` from a clean checkout of
fbbc563, which builds release 1.3's routed database on the way (in r18 its
DEF was run r16's byte for byte). Note that ``make signoff`` at that commit
signs off release 1.3's layout alone, while ``views/`` holds the ECO's
views. The ECO stage and its make targets left main in commit 16d0201,
where release 2.0 implements 1.4's function again from its RTL.

Release 1.3
-----------

Release 1.3 is commit fc17fc8, with release run r16, and has the function
of release 1.2. It answers the hand-off reading of release 1.2 but for
H27 and H28: a supply-feed contract under which the block meets the drop
limit (VDD 1.81%, VSS 1.61% at the contract's 168 points a rail), every
pin at a fixed point held to the pin table, the clock gates of gated
subtrees sized before the tree is built, the clock tree at seed 3, and a
bench that ends every run with a drain and a refill of all 2,048 entries.

The sign-off command ended with SIGNOFF PASS (29 passed), every own check
passed in the same run, and ``--release`` ended with SIGNOFF PASS (30
passed). Release 1.3 is signed off. It is rebuilt with ``make signoff``
from a clean checkout of fc17fc8.

Release 1.3 placed every pin at a fixed point and spread each group of
ports over its stretch. Against release 1.2 the enqueue, ACK, free and
clock pins stayed where they stood. The retransmit pins spread from y 56.6
to 75.5 um over their whole stretch, all on M4 with the descriptor bus at
the south end, and the AHB and ``plane_down`` pins from x 27.2 to 39.7 um
over theirs, with ``plane_down`` moved to the east end. The scan inputs
took 2.5 to 20.5 um, west of ``fabric_clk``, and the resets, ``test_mode``
and ``scan_en`` 24.5 to 42.5 um, east of it. Release 1.2 had one stretch of
2.5 to 42.5 um for both, which spread pins would have put on both sides of
the clock pin. ``scan_out`` spread from x 200.7 to 201.4 um over its
stretch.

Spread pins put a port's registers along its whole stretch, and the clock
tree builder moved the clock gates that ``retx_ready`` enables to their
registers, one of them 56.7 um from the pin (trial t38p, ``runs/table.rst``)
against the port check's 40 um. The flow has since placed each port clock
gate whose registers lie over 30 um from its pin 30 um toward them and
fixed it there (eight gates, six of the retransmit outputs and two of the
AHB port). On release 1.3's routed design (run r16) the port check found
no first cell over 20 um and no first register over 40 um from its pin,
the farthest 34.5 um (``ahb_haddr[0]`` at a clock gate of the AHB
registers, 28.2 um in r15).

Release 1.2
-----------

Release 1.2 is commit 6a40af5, with release run r15. It changes the RTL
after freeze for the peak run, with the stall counts of ``make peak`` as
the reason: the allocator hands out the banks in turn from eight-entry
FIFOs, free and retransmit take turns at a bank, the free walker starts
beside its list ends, the last retransmit walks hop in two cycles, an ACK
or a retransmit request waits for the enqueues accepted before it, and the
retransmit completion queue keeps only slots. The peak run came to 4,124
cycles against its goal of 4,128. The layout took hold repair with the
kit's delay cells, a clock tree without BUFx8, the routed repair aimed at
45 ps of setup and ICGx2 gates in front of gated subtrees.

The sign-off command ended with SIGNOFF OPEN (28 passed; open: ir), on the
static drop with the supply fed at the M7 strap ends alone (VDD 15.54%,
VSS 15.42%, with the cells in the middle of the band up to 109 mV and on
average 49.5 mV below the supply), which stood in ``signoff/pending``.
Every own check passed, and ``--release`` ended with SIGNOFF FAIL (29
passed; failed: ir). Release 1.2 is not signed off. It is rebuilt with
``make signoff`` from a clean checkout of 6a40af5.

Release 1.1
-----------

Release 1.1 is commit 0aa02af, with release run r14, and has the RTL of
release 1.0. It answers the hand-off reading of release 1.0 in the layout,
the views, the sign-off configuration and the checks. The SPEF view is
extracted as sign-off extracts, and the slow model's core_clk minimum
period came down from 1,117.5 to 1,068.3 ps against the 1,111 ps clock.
Sign-off feeds the M7 straps at their ends, where a seven-layer top level
joins them. The upper levels of the clock tree take BUFx16f and BUFx24, and
every first register of a port lies within 40 um of its pin. Setup at SS
went from +3.1 ps in r13 to +42.8 ps in r14.

The sign-off command ended with SIGNOFF OPEN (27 passed; open: ir, goals),
on the drop fed at the strap ends (VDD 15.47%, VSS 15.39%) and the peak
run (4,153 cycles against 4,128). The read-back of the views failed in the
same run on ``enq_valid``, 33.3 ps from sign-off at SS against a tolerance
of 25 ps, and ``--release`` ended with SIGNOFF FAIL (28 passed; failed:
ir, goals). Release 1.1 is not signed off. The corrected read-back of
commit 71bdfac passed on r14's build in a later run, which does not count.
Release 1.1 is rebuilt with ``make signoff`` from a clean checkout of
0aa02af.

Release 1.0
-----------

Release 1.0 is commit 6bcfedf, with release run r13. Its RTL is the one
frozen at commit f184d55 with two changes after freeze, the free walker's
walk arrays (42ee537) and a read past a full write buffer (b14882b). Every
port's buffer stands at its pin with its single register beside it, the
clock trunks are routed on M5 to M7 at double width, and the LEF and
Liberty views were first released under ``views/``.

The sign-off command ended with SIGNOFF OPEN (28 passed; open: goals), on
the peak run (4,153 cycles against 4,128), which stood in
``signoff/pending``. Every own check passed, and ``--release`` ended with
SIGNOFF FAIL (29 passed; failed: goals). Release 1.0 is not signed off. It
is rebuilt with ``make signoff`` from a clean checkout of 6bcfedf.

Hand-off views by release
-------------------------

Up to release 1.0 the SPEF view was extracted by the layout tool, which
reads 14% more wire capacitance than sign-off (run r13: 120.1 pF against
105.1 pF), hence the slow model's 1,117.5 ps of release 1.0. Since release
1.1 the view is extracted as sign-off extracts, and the slow model's
``core_clk`` minimum period stood against sign-off's worst internal path as
follows:

=======  ===  ==========  =============================================
release  run  slow model  against sign-off
=======  ===  ==========  =============================================
1.1      r14  1,068.3 ps  within 0.1 ps
1.2      r15  1,051.1 ps  3.4 ps above
1.3      r16  1,053.3 ps  3.6 ps above 1,049.7 ps, fast model 733.8 ps
1.4      r18  1,083.0 ps  -
2.0      r19  1,048.0 ps  0.3 ps above 1,047.7 ps, fast model 715.4 ps
                          against 712.9 ps
=======  ===  ==========  =============================================

Sign-off's worst internal path in run r19 ran from
``u_free.walk_head[4][13]`` to ``u_retx.req_desc_ptr[6]``. Both SRAM arc
lists were empty in runs r16 and r19, because every port is registered by
its pin and the AHB address phase reaches only decode logic.

The abstract leaves 72 nm of free metal around each pin because the kit's
technology counts an obstruction as wide metal. With only the minimum
spacing (24 nm on M4 and M5, 32 nm on M6 and M7) the router found no way
into 37 pins.

The read-back of the views (``make check-views``) compared the wrapper with
sign-off as follows, in ps. Runs r10 and r12 were judged with tolerances of
40 ps at SS and 25 ps at FF, and every later run with 25 ps and 15 ps.

=====  ===============  ===============  ===============  ===============  ==================================
run    SS setup         SS hold          FF setup         FF hold          result
=====  ===============  ===============  ===============  ===============  ==================================
r10    -36.1 to +10.3   -11.4 to +34.5   -22.3 to +3.4    -4.1 to +22.0    -
r12    -47.0 to +5.8    -14.4 to +44.5   -28.2 to +2.5    -5.6 to +28.2    fails
r13    -13.3 to +6.2    -17.0 to +7.8    -7.0 to +2.5     -5.2 to +3.3     passes
r14    -6.9 to +6.5     -4.9 to +4.8     -2.7 to +2.4     -2.0 to +2.0     passes, corrected check run later
r15    -6.6 to +6.1     -6.8 to +6.7     -2.7 to +2.5     -2.0 to +2.0     passes
r16    -7.9 to +7.5     -6.2 to +6.1     -3.3 to +3.1     -2.7 to +2.6     passes
r19    -7.6 to +7.2     -5.8 to +5.7     -3.0 to +2.7     -2.9 to +2.9     passes
=====  ===============  ===============  ===============  ===============  ==================================

In r12 ``enq_desc[6]`` set both ends of the widest range. Timing-driven
placement had replaced its port buffer by an inverter 90 um inside, so the
pin drove a 17.6 fF wire over 86.8 um, which the model holds as a lumped pin
load, and its port register stood 186 um from the pin. The flow has since
kept the net between each pin and its buffer from every repair, put the
buffer at the pin and moved a port's single register beside it, and
``check_targets`` fails a port cell more than 20 um or a register more than
40 um from its pin. With no port driving a long wire the tolerances came
down to 25 ps and 15 ps.

Sign-off reports an input's slack only where the input starts the worst path
to a register, so its table can show a lesser path of an input and hide the
worst, or show none. In run r13, 90 of the 304 budgets at SS had no setup
slack to compare. In run r14 the read-back failed on ``enq_valid`` for that
reason. The table gave 238.8 ps at a clock gate's enable, while the port's
worst path, to ``enq_ready``'s register, had 199.0 ps behind a worse path
from inside, and the model's 205.5 ps was compared with the first. The
read-back has since timed every input's worst path in the block itself, on
sign-off's parasitics and effective constraints, which must lie no higher
than the table at every input (the flow's own constraints, with another
reference register, read up to 2.4 ps higher at 96 ports and fail). With it
303 of the 304 budgets were compared at each corner and check, and it fails
a model whose ``enq_valid`` setup arc is 50 ps late. Its r14 figures above
come from a later run on r14's build (section Release 1.1). Runs r15, r16,
r18 and r19 ran it in their release runs, and r17 stopped before it. In run
r19, 186 inputs were timed in the block at each corner, none above
sign-off's table.

From commit c8dc018 a second session per corner puts the model under a top
that registers its ports. Its slacks, brought back to the budgets, and the
lowest slack with the top's flops clocked straight from the clock port
rather than balanced to the reference register were:

======  =====  ===============================  =================================
corner  check  registered top minus sign-off    lowest slack, flops not balanced
======  =====  ===============================  =================================
SS      setup  -9.8 to +13.0 ps (r16)           +564.4 ps (``free_valid``, r16)
SS      hold   -10.5 to +19.4 ps (r16)          -68.3 ps (``enq_flow[0]``, r16)
FF      setup  -4.9 to +6.7 ps (r16)            +782.8 ps (``free_valid``, r16)
FF      hold   -4.8 to +7.0 ps (r16)            -86.0 ps (``enq_desc[22]``, r16)
SS      setup  -8.4 to +10.5 ps (r19)           +572.5 ps (``free_valid``, r19)
SS      hold   -8.4 to +18.1 ps (r19)           -46.9 ps (``enq_desc[36]``, r19)
FF      setup  -4.7 to +6.8 ps (r19)            +792.1 ps (``free_valid``, r19)
FF      hold   -3.5 to +6.0 ps (r19)            -82.2 ps (``retx_req_plane[0]``, r19)
======  =====  ===============================  =================================

An ``ack_ready`` arc moved by 100 ps in a copy of the SS model failed the
registered top (setup 195.6 ps against sign-off's 304.0 ps). The router
alone did not see an obstruction drawn over a pin. It still reached every
pin of an abstract that blocks each layer over the whole block, which the
pin shape part fails on all 330 pins. Each part was seen to fail on a
damaged copy of r12's views (an obstruction over ``enq_desc[6]``, a missing
pin, an arc 100 ps late, a budget changed, a pin 12 nm off track).
