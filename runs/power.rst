Workload power by group
=======================

The sign-off command's power check gives the workload run's power at the
signed-off period, with the block's own parasitics and the activity of the
bench's workload run. ``make power-breakdown POWER_RUN=DIR`` splits what
that check read into groups (``scripts/power_breakdown.tcl``). It reads the
run's routed database, its SPEF of the power corner, the activity and the
port loads, and times every cell again in a session of its own with the
kit's Liberty files of that corner. A register's clock pin share is its
internal power with its data pins held still. The figures leave out the
load that sign-off adds to each macro for the drop analysis (47.4 mW for
the 21 macros), and all of them rest on the kit's typical-only SRAM views,
so the macro rows are estimates.

Release 1.3 and the first layout of release 2.0
-----------------------------------------------

The same breakdown at TT on release 1.3's run r16 (built from a clean
checkout of fc17fc8), on run t40c (release 2.0's RTL at b5c05c5, the first
routed layout of 2.0, seed 3) and on run t43a (the same flow at f8a26f1,
with a clock gate in front of each macro's clock pins). Power in mW,
cells in the second column of each run:

=====================================  ===============  ===============  ===============
group                                  r16 (1.3)        t40c (2.0)       t43a (gated)
=====================================  ===============  ===============  ===============
macros                                 21 / 65.69       21 / 65.69       21 / 14.31
clock tree buffers                     973 / 5.97       746 / 6.10       951 / 5.60
clock gates                            677 / 0.45       683 / 0.46       698 / 0.46
register clock pins                    14,860 / 5.61    14,893 / 5.61    14,893 / 5.71
clock network in all                   12.02            12.16            11.77
registers without their clock pins     2.08             2.05             2.07
combinational logic                    49,727 / 3.07    50,337 / 3.18    51,111 / 3.37
hold cells                             7,217 / 0.15     6,578 / 0.13     7,297 / 0.13
leakage outside the macros, SLVT       0.135            0.132            0.193
leakage outside the macros, LVT, RVT   0.015            0.017            0.016
all but the macros                     17.32            17.52            17.34
all                                    83.01            83.21            31.65
=====================================  ===============  ===============  ===============

By unit at TT (mW). Synthesis keeps the unit's name on registers, clock
gates and macros only, so a unit's figure is theirs, and the rest of the
logic (the tree's buffers, the combinational cells, the hold and repair
cells) stands in one row:

====================================================  ==========  ==========  ==========
unit                                                  r16 (1.3)   t40c (2.0)  r19 (2.0)
====================================================  ==========  ==========  ==========
crossbar with its 16 bank macros                      41.188      41.197      6.930
flow table with its 5 table macros                    27.332      27.325      10.289
cells named in no unit                                9.810       10.076      9.642
free walker                                           1.369       1.334       1.377
allocator                                             0.847       0.850       0.856
retransmit                                            0.841       0.839       0.836
enqueue                                               0.637       0.631       0.671
relink                                                0.561       0.565       0.572
register block                                        0.368       0.348       0.404
ACK queue                                             0.039       0.031       0.031
synchronizers                                         0.013       0.014       0.013
====================================================  ==========  ==========  ==========

The sign-off command's own figure without the macro load was 83.1 mW for
r16, 83.3 mW for t40c and 31.7 mW for t43a (its ``power_mw`` less the
47.4 mW). The small difference from the table is the macro views: sign-off
times the macros with copies of its own, the breakdown with the kit's.

By unit, the crossbar drew 41.2 mW and the flow table 27.3 mW of r16's
83.0 mW, nearly all of it in their macros. The 21 macros drew 65.7 mW
because the kit's macro views charge their clock energy on every edge
whatever the enable (1.345 pJ an edge on a 256x64 macro), and the workload
reaches each bank macro in only a small share of the cycles. The rest of
the block drew 17.3 mW, of which the clock network took 12.0 mW: 6.0 mW in
the tree's buffers, 0.4 mW in the clock gates and 5.6 mW in the registers'
clock pins. Of the 14,860 registers, 5,481 had no clock gate in the
workload (their clock pins toggled at the full rate), the largest groups
being the allocator's FIFO rows (512) and the completion queue's data
(512). The 7,217 hold cells drew only 0.15 mW, but took 2 points of the
core.

Changes at their cause
----------------------

The macros came first, since they drew four fifths of the power. Each
macro's clock now runs only in cycles that access it, behind a clock gate
in its memory wrapper (one for a single-port bank macro, one for each port
of a table macro), which takes the macro's own enable. That cut the macros
from 65.7 to 14.3 mW and the whole from 83.2 to 31.7 mW (t43a). Setup at SS
after the routed repair went from +46.6 to +62.4 ps in the layout tool's
timing, a change of placement that was not analysed further.

The hold cells are cut at their cause next: 5,280 of t40c's 6,578 padded
scan inputs, where a chain stitched by location passed between flops of
different clock leaves. Reordered by clock leaf after the tree (the run
record of release 2.0), the chains change leaf 1,392 times instead of
10,757. The clock network and register power were left as they are, since
the aim was met by the macros alone. The threshold mix is set by the
repair on paths without room, and stays under 10% of the logic instances.

Release 2.0
-----------

Release 2.0's run r19 (commit 46e5803) at TT, and the power check at FF
on the same build (``signoff run signoff/rbm.toml --only power -D
power_corner=FF``). The macros read the same at FF, because the kit has
their views at the typical corner only. Power in mW, cells first:

=====================================  ===============  ===============
group                                  r19, TT          r19, FF
=====================================  ===============  ===============
macros                                 21 / 14.31       21 / 14.31
clock tree buffers                     518 / 5.49       518 / 7.35
clock gates                            742 / 0.80       742 / 1.05
register clock pins                    14,916 / 5.70    14,916 / 7.27
clock network in all                   11.98            15.67
registers without their clock pins     2.07             2.65
combinational logic                    50,847 / 3.16    50,847 / 4.04
hold cells                             1,645 / 0.10     1,645 / 0.12
leakage outside the macros, SLVT       0.144            0.090
leakage outside the macros, LVT, RVT   0.015            0.010
all but the macros                     17.31            22.49
all                                    31.62            36.80
=====================================  ===============  ===============

Sign-off's own figures without the macro load are 31.7 mW at TT and
36.9 mW at FF (79.07 mW and 84.25 mW with it), against release 1.4's
84.2 mW and 89.7 mW (run r18) and release 1.3's 83.1 mW and 88.3 mW (run
r16). The aim of the release, 75.8 mW at TT or less, is met by 44.1 mW.
The registers count the 23 spare flops, and the clock gates the 26 macro
gates and the 44 that clock the crossbar and enqueue slots in parts.

