Run r25: release 3.2
====================

Run r25 is the release run of Kurume-RBM 3.2: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit 3574260. Release 3.2 mends the retransmit order of one flow that
release 3.1 broke (Kurume-RBM design review, section Port reading of
release 3.1, finding H54) and is laid out again from its RTL on release
2.0's outline, pins and pin order.

The sign-off command ended with::

  SIGNOFF OPEN rbm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

and the project's own checks in the same make run with ``own-checks:
PASS``. The make run took 54 minutes with 4 sign-off threads. ``make
signoff-release`` on the same build ended after 48 minutes with::

  SIGNOFF FAIL rbm (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

since its release bars take the open drop as a failure, as in release 1.2. The released
DEF has sha256
ad577c1636e623e78463cd9e18bc912dfca9c6cddce410143cd7bb796619f618 and the
GDS 651b410e99e919db53513c53ae4de06601a3b581138fd9bdd14d3994e71a342a.

Open items (``signoff/pending``):

* ``rbm:ir:drop/VDD`` and ``rbm:ir:drop/VSS``. Fed at the 42 strap ends a
  rail, the drop is 8.45% (59.1 mV) on VDD and 8.44% (59.1 mV) on VSS, at
  ``u_table.g_lane[0].u_tail.u_macro``, against 3%.
* ``rate_lane``. With every enqueue and every acknowledged flow in table
  lane 0 the 4,096th enqueue is taken at cycle 4,271 against 4,128
  (finding H55, which release 3.2 does not mend).

Changes
-------

* Retransmit order (H54). A new request goes straight to the table only
  when no slot of its flow is busy. A request behind an older one of its
  flow waits in its slot until every older one has ended, as queued
  starts already did. Before, a request that reached the retransmit unit
  while an older request of its flow backed off after a refusal went
  straight to the table once a queued start had cleared the flow's hold,
  and was replayed first.
* The first version (22babb0) took the flow compare without the slot whose
  last beat leaves in the intake cycle, which brings the beat port's
  handshake into the table's request valid. Its release run r24 (ff81d43)
  ended with the same sign-off verdict but its own checks failed on the
  utilization, 65.2% routed against 65% (cells 12,111 um2, SLVT 15.5%).
  The release version counts every busy slot of the flow, so a request
  taken in the cycle of its flow's last beat starts from its slot a cycle
  later, as one taken a cycle earlier does. Synthesis is not steady enough
  to credit the gain to that change alone: the new ID alone, on 3.1's
  retransmit unit, moved synthesis from 19,468 to 19,508 um2 and 64,069 to
  64,581 cells, against 19,633 um2 for r24 and 19,450 um2 for the release.
* ID 0x5242_4D04.
* Bench. The ``order`` run gains the ``retx_order`` phase. It times a
  replay or free walk of one flow alone, then sweeps two requests of the
  flow around the walk's end behind a request on an empty list, for lists
  of 4, 12 and 20 entries (378 cases). The model's request order check
  judges each case. The bench takes 18.1 s against 16.0 s.

Results
-------

==================================  ===================  ===================
figure                              r23 (3.1)            r25 (3.2)
==================================  ===================  ===================
synthesized cells, registers        64,069, 15,507       63,906, 15,507
utilization at floorplan, routed    58.0%, 64.7%         57.9%, 64.5%
setup func SS, TT, FF (ps)          +50.1, +210.6,       +51.0, +186.5,
                                    +278.9               +243.0
setup shift SS (ps)                 +464.3               +554.8
hold SS, TT, FF (ps)                +30.4, +18.4, +12.2  +30.1, +17.7, +12.1
hold cells (SRAM inputs)            1,582 (371)          1,405 (162)
core_clk SS insertion, skew, slew   218.15 to 259.04,    225.86 to 264.32,
(ps)                                54.08, 55.06         58.83, 49.03
SLVT share                          9.8%                 11.9%
routed wire (mm)                    702.4                703.0
power at TT without macro load      28.3 mW (logic       28.3 mW (logic
                                    14.01)               14.01)
drop, VDD and VSS                   8.37%, 8.36%         8.45%, 8.44%
peak run (cycles)                   4,120                4,120
coverage, lines and branches        99.2%, 97.8%         99.3%, 98.0%
mutants, all and control            97%, 80%             97%, 80%
scan chains (core)                  2,203 and 2,204      2,203 and 2,204
scan capture, unknown bits          6                    0
==================================  ===================  ===================

The ``retx_order`` phase fails on release 3.1's RTL in 27 of its 378
cases, the first with::

  MODEL ERROR replay of (64,3), requested at cycle 76792, starts ahead of that of (64,2), requested at cycle 76782

and passes on 3.2's. ``make rate-lane`` on 3.2's RTL gives 4,271 cycles
for the enqueues, 4,121 for the handles and 4,107 for the beats, with
``enq_ready`` low on 175 cycles.

The clock check and the scan check, which failed in r23, pass on this
layout: core_clk's worst slew at SS is 49.03 ps against the aim of 50 ps,
and the scan capture leaves no bit unknown. The cause of r23's unknown bits
was not found, so their absence here is this layout's result and not a
mend.

Mutants of the release draw survive at 13 and 109 (resets of ``rbm_ack``'s
queue masks and PSNs), without a test or an argument, and at 97, 104 and
108, which the bench notes argue change no port. The argument for 108 (the
reset value of the retransmit unit's masks of older requests, never read
because a slot loads its mask at its intake) was added after the run, and
the mutant planted by hand passes all twelve runs. Not run: the FF power run, DRC draws beyond the
release draw, and the clock trees at seeds 1 and 3.
