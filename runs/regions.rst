Logic regions of the plan at placement
======================================

The plan puts three groups of logic in fixed places: the table forwarding
(compare, pick and mux of each lane) in the table channels and just east of
the table cluster, with the PSN table's own compare and mux beside the PSN
macro, and the crossbar's bank ports (arbiter and both write buffers) in the
band at the mouth of each bank's channel. Run r10 built none of them, and
its worst setup path, from the free walker's bank hint to the retransmit
pick (38 gates, +21.8 ps at sign-off), crosses the die. We built each group
as a region in global placement, together with two ways of keeping that
path's two ends together, on the frozen netlist (56,493 cells) with the
outline and pins of the plan.

Synthesis flattens the design and names only registers and clock gates, so
a region holds the named registers of its unit and the logic cells in the
fanin of their data pins, back to the nearest register, macro or port
(``fanin_cells`` in the trials' global placement script). Each region is an
odb region with one group, chosen by ``plan_regions`` in the placement
settings, and its boxes are sized for its cells at 65%. The layout tool's
global placement keeps a group inside its boxes whether the region is
inclusive or suggested (both gave the same placement in t17), so every
region here acts as a fence.

Global placement's seed moves the worst slack by more than most of these
trials do. Three seeds of the same layout spread 24 ps at placement and
41 ps after global route (t16), and placement does not tell which seed ends
best. Every trial that came near the base was therefore repeated at seeds 2
and 3 (``-random_seed`` on ``global_placement`` in a scratch edit) and
taken to global route with ``make build/flow/7_global_route.odb``.

Figures are the worst setup slack at SS in ps, at placement with ideal
clocks (``reports/placed.log``) and after the repair on the global routes
with the tree built (``global_route_repaired``), for seeds 1, 2 and 3, with
the mean. Route demand is the global router's usage of its resources.

=====  ================================  =======================  ========  =======================  ========
trial  regions                           placed (1, 2, 3: mean)   demand    global route             demand
=====  ================================  =======================  ========  =======================  ========
t15    none, r10's pins by edge          +14.8, +4.2, -7.4: +3.9  19.5%     -0.5, -14.2, -9.4: -8.0  20.3%
t16    none, the plan's pins             +12.7, +12.9, -11.6:     19.9%     -33.5, -16.1, +7.8:      20.6%
                                         +4.7                               -13.9
t17    bank ports                        -89.7                    24.3%     not run
t18    table lanes, PSN logic in them    -33.5, -48.8, +33.8:     22.8%     -28.5, -83.2, +17.4:     23.4%
                                         -16.2                              -31.4
t19    retransmit walks                  -222.8                   22.0%     not run
t20    t18 and t19, boxes at 72%         -22.8, -34.6, -3.2:      23.8%     -48.4, -10.7, +20.6:     24.4%
                                         -20.2                              -12.8
t21    free walks                        -220.9                   34.7%     not run
t22    table regions as planned          -22.0, -48.1, -2.4:      23.7%     -42.0, -4.3, +7.9:       24.3%
                                         -24.2                              -12.8
=====  ================================  =======================  ========  =======================  ========

No trial overflowed but t21 (36,628 at placement), and hold met after every
repair on the global routes (at least +11.0 ps at SS and +4.4 ps at FF).

Pins (t15, t16). The plan's pins (committed before these trials) and r10's
pins by edge differ by 0.8 ps at placement and 5.9 ps after global route on
the mean of three seeds, well inside the spread of the seeds. At seed 1,
which the flow used, the plan's pins read -33.5 ps after global route,
where r10's pins read -0.5 ps.

Bank ports (t17). Each bank's 474 registers and clock gates and the logic
that feeds only that bank (about 1,280 cells and 269 um2) went into a 32 x
12.9 um box at its channel's mouth. The eight boxes fill the band along both
macro rows, and the logic that the fence keeps out, the free walker's among
it, moves away from the banks it reads. The hint path got 102 ps worse
(``u_retx.state[2][1]`` at -89.7 ps, 8,761 ps in all) and demand rose by
4.6 points.

Table regions (t18, t22). Each lane's stage registers and their fanin come
to 390 to 530 um2, and they take the lane's two channels, whose blockages
the trial removes, and a strip 18 to 24 um wide east of the cluster. In t18
the PSN writes and their forwarding stay in the lanes (the channels were
opened in the floorplan for that run). In t22 they go into a box of their
own east of the PSN macro, as the plan has it (1,720 cells, 232 um2).
Neither gains: t22 is 29 ps worse at placement and equal after global route
on the mean of three seeds, and both need 3 to 4 points more of the router.
The worst paths of t22 end at the lanes' pick
(``u_table.g_lane[0].s2_writer``), whose requesters lie all over the die.

The worst path (t19 to t21). In run r10 the free walker's heads happened
to be placed in the south-west, near the retransmit walks, and in t16 they
sit at the east end of the band, 150 um from them. t19 moved the retransmit
slots, their pick and their request registers (3,686 cells) into a box
beside the PSN macro, next to the free walker. The hint path then
shortened, but the retransmit start to the table pick crossed the die
instead (``u_table.g_lane[0].s2_writer`` at -222.8 ps). With the table
regions of t18 beside it (t20) the result equals the base after global
route, at 4 points more demand. t21 went the other way and put the free
walks in the south-west corner, but their fanin takes in the crossbar's
read muxes of every bank (9,284 cells, 1,392 um2), and the corner
overflowed.

The flow places this design better without the regions, so the plan is
corrected: the table channels stay routing-only, and the table pipeline,
the bank ports and both walkers are left to the timing-driven placement.
The region builder of these trials stands in commits eb0c425 (bank ports),
3af6dbb (tables) and 09d8cd9 (walkers), and left the flow with the
correction. The hint path can be shortened for certain only in the RTL, by
the registered hint that cost the peak run 486 cycles.

Seed of global placement
------------------------

With the plan's pins and no regions, the whole layout at seed 1 (t23) ended
the ECO stage at -13.5 ps, and the slack part of sign-off failed setup at SS
by 5.5 ps on the hint path, where run r10 had passed by 21.8 ps:

::

  FAIL  slack        35 of 36 items passed, 318 s
          fail setup/func/SS: -0.005474 ns (at least 0), u_free.walk_head[0][13]$_SDFFE_PP0P_/QN to u_retx.state[4][1]$_SDFFE_PP0P_/D; 7 of 31220 endpoints miss, by 0.02866 ns in all

Seed 3, the best of the three after global route (t16c), was taken through
the whole layout (t24). It ended the ECO stage at +26.5 ps with no router
marker, and sign-off's slack and electrical parts passed, with setup at SS
+33.6 ps and hold at FF +11.6 ps. The flow now places with seed 3. This is
a draw, not a fix, and a new netlist or floorplan must be judged over
several seeds again.

=========================  ===============  ===============
figure                     seed 1 (t23)     seed 3 (t24)
=========================  ===============  ===============
global route, repaired     -33.5 ps         +7.8 ps
ECO stage, setup SS        -13.5 ps         +26.5 ps
sign-off setup SS          -5.5 ps          +33.6 ps
sign-off hold SS, FF       +29.0, +12.2 ps  +25.6, +11.6 ps
router markers             0                0
=========================  ===============  ===============

Not checked: no region trial was routed in detail or signed off, and the
global route figures are the flow's own estimate. The seeds were drawn only
at three values. The layouts of t23 and t24 ran only the slack and
electrical parts of sign-off, not routing, DRC, LVS or IR.
