Run r34: layout of release 3.9
==============================

Run r34 lays out release 3.9's RTL (ID 0x5242_4D09) and signs it off. The
layout was made by ``make release-views`` from the RTL and flow of commit
5732e81, and the views of that build are committed in c5f38ff. The sign-off run is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of c5f38ff in that same build
folder, which it found up to date, so unlike earlier release runs it did
not start from an empty build folder. The routed DEF has sha256
a9f5821ba2aece306ada01fcdf85fda734876937e7a272b1c07799e921d7b413.

The sign-off command ended with::

  SIGNOFF OPEN rbm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

and the project's own checks in the same make run with::

  own-checks: FAIL: check-targets check-clocks check-clock-cases

The run took 96 minutes with 4 sign-off threads, while the machine also
ran bench simulations, a second mutant draw on the later bench and, in the
run's last 15 minutes, a CI run; ``make signoff-release`` was not run on
this build.

The RTL
-------

Release 3.9's table shares the head hold's eight slots between the two
lanes, and a held list start waits up to 120 cycles for the next start of
its flow (commit ad26542). Release 3.8's four slots a lane, each waiting 16
cycles, paired no starts when 112 flows start lists in turn, and that
input took 4,148 cycles for its 4,096 enqueues. With the shared slots the
bench's ``lane_starts`` run takes 4,125 cycles at 8, 9 and 10 banks and
both values of flow bit 0, and ``rate_starts_all`` 4,123 (release 3.8:
4,144). Every figure of the bench list and of ``make bench-banks`` that
release 3.8's RTL gives, 49 and 211 of them, stays the same. Synthesis
filled 64.5% of the core (release 3.8: 64.8%).

The peak streams with short replay lists (``make peak-open`` and ``make
peak-phases``) are not mended. Their loss was traced to the allocator
(Kurume-RBM design review, finding H64), and every form of the allocator's
rule that brought the handles within 4,128 cycles ended other figures of
the README's throughput table later, so none is in this release.

Trials
------

The first layout of the shared hold (trial t75a, commit 74d6825) stopped
at the global route's gate at -1.1 ps of setup at SS. The worst path runs
from the retransmit unit's request queue through the table's pick into
``u_table.g_lane[1].s2w_hit_hold``: the pick chooses the walk request of
each lane, and only then are its row bits compared with the eight held
rows. The repair's own report put the path 0.14 ps short before the hold
repair, and the hold cells and the legalization after it took it to -1.1
ps. A second setup repair after the hold repair (t75b) changed nothing,
since the repair found no step worth its area.

Three RTL forms moved that compare off the path. Registering the hits and
the replaced slots apart, and splitting them in stage 2 (t75c), drew a
synthesis build of 84,952 cells, 65.5% of the core, which the floorplan
stops at 65%; so did that split together with the compares made ahead
(t75e, t75f). Comparing each walk port's row with the held rows ahead of
the pick and taking the hits through the pick's multiplexer (t75d, the
form of 5732e81) came to 64.5%, but its draw of the netlist left placement
at -35.1 ps (1,854 endpoints at -210.6 ps before the repair, among them
``u_free.ret_entries``, ``u_retx.state`` and ``u_alloc.alloc_count``).

The repair weighs each step's gain in period against its area, and its
notes said it stopped because further steps cost more area than they
gained. A hook of the layout tool (``tools/hooks/setup_repair.tcl``) now
runs the setup repair of placement, global route and shift hold at a higher
price of speed. On t75a's clock tree it took the global route from -1.1 to
+7.8 ps (t75g), but read back from that database the shift hold stage
timed the pick path into a head macro's read address 9.9 ps later than
the global route stage had before writing it (-2.1 ps), so that stage now
repairs setup again ahead of its hold cells (commit 1de4241, t75h: +7.6
ps). t75h's routed repair then ended at +26.0 ps, under the stage's floor
of 40 ps, again on ``s2w_hit_hold``.

