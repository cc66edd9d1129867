Metal-only trials t60a and t60b
===============================

The metal-only stage (``flow/metal_change.tcl``, ``make metal``) now keeps
the wires of every net that only gains or only loses pins, routes each new
pin as a branch on M2 and M3, and stops where any shape from V3 up differs
from its base. Trials t60a and t60b repeat release 2.1's change
(``eco/revision_id.tsv``) on the rebuilt release 2.0 base, with the layout
tool's hooks and without them. They answer the design review's findings
H40, H41 and H42 on release 2.1 (Kurume-RBM design review).

How the stage works
-------------------

The stage reads the base named by ``METAL_BASE_ODB`` (by default release
2.0's database from ``make base``) and checks every ``expect`` line of the
patch before it edits anything. It then moves the patch's pins and sorts
the touched nets by what happened to their pins:

==========================  ===============================================
net                         wires
==========================  ===============================================
new net                     routed from nothing
only gains pins             kept, and a branch runs from each new pin to
                            the nearest pin that the net had
only loses pins             kept, and the router takes off the stubs to
                            the lost pins
gains and loses pins        destroyed and routed again (none in this
                            change)
==========================  ===============================================

A branch is routed as a net of its own, which holds the new pins and that
nearest pin for the route. The net's own wire is copied and put aside
during the route, because the router takes off the net's stub to the pin
that the branch borrowed. Afterwards the copy goes back on the net, the
branch's wire is joined to it and the pins return. Only the new nets and
the branches are routed, within ``metal_layers`` (M2 and M3), and every
other wire is loaded as the base has it.

The frozen layers follow from ``metal_layers``. The change reaches its
pins through M1, V1 and V2 and routes on M2 and M3, so every layer from
the cut above M3 up is frozen: V3, M4, V4, M5, V5, M6, V6 and M7. Before
the edit the stage notes every shape on those layers, on every net and
every special net, and after the route it compares them with the result.
Any shape added, removed or moved stops the stage before its database is
written, with the first shapes in the log and the DEF kept apart as
``rbm_frozen_failed.def`` for the metal record. The slack gate then
judges the result as before.

The trials
----------

Both ran at commit 63827d1 on the rebuilt release 2.0 base (DEF sha256 00e5cf82...0f89edab, the same as r19's), with two layout
threads and the new RTL's netlist of r20::

  make metal METAL_DIR=build/t60a LAYOUT_THREADS=2
  make metal METAL_DIR=build/t60b LAYOUT_THREADS=2 LAYOUT_HOOKS=none
  make metal-record METAL_DIR=build/t60a      (and t60b)
  signoff run signoff/rbm_metal.toml --only frozen -j 1 \
    -D metal_def=build/t60a/rbm_final.def --out build/signoff-metal-frozen-t60a

Trial t60b is t44a repeated: the plain step without the hooks. Each stage
took under a minute, and a second run of each, also at aa2234d, gave the
same DEF, byte for byte. The two trials differ only in a few branch points on M2 and M3,
and their figures below are the same. The stage log of t60a ends with::

  metal_change: wiring checked, 0 faults
  metal_change: 0 antenna violations
  metal_change_frozen: PASS, V3 137690 kept, M4 340748 kept, V4 88836 kept, M5 199684 kept, V5 31153 kept, M6 70276 kept, V6 14996 kept, M7 23037 kept, Pad 0 kept
  metal_change_gate: PASS setup 47.3 >= 40 (slow), hold 12.3 >= 10 (fast) ps, 1645 hold cells

Without the hooks the stage has no wiring check of its own and says so
(``wiring of the joined branches not checked``). The layout tool's wiring
check, run by hand on t60b's database, found 0 faults, as it did on the
base.

Shapes and masks
----------------

The metal record counts the route elements that the change added and
removed on each layer, where a via counts on its cut and on both metals:

=====  ==================  ==================
layer  t60a and t60b       r20 (release 2.1)
=====  ==================  ==================
M1     10 / 7              29 / 29
V1     10 / 7              29 / 29
M2     247 / 21            365 / 118
V2     150 / 4             193 / 32
M3     226 / 6             298 / 65
V3     0 / 0               0 / 6
M4     0 / 0               0 / 9
=====  ==================  ==================

The change now touches five masks (M1, M2, M3, V1 and V2) where r20
touched seven, and V3 and M4 keep every shape. V4 to V6 and M5 to M7 keep
theirs in both. The routed wire grows by 408.8 um (660,548.1 to
660,956.9 um) against r20's 413.5 um.

Each touched net's route elements, as the metal record gives them (kept
of the base's, added, removed):

==================  ===========  ================  ================
net                 pins         t60a and t60b     r20
==================  ===========  ================  ================
_013590_            3 to 4       12 of 12, 38, 0   7 of 12, 39, 5
_013591_            3 to 4       11 of 11, 31, 0   4 of 11, 41, 7
_022079_            13 to 14     49 of 49, 51, 0   14 of 49, 106, 35
_022147_            11 to 12     43 of 43, 52, 0   10 of 43, 91, 33
_022172_            23 to 24     83 of 83, 28, 0   40 of 83, 63, 43
_022171_            2 to 1       0 of 9, 0, 9      0 of 9, 0, 9
_022173_            2 to 1       0 of 2, 0, 2      0 of 2, 0, 2
spare_regs_0_tie    19 to 14     31 of 43, 2, 12   23 of 43, 18, 20
revision_hrdata0_d  new, 2       91 added          74 added
revision_hrdata1_d  new, 2       30 added          38 added
==================  ===========  ================  ================

The five nets that only gain a pin keep every element of their wires,
among them the fabric reset ``_022079_``, whose M4 pieces r20 had routed
again. The tie net loses its stubs to the five spare inputs, and
``_022171_`` and ``_022173_``, left with their driver alone, lose all of
their wire, which was the stub to the old D pin. All 10 nets count as
rerouted in sign-off's figure. No other net changed its wires, which the
metal record now checks.

Frozen checks and slack
-----------------------

==============================  ==================  ==================
check                           t60a                t60b (plain)
==============================  ==================  ==================
stage's frozen check, V3 to M7  PASS                PASS
sign-off ``--only frozen``      PASS, 15 of 15      PASS, 15 of 15
cells added, removed, resized,  0, 0, 0, 0          0, 0, 0, 0
moved
nets_rerouted                   10                  10
stage gate, setup at SS         +47.3 ps            +47.3 ps
stage gate, hold at FF          +12.3 ps            +12.3 ps
hold at the D pins, SS          +127.4 (bit 1),     +127.4 (bit 1),
                                +165.0 (bit 0) ps   +165.0 (bit 0) ps
==============================  ==================  ==================

Sign-off's 15 items are ports, pins, pin order, outline, placement, base
layers, clock tree and the layers V3, M4, V4, M5, V5, M6, V6 and M7. The
hold at the two D pins was +124.3 and +155.7 ps in r20. The gate's
figures are the base's own worst paths, which the change does not touch.

What failed on the way
----------------------

Four ways of routing the change were tried on the same base and dropped.
The stage's frozen check stopped the first three, and two of them were
also run through sign-off's frozen check, which named the same shapes.

Connecting a new pin straight to its net, with the net kept and held to
M2 and M3, had the router rework that net's wire near the new pin. The
fabric reset and ``_022172_`` lost their M4 pieces near the ID registers,
which removed 4 shapes on V3 and 6 on M4. Without the layer range the
branches climbed to M7 instead. Routing each branch as a net of its own
solved both.

With the branches given to the router as nets to route first, it slid the
V3 via of a neighbour, ``_045059_``, by one track (from x 38.241 to
37.989 um) to make room for a branch on M3. Sign-off read::

  FAIL  frozen       13 of 15 items passed, 118 s
          fail layer/V3: 1 changes: _045059_ (VIA34 new at 37.989 118.524)
          fail layer/M4: 1 changes: _045059_ (VIA34 new at 37.989 118.524)

The hook no longer names them so, and the metal record's case of a
neighbour's moved via (``tests/cases/metal_record.sh``) rebuilds this
fault on the stage's DEF.

The plain step first set the routing layers to M2 and M3 for the global
route alone and gave the detailed route the flow's layer options. The
detailed route then took the change's nets up to M7 (V3 24, M4 103, V4
44, M5 106, V5 16, M6 33, V6 6 and M7 9 shapes added), and sign-off
passed 7 of its 15 items. The detailed route's own layer options to M3
route every net with wire above M3 again. The plain step now keeps the
routing layers at M2 and M3 through the detailed route and sets them back
after it. The stage's case (``make check-metal-frozen-case``) runs a copy
of the stage with the old plain step, which must stop with::

  metal_change_frozen: FAIL, V3 24 added 0 removed, M4 103 added 0 removed, V4 44 added 0 removed, M5 106 added 0 removed, V5 16 added 0 removed, M6 33 added 0 removed, V6 6 added 0 removed, M7 9 added 0 removed, Pad 0 kept

The first joined branches left 5 opens, one on each net that gained a
pin. The router had taken off each net's stub to the pin that its branch
borrowed, so the branch reached that pin and the rest of the net did
not. The stage now puts the copy of the net's wire back.

DRC coverage of the change
--------------------------

``make drc-coverage`` now takes the added shapes that ``make
metal-record`` writes (``DRC_CHANGE=build/metal/reports/metal_added.txt``)
and lists the windows that hold them. Run again on r20's 16 DRC runs with
release 2.1's change, the record (``runs/drc_coverage_r20.txt``, section
Windows of the change) places the change in 12 windows and flags two::

  drc_coverage: FLAG change window c04r12 was never reached (43 added shapes)
  drc_coverage: FLAG change window c04r14 was never reached (21 added shapes)