Release 3.0
-----------

Release 2.0 gated the macros' clocks and left the logic at 17.3 mW at TT,
12.0 mW of it in the clock network. Release 3.0 takes the registers that
run without a clock gate. ``make register-loads`` binds a probe into rbm and
runs the power check's workload run in the simulator (``+test=workload
+period_ns=1.111``) over its whole length, as the power check does. The probe
is written from the synthesis's register record
(``tests/power/register_loads``). For every register group it counts the
cycles that load a new value, for the allocator's FIFO rows and banks each
row on its own (``tests/power/register_rows.tsv``), and the report sets
beside each group how many of its registers the netlist clocks through no
gate. ``make check-register-loads-cases`` runs the report on nine spoilt
inputs, each of which it must fail. ``LOADS_COMMIT=9448e54`` with that
commit's synthesis as ``LOADS_SYNTH`` gives release 2.1's RTL, where 5,038
of the 14,893 registers had no gate. Most of them held their value in
nearly every cycle:

=========================================  =========  ==============  ====================
group                                      registers  loads a row     gate in release 3.0
                                           ungated    and cycle
=========================================  =========  ==============  ====================
allocator FIFO rows (64 of 8 bits)         512        0.0057          one a row
allocator bank state (8 banks of 25 bits)  128        0.046 to 0.089  one a bank
completion queue data (8 slots of 64)      512        0.0009          one a slot
table busy and tail view bits (8 x 128)    1,024      0.247 at most   one for each 16 rows
enqueue table request                      174        0.364           five 40-bit parts
relink slot state (4 slots)                320        0.014 at most   one a slot
register block maintenance words           216        0               one a word
retransmit read pointers (8 of 13 bits)    104        0.0022 at most  one a slot
=========================================  =========  ==============  ====================

