Run r18: release 1.4
====================

Run r18 is the release run of Kurume-RBM 1.4: ``make signoff-eco
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit fbbc563, followed once by ``signoff run signoff/rbm_eco.toml
--release`` on the same build. Release 1.4 is a functional ECO of release
1.3's routed database for findings H27 and H28 of the design review (one
free/retransmit turn for the whole crossbar, and an ACK or retransmit wait
on the requester's own flow only). The make target built release 1.3's
database again (its DEF byte for byte run r16's), synthesized the patched
RTL, ran the ECO stage (run K of ``runs/eco_stage.rst``, whose DEF it
reproduced), proved the ECO's netlist equal to the patched RTL, wrote the
ECO's views and ran the whole sign-off on ``signoff/rbm_eco.toml`` and
then the project's own checks on the ECO. It took 55 minutes on 8 cores.

Release 1.4 is not signed off. The sign-off command passed (SIGNOFF PASS,
30 passed), and so did the release bars afterwards (``--release``, 31
passed), but two of the eight own checks in the same run failed
(``own-checks-eco: FAIL: check-targets check-views``). The floorplan
targets' check failed on the utilization, 66.0% against 65%, and the
read-back of the views timed release 1.3's database against the ECO's views
and found 16 inputs at SS and 27 at FF whose worst path lay above
sign-off's. A release is signed off only when the sign-off command and
every own check pass in its one release run. Neither failure stood in
``signoff/pending``, which was empty at fbbc563. An own check that fails in
a release run now stands there under its own key, which has no colon
(``check-targets``), with its figure.

Changes against run r17
-----------------------

Run r17, at commit 1df982e, failed sign-off's comparison with the RTL on
the base's copies of 50 registers that the patched RTL no longer has
(``runs/r17_run.rst``). The stage now removes them from the routed layout
with the logic that only they read, and splices them out of their scan
chains (run K). That left setup as it was and took 6 ps of hold at FF, at
two spliced scan inputs.

Before and after
----------------

==============================  ======================  ======================
figure                          r16, 1.3 (fc17fc8)      r18, 1.4 (fbbc563)
==============================  ======================  ======================
synthesized cells, registers    58,546, 14,860          60,096, 14,893
cells added, removed, swapped,  -                       23,846, 14,926, 28, 0
moved by the ECO
setup, func SS, TT, FF          +61.3, +274, +377       +28.2, +210, +285
setup, shift SS, TT, FF         +401, +640, +767        +399, +615, +726
hold, SS, TT, FF                +27.6, +19.5, +12.2     +22.8, +15.1, +5.2
clock insertion, SS             238.3 to 264.2 ps       246.6 to 277.7 ps
clock skew, SS and FF           54.8 ps, 37.8 ps        61.0 ps, 41.5 ps
(own check)
clock slew, worst tree pin      53.4 ps at SS           57.1 ps at SS
port skew, SS, core_clk         6.8 ps                  9.2 ps
slow model's core_clk           1,053.3 ps              1,083.0 ps
minimum period
static drop, VDD and VSS        1.81%, 1.61%            1.81%, 1.61%
power at TT                     130.5 mW                131.6 mW
cell area                       11,478 um2              12,355 um2
utilization, routed             63.4%                   66.0% (over 65%)
SLVT share                      7.9%                    14.0%
scan flops in 8 chains          14,860                  14,893
read-back, SS setup             -7.9 to +7.5 ps         fails (16 inputs);
                                                        -9.2 to +8.7 ps in a
                                                        later run (dfcbc6f)
coverage, lines, branches       99.3%, 97.9%            99.3%, 97.8%
mutants, all and control        93.3%, 80%              100%, 80%
DRC markers in stock classes    40,078                  52,228
(not judged)
free and retransmit reads at a  20 and 80 (review       50 and 50 (fill run)
shared bank                     bench)
first ACK handle behind         47 cycles (review       8 cycles (fill run)
another flow's refill           bench)
peak run                        4,124 cycles            4,128 cycles
relink run                      1,844 cycles            1,876 cycles
==============================  ======================  ======================

The worst setup path at SS runs from the table's response stage into the
retransmit completion queue (``u_table.g_lane[1].s3_port[0]`` to
``u_retx.u_cplq.meta[0][1]``) through base logic and about 25 new cells.
The worst hold at FF is at scan inputs whose chain comes straight from the
flop ahead of a removed register.

Sign-off
--------

The whole sign-off ended::

  PASS  rtl          6 of 6 items passed, 1420 s
  PASS  frozen       6 of 6 items passed, 454 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rbm-eco: 30 passed; not applicable: antenna, levels, faults, record

Every check passed. The frozen check found no change to the outline, the
pins, their order, the ports or the place of any cell that release 1.3
had and 1.4 keeps, with the 14,926 removed cells listed as the ECO's. The
own checks that follow in ``make signoff-eco`` ended ``own-checks-eco:
FAIL: check-targets check-views``:

* check-targets fails on the utilization, 66.0% against the targets'
  65%, as on every run of the stage (``runs/eco_stage.rst``). The port
  targets pass (310 ports, the farthest first register 34.5 um from its
  pin).
* check-views failed on a fault of the check: it timed the ports on
  release 1.3's database whatever views it read, and so found 16 inputs at
  SS and 27 at FF whose worst path lay above sign-off's (``ack_flow[1]``
  243.6 ps against 66.5 ps at SS). The registered top did not run, since
  the check stops a corner at its first failing part.
* The check was mended in commit dfcbc6f, after the release commit, and
  run again on r18's build (``scripts/check_views`` with r18's views,
  sign-off folder and ECO database, ``runs/r18_views_readback.txt``). It
  passed at SS and FF, the wrapper within -9.2 to +8.7 ps of sign-off at SS
  and -3.4 to +3.1 ps at FF. That is a later run at a later commit, and it
  does not count for release 1.4.
* The scan shift (14,893 flops in eight chains), the four-state reset
  check on the patched RTL, the clock check at every corner and mode, the
  GDS layer check and the records of the floorplan and the ECO's
  equivalence passed.

The release bars ran once, afterwards, on the same build (``signoff run
signoff/rbm_eco.toml --release``)::

  PASS  frozen       6 of 6 items passed, 479 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rbm-eco: 31 passed; not applicable: antenna, levels, faults

Every check passed under the release bars, the record check among them
against r18's own figures. The release bars do not run the project's own
checks, so the two failures above stand. The release run took 39 minutes.

Not run or not checked: the release run times the block alone, not flat in
a top level. The SRAM figures rest on typical-only views. The drop holds
only for a top level that meets the supply-feed contract, whose points the
ECO keeps. Workload power at FF ran apart, on the same build (``signoff
run signoff/rbm_eco.toml --only power -D power_corner=FF``): 137.06 mW
with the specification's macro load, 89.7 mW without it. The review
benches ran on the patched RTL in ``make test`` (``make review-eco``), not
on the ECO's netlist.
