Run r33: release 3.8
====================

Run r33 is the release run of Kurume-RBM 3.8: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit 15c097d, the release commit. Release 3.8 is release 3.7's RTL (ID
0x5242_4D08) laid out again with one change of the clock tree stage and
one of the routed repair (commit 91cbcf0). The routed DEF has sha256
6355c60e6292f989db37239809e9a6babbf466565ce41ab54ffb638d4889861b, the
same as trial t74b's, from which the views committed in 15c097d were
built, and the run rebuilt all seven views equal. The GDS has sha256
6d9d1a57f4612058b82705c8ee4444ef4ba5f69158b11917fbc3322772c3daa0.

The sign-off command ended with::

  SIGNOFF OPEN rbm (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults, record

and the project's own checks in the same make run with::

  own-checks: FAIL: check-targets check-clocks check-clock-cases

The run took 117 minutes with 4 sign-off threads on a machine that nothing
else used. ``make signoff-release`` was not run on this build.

The cause
---------

On release 3.7's layout (run r32, rebuilt from a9779f4 on this machine
with the same stage figures) the clock check read 60.69 ps of slew at
``clkbuf_2_0_0_core_clk/A`` at SS in both modes, over the 60 ps that both
SDCs set on clock paths. The pin is one of the two loads of core_clk's one
level-1 tree buffer, ``clkbuf_1_0_0_core_clk``, which the tree builder had
made a ``BUFx12_ASAP7_75t_SL``, the weakest of the tree's buffers, while
its two loads are ``BUFx24`` level-2 buffers 78 and 82 um away. The
buffer already lay inside the box of its loads, so the trunk move of
release 3.5 did nothing (``clock_trunks: 0 trunk buffers moved``), and the
two branches together span 160 um, so no place for the buffer brings both
under about 80 um. On the clock tree stage's placement estimate the two
inputs read 51.75 and 53.21 ps, over the builder's bound of 45 ps
(``clock_max_slew``). Sign-off's electrical check (1.6d) passed the
layout, as it did release 3.4's: it holds clock pins to the limit at the
registers alone.

The mend
--------

``flow/clock_trunks.tcl`` now also looks at every clock net that a tree
buffer drives into tree buffers alone, once the moves are made: where any
of those loads reads a slew over ``clock_max_slew`` on the placement
estimate, the driver takes the root buffer's cell (``BUFx24_ASAP7_75t_SL``)
unless it has it, and the stage legalizes it before the budgets and
repairs. Here one buffer changes::

  clock_trunks: clkbuf_1_0_0_core_clk from BUFx12_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, its loads read up to 53.21 ps at clkbuf_2_1_0_core_clk/A

On the estimate its loads then read 44.85 and 45.96 ps, and both branches
start 2.2 to 2.4 ps earlier, so the builder's balance stays. On the global
route's estimate of release 3.7's layout the same swap took the two inputs
from 65.27 and 59.09 ps to 53.95 and 46.49 ps. The only other trunk over
70 um with a driver smaller than a ``BUFx24``,
``clknet_3_0__f_fabric_clk``, reads 35.3 ps at its loads and is left
alone: as a ``BUFx24`` its loads' slew fell by 1.6 ps on the global
route's estimate, but they came 2.9 ps later.

The routed repair's hold margin goes from 10 to 11 ps
(``routed_hold_margin``, ``flow/settings.tcl``). With the sized buffer and
the old margin (trial t74a) sign-off read +9.95 ps of hold at FF, under the
release aim of +10 ps, while the flow's own extraction read +10.1 ps; the
worst path is a scan shift path (``u_free.id_fifo[2][2]`` to the scan
input of ``u_free.id_fifo[2][3]``), which the flow reads 0.15 ps better
than sign-off, as in r32 (10.3 against 10.16 ps). With 11 ps (trial t74b,
this layout) sign-off reads +10.97 ps.

Layout figures
--------------

