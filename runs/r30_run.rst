Run r30: release 3.5
====================

Run r30 is the release run of Kurume-RBM 3.5: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit c7e2a67, the release commit. Release 3.5 is release 3.4's RTL (ID
0x5242_4D06) laid out again with one change of the flow (commit 736dfe8):
once the clock trees are built, a tree buffer whose farthest tree-buffer
load lies over 70 um away moves into the bounding box of its loads
(``flow/clock_trunks.tcl``). The layout is trial t73d's byte for byte (DEF
sha256 fc2dc02b4bfc87ba7ff6e27876da04f41c768b5ef6d121edb5e47f4fa35dbf92,
GDS 8a26ee7fb9d1a67a71a060f8d4e82eb26ee1b79f36341a6798227765484019fc), and
the views committed in c7e2a67 were built from it; the run rebuilt all
seven equal.

The sign-off command ended with::

  SIGNOFF OPEN rbm (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, levels, faults, record

and the project's own checks in the same make run with::

  own-checks: FAIL: check-targets check-clocks check-clock-cases

The run took 144 minutes with 4 sign-off threads, CI's ``make test``
sharing the machine for its first 32 minutes. ``make signoff-release`` was not run on this build.

Runs r28 and r29: release 3.4
-----------------------------

Run r28 was ``make signoff --record`` on a clean checkout of f2fa607, the
RTL of release 3.4, and was stopped after the drop check to start r29; its
layout routed at +47.6 ps of setup (SS) and +10.1 ps of hold (FF) with
1,670 hold cells, and its views were committed as release 3.4's (8f5743f).
Run r29 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
8f5743f, with the same DEF (sha256 starting 1d260ca3e0fc8dd8e0c3). The
session that ran it ended during the sign-off command's mutant check, and
neither build survived, so release 3.4 has no verdict; the checks that r29
had finished by then passed but for the open drop.

The cause
---------

The layout of 8f5743f, rebuilt from that commit on this machine with the
same DEF, fed core_clk's two level-2 tree buffers, ``clkbuf_2_0_0_core_clk``
at (56.2, 71.6) um and ``clkbuf_2_1__f_core_clk`` at (171.8, 62.1) um,
from its one level-1 buffer, ``clkbuf_1_0_0_core_clk``, which the tree
builder had left at (111.8, 88.0) um, 17 um above both, over 73 and 85 um
of Manhattan distance (30.2 fF of wire). The trunks carry the global
router's double rule, but the detailed router writes every wide-rule wire
at the least width and without the rule's spacing (DRT-9973: 6,360 um of
such wire written as taper), so a trunk has a plain wire's resistance. At
the two inputs the extraction of the views (OpenROAD, as sign-off
extracts) read:

======  ============================  ============================
corner  ``clkbuf_2_0_0_core_clk/A``   ``clkbuf_2_1__f_core_clk/A``
======  ============================  ============================
SS      67.16 ps                      65.56 ps
TT      63.62 ps                      61.84 ps
FF      62.99 ps                      60.99 ps
======  ============================  ============================

against the limit of 60 ps that both SDCs set on clock paths
(``set_max_transition 60 -clock_path``), in both modes. The tree builder's
slew bound (``-max_slew``) holds at register clock pins only. Sign-off's
electrical check (1.6d) passed it, since it holds clock pins to that limit
at the registers alone (16,892 pins in r27's report). The project's clock
check, which walks every pin of each tree, reads on that layout at SS:
insertion 267.77 to 315.52 ps, skew 64.82 ps, slew 67.16 ps at 2 pins over
the limit.

The mend
--------

``flow/clock_trunks.tcl``, sourced by the clock tree stage right after the
builder, looks at every clock net that a tree buffer drives into two or
more tree buffers. Where the farthest of those loads lies over
``clock_trunk_reach`` (70 um, ``flow/settings.tcl``) from the driver, the
driver moves to the nearest point of its loads' bounding box, if that
brings the farthest load nearer, and the stage legalizes it before the
budgets and repairs. Moving a driver that lies outside the box onto it
shortens the way to every load by the same length, so the builder's
balance between the branches stays. Here one buffer moves, 16.5 um down to
(112.8, 71.7) um, and its loads lie 57 and 68.5 um away. The next longest
branch from a buffer with several loads was 65 um, and every other clock
buffer input read under 49.4 ps at SS on release 3.4's layout.

On r30's layout no pin of either mode is over a slew, capacitance or
fanout limit at SS, TT or FF (the project's clock check and a
``report_check_types -max_slew -max_capacitance -max_fanout`` on the views'
parasitics): the two inputs read 51.84 and 50.51 ps at SS, 47.99 and 46.50
at TT and 46.99 and 45.33 at FF.

Trials
------

On release 3.4's routed database (ECOs, layout tool's extraction):