The table's figure is for a whole vector of 128 rows, in either lane.
Each of these groups has an enable in the RTL, some of them only bit by
bit (a table busy bit is written for one flow at a time). Synthesis gave
none of them a gate in the whole block, although it gated the completion
queue's slots when the queue was built alone. So the RTL instantiates the
kit's gate (``rbm_icg``) for each group, as the crossbar and enqueue slots
already do, and the layout's scan insertion joins the test enables to
``scan_en``. Where the exact write condition comes late (the enqueue's
take, the table's ready), the gate opens on earlier terms that cover every
write, and the registers behind it keep the exact condition. Each gate is
open in every cycle in which its registers could load, so every register
holds the same value as before in every cycle. The bench passes with 99.27%
of lines and 97.81% of branches, all mutants and 80% of the control mutants
caught, and the peak run still takes 4,128 cycles. The placed netlist is
proved equal to the new RTL. A proof of the new RTL against release 2.1's
synthesized netlist ended without an answer, because the equivalence
checker paired too few registers, so the argument above stands unproved.

Run p30a is ``make final LAYOUT_THREADS=3`` and ``make gds`` on commit
96b070b, then the power check alone (``signoff run signoff/rbm.toml --only
power``) and ``scripts/power_breakdown.tcl`` on its folder, as ``make
power-breakdown`` runs it. Power at TT in mW, cells first:

=====================================  ===============  ===============
group                                  r19 (2.0)        p30a (3.0)
=====================================  ===============  ===============
macros                                 21 / 14.31       21 / 14.31
clock tree buffers                     518 / 5.49       1,101 / 4.63
clock gates                            742 / 0.80       961 / 0.87
register clock pins                    14,916 / 5.70    14,916 / 3.15
clock network in all                   11.98            8.65
registers without their clock pins     2.07             1.58
combinational logic                    50,847 / 3.16    50,339 / 3.16
hold cells                             1,645 / 0.10     1,967 / 0.10
leakage outside the macros, SLVT       0.144            0.191
leakage outside the macros, LVT, RVT   0.015            0.016
all but the macros                     17.31            13.50
all                                    31.62            27.81
=====================================  ===============  ===============

Sign-off's own figure without the macro load is 27.9 mW (``power_mw``
75.27). The register clock pins fell by 2.55 mW, and the tree's buffers by
0.86 mW although the tree has twice as many, since most of the new ones sit
behind gates that are shut in most cycles. The routed setup slack at SS is
+46.1 ps and the hold slack at FF +10.5 ps in the layout tool's timing, with
1,967 hold cells, which were not studied here.

Registers without a gate by unit. The netlist counts are those of
``make register-loads`` (a register whose clock reaches its port through no
gate), the workload count is ``tests/power/register_loads clock-pins`` on
p30a's folder (a clock pin with 99% or more of its clock's edges in the
power check's activity, so that a gate that stays open counts too):

======================  ==========  ============  ============  ============
unit                    registers   9448e54,      96b070b,      p30a,
                                    netlist       netlist       workload
