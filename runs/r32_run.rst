Run r32: release 3.7
====================

Run r32 is the release run of Kurume-RBM 3.7: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit a9779f4, the release commit. Release 3.7 is release 3.6's RTL with
the mends of two throughput shortfalls (ID 0x5242_4D08), laid out with
release 3.6's flow and one change of synthesis. The routed DEF has sha256
d95afea06a5c3098e5bfb41a221cdce8f470321fc5db6af10a3e394343cfaa10, the same
as the trial layout from which the views committed in a9779f4 were built,
and the run rebuilt all seven views equal.

The sign-off command ended with::

  SIGNOFF FAIL rbm (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: ir; not applicable: lock, frozen, antenna, levels, faults, record

and the project's own checks, run with ``make own-checks`` on the same
build once make had stopped at the command's failure, with::

  own-checks: FAIL: check-targets check-clocks check-clock-cases

The run took 160 minutes with 4 sign-off threads, two runs of CI's ``make
test`` and a testbench job of 8 threads sharing the machine for most of
it. ``make signoff-release`` was not run on this build.

What changed in the RTL
-----------------------

List starts of several flows in turn in one table lane. The head hold kept
one list start and paired it with the next start of its flow only within 3
cycles. With starts of five or more flows in turn, every start took a head
row write of its own, and a free walk that ended inside its list waited 6
cycles for the lane's one write port and then took a cycle from the
enqueue: the bench's ``rate_starts_turn`` took 4,136 cycles for 4,096
enqueues, and the input with groups of eight flows whose ACKs name the
newest entry (``rate_starts_groups``) 4,149. Each lane's hold now has four
slots of one field each. A start beside a walk's head write of another flow
parks in a slot and waits up to 16 cycles for the next start of its flow,
with which it goes to the macro in one row write. Both phases now take
4,096 cycles, and groups of up to 32 flows stay within the bound (4,126).
The 200 further flip-flops are all in the hold.

Peak workloads at 6 and 9 banks. Free and retransmit still lost grants to
each other at one bank, from paths that release 3.6's clash pick does not
cover. Counted per clash of the two request registers, at 6 banks 8 of 26
clashes (26 of 29 in the peak run) came from the first read of a new
replay, issued in the answer's cycle whatever bank free used, and most of
the rest from picks with no other choice, since replay lists filled one
flow after another start in one bank when their length is a multiple of
the bank count and then keep step from bank to bank. A new replay's first
read now waits while its head lies in free's bank and another walk can read
elsewhere, and while free names a bank, a walk clear of both banks reads in
place of the turn's walk that lies in retransmit's own bank. The first
version of that pick lost three beats against release 3.6 at 6 and 10
banks (rate_lane and rate_peaks at 6 banks 4,106 against 4,104), because a
full link write buffer held free's read back in its bank, where the pick
then sent retransmit. The pick now avoids free's request bank while its
read is held so, lets the walk whose link word is back read on when every
waiting walk lies in free's bank, and passes over walks in banks with a
full link buffer. No figure of release 3.6's throughput table got worse,
and the peak run takes 4,113, 4,107, 4,112, 4,107 and 4,113 cycles at 6 to
10 banks (release 3.6: 4,127, 4,123, 4,113, 4,130 and 4,117).

Synthesis. The first synthesis of the mended RTL drew a netlist of 22,070
um2, which filled 65.6% of the core and stopped the floorplan at its 65%
bar; draws of the same RTL from seeds 1 and 2 gave 21,703 and 21,639 um2.
Synthesis now keeps the best of four draws (``-tries 4``, tools/), and the
release's RTL synthesized to 21,793 um2 and 82,590 cells (64.8% of the
core), in 420 to 457 s instead of about 155 s.

Layout figures
--------------

From the flow's own timing (estimated wires up to global route, extracted
after detailed route), setup at SS and hold at FF, in ps:

