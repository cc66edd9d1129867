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

Sixth attempt
-------------

The sixth attempt was a study in the bench on RTL changes after freeze,
kept outside the design until they meet the layout's timing (see Layout
trial below). It started from release 1.0's counts (the "after" column
above) and traced the lost cycles cycle by cycle, with a probe option that
prints each lost cycle's cause and dumps of the units' state. Four findings
changed the list of candidates:

* The full write buffers were not a matter of depth. The allocator handed
  out the bank of the last return, so each generation of entries copied
  free's read order, and the peak run frees the four entries of an ACK that
  were enqueued 64 cycles apart. That copy turned the rotating banks of the
  first entries into runs of 12 and more reads of one bank from cycle 1,100
  on, while enqueue wrote the same descriptor macro.
* Most of the free port's "walks wait for their reads" were walk starts
  that waited in the single table-op register behind an end, which itself
  waited for its lane. Half of all free ops waited a cycle, mostly for the
  enqueue's lane, and 46 waited two or three cycles, for example when a
  retransmit start arrived ahead of a free op that had lost and took the
  table's lead from it.
* The enqueue port lost its 28 cycles in the table to free and retransmit
  ops that went ahead of it behind a leader that had lost. With the enqueue
  right after such a leader it loses 1.
* At the end of the run the last retransmit walk ran alone for about ten
  hops at one beat every three cycles.

Estimates
~~~~~~~~~

Counts are release 1.0's lost cycles per port (enqueue, free, beat). Area
is at 0.29 um2 a register and the release's ratio of placed to synthesized
cell area (11,340 to 8,819 um2), on the 33,930 um2 core: the 65% limit
leaves about 880 um2 placed above release 1.0's 62.4%, or some 680 um2 of
synthesized cells.

==============================  ===========================  =================  ========================
candidate                       expected                     cost               worst path
==============================  ===========================  =================  ========================
write buffers of five words     free -4 of 18, beat -1 of 4  +896 registers,    none
                                (runs longer than the        about +1.2 points
                                buffer still fill it)
