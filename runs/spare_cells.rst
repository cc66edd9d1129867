Spare groups and the free walker's hop path
===========================================

Release 2.1's layout carries 23 spare groups of 11 cells, at the table, the
free walker, retransmit, the register block and each crossbar slot, and none
at relink, enqueue, the allocator or the ACK queue. In release 2.0's layout
(r19), 18 of the 23 spare flops sit on a clock gate's output, so a fix could
only use them for a register that shares that gate's enable. At seed 2 the
same flow stopped at the detailed placement gate (t42e, -25.3 ps on the ideal
clock from ``u_free.back_walk[0]`` to ``u_free.req_desc_ptr[11]``, through
two full adders at 157 and 173 ps of slew).

Every trial here runs the layout tool with three threads
(``LAYOUT_THREADS=3``) from the RTL of the named commit or variant.

Spare groups
------------

The first seed 2 run of 3.0's flow (t52a, at 9448e54) did not reach the
slack gate. ``check_placement`` found the 11 cells of
``spare_xbar7_desc_0`` outside the rows (``DPL-0033``), the fault that t42i
had met. The group stood at (174.852, 108.270) um, in the gap that the rows
at y = 108.27 um leave between 173.556 um and 186.300 um at the halo of bank
7's link macro. The search for a free stretch took the gap after a row's
last blockage up to the next blockage in the same band, which could lie
beyond the row's own end. A stretch now ends at the row's end (f513eb6), and
seed 2 then passed the gate at +34.8 ps.

The groups were then added at relink (two, one for each cluster of its
registers), enqueue, the allocator and the ACK queue, and each group got a
second flop (36b5961). The first flop takes the clock net of the unit's
register nearest the group, as before. The second takes the root net of
that register's clock port, so the tree builder gives it a leaf of the
ungated tree next to the unit's own registers. Neither flop is stitched
into a scan chain, because the groups are placed after stitching.

=============================  ====================  =====================
figure                         release 2.0 (r19)     t52e, seed 1
=============================  ====================  =====================
groups                         23                    28
cells                          253                   336
area                           24.82 um2 (0.07%)     38.37 um2 (0.11%)
flops on an ungated leaf       5 of 23               36 of 56, and one in
                                                     every group
utilization, routed            62.6%                 62.9%
=============================  ====================  =====================

``make spare-table`` on t52e's routed DEF prints every group and writes the
plan's table. It fails a run where a group is missing, a flop has no clock
or its clock does not come from a port, or no flop of a group is on an
ungated clock, and the four cases in ``tests/cases/spare_table.sh`` each
fail it in the expected way (``make check-spare-table-cases``)::

  case spare_missing: PASS, the table failed with: build/checks/cases/spare_missing.def does not exist
  case spare_gated: PASS, the table failed with: spare_xbar0_desc_0 has no flop on an ungated clock
  case spare_open: PASS, the table failed with: spare_ack_0: dffhqn_0 has no clock;spare_ack_0: dffhqn_1 has no clock;spare_ack_0 has no flop on an ungated clock
  case spare_renamed: PASS, the table failed with: group spare_enqueue_0 is missing;spare_enqueue_9 is not a group of the settings

Free walker hop path
--------------------

The path runs from the walk whose read is back (``back_walk``) through the
AND-OR select of its fields, the PSN compare, the next PSN's increment, and
then the next tag's adder (``hop_next[3:0] + hop_ahead``) and the room's
subtract (``room_to(limit, hop_next)``), to the bypass read's pointer. Both
adders waited for the compare and the increment. In the RTL they now take
the walk's fields directly, beside the compare. The room past a match is
``limit + ~next``, which equals ``limit - (next + 1)``, and the tag past a
match is ``next + {ahead == 0, ahead}``, which equals ``next + 1 + (ahead -
1)`` with the three-bit wrap of ``ahead - 1``. Both are two-input adders, so
the function is the same in every state. Synthesis gives 60,215 cells
against 59,801 (area 18,906 against 18,870 um2 by its own estimate).

``make free-path`` reports the path on each placed design, and the gate
line is the stage's worst setup slack on ideal clocks:

====  ==========================  ==========================  ==========================  ==========================
seed  gate, t52f (RTL of main)    path, t52f                  gate, t52e (new RTL)        path, t52e
====  ==========================  ==========================  ==========================  ==========================
1     +32.4 ps                    +69.9 ps, 19 gates          +34.8 ps                    +50.2 ps, 26 gates, two
                                                                                          FAx1 at 65.0 and 62.4 ps
2     +36.0 ps                    +76.0 ps, 32 gates          +43.8 ps                    +123.4 ps, 24 gates
3     +37.5 ps                    +65.5 ps, 27 gates, two     +38.1 ps                    +48.2 ps, 20 gates
                                  FAx1 at 57.9 and 62.5 ps
