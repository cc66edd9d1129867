Run r23: release 3.1
====================

Run r23 is the release run of Kurume-RBM 3.1: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit 4fa8f49. Release 3.1 mends what release 3.0 did wrong at its ports
(Kurume-RBM design review, section Port reading of release 3.0, findings
H45 to H53) and is laid out again from its RTL on release 2.0's outline,
pins and pin order.

The sign-off command ended with::

  SIGNOFF OPEN rbm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

and the project's own checks in the same make run with ``own-checks: FAIL: check-scan check-clocks check-clock-cases``.
The make run took 84 minutes with 4 sign-off threads. ``make
signoff-release`` was not run: with the drop open its release bars fail on
``ir``, as release 1.2's did, and release 3.1 is not signed off either way.
The released DEF has sha256 fe3bff06af15d1959f8e18681a1977f1311ce54e1df9059708a6c9f3007f4160 and the GDS adf514a498d84647f68d58fa893a2811afee4d92f1eb5b9a3ffbf588b0d586a4.

Open items (``signoff/pending``):

* ``rbm:ir:drop/VDD`` and ``rbm:ir:drop/VSS``. Fed at the 42 strap ends a
  rail, the drop is 8.37% (58.6 mV) on VDD and 8.36% (58.5 mV) on VSS, at
  ``u_table.g_lane[0].u_tail.u_macro``, against 3%. Release 3.0's layout,
  rebuilt from 6abcfa1 (b30), drops 8.43% and 8.42% so fed. At the 168
  points a rail of the former contract, joined from above, 3.0 dropped
  0.89% and 0.83% (run r22).
* ``rate_lane``. With every enqueue and every acknowledged flow in table
  lane 0 the 4,096th enqueue is taken at cycle 4,271 (release 3.0: 4,845).
* ``check-clocks``. core_clk's slew at SS reaches 55.06 ps at
  ``clkbuf_0_clockgate__848_clone_1_gclk/A`` and at one other pin, over
  the release aim of 50 ps and within the limit of 60 ps. The clock check's
  cases stop with it, since they need a layout on which the check passes.
* ``check-scan``. Every chain shifts, but after the 64-cycle capture 6
  unloaded bits are unknown in the routed netlist's simulation::

    check_scan: protocol FAIL, 12 assertions armed, 113940 checks, 1 failed; after 64 cycles
      with scan_en low, 15507 flops unloaded against the twin (1953 changed, 6 unknown)

  A copy of the scan bench that prints the unknown bits put them at
  ``u_retx.slot_cur[36]``, ``[37]`` and ``[40]`` and
  ``u_retx.req_desc_ptr[0]``, ``[1]`` and ``[4]`` (counting from the chain's
  output end). Release 3.0 left none unknown (run r22). The source was not
  found in this session.

Changes
-------

* ACK intake and walk order (findings H45, H47, H49). The free walker
  starts its pending parking slots in turn. A slot whose start is refused
  stays open to merges, so a flow holds one slot and its walks follow its
  ACKs. Every place that holds an ACK lowers its PSN to the one before a
  ``TOP_ENQ`` of its flow that the table takes and that its enqueue mask
  does not name, so an ACK covers only enqueues of earlier cycles.
* Restart (H48). A walk notes the first ``TOP_ENQ`` of its flow after its
  start, and an end that empties every list the walk saw writes that PSN
  minus one as the recorded PSN, also while it waits in the end register.
  An earlier version held the flow's last handle until the end was taken,
  which made the first handle of an ACK of a one-entry flow 11 cycles
  instead of 8, and was dropped.
* Walk holds (H46). A refused free or retransmit start holds its flow in one
  of 24 hold entries shared by the table's lanes, until a start of its kind
  is taken, the other kind is refused meanwhile, and the kinds take turns
  while both wait. One flow's requests start in the order taken, and
  pending starts of different flows go in turn. Three hold bits for each of
  the 256 flows came first, and took the routed layout to 65.4% against the
  65% target; the 24 entries hold at most the 16 parked items and 8
  retransmit slots that can be refused, so they are never full, and save
  504 flops and 203 um2 in the table.
* Throughput (H51). The table keeps the enqueue's lane unless a leader has
  lost 6 cycles in a row. A return to a full free-list buffer waits in an
  8-entry spill queue instead of stopping the walker, and the allocator
  hands out a bank with 6 or more free entries first, never the same bank
  twice in a row, which cut the spills of the rate run from 1,481 to 3.