From the flow's own timing (estimated wires up to global route, extracted
after detailed route), setup at SS and hold at FF, in ps:

==================  ==========  =========  =========  ============
stage               setup       hold SS    hold FF    hold cells
==================  ==========  =========  =========  ============
placement           +7.9        +19.7      not timed  0
clock tree          +10.0       +21.6      +10.0      546
global route        +24.5       +21.9      +10.1      1,031
shift hold          +23.1       +21.9      +10.1      1,084
detailed route      +40.7       +22.1      +9.4       1,084
routed repair       +47.6       +28.3      +11.0      1,107
==================  ==========  =========  =========  ============

Synthesis and placement are release 3.7's (82,569 cells, 70.8% placed,
the floorplan check's netlist 64.8% of the core). The global route's
tightest area reads 121% of what detailed routing can fill, with 6.4% of the
die above 100%; detailed routing ended with 0 violations and the routed
repair with 0 router markers. The stages took 47, 23, 16, 79 and 45 s from
the clock tree on.

Sign-off
--------

Every check passed but the drop, which stays open as in release 3.7. The
SDC audit's shared timing run finished in time (sdc 23 of 23, clocks 16
of 16, constrained 19 of 19, exceptions 3 of 3, 2,924 s into the
command). Sign-off's figures, in ps:

======  ===========================  ===========================
mode    setup SS, TT, FF             hold SS, TT, FF
======  ===========================  ===========================
func    +47.3, +251.7, +321.4        +27.8, +16.9, +10.97
shift   +406.7, +617.9, +724.2       +27.8, +16.9, +10.97
======  ===========================  ===========================

The worst setup path at SS runs from ``u_free.ret_entries[19][8]`` to
``u_retx.turn[2]``. The drop is 7.61% on VDD and 7.61% on VSS (53.3 and
53.2 mV at ``u_table.g_lane[0].u_tail.u_macro``), the workload's power
75.46 mW at TT with the 47.5 mW that the check adds to the macros (28.0 mW
without it; macros 12.29 mW, the rest 15.67 mW), and the drc deck ran on
74 of the 368 windows with 44,768 markers in the rules that stock blocks
break. The mutant draw caught 28 of 30 and 18 of 20; its survivors are 5,
13, 96 and 99 (README, What is open).

Own checks
----------

=================  ===================================================================
check              result
=================  ===================================================================
targets            fails: 72.8% of the core routed (55% to 65%); SLVT 16.7%; no
                   port's first cell over 20 um or first register over 40 um from
                   its pin (the farthest 37.7 um, ``retx_req_ready``)
clocks             fails: fabric_clk's slew 52.49 ps at SS at
                   ``clkbuf_1_0_0_fabric_clk/A`` (aim 50; 50.25 at TT, 50.08 at FF),
                   and the unloaded gate output ``_018712_``; core_clk at SS:
                   insertion 231.35 to 274.40 ps, skew 57.12 ps, slew 49.17 ps at
                   ``clkbuf_2_0_0_core_clk/A``, all within their aims, and no pin
                   of either tree over the 60 ps limit at any corner or mode
clock cases        fails, since the clock check fails on this layout
scan               passes: chains of 2,435 and 2,436 flops on core_clk and 85 on
                   fabric_clk, no bit unknown after the capture
views read-back    passes: -8.6 to +8.0 ps at SS and -3.2 to +2.9 ps at FF
hold cells         1,107, of them 158 at SRAM inputs and 568 at scan inputs
=================  ===================================================================

core_clk at TT reads insertion 182.86 to 216.93 ps, skew 47.14 ps and slew
45.13 ps, at FF 157.49 to 187.91 ps, 43.68 ps and 43.92 ps. The SRAM clock
pins lead the latest register by at most 80.57 ps at SS (limit 100).

Not run
-------

``make signoff-release`` and the power at FF were not run, the drc deck
was drawn once, and fabric_clk's slew over its aim was not worked on.