* e1: a buffer of the load's size halfway along each branch: the new
  buffers' inputs 45.9 and 40.2 ps, the level-2 inputs 34.3 and 22.6 ps,
  but both branches 28 to 33 ps later, which puts the tree's insertion
  further over 300 ps, and setup 37.9 ps against the routed floor of 40.
* e2: the level-1 buffer moved to the centre of its loads' box: the ECO's
  routes detoured some 40 um south through the crowded M6, and the inputs
  read 76.4 and 58.6 ps (setup 41.5 ps).
* e3: e2 with the layout tool's length bound on the net: 195 um routed
  against the 144 asked, 66.7 and 52.6 ps.
* e4: a copy of the level-1 buffer for the east load: 78.3 and 42.0 ps,
  setup 27.9 ps, hold 7.5 ps.

New layouts from the clock tree stage, with the move before routing:

* t73a: to the box's centre (both loads 62.5 um away), with the stage
  floors eased for the trial: every clock buffer input under 51.6 ps at
  SS, insertion 245.84 to 294.14 ps, skew 60.43 ps, but the routed repair
  ended at +37.8 ps of setup, under its floor of 40: the branches lost
  their balance, and a west-to-east path (``retx_req_queue_mask[1]`` to
  ``u_table.g_lane[0].s2w_hit_held``) got 46.8 ps of skew.
* t73b: t73a with a setup repair after the shift-mode hold repair: +38.4
  ps routed; the routed repair with more rounds, with ``-level``, and after
  the layout tool's tree retune on the routed design stayed at 38.4, 38.4
  and 37.3 ps.
* t73c: t73a followed by the layout tool's tree retune before the
  repairs: +47.8 ps, 1,492 hold cells, slew 56.03 ps, insertion up to
  303.76 ps, skew 65.69 ps.
* t73d: to the nearest point of the box (this flow): +48.7 ps, hold +10.1
  ps, 1,579 hold cells, slew 51.84 ps, insertion up to 305.91 ps, skew
  69.90 ps; the release layout.
* t73e: t73d with the setup repair of t73b: +47.1 ps, 1,584 hold cells.

Results
-------

==================================  ======================  ======================
figure                              release 3.4's layout    r30 (3.5)
                                    (rebuilt, r28's DEF)
==================================  ======================  ======================
synthesized cells, registers        83,160, 16,836          83,160, 16,836
routed setup, flow (SS)             +47.6 ps                +48.7 ps
hold cells                          1,670                   1,579 (265 at SRAMs)
core_clk SS insertion, skew,        267.77 to 315.52,       252.82 to 305.91,
slew (ps)                           64.82, 67.16            69.90, 51.84
clock buffer inputs over 60 ps      2 at SS, TT and FF      none
==================================  ======================  ======================

Sign-off figures of r30: setup func +43.2, +168.0 and +220.6 ps at SS, TT
and FF, shift +371.8, +581.0 and +688.1 ps; hold +22.2, +14.7 and +9.95
ps (both modes); utilization 72.0% routed (placed 70.2%, the placement
being release 3.4's); SLVT 15.8%; workload power 75.6 mW at TT with the
47.5 mW that sign-off adds to the macros, macros 59.82 mW, so 15.77 mW of
logic; drop 7.66% on VDD and 7.65% on VSS (53.6 mV at
``u_table.g_lane[0].u_tail.u_macro``); DRC draw 74 of 368 windows, 0
violations, 41,875 stock markers; coverage 99.2% and 98.0%; mutants 29 of
30 and 18 of 20; scan chains 7 x 2,393 and 85, no bit unknown after the
capture; views read back at SS -8.8 to +8.2 ps, at FF -2.9 to +2.6 ps.
Hold cells by endpoint (``make hold-cells``): scan input 589, data input
604, SRAM input 265, port 2, other 119.

Own checks that fail
--------------------

* ``check-targets``: 72.0% routed against 55% to 65% (row in
  ``signoff/pending``).
* ``check-clocks``: insertion 305.91 ps at SS against 300 ps, skew 69.90
  ps and slew 51.84 ps over their aims of 65 and 50 ps, and the unloaded
  output of ``clockgate$_154`` without parasitics.
* ``check-clock-cases``: needs a layout that passes the clock check.

The worst hold at FF, +9.95 ps, is 0.05 ps under the flow's aim of 10 ps,
which the routed repair's gate judges at the 0.1 ps that it prints (+10.1
ps on the layout tool's extraction).

Not run: ``make signoff-release``, the FF power run, DRC draws beyond the
release draw, the clock tree at other seeds.