* Readies (H50). Each ready is its flip-flop ANDed with a two-stage
  synchronizer of ``core_rst_n`` of its own, whose last stage the floorplan
  moves beside the pin. The core's reset is the AND of its synchronizer and
  the readies' ones. The first version gated the readies with the core's
  reset, whose last stage sits mid-die: ``ack_ready`` then came from a
  register 202.4 um from its pin and the read-back of ``retx_req_ready``
  at SS was 25.3 ps from sign-off's (t70c).
* Constraints (H52). The clock-pair exceptions stand in the functional mode
  alone. On 3.0's rebuilt layout the layout tool read -38.85 ps of hold at
  FF in the shift mode (``cross_req`` into ``u_req_sync.meta``); on 3.1's
  layout the worst such path has +29.23 ps.
* Supply feed (H53). ``signoff/rbm_feed.toml`` holds the strap ends alone
  (``make power-feed`` with ``FEED_PITCH=ends``).
* Flow. The clock inverters are kept out of repair: with the larger
  netlist the placement repair put ``CKINVDCx16`` cells into the scan
  enable's tree, which the tree keeper and the floorplan check do not
  follow, so 884 scan flops failed the check (t70a). The routed netlist for
  the equivalence check folds a clock gate clone whose enable logic repair
  rebuilt, when both cones compute the same function of the nets at their
  base (``tests/cases/clone_fold.sh`` gains a spoilt copy).
* Bench. Seven new runs, one a finding, that fail on 3.0 stand as phases
  of three runs (``resets``, ``waits``, ``order``), because sign-off takes
  twelve runs at most; the one-lane rate case runs apart (``make
  rate-lane``), because the mutant check needs every listed run to pass.
  The model lets an ACK cover only earlier enqueues and a replay start only
  after the older requests of its flow.
* ID 0x5242_4D03.

Results
-------

==================================  ===================  ===================
figure                              r22 (3.0)            r23 (3.1)
==================================  ===================  ===================
synthesized cells, registers        59,508, 14,893       64,069, 15,507
utilization at floorplan, routed    56.1%, 62.7%         58.0%, 64.7%
setup func SS, TT, FF (ps)          +45.8, +200.0,       +50.1, +210.6,
                                    +254.8               +278.9
setup shift SS (ps)                 +199.8               +464.3
hold SS, TT, FF (ps)                +24.9, +16.6, +10.0  +30.4, +18.4, +12.2
hold cells (SRAM inputs)            998 (410)            1,582 (371)
core_clk SS insertion, skew, slew   208.11 to 253.71,    218.15 to 259.04,
(ps)                                56.10, 47.12         54.08, 55.06
SLVT share                          7.7%                 9.8%
routed wire (mm)                    731.4                702.4
power at TT without macro load      27.5 mW (logic       28.3 mW (logic
                                    13.22)               14.01)
drop, VDD and VSS                   0.89%, 0.83% (from   8.37%, 8.36% (strap
                                    above)               ends)
peak run (cycles)                   4,128                4,120
coverage, lines and branches        99.3%, 97.8%         99.2%, 97.8%
mutants, all and control            100%, 80%            97%, 80%
scan chains (core)                  2,115 and 2,116      2,203 and 2,204
==================================  ===================  ===================

The bench's new phases, on release 3.0's RTL (its ID expected) and on
3.1's:

==========================  ===============================  ===================
phase                       3.0                              3.1 (r23)
==========================  ===============================  ===================
ack_load                    worst ACK wait 9,948 cycles      121 cycles
walk_wait                   request without a beat after     ACK 917, request
                            1,001 cycles                     1,406 cycles
walk_order                  a replay shows part of one       passes
                            ACK's range
ack_cover                   56 errors (same-edge pair,       passes
                            restart, ACK before enqueue)
restart                     2 of 200 attempts lose their     passes
                            entries
reset_edge                  readies high at the third edge   passes
                            (15 of 15 resets)
rate_balanced               4,096 / 4,525 / 4,108            4,096 / 4,118 /
                                                             4,106
rate_lane (apart)           4,845 / 4,675 / 4,105            4,271 / 4,121 /
                                                             4,106
==========================  ===============================  ===================

Mutants of the release draw survive at 13 and 109 (resets of ``rbm_ack``'s
queue masks and PSNs) and 108 (a loop value of the retransmit order mask),
new with this draw and without a test or an argument, and at 97 and 104,
which the bench notes argue change no port. Not run: ``make
signoff-release``, the FF power run, DRC draws beyond the release draw,
and the clock trees at seeds 1 and 3.

