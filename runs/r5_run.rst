Run r5: the frozen RTL from a clean build
=========================================

Run r5 is ``make signoff`` from an empty build folder at commit 15937e5, the
RTL frozen at f184d55 with the corrected scan stitching. Synthesis gave
58,525 cells, and the layout took about four minutes from the floorplan to
the GDS. The whole sign-off ran with 8 cores in 25 minutes and was recorded
(``runs/signoff.csv``).

The retransmit engine's one-hot read pick took most of the slow-corner miss
away. The worst path still starts at the free walker's bank hint and now
ends in the completion queue's tag store, one cell row from the pick:

::

  fail setup/func/SS: -0.045293 ns (at least 0), u_free.walk_issue[2][2]$_SDFFE_PP0P_/QN
       to u_retx.u_cplq.meta[3][1]$_SDFFE_PP0P_/D; 104 of 31220 endpoints miss, by 1.176 ns in all
  fail hold/shift/FF: -0.004613 ns (at least 0), scan_in[0] to
       u_table.g_lane[0].tail_view[3]$_SDFFE_PP0P_/SI; 1 of 31186 endpoints miss
  fail drop/VDD: 3.4969 % (at most 3), 24.5 mV at u_table.g_lane[1].u_head.u_macro (64.766, 76.704)
  fail lvs shorts: 12 shorts: VDD to _015348_ to _015353_ to _015358_, ...

The new netlist brought back the router markers at the west-facing head and
tail table macros, which run r4 had routed clean: 680 after detailed
routing, all between x = 60 and 90 um and y = 60 and 90 um, with 17 DRC
markers and 12 LVS shorts at the same pins. The scan inputs' hold stage kept
2 ps of margin, and the extracted wires of this netlist took 6.6 ps of it
at the fast corner.

=====================  =================  =================
figure                 r4 (9a8c91b)       r5 (15937e5)
=====================  =================  =================
setup, func SS         -108 ps            -45.3 ps
endpoints missing      246                104
hold, func FF          +4.0 ps            +7.6 ps
hold, shift FF         +6.7 ps            -4.6 ps
router markers         0                  693
DRC, LVS shorts        0, 0               17, 12
static drop VDD, VSS   3.48%, 3.38%       3.50%, 3.36%
scan shift check       chains 6, 7 fail   all eight pass
power                  129.9 mW           129.9 mW
=====================  =================  =================

Run r5 ended with SIGNOFF FAIL, because the hold, router, DRC and LVS misses
had no pending row when it started. Run r6 repeated the whole sign-off on
the same build with those rows in place, and again ended with SIGNOFF FAIL
on one item that still had no row: the routing check's trace found 159
shorts, on M2 in the band (x 113 um, y 92 to 98 um) and at the same table
macro pins.

::

  fail shorts: 159 shorts: net7044 to net8402 on M2 at 113.139 92.025 um, _047280_ to net5348 on M2 at 113.328 97.929 um, ...

That row is now in ``signoff/pending``, so the next whole run on this build
is expected to end OPEN, but no such run was made. The next steps are in
the open items of the README. Not checked: a release run, and the hand-off
views.

Runs r8 to r10 closed every miss of this run but the peak goal
(``final_run.rst``).
