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
=======  ========  ===========  ==============  ==============  =============  ==============

Each run has its record (run records "Run r13: release 1.0" to "Run r20:
release 2.1"), from which the figures below come.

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
passed, the record check among them). Release 2.0 is signed off. It is rebuilt with ``make signoff`` from a
clean checkout of 46e5803.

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
VSS 15.42%), which stood in ``signoff/pending``. Every own check passed,
and ``--release`` ended with SIGNOFF FAIL (29 passed; failed: ir).
Release 1.2 is not signed off. It is rebuilt with ``make signoff`` from a
clean checkout of 6a40af5.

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