allocator rotation, 8-entry     free -18, beat -4 (write     +256 registers,    none
FIFOs (new reason: the copy     buffers), some table lanes   about +0.4 points
above, not free's bank)         back on enqueue
free walk slots, 6 to 8         free -2 (slots full)         +476 registers,    every walk select 6 to
                                                             about +0.8 points  8 wide, +1 level
retransmit slots, 8 to 12       beat -4 of 19 (last walks    +160 registers,    retransmit pick 12
                                fewer alone)                 about +0.3 points  wide, +1 level
retransmit hop of two cycles    beat -10 of 19 (last walks)  about +10          none if the bypass
(link data into the request)                                 registers          ignores free's bank
free starts in a register of    free -10 of 16 and the       about +25          none
their own                       table's 4                    registers
table: lost leader keeps the    enqueue -25 of 28, free      none               none
lead, enqueue right after it    -2 (long waits)
ACK to handle: both ACK         free -5 of 14 (latency),     none               the first read's bank
queues passed, direct start,    one for one at the end       (muxes only)       joins free's hint, one
first read with the answer,                                                     more mux input
handle buffer passed
free and retransmit take        beat -5 of 11, free +5       +8 registers       none
turns at a bank
==============================  ===========================  =================  ========================

The deeper write buffers cost more than the allocator change and remove
less, and the wider walk selects lengthen the path that met SS by 3.1 ps,
so those three were not tried. The others were tried alone on the release
RTL and then added one by one.

Each change alone
~~~~~~~~~~~~~~~~~

Last transfer of each port, on release 1.0 with the one change, and the
counts that moved most (free and beat port where two are given):

===================================  ==================  ====================================
change alone                         enq / free / beat   main counts
===================================  ==================  ====================================
none (release 1.0)                   4,124 4,153 4,137   write buffers 18/4, hop 16/19
allocator rotation, 8-entry FIFOs    4,133 4,126 4,125   write buffers 0/0, enqueue lanes 37
rotation with 4-entry FIFOs          4,120 4,630 4,128   return buffer full 494 (spills)
last-return bank, 8-entry FIFOs      4,130 4,138 4,149   write buffers 8/7
table: lead and enqueue order        4,097 4,141 4,135   enqueue lanes 1
table: the sticky lead only          4,137 4,137 4,173   enqueue lanes 41, free reads 36
crossbar turns                       4,125 4,162 4,126   free reads on beat 14, retx on free 11
ACK queues passed                    4,118 4,136 4,139   latency 12
free: starts beside ends only        4,128 4,141 4,133   hop 6, write buffers 15/14
free: the whole change               4,115 4,243 4,249   write buffers 108/80
retransmit: final bypass             4,130 4,138 4,127   beat hop 0
retransmit: bypass into any bank     4,122 4,195 4,701   free reads on beat 620
===================================  ==================  ====================================

Alone, every change moves the run by less than its own count, because the
ports share the table lanes and the banks: a port that gets faster reads
more densely, and the others lose more to it. The free walker's change only
pays with the allocator's, since its faster starts otherwise meet the write
buffers more often. Two further trials made the combination worse and were
dropped: a retransmit turn that stays on the newest walk once no request
waits (4,147 cycles, on the combination of that trial), and a free hint
that also names the bank of a held free request (4,139).

Step by step
~~~~~~~~~~~~

Last transfer of each port after each step, in order:

=================================  ==================
step                               enq / free / beat
=================================  ==================
release 1.0 (r13)                  4,124 4,153 4,137
1. allocator rotation              4,133 4,126 4,125
2. table pick                      4,097 4,135 4,150
3. crossbar turns                  4,096 4,138 4,124
4. ACK queues                      4,096 4,131 4,115
5. free walker                     4,097 4,131 4,127
6. retransmit hop                  4,096 4,118 4,117
=================================  ==================

Lost cycles by cause from ``make peak``, before (release 1.0) and after
the sixth step:

=================================  ==========  ==========  ==========
cause                              enqueue     free        beat
=================================  ==========  ==========  ==========
latency to the first transfer      0           14 to 8     7
bank read by free                  0           0           11 to 10
bank read by retransmit            0           0 to 6      0
bank write buffer full             0           18 to 0     4 to 0
table lane taken by enqueue        0           3 to 1      0
table lane taken by free           7 to 0      0           0
table lane taken by retransmit     21 to 0     1 to 0      0
walk slots full                    0           2 to 1      0
walks wait for their reads         0           16 to 6     19 to 4
handle or return buffer full       0           3 to 0      0
other                              0           0           0
lost in all                        28 to 0     57 to 22    41 to 21
last transfer, cycle               4,124 to    4,153 to    4,137 to
                                   4,096       4,118       4,117
=================================  ==========  ==========  ==========

The run now takes 4,118 cycles, 10 within the goal. The free port is
last: 8 cycles of latency, 6 lost to retransmit reads of the same bank, 6
in which its walks wait for their reads and 2 in the table and the walk
slots.

Phase of the streams
~~~~~~~~~~~~~~~~~~~~

Because every port runs at one transfer a cycle, a lost cycle is never made
up, and a small change moves the run by a few cycles either way. To see
how much of the gain is the design and how much the phase of this one run,
the peak run was repeated on a copy of the bench outside the repository,
with the ACK stream started 0 to 3 cycles late and the requests 0, 1 or 3
cycles late, and each port's figure less its own delay. Release 1.0 took
4,139 to 4,253 cycles over the twelve runs (median about 4,198), and the
six steps 4,118 to 4,156, with 11 of the 12 within 4,128. The one miss is
the free port at 4,156 cycles (ACK 2 cycles late).

Checks of the change
~~~~~~~~~~~~~~~~~~~~

After the six steps all eleven bench runs pass (``tests/bench/run.sh``), and so
does every unit test (``make units``). The core test still gives the first
beat of a quiet replay 7 cycles after the request (6 for an empty list),
and the table test's longest wait is 5 cycles. The protocol models pass
and find all six counterexamples (``make model``). The list protocol (the
table operations, their answers and the read-after-write bounds) is
unchanged, so the models were run as a check only. ``make bench``::

  PASS  bench        15 of 15 items passed, 56 s
  PASS  coverage     4 of 4 items passed, 58 s
  PASS  mutants      2 of 2 items passed, 416 s
  figures: bench_relink_cycles=1859 bench_peak_cycles=4118

Coverage is 99.18% of lines and 97.59% of branches, and the mutants 96.7%
of all (29 of 30) and 75% of control (15 of 20), against 100% and 75% in
release 1.0. Two survivors are new. Mutant 4 (all) moves the full compare
of bank 5's descriptor write buffer from four words to six, and mutant 109
(control) holds ``alloc_take && alloc_valid`` at 1 in the allocator's pop
logic. Both act on a full buffer or FIFO, and with the allocator rotating
no bench run seems to fill a write buffer (the peak run counts none) or an
eight-entry FIFO. The bench is locked, so they stay as listed survivors.

The new probe was seen to fail on the RTL of step 4, whose handle buffer is
not passed by (41 traces that found no stall, ``PEAK PROBE FAIL``).

Cost
~~~~

Synthesis gives 58,812 cells (55,435 in release 1.0, +6.1%) and 14,901
registers (14,603, +298: 267 in the allocator's FIFOs, 15 in the free
walker, 8 each in the crossbar and the retransmit engine). The synthesized
standard cells grow from 8,819 to 9,198 um2, which at release 1.0's ratio
puts the routed design at about 63.8% of the fixed core, within 65%.

The worst path runs as before from the free walker into a retransmit
slot's state. Synthesis estimates it at -268.4 ps (release 1.0 -266.4 ps,
ideal clocks and wires by fan-out), and static timing of the synthesized
netlist at SS with ideal wires gives +105 ps into the slot state and +77 ps
into the completion queue (release 1.0 +65 and +66 ps). Two syntheses of
an earlier form, which differed only in the order of three declarations and
the shape of one expression, gave -260 and -375 ps, so these figures carry
some 100 ps of noise, and only a layout can say whether the margin holds.

