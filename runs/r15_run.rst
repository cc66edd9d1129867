Run r15: release 1.2
====================

Run r15 is the release run of Kurume-RBM 1.2: ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder of a clean checkout of
commit 6a40af5, followed once by ``signoff run signoff/rbm.toml --release``
on the same build. Release 1.2 is an RTL change after freeze for the peak
run, with the counts of ``make peak`` as its reason (``runs/peak.rst``,
section Release 1.2), and the layout changes that its netlist needed. The
change was read apart from the work that made it (Kurume-RBM design review,
sections Review of the peak changes after freeze and Review of release
1.2's change). Trials t31 to t37 led to the layout (``runs/table.rst``),
and their timing on sign-off's extraction comes from our own session on
OpenROAD's extraction of the routed DEF, which read t37 at +59.9 ps against
sign-off's +63.3 ps in r15.

RTL
---

The six steps of the sixth attempt at the peak goal, then:

* the free walker's retransmit bank hint takes a start's head through the
  tag compare alone (6a38d50);
* an ACK or a retransmit request waits until the enqueues accepted before
  it have reached the table (43f048b), so an enqueue that waits for an
  allocator refill is still covered;
* the free/retransmit turn at a bank passes only when one of them wins the
  descriptor macro (2d5a31d), and the read pick chooses between two
  constant orders (a3a8f27), which left no index of the pick open to the
  equivalence check;
* the retransmit completion queue keeps only the slot of each beat and
  looks its flow and plane up as the beat leaves (ba33a5e).

Synthesis gives 58,546 cells with 14,860 registers and 677 clock gates.
The peak run takes 4,124 cycles, and the relink run 1,844.

Layout
------

Against release 1.1's flow (trial t31: utilization 65.01%, the latest
clock sink at 302.7 ps) the layout changed in four places, each for what
the trials showed:

* Hold repair may take the kit's HB delay cells, which give about twice
  BUFx2's delay for their area. The 8,411 hold cells of t31 took 684 um2.
* The clock tree leaves BUFx8 out. With it, most sinks sat nine levels
  deep and the latest came at 303.5 ps (t32a), without it 288.8 ps (t33a).
* The routed repair aims setup at 45 ps, since what detailed routing takes
  or gives varies by some 15 ps between placements (t34a: 50.2 ps against
  t33a's 38.1 ps).
* After the tree is built, each clock gate that drives a gated subtree
  becomes ICGx2. The tree roots every gated subtree in a BUFx24, which an
  ICGx1 drove at 59.6 ps of slew against 60 ps (t36), and ICGx2 at 53.0 ps
  (t37).

Two netlists of the RTL before the completion queue change (t35a, t35c)
met setup at SS by only 26.9 and 25.1 ps on sign-off's extraction, because
the routed repair could not size the path from the free walker into the
queue's fields past about 20 ps in its own timing. A late clock on the
queue's fields gained up to 13 ps but put them over the 300 ps insertion
limit (t35d) and was dropped. The completion queue change took an 8-to-1
mux off that path (t36: 56.6 ps), and the worst path now runs inside the
free walker, from ``u_free.id_rd[1]`` to ``u_free.walk_room[3][1]``.

Before and after
----------------

==========================  ====================  ====================
figure                      r14 (0aa02af)         r15 (6a40af5)
==========================  ====================  ====================
synthesized cells           55,435                58,546
registers                   14,603                14,860
setup, func SS, TT, FF      +42.8, +299, +357     +63.3, +280, +360
setup, shift SS, TT, FF     +290, +557, +691      +293, +562, +711
hold, SS, TT, FF            +19.5, +17.7, +10.6   +29.6, +18.1, +11.9
clock insertion, SS         252.8 to 279.4 ps     259.9 to 296.5 ps
clock skew, SS (own check)  60.0 ps               69.9 ps
clock skew, FF (own check)  41.4 ps               49.2 ps
clock slew, worst tree pin  56.7 ps at SS         53.0 ps at SS
port skew, SS, core_clk     4.5 ps                7.0 ps
slow model's core_clk       1,068.3 ps            1,051.1 ps
minimum period
static drop, VDD and VSS    15.47%, 15.39%        15.54%, 15.42%
power                       131.7 mW              132.3 mW
utilization, routed         63.7%                 64.2%
SLVT share                  14.0%                 12.0%
port cells and first        310 ports, none over  310 ports, none over
registers by their pins
read-back, SS setup         -33.3 ps (fails);     -6.6 to +6.1 ps
                            corrected -6.9 to
                            +6.5
coverage, lines, branches   99.3%, 97.6%          99.1%, 97.5%
mutants, all and control    100%, 75%             90%, 75%
peak run                    4,153 cycles          4,124 cycles
relink run                  1,876 cycles          1,844 cycles
==========================  ====================  ====================

The mutants' new survivors are 4 and 109 from the six steps and 12 and 21
in the ACK queue's wait. The locked bench cannot reach them, and the
crossbar, allocator and ACK unit tests of ``make units`` kill all four
(survivor 21 only through the ACK unit test's reset-state check, since no
port sees it).

Sign-off
--------

The whole sign-off ended::

  OPEN  ir           0 of 2 items passed, 1484 s
          fail drop/VDD: 15.543 % (at most 3), 109 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416) [open: ...]
          fail drop/VSS: 15.416 % (at most 3), 108 mV at u_table.g_lane[0].u_tail.u_macro (80.684, 76.032) [open: ...]
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN rbm (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

Every check passed but the static drop with the supply fed at the strap
ends, which stays in the pending list. The peak goal's row is gone from it.
The own checks that follow in ``make signoff`` all passed
(``runs/signoff_excerpt.txt`` holds their lines): the scan shift through
all eight chains with the tester's windows, the four-state reset check,
the utilization, SLVT and port targets, the clock check at SS, TT and FF in
both modes, the GDS layer check and the view read-back with its registered
top at both corners. ``make signoff`` took 42 minutes on 8 cores.

The release bars ran once, afterwards, on the same build::

  FAIL  ir           0 of 2 items passed, 1129 s
          fail drop/VDD: 15.543 % (at most 3), 109 mV at u_table.g_lane[1].u_head.u_macro (64.316, 76.416) [open: ...]
          fail drop/VSS: 15.416 % (at most 3), 108 mV at u_table.g_lane[0].u_tail.u_macro (80.684, 76.032) [open: ...]
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL rbm (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

Under the release bars the pending drop fails instead of staying open, and
every other check passed again, the record check among them against r15's
own figures. The release run took 1,214 s.

Not run or not checked: the release run times the block alone, not flat in
a top level. The SRAM figures rest on typical-only views. The tester's
windows are asserted on the scan check's own tester, not on a tester
program. The review benches (``tests/review``) are not part of ``make
test``, and their turn case fails (finding Q1, a listed miss).
