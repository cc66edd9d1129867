Run r16: release 1.3
====================

Run r16 is the release run of Kurume-RBM 1.3: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit fc17fc8, followed once by ``signoff run signoff/rbm.toml --release``
on the same build. Release 1.3 keeps release 1.2's RTL and answers the
hand-off reading of 1.2 (Kurume-RBM design review, section Hand-off reading
of release 1.2): the supply-feed contract, pins at fixed points, the clock
gates sized before the tree, own checks that always run, and a bench that
drains and refills the block at the end of every run.

Changes
-------

* Supply feed. Sign-off's drop runs at the 168 points a rail of
  ``signoff/rbm_feed.toml``: every M7 strap's ends and six of its M6
  crossings, no more than 25 um apart, generated from the routed DEF and
  checked against it by ``make signoff``. The pitch comes from sign-off's
  drop at each feed on release 1.2's layout (run record "Static drop at the
  table macros").
* Pins. Every pin stands on a track that the floorplan computes from its
  group's stretch and order, the retransmit and AHB pins spread over their
  stretches, and the floorplan check holds all 330 pins to
  ``flow/pin_table.tsv``. Eight port clock gates whose registers lie over
  30 um from their pin are fixed 30 um toward them, which keeps every
  first register of a port within 40 um (t38p to t38pd).
* Clock tree. Gates whose gated net loads 2.2 fF or more of clock pins are
  sized to ICGx2 before the tree is built, and the SRAM clock pins get a
  leaf buffer of their own from the tree builder (t38a to t38d). With the
  fixed pins only seed 3 passed the clock check (t39a to t39c), so the
  flow's seed is 3.
* Bench. Every run ends with a drain and a refill to exactly 2,048
  entries, and a twelfth run, fill, fills the block from reset and replays
  every entry. Mutants 4 and 109 are now caught.

Before and after
----------------

==========================  ====================  ====================
figure                      r15 (6a40af5)         r16 (fc17fc8)
==========================  ====================  ====================
synthesized cells           58,546                58,546
setup, func SS, TT, FF      +63.3, +280, +360     +61.3, +274, +377
setup, shift SS, TT, FF     +293, +562, +711      +401, +640, +767
hold, SS, TT, FF            +29.6, +18.1, +11.9   +27.6, +19.5, +12.2
clock insertion, SS         259.9 to 296.5 ps     238.3 to 264.2 ps
clock skew, SS (own check)  69.9 ps               54.8 ps
clock skew, FF (own check)  49.2 ps               37.8 ps
clock slew, worst tree pin  53.0 ps at SS         53.4 ps at SS
port skew, SS, core_clk     7.0 ps                6.8 ps
slow model's core_clk       1,051.1 ps            1,053.3 ps
minimum period
static drop, VDD and VSS    15.54%, 15.42%        1.81%, 1.61%
                            (strap ends)          (contract's points)
power at TT                 132.3 mW              130.5 mW
cell area                   11,766 um2            11,478 um2
utilization, routed         64.2%                 63.4%
SLVT share                  12.0%                 7.9%
port cells and first        310 ports, none over  310 ports, none over
registers by their pins     (28.2 um)             (34.5 um)
pins at the released        not held              330 of 330
points
read-back, SS setup         -6.6 to +6.1 ps       -7.9 to +7.5 ps
coverage, lines, branches   99.1%, 97.5%          99.3%, 97.9%
mutants, all and control    90%, 75%              93.3%, 80%
DRC markers in stock        38,928                40,078
classes (not judged)
peak run                    4,124 cycles          4,124 cycles
relink run                  1,844 cycles          1,844 cycles
==========================  ====================  ====================

The worst setup path at SS runs inside the free walker into the retransmit
completion queue (``u_free.walk_head[3][47]`` to ``u_retx.u_cplq.meta[1][1]``),
as in r15. The excepted endpoints are unchanged: 490 in func and 32,384 in
shift, summed over the exceptions (the excerpt breaks them down by
exception).

Sign-off
--------

The whole sign-off ended::

  PASS  ir           2 of 2 items passed, 1491 s
          pass drop/VDD: 1.8104 % (at most 3), 12.7 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416)
          pass drop/VSS: 1.6117 % (at most 3), 11.3 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.032)
          note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources
  SIGNOFF PASS rbm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed, and the own checks that follow in ``make signoff`` all
passed (``runs/signoff_excerpt.txt`` at commit c58497a holds their lines; from release 1.4 on that file holds r17's), among them the
floorplan's 55.9% and the routed netlist's equivalence, now recorded
there. ``make signoff`` took 42 minutes on 8 cores.

The release bars ran once, afterwards, on the same build::

  PASS  ir           2 of 2 items passed, 1669 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rbm: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed under the release bars, the record check among them
against r16's own figures. The release run took 39 minutes beside a run of
the power check at FF on the same build (``signoff run signoff/rbm.toml
--only power -D power_corner=FF``: 135.65 mW with the specification's
macro load, 88.3 mW without it, against 130.5 mW and 83.1 mW at TT).

Not run or not checked: the release run times the block alone, not flat in
a top level. The SRAM figures rest on typical-only views. The drop holds
only for a top level that meets the supply-feed contract. The tester's
windows are asserted on the scan check's own tester, not on a tester
program. The review benches (``tests/review``) are not part of ``make
test``, and their turn case fails on release 1.3's RTL (findings Q1 and
H27, mended by release 1.4's ECO patch).