Layout trial
~~~~~~~~~~~~

The six steps were then laid out with release 1.1's flow at seeds 1, 2 and
3 (trials t30a to t30c), and seed 2 was timed in our own session on
OpenROAD's extraction, as sign-off extracts:

=====  ======================  ==================  ===========================
seed   setup at SS, the flow   on sign-off's       other checks
                               extraction
=====  ======================  ==================  ===========================
1      -31.4 ps                not run             not run
2      +0.8 ps                 +7.5 ps, hold at    utilization 64.8% of 65%;
                               FF +10.1 ps         ``free_ready``'s clock gate
                                                   ``clockgate$_502`` 59.3 um
                                                   from its pin
3      +16.4 ps                not run             not run
=====  ======================  ==================  ===========================

Release 1.1 meets setup at SS by +42.8 ps at seed 2, so the change gives
away most of the margin on the worst path, misses setup at one seed of
three, leaves 0.2 points of utilization and breaks the port register
check. It is not in the design. It needs the worst path (free walker to
retransmit slot) and the clock gate of ``free_ready`` mended first. The
review of the change (Kurume-RBM design review, section Review of the peak
changes after freeze) found that the free walker's hint now carries the
table's answer onto that path, that an ACK 16 cycles after an enqueue can
miss it, which the released RTL does too with two replays at the bank, and
three minor faults. Release 1.1 keeps release 1.0's RTL and its 4,153
cycles.

Release 1.2
-----------