======================  ==========  ============  ============  ============
table                   2,477       1,443         419           419
free walker             2,648       852           852           852
retransmit              1,127       780           164           164
allocator               871         687           47            159
relink                  1,500       361           41            169
register block          493         360           111           111
enqueue                 1,407       215           41            159
crossbar                3,775       191           191           191
named in no unit        432         114           114           204
ACK queue               151         23            23            23
synchronizers           12          12            12            12
all                     14,893      5,038         2,015         2,463
======================  ==========  ============  ============  ============

The same count on release 2.1's release run r20, whose layout is release
2.0's, gives 5,490 registers at the full rate in the workload (the 5,481
that the section on release 1.3 names were counted on r16 by a method that
this record does not give).

Left without a gate, with their loads a cycle in the workload run:

- The free walker's 852, which release 3.0 leaves as they are: its end
  request (174 registers, 0.295), the six walks' next pointers (24 each,
  0.05 to 0.13) and the answer registers (back_psn 24, back_handle 16,
  back_link 16, 0.36 to 0.39).
- The table's stage 2 requests (2 x 174, 0.521 and 0.584). They load the
  pick's request in every cycle and return to zero after each operation, so
  a gate would have to open on a take and on the cycle after it, and would
  save under half of their pulses.
- The table's held PSN half (32, 0.057), and the register block's relink
  count and retransmit total (32 each, 0.0001 and 0.0067). The first two
  copy another register in every cycle and have no enable of their own, and
  synthesis left the last ungated.
- The top's queue masks (20 and 15, 0.0000) and the ACK port's PSN and flow
  (24 and 8, 0.19), and the crossbar's ages (5 counters of 4 bits, 0.0045)
  and the count, head and forward bits of each macro (8 bits a macro, up to
  0.09).
- 942 registers in 371 groups of fewer than 8 bits, where a gate costs
  about as much as it saves. In p30a a gate draws 0.90 µW, and the fall of
  the register clock pins from r19 comes to about 0.84 µW for each of the
  3,023 registers that lost their ungated clock.

The figures rest on one layout of one seed, and the clock trees behind the
new gates were not studied beyond the stage gates. The macro rows are the
kit's typical-only views, as above.

Release run r22
~~~~~~~~~~~~~~~

On the release layout of 3.0 (run r22, seed 2, with the copies of the
clock gates and the SRAM gates a level up), at TT in mW:

=====================================  ===============  ===============
group                                  r19 (2.0)        r22 (3.0)
=====================================  ===============  ===============
macros                                 21 / 14.31       21 / 14.31
clock tree buffers                     518 / 5.49       540 / 4.15
clock gates                            742 / 0.80       1,020 / 0.96
register clock pins                    14,916 / 5.70    14,949 / 3.18
clock network in all                   11.98            8.29
registers without their clock pins     2.07             1.61
combinational logic                    50,847 / 3.16    50,857 / 3.27
hold cells                             1,645 / 0.10     998 / 0.05
all but the macros                     17.31            13.22
all                                    31.62            27.53
=====================================  ===============  ===============

All but the macros draw 13.22 mW, under the aim of 14.7 mW, and the macros
the same 14.31 mW as r19. At the full rate in the workload there are 2,495
registers against r20's 5,490 (the run record of r22 gives them by unit).
By access count at the specification's energy per access the macros come
to 9.444 mW in r22, the same as in releases 2.0 and 2.1, against the views'
14.381 mW in r22's power check.

SRAM power by access count
--------------------------

The kit's macro views charge 1.345 pJ at every rising and every falling
edge of a macro's clock pins, whatever the enables, and nothing for the
access itself. A second estimate prices each access instead, at the
energy that the specification's SRAM load for the drop analysis gives for a macro accessed
every cycle. At the 1.111 ns period, 3.0 mW is 3.333 pJ for each 256x64
access and 1.8 mW is 2.000 pJ for each 256x32 access.