With the hook at placement too, the compares made ahead of the pick
routed at +47.7 ps (r34), and the same with the parked PSN write's flow
compare also made ahead (t75i) at +46.7 ps. r34's form is the simpler one
and is the release's.

Layout figures
--------------

From the flow's own timing (estimated wires up to global route, extracted
after detailed route), setup at SS and hold at FF, in ps:

==================  ==========  =========  =========  ============
stage               setup       hold SS    hold FF    hold cells
==================  ==========  =========  =========  ============
placement           +12.5       +20.1      not timed  0
clock tree          +14.3       +24.3      +10.0      696
global route        +11.5       +22.6      +10.0      1,128
shift hold          +5.4        +22.7      +10.0      1,309
detailed route      +32.7       +23.7      +10.0      1,309
routed repair       +47.7       +23.7      +11.0      1,367
==================  ==========  =========  =========  ============

Synthesis gave 80,641 cells (17,206 registers), 12,052 um2 of cells, 64.5%
of the core with the macros, and placement 70.6% (release 3.8: 82,569
cells, 64.8% and 70.8%). The global route ended without overflow, detailed
routing with 0 violations and the routed repair with 0 router markers.

Sign-off
--------

Every check passed but the drop, which stays open. Sign-off's figures, in
ps:

======  ===========================  ===========================
mode    setup SS, TT, FF             hold SS, TT, FF
======  ===========================  ===========================
func    +39.8, +187.7, +245.8        +23.8, +15.8, +10.74
shift   +526.9, +697.1, +792.4       +23.8, +15.8, +8.65
======  ===========================  ===========================

Both aims are missed by sign-off while the flow's own extraction read them
met: setup +39.8 ps at SS against +40 (the flow: +47.7, a difference of
7.9 ps where release 3.8's was 0.3 ps), and hold +8.65 ps at FF in shift
against +10 (the flow: +11.0). The worst setup path runs from
``retx_req_queue_mask[16]`` into the read address of lane 1's tail macro,
a path of the table's pick. The drop is 7.54% on VDD and 7.57% on VSS (52.8
mV at ``u_table.g_lane[0].u_tail.u_macro`` and 53.0 mV at
``clkbuf_0_clockgate__106_clone_1_gclk``), the workload's power 75.55 mW at
TT with the 47.5 mW that the check adds to the macros (28.1 mW without it;
macros 12.33 mW, the rest 15.73 mW), and the drc deck ran on 74 of the 368
windows with 39,958 markers in the rules that stock blocks break. The
mutant draw caught 27 of 30 and 17 of 20; its survivors are 5, 13, 22, 96,
99 and 104 (README, What is open).

Own checks
----------

=================  ===================================================================
check              result
=================  ===================================================================
targets            fails: 72.5% of the core routed (55% to 65%); SLVT 23.4%; no
                   port's first cell over 20 um or first register over 40 um from
                   its pin (the farthest 35.3 um, ``ack_ready``)
clocks             fails: the unloaded gate output ``_018784_`` has no parasitics;
                   core_clk at SS: insertion 215.64 to 261.43 ps, skew 57.81 ps,
                   slew 49.15 ps; fabric_clk at SS: slew 38.26 ps; every pin of
                   both trees within the 50 ps aim at every corner and mode
clock cases        fails, since the clock check fails on this layout
scan               passes: chains of 2,445 and 2,446 flops on core_clk and 85 on
                   fabric_clk, no bit unknown after the capture
views read-back    passes: -7.5 to +7.1 ps at SS and -3.0 to +2.7 ps at FF
hold cells         1,367, of them 330 at macro pins and 503 at scan inputs
=================  ===================================================================

The SRAM clock pins lead the latest register by at most 82.18 ps at SS
(limit 100). The SLVT share rose from 16.7% to 23.4% with the setup
repairs' higher price of speed.

Not run
-------

``make signoff-release`` and the power at FF were not run, the drc deck
was drawn once, the sign-off run did not start from an empty build folder,
and no ECO was made for the setup and hold aims that sign-off reads as
missed.
