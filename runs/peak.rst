Peak run: lost cycles by cause
==============================

The peak run moves 4,096 transfers on each of three ports from a standing
start, and its figure is the cycle of the last transfer on any of them. A
port that moves one transfer a cycle ends at cycle 4,096, so every cycle
beyond that is a cycle in which the port moved nothing. ``make peak`` runs
the bench's peak run with a probe bound into ``rbm`` that charges each such
cycle to exactly one cause. A free cycle without a handle is traced back to
the hop two cycles before, a cycle without a beat to the read grant three
cycles before, and an enqueue cycle without ready to the input queue in the
cycle before. From there the probe follows the stall back to the stage that
did not move. A cycle that lands on no cause counts as "other" and fails the
run, and so does a trace that finds a stage that moved.

Cause and fix
-------------

On the RTL of run r10 (with the walk arrays mended, commit 42ee537, which
does not change the run) the largest cause was the write buffer at the
macros. Free and retransmit read some macros in most cycles, and the
allocator hands out the entry that free has just returned in its own bank,
so the enqueue's descriptor writes follow free's reads into the same macro
a few cycles later. The four-word buffer filled, and a full buffer refused
every read until it had drained, also in cycles in which no write came.
That cost the free port 30 cycles and the beat port 15.

Commit b14882b lets a read go ahead of a full buffer in any cycle without a
write for that macro. In a cycle with a write the read still waits and the
buffer drains, so the write finds room in its own cycle and enqueue writes
keep their grant. The buffer cost falls to 18 and 4 cycles, and the beat
port also loses fewer reads to free (24 to 11). An allocator that hands out
from a bank other than the one free reads was tried in the bench first. It
cleared the buffer stalls, but its FIFOs then spilled and refilled so often
that it refused free's returns, which cost the free port 197 to 407 cycles
in the variants tried, so it was not taken.

Lost cycles by cause from ``make peak``, before (commit c79b8fd, the r10
RTL with the walk arrays mended) and after (commit b14882b):

=================================  ==========  ==========  ==========
cause                              enqueue     free        beat
=================================  ==========  ==========  ==========
latency to the first transfer      0           14          7
bank read by free                  0           0           24 to 11
bank write buffer full             0           30 to 18    15 to 4
table lane taken by enqueue        0           3           0
table lane taken by free           10 to 7     0           0
table lane taken by retransmit     22 to 21    1           0
walk slots full                    0           3 to 2      0
walks wait for their reads         0           16          8 to 19
handle or return buffer full       0           3           0
other                              0           0           0
lost in all                        32 to 28    70 to 57    54 to 41
last transfer, cycle               4,128 to    4,166 to    4,150 to
                                   4,124       4,153       4,137
=================================  ==========  ==========  ==========

The goal of 4,128 cycles is still missed, by the free port. Of its 57 lost
cycles, 14 are the latency from the first ACK to the first handle and 18
are writes at full buffers in cycles where the read must wait. The beat
port's hop latency grew to 19 cycles, 18 of them after cycle 4,100, where
the last walks are too few to fill every cycle at one hop per three.

Five attempts
-------------

Figures are the cycle of the last transfer of each port, from the commit
messages. The first two rounds recorded only the run's figure, and the
port figures after the second round are those that the third one started
from. Within the fourth round, 323d22d gave 4,363 cycles and 66d82af 4,324.

===================================  ========  ==============  ==============  ==============  ==============
attempt                              commits   peak            enqueue         free            beat
===================================  ========  ==============  ==============  ==============  ==============
two table lanes                      da9aa97   6,263 to 4,865  not recorded    not recorded    not recorded
free walk reads ahead                f5c8b7f   4,865 to 4,723  to 4,228        to 4,723        to 4,424
freed entries recycled in own bank   9bc85b9   4,723 to 4,603  4,228 to 4,343  4,723 to 4,163  4,424 to 4,603
bank hint and PSN writer rule        323d22d,  4,603 to 4,166  4,343 to 4,128  4,163 to 4,166  4,603 to 4,150
                                     66d82af,
                                     c518c34
read past a full write buffer        b14882b   4,166 to 4,153  4,128 to 4,124  4,166 to 4,153  4,150 to 4,137
===================================  ========  ==============  ==============  ==============  ==============

A registered bank hint, which would ease the worst setup path, made the run
4,652 cycles and was not taken.

Checks of the change
--------------------

All eleven bench runs, coverage (98.0% lines, 96.3% branches, with the
bench of that commit) and the mutants (control 70%, the same six survivors
as r10) pass, every unit test and the protocol models pass, and the first
beat of a quiet replay in the retx run comes 7 cycles after the request (6
for an empty list), as before. Synthesis gives 55,435 cells. On the outline
of that commit, which still followed synthesis, the die came to 227.664 x
152.550 um (34,730 um2); the outline is now fixed at 227.772 x 152.55 um. After the ECO stage
and in the sign-off's slack check (func setup +40.6 ps at SS, where r10 had
+21.8 ps, and hold +11.6 ps at FF)::

  eco: slow setup 28.1/0 hold 24.3/0, fast setup 372.0/0 hold 11.8/0,
       slow_shift setup 303.1/0 hold 24.3/0, fast_shift setup 704.1/0 hold 11.8/0 ps (worst/total)
  PASS  electrical   13 of 13 items passed, 310 s
  PASS  slack        36 of 36 items passed, 310 s
  figures: period_ns=1.111 setup_slack_ns=0.040626 hold_slack_ns=0.011561

The worst path at SS is still the free walker's state into a retransmit
slot's state. The placed and routed netlists are proved equal to the RTL.
Not run on this layout: the whole sign-off. Run r12 (``r12_run.rst``) took
the change through the whole sign-off with the bench's new mutant cases and
the plan's pins: the peak run gave 4,153 cycles there, coverage 99.3% of
lines and 97.6% of branches, and the mutants 100% of all and 75% of control.