Release 1.2 takes the six steps into the design, with three changes that
mend what the review of the sixth attempt found (Kurume-RBM design review,
section Review of the peak changes after freeze):

* P2: the free walker's bank hint takes a start's head through the 4-bit
  tag compare of the table's answer only, without the PSN compare of the
  item and without the hop evaluation (6a38d50). Leaving the start out of
  the hint altogether made the peak run 4,173 cycles, so the hint keeps it.
* P1: an ACK or a retransmit request carries the count of accepted
  enqueues that have not yet reached the table and starts no walk before
  that count has run down (43f048b). This costs the free port 6 cycles
  and the beat port 4 at peak, mostly as latency in the walks.
* P3: the free/retransmit turn passes only in a cycle in which one of the
  two wins the descriptor macro (2d5a31d). A turn that passes on a grant
  instead deadlocked in the crossbar unit test and was taken back.

Lost cycles by cause from ``make peak``, before (release 1.1, the RTL of
release 1.0) and after (release 1.2):

=================================  ==========  ==========  ==========
cause                              enqueue     free        beat
=================================  ==========  ==========  ==========
latency to the first transfer      0           14 to 8     7
bank read by free                  0           0           11
bank read by retransmit            0           0 to 7      0
bank write buffer full             0           18 to 0     4 to 0
table lane taken by enqueue        0           3           0
table lane taken by free           7 to 0      0           0
table lane taken by retransmit     21 to 0     1 to 0      0
walk start in the table            0           0 to 1      0
walk slots full                    0           2 to 0      0
walks wait for their reads         0           16 to 9     19 to 7
handle or return buffer full       0           3 to 0      0
other                              0           0           0
lost in all                        28 to 0     57 to 28    41 to 25
last transfer, cycle               4,124 to    4,153 to    4,137 to
                                   4,096       4,124       4,121
=================================  ==========  ==========  ==========

The peak run takes 4,124 cycles, 4 within the goal. The free port is last:
8 cycles of latency to the first handle, 7 lost to retransmit reads of the
bank it reads, 9 in which its walks wait for their reads, and 4 in the
table. The phase study above was made before the enqueue wait and was not
repeated, so the 4 cycles to spare hold for this run's phase and may not
for another.

The first netlist of the change had 59,188 cells and 14,940 registers
(release 1.1: 55,435 and 14,603). In layout the extra cells first took the
utilization to 65.2% and the tree a level deeper, so that its latest
register came at 303.5 ps against the clock check's 300 ps (trials t31 and
t32a). Hold repair may now take the kit's HB delay cells, and the tree
leaves out BUFx8, which brought the utilization under 65% and the tree to
258.6 to 288.8 ps (t33a). The worst path runs from the free walker's walk
state into the retransmit completion queue's fields, about 45 cells deep,
and its slack after detailed routing moved between 20 and 38 ps with the
placement and with each new netlist, which synthesis draws anew at every
change of the text. The routed repair now aims setup at 45 ps (t34a: 50.2
ps), but could not size the path of later netlists past 20 to 27 ps (t35a,
t35c). A late clock on the queue's fields added up to 13 ps but pushed
their clock past 300 ps (t35d). What mended it was the RTL: the completion
queue keeps only the slot of each beat and looks the flow and plane up as
the beat leaves, which takes an 8-to-1 mux off the path (ba33a5e, t36:
56.6 ps on sign-off's extraction, 14,860 registers). Its tree then drove
one gated subtree's BUFx24 root from an ICGx1 at 59.6 ps of slew against
60 ps, so the clock gates of gated subtrees are now ICGx2 (t37: 59.9 ps,
53.0 ps of slew, latest sink 296.5 ps). The runs are listed in
``runs/table.rst``.

The mutant check of the locked bench leaves four new survivors, 4 and 109
from the sixth attempt and 12 and 21 in the ACK queue's wait. Unit tests
of the crossbar, the allocator and the ACK queue kill all four
(``make units``), and the ACK margin bench runs there in six cases.

