Runs r11 and r12: closure at a fixed outline
============================================

Runs r11 and r12 are ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder, at commits fd70f74 and 4d071cd. They bring together every
change of this round: the fixed outline, the plan's pins, the clock slew
limit in the SDC with the tree built to it, ``scan_en`` timed in the shift
mode, the free walker's walk arrays, the crossbar change for the peak run,
the bench's new mutant cases, and the hand-off views with their read-back.
Synthesis gave 55,435 cells, and both runs built the same DEF.

Run r11 failed one check. With ``scan_en`` free in the shift mode, the
functional inputs reach their port registers through the scan muxes, and
that mode bounds them like asynchronous pins (a maximum delay and no hold
check), so the crossing check took each one as an asynchronous input::

  FAIL  crossings    7 of 8 items passed, 552 s
          fail unlisted/shift: 423 crossings with no [[crossing]] entry:
          ack_flow[7] (asynchronous) to ack_port_flow[7] (core_clk), ...

While the chains shift, the tester holds the functional inputs still, so
the sign-off configuration now lists them as static in the shift mode
(4d071cd). A budget against the clock would have been the other way, but the
specification gives these ports none in that mode. Run r12 repeats r11 with
that entry.

Setup at SS and the placement seed. The worst path runs from the free
walker's walk state in the east column to a retransmit slot's state in the
west one, about 45 gates and 1,040 ps of logic, all SLVT. With the plan's
pins the retransmit logic sits under the south-west corner, and the path's
long net climbs around the table macros at the west end of the band. At the
default placement seed the routed design missed by 14.2 ps in sign-off
(trial t25, 8 endpoints)::

  repair_routed: slow setup -16.7/-107 hold 28.4/0, fast setup 361.9/0 hold 10.7/0, ...
  fail setup/func/SS: -0.014179 ns (at least 0), u_free.walk_issue[5][3]$_SDFFE_PP0P_/QN
       to u_retx.state[4][1]$_SDFFE_PP0P_/D; 8 of 31266 endpoints miss

The launch clock reached the walker 44 ps after the capture clock reached
the retransmit slot. Seed 3, which the floorplan trials had chosen among
three seeds (``regions.rst``), met the clock in r11 and r12::

  repair_routed: slow setup 16.9/0 hold 23.6/0, fast setup 377.0/0 hold 12.1/0,
    slow_shift setup 305.2/0 hold 23.6/0, fast_shift setup 691.9/0 hold 12.1/0 ps (worst/total)

The margin depends on the draw, which the README lists as a weakness.

==========================  ====================  ==================
figure                      r10 (dbf45b0)         r12 (4d071cd)
==========================  ====================  ==================
synthesized cells           56,493                55,435
die                         227.772 x 152.55      227.772 x 152.55
setup, func SS, TT, FF      +21.8, +269, +364     +27.6, +300, +377
setup, shift SS             +416 ps               +325 ps
hold, SS, TT, FF            +27.6, +17.4, +11.4   +23.3, +18.3, +11.9
clock slew, worst tree pin  86.8 ps at SS         53.2 ps at SS
static drop, VDD and VSS    1.58%, 1.41%          1.58%, 1.42%
power                       129.9 mW              130.2 mW
utilization, routed         62.5%                 62.6%
coverage, lines, branches   97.9%, 96.5%          99.3%, 97.6%
mutants, all and control    96.7%, 70%            100%, 75%
peak run                    4,166 cycles          4,153 cycles
verdict                     OPEN (peak goal)      OPEN (peak goal)
==========================  ====================  ==================

The shift mode now times far more paths, because ``scan_en`` is free there,
and the whole ``make signoff`` took 44 minutes against 20 for r10.

The project's checks after the sign-off command passed but one. The clock
check read ``core_clk`` with 244.5 to 286.8 ps of insertion delay, 74.3 ps
of skew and 53.2 ps of slew at SS, against limits of 300, 75 and 60 ps, and
``fabric_clk`` well within its own. The read-back of the hand-off views
failed on two ports, because the Liberty model's input arcs differ from
sign-off's by more than the tolerance of 40 ps at SS and 25 ps at FF::

  check_views: FAIL slow setup enq_desc[6] 236.1 ps against sign-off's 283.1
  check_views: FAIL slow hold enq_desc[6] 259.1 ps against sign-off's 214.6
  check_views: FAIL slow setup ack_valid 233.8 ps against sign-off's 277.4
  check_views: FAIL fast hold enq_desc[6] 143.8 ps against sign-off's 115.5

The model is 45 ps optimistic for hold at ``enq_desc[6]``, which would hide
a hold miss at the top level. The path shows the cause. The pin stands on
the west edge at y = 101.1 um, but the placer put its port register
(``u_enqueue.port_item[16]``) at x = 186.4 um, near the east column, and the
first cell of the path 86.8 um from the pin. The pin thus drives 17.6 fF of
wire with a slew of 146 ps, which the model's lumped pin and sign-off's
distributed wire time differently. The plan wants the port registers by
their pins, and nothing in the flow holds them there. The miss stands in
``signoff/pending``. Not run: ``signoff
run --release``.