These hold the new M3 runs at x 41.5 to 43.3 um between y 109 and 149.6
um. The rest of the record is unchanged. The record's cases
(``tests/cases/drc_coverage.sh``) place a shape in a window that the
release run never reached, which must be flagged, and feed a shape line
that does not parse, which must fail.

Not run or not checked
----------------------

Sign-off's DRC, LVS, equiv and timing were not run on the trials, and no
GDS was streamed from them, so the windows of t60a's and t60b's changes
were not checked by the deck. The router's own rule check, run by hand on
both databases, counted 0 violations, as on the base. Where a branch ends
on a pin that the net's kept wire also reaches, the pin gets a second V1
cut. The closest pair is on ``_022172_`` at x 39.933 um, whose cuts stand
36 nm apart (centre to centre) at y 148.347 and 148.383 um, and the deck
should be run on its window (c04r15). The stage's branches end on the nearest old
pin by cell origin, which here took two branches to scan inputs of other
registers on the same nets. Starting from release 3.0's database was not
tried: ``eco/revision_id.tsv`` names release 2.0's nets, which a new
synthesis renames. The picture of the change (``runs/metal_change.png``)
is still r20's.

Draft rules for release 3.0
---------------------------

These are meant for the integration notes, section on changes after
release.

* The base of a metal change is the released routed database of release
  3.0, ``build/flow/10_final.odb`` and its DEF from ``make final`` at the
  release commit, given as ``make metal METAL_BASE_ODB=...
  METAL_BASE_DEF=...``. Its DEF must match the release run's sha256
  before the change starts. Release 2.1 stays rebuildable with ``make base``
  and ``make metal`` at ac00dcc.
* The patch lists an ``expect`` line for every pin that it reads from the
  base and a ``connect`` line for every pin that it moves. Spare cells are
  the only new logic.
* The change routes on ``metal_layers`` of the flow's settings (M2 and M3).
  The frozen layers are every layer from the cut above its highest layer
  up, so V3 to M7 for M2 and M3. The stage derives them, and
  ``signoff/rbm_metal.toml`` lists the same layers under ``[frozen]``. A
  change that needs M4 widens ``metal_layers`` and that list together, and
  the integration notes name the masks that change.
* The stage must pass its frozen check and its slack gate (setup 40 ps at
  SS, hold 10 ps at FF), and the layout tool's wiring check where the hooks
  run.
* ``make metal-record`` must pass: no net may change its wires unless its
  connections change. Its ``masks changed`` line is the list of masks for
  the integration notes.
* ``signoff run signoff/rbm_metal.toml --only frozen`` must pass with the
  stage's DEF and ``-D base_def=`` naming the base's DEF, before the whole
  sign-off.
* ``make drc-coverage DRC_CHANGE=...`` over the DRC runs of the changed
  layout flags every window of the change that no run reached, and each
  flagged window is either reached by a further seed or named in the run
  record as unchecked.