We count a read and a write of the 128x64 two-port macro in the same cycle
as two accesses, 2.000 pJ each. Each of its ports moves a 64-bit row, twice
the width of a 256x32 access, so half of 2.000 pJ a port would price it
below the smaller access. The 1.8 mW of the specification then covers one
access a cycle, and a table macro that read and wrote in every cycle would
draw 3.6 mW. With the other reading, a read and a write together at
1.8 mW, the table macros come to 2.652 mW and all macros to 6.792 mW.

``make macro-accesses`` binds a probe (``tests/power/rbm_macro_probe.sv``)
into the three memory wrappers and runs the bench in the simulator on the
run that sign-off's power check takes its activity from. The configuration
sets no ``[power]`` workload or window, so that is the run named workload
(``+test=workload +period_ns=1.111``) over its whole length, 0 to
22,736.929 ns or 20,447 ``core_clk`` cycles, the ``workload_ns`` of run
r19. A port is counted at each rising edge of the clock that the macro
sees while the port's enable is asserted. ``MACRO_COMMIT`` runs the RTL,
bench and model of another commit with the same probe.

Accesses per cycle are the mean of one macro of the kind. Power in mW,
by the SRAM load's energy per access for releases 2.0 and 2.1, and by the
kit views in sign-off's power check of run r19 (its instance table, whose
14.35 mW the breakdown above reads as 14.31 mW with the kit's own views):

==================  =====  ===========  ============  ==========  ==========  ==========
macro               count  reads a      writes a      SRAM load,  SRAM load,  kit views,
                           cycle        cycle         2.0         2.1         r19
==================  =====  ===========  ============  ==========  ==========  ==========
fakeram_256x64      8      0.0471       0.0455        2.219       2.219       2.862
fakeram7_256x32     8      0.0766       0.0570        1.922       1.922       3.655
fakeregfile_128x64  5      0.3468       0.2430        5.303       5.303       7.831
all                 21                                9.444       9.444       14.347
==================  =====  ===========  ============  ==========  ==========  ==========

Release 2.0 is ``make macro-accesses MACRO_COMMIT=46e5803`` with
``MACRO_POWER_RUN`` naming run r19's sign-off folder, and release 2.1 is
``make macro-accesses`` on the checkout, both at commit 4cc00fb. The two
give the same reads and writes on every port of all 21 macros, and their
run logs are identical.

With the macro clock gates, a macro's clock pulses only in cycles that
access it. The probe counts 97,284 clock pulses for 97,284 accesses, and
r19's netlist activity has at most 3 more on any of the 26 clock pins,
because that run starts from random values before reset. The views'
14.347 mW is then 11.510 mW of clock energy at 2.690 pJ a pulse, 2.707 mW
of leakage (0.129 mW a macro) and 0.131 mW on the data pins and their
wires. Against the SRAM load, the views price a 256x64 access lower (2.690
against 3.333 pJ), the other two higher (2.690 against 2.000 pJ), and add
leakage for every macro whether or not it is accessed.

Release 2.0's cut from 83.0 to 31.7 mW at TT is the macro views' clock
energy, which they charge on every edge whatever the enable. The gates
removed the edges of cycles without an access, and the views' charge fell
from 65.7 to 14.3 mW, while the logic stayed at 17.3 mW (17.32 mW in r16
and 17.31 mW in r19). The accesses hardly changed. Release 1.3's RTL
(``make macro-accesses MACRO_COMMIT=fc17fc8`` at 4cc00fb), whose macros
see all 20,447 edges, comes to 9.447 mW by the SRAM load against 9.444 mW
for 2.0. A macro that spends its energy per access would therefore draw
about the same in both releases, and the cut is a property of the views,
not a saving that such a macro would show.

Neither estimate is characterized. The SRAM load is the specification's
figure for the drop analysis, and the views are the kit's, at the typical
corner only. The counts come from the RTL in four states, not from the
routed netlist that the power check simulates, and were compared with it
only through the clock pins' activity above.
