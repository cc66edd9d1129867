Run r17: first release run of 1.4
=================================

Run r17 is ``make signoff-eco SIGNOFF_FLAGS=--record`` from an empty build
folder of a clean checkout of commit 1df982e, the first release run of
release 1.4. The release run that followed, r18 at commit fbbc563, passed
the sign-off command and its release bars but failed two of the project's
own checks (utilization 66.0% against 65%, and the read-back of the
views), so release 1.4 is not signed off (run record "Run r18: release
1.4").

Run r17 built release 1.3's database again (its DEF equal to run
r16's), applied the ECO (equal to run I of the stage, ``runs/eco_stage.rst``)
and ran the whole sign-off on ``signoff/rbm_eco.toml``. It took 52 minutes
on 8 cores and ended::

  FAIL  rtl          5 of 6 items passed, 1711 s
          fail registers: 1 of 14892 registers' next states differ from the RTL: u_xbar.retx_first
          note: 43 registers of the final netlist have no partner: ack_port_wait[0], ack_port_wait[1], ack_port_wait[2], ack_queue_wait[0], ack_queue_wait[1] and 38 more
  SIGNOFF FAIL rbm-eco (not signed off): 29 passed; failed: rtl; not applicable: antenna, levels, faults, record

Every other check passed, among them equiv (the ECO's netlist against the
ECO's synthesized netlist), frozen (6 of 6: outline, pins, pin order,
ports and placement, with 23,854 cells added, 14,024 removed, 28 resized
and none moved), slack (setup at SS +27.8 ps, hold at FF +12.3 ps), clocks,
goals (50 and 50 reads in the turn case, 8 cycles to the other-flow first
handle) and mutants (30 of 30, 16 of 20). The project's own checks did not
run, because make stops at the failed sign-off.

Cause. In the patched RTL the crossbar's eight turn flags
``u_xbar.retx_first[b]`` take the same next value, so synthesis keeps one.
The stage copied the new logic for the flags the new netlist keeps, and left
the base's other seven in the layout with their old next-state logic, which
only they read. The equivalence check against the ECO's synthesized netlist
cannot see them, because that netlist has no such registers, and neither can
the proof against the patched RTL, whose outputs they do not reach; the
comparison with the RTL pairs them by name with the RTL's flags. The 43
other registers that the RTL lost (the ACK and request wait counts of 1.3
among them) stayed in the layout in the same way.

Fix. The stage removes every register that the new netlist no longer has,
with the logic that only it reads, where no kept logic reads it, and splices
it out of its scan chain. Removed before placement (run J of the stage
record) they changed where the new cells went and cost 55 ps of setup at
SS; removed from the routed layout (run K) they left setup as it was. Run
r18 is the release run with that fix.