==================  ==========  =========  =========  ============
stage               setup       hold SS    hold FF    hold cells
==================  ==========  =========  =========  ============
placement           +7.9        +19.7      not timed  0
clock tree          +28.9       +22.0      +10.0      532
global route        +25.3       +26.1      +10.1      1,100
shift hold          +21.9       +26.2      +10.0      1,172
detailed route      +41.7       +26.0      +10.3      1,172
routed repair       +46.5       +26.0      +10.3      1,172
==================  ==========  =========  =========  ============

Placement reports 71% utilization (the floorplan check reads 70.8%) and
the global route's tightest area at 120% of what detailed routing can
fill, with 6.0% of the die above 100%. Detailed routing ended with 0
violations and the routed repair with 0 router markers. The stages took
105, 55, 32, 145 and 67 s from the clock tree on. Run r31's layout of
release 3.6's RTL took 1,701 hold cells; why this one needs 529 fewer was
not analysed.

Sign-off
--------

The four failed checks gave no verdict of their own. They share one
timing run of the SDC audit at SS, which stopped with::

  error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

In run r30 the same checks passed, ending 5,416 s into the command. Run
again alone on r32's build with the machine otherwise idle (``signoff run
signoff/rbm.toml -j 4 --only sdc,exceptions,clocks,constrained``, 71
minutes), all four passed (sdc 23 of 23, exceptions 3 of 3, clocks 16 of
16, constrained 19 of 19 items; 93,064 timed endpoints, 19 exceptions). That
rerun is a later run and does not count for the release.

Every other check passed but the drop, which stays open as in release
3.5. Sign-off's figures, in ps:

======  ===========================  ===========================
mode    setup SS, TT, FF             hold SS, TT, FF
======  ===========================  ===========================
func    +42.5, +249.7, +320.8        +25.6, +15.6, +10.16
shift   +419.7, +631.9, +740.1       +25.6, +15.6, +10.16
======  ===========================  ===========================

The worst setup path at SS runs from ``u_free.ret_dirty[5]`` to
``u_retx.req_desc_ptr[0]``, free's return entries through its pick and
the hint into retransmit's request register. The drop is 7.61% on VDD
and 7.60% on VSS (release 3.5: 7.66% and 7.65%), the workload's power
75.43 mW at TT with the 47.5 mW that the check adds to the macros (27.9 mW
without it), and the drc deck ran on 74 of the 368 windows with 44,076
markers in the 15 rules that stock blocks break. The mutant draw caught 28
of 30 and 16 of 20, and its survivors 5, 105 and 109 lie in release 3.7's
retransmit pick (README, What is open).

Own checks
----------

=================  ===================================================================
check              result
=================  ===================================================================
targets            fails: 72.8% of the core routed (55% to 65%), and ``enq_valid``'s
                   first register 40.8 um from its pin (40 um); SLVT 16.6%
clocks             fails: core_clk's slew 60.69 ps at SS at
                   ``clkbuf_2_0_0_core_clk/A`` (limit 60), fabric_clk's 53.49 ps
                   (aim 50), and the unloaded gate output ``_018712_``; core_clk's
                   insertion 237.69 to 283.52 ps and skew 56.22 ps at SS are within
                   their aims
clock cases        fails, since the clock check fails on this layout
scan               passes: chains of 2,435 and 2,436 flops on core_clk and 85 on
                   fabric_clk, no bit unknown after the capture
views read-back    passes: -8.6 to +8.0 ps at SS and -4.0 to +3.7 ps at FF
hold cells         1,172, of them 138 at SRAM inputs and 577 at scan inputs
=================  ===================================================================

core_clk's tree was built once, with the level-1 buffer moved into the box
of its loads as in release 3.5; its level-2 input went from 51.84 ps (r30)
to 60.69 ps at SS, and why was not analysed. No ECO of the tree was tried.

Not run
-------

``make signoff-release`` and the power at FF were not run, and the drc
deck was drawn once.