====  ==========================  ==========================  ==========================  ==========================

Both runs carry the 28 groups. The stage's worst slack is better at all
three seeds. The path itself is no longer near the worst slack at any seed
in either run, so its own slack follows how far synthesis and repair sized
it: at seeds 1 and 3 it came out slower with the new RTL, and at seed 2
faster. Where it still passes full adders (seed 1), they switch at 62 to
65 ps of slew, against 157 and 173 ps in t42e.

Clock trees and verification
----------------------------

The second flop of each group adds 28 sinks to ``core_clk``'s ungated
tree. The clock check (``scripts/check_clocks`` on sign-off's parasitics of
each layout, from ``signoff run ... --only parasitics``) at SS, against
t52g, which is t52a's layout at seed 1 taken through the whole flow:

==========================  =====================  =====================
figure                      t52g (23 groups)       t52e (28 groups)
==========================  =====================  =====================
RTL                         main                   new ``rbm_free.sv``
core_clk sinks              14,857                 14,890
core_clk insertion, SS      247.5 to 275.1 ps      234.3 to 263.1 ps
core_clk skew, SS           53.8 ps                54.3 ps
core_clk slew, SS           54.0 ps                57.1 ps
fabric_clk insertion, SS    143.2 to 145.0 ps      135.2 to 138.0 ps
clock check                 passes                 passes
utilization, routed         62.9%                  62.9%
target check                fails (below)          passes
==========================  =====================  =====================

Both trees stay within the check's limits (300, 75 and 60 ps), and both
miss the 50 ps slew aim. With the RTL changed as well, the 3.1 ps of slew
cannot be laid on the 33 new sinks alone. In t52g the target check failed
on three ACK ports, as it did on four others in t52c, where t52e and
release 2.0's layout (r19) pass. The first registers of ``ack_flow`` lie
close to the 40 um limit in this flow whatever the groups::

  check_targets: FAIL port register far from its pin: ack_flow[0] 41.5 um at ack_port_mask\[0\]$_SDFF_PP0_ (the farthest of 6)
  check_targets: FAIL port register far from its pin: ack_flow[1] 41.0 um at ack_port_mask\[0\]$_SDFF_PP0_ (the farthest of 6)
  check_targets: FAIL port register far from its pin: ack_flow[2] 40.3 um at ack_port_mask\[0\]$_SDFF_PP0_ (the farthest of 6)

Bench, units, review and peak pass on the new RTL, and the peak run takes
4,128 cycles. Sign-off's bench, coverage and mutants checks (``--only
lock,design,bench,coverage,mutants``) passed with 99.25% of lines and
97.79% of branches covered, 100% of the mutants caught and 80% in control
logic. The four control survivors are the same as before (the free
walker's re-read delay, the table's ``s3_valid`` reset, the enqueue post
load and the relink slot's refused flag). ``make equiv`` proved t52e's
placed netlist equal to the new RTL, and the same job with release 2.1's
``rbm_free.sv`` in place of the new one proved it equal to that too.

Not checked: sign-off's slack, electrical and clocks checks on t52e (the
clocks run ended with the disk full before its report was written), the
routed netlist's equivalence, and the whole flow at seeds 2 and 3.

Trials
------

=====  ==============================================  ==================================================
trial  layout                                          result
=====  ==============================================  ==================================================
t52a   9448e54, seed 2; f513eb6, seeds 1 to 3          seed 2 stopped at ``check_placement``
                                                       (DPL-0033); with the stretch fix the gate
                                                       passed at +31.1, +34.8 and +35.2 ps
t52b   outcomes of the hop worked out apart and        gate +34.0, +38.8 and +42.2 ps; 60,433 cells
       picked by the compare, seeds 1 to 3
t52c   t52b's RTL, whole flow at seed 1                utilization 63.1% routed; the target check
                                                       failed on ``ack_flow[4]`` to ``[7]``, whose
                                                       first register ``ack_port_mask[3]`` stood 40.2
                                                       to 42.0 um from the pins (34.9 um at placement)
t52d   only the two adders moved, the tag's as a       gate +33.1, +15.4 and +33.4 ps; at seed 2 the
       three-input sum, seeds 1 to 3                   path went through a full adder chain (39 gates)
t52e   t52d with the tag as a two-input sum (kept),    gates in the table above; whole flow at seed 1
       seeds 1 to 3                                    passed every stage gate and the target check
t52f   RTL of main with the 28 groups, seeds 1 to 3    gates in the table above
t52g   t52a's layout (f513eb6) at seed 1, whole flow   every stage gate passed; clock check above
=====  ==============================================  ==================================================

In t52b seed 2 ran before the groups were added, with the 23 groups, and
seeds 1 and 3 with the 28.
