Correlation of the layout tool's timing with sign-off
=====================================================

In release 2.1 the routed repair's gate read +47.3 ps of setup at SS where
sign-off read +63.3 ps, and 17.65 ps of that gap came from the layout
tool's extraction (run record Run r20: release 2.1, section Setup in the
two tools). The flow now gives the layout tool sign-off's wire values. On
release 3.0's full runs the routed repair read +59.3 ps where sign-off read
+51.5 ps (t53b) and +55.3 ps where it read +50.8 ps (t53d, another
placement seed). With the kit's values the same netlist read 15.8 ps
pessimistic (t53c).

Which parasitics each stage uses
--------------------------------

Every stage sources ``flow/rc.tcl``. The estimates take its values and the
routed stages extract:

==================================  ==============================================  ==========================
stage                               parasitics                                      values before t53b
==================================  ==============================================  ==========================
detail_place, scan order,           ``estimate_parasitics -placement``: one         kit's ``set_wire_rc``,
clock tree (data)                   value per um for every signal wire              32.3 ohm, 0.1733 fF
clock tree (clock wires)            ``set_wire_rc -clock -layer M5``                kit's M5, 19.3 ohm,
                                                                                    0.1716 fF
global_route, shift_hold            ``estimate_parasitics -global_routing``:        kit's ``set_layer_rc``
                                    each layer's and cut's value on the guides
detail_route, repair_routed         the layout tool's ``extract_parasitics``        kit's rules file
                                    with a rules file
metal-only change                   the same extraction                             kit's rules file
SPEF view and sign-off              OpenROAD's ``extract_parasitics``, kit's        unchanged
                                    rules, cut resistance from ``setRC.tcl``
==================================  ==============================================  ==========================

The 14.5% does not come from the kit's ``setRC.tcl`` values, which only
the estimates read. It is the layout tool's extraction reading more
capacitance than sign-off's from the same rules file and the same routed
layout. Its options (``-cc_model``, ``-context_depth``,
``-coupling_threshold``) and its older extraction versions left the total
within 2% of 123.5 pF, and ``set_layer_rc`` does not reach it.

The fit
-------

``scripts/layer_rc fit`` reads every net's wire length on each layer and
its vias from a routed DEF, and its total capacitance and resistance from
a SPEF. It fits capacitance per um of each layer, and resistance per um of
each layer plus each cut's resistance, by least squares with each net
weighted by the inverse of its length. That weighting takes a net's error
as growing with its wire, and it keeps the design's totals exactly. Clock
nets with a non-default rule (209 in r20) are left out. The same fit of the
layout tool's own extraction of the layout gives the layer's scale, which
is sign-off's capacitance per um over the layout tool's. ``make layer-rc``
runs both and writes ``flow/layer_rc.tsv``, and ``flow/rc.tcl`` reads it.
The routed stages extract with the kit's rules file, each metal's
capacitance tables multiplied by its scale (``scripts/layer_rc rules``,
written to ``build/rc`` by make).

The committed table comes from run r20's routed layout (``make metal``:
``build/metal/rbm_final.def`` and ``11_metal.odb``) and its sign-off's
``parasitics/SS.spef``, copied into ``build/r20``. Its 69,596 nets hold
656 mm of wire. Resistance fits to a median error of 0.1% a net, and the
fitted cuts come out at 17.5 to 17.8 ohm (V1 to V3), 12.2 to 12.3 ohm (V4,
V5) and 8.6 ohm (V6), against the 17.2, 11.8 and 8.2 ohm that sign-off
sets, the difference being the landing metal. Capacitance fits to a median
error of 11.8% on nets of 1 fF and more, because a net's couplings depend
on its neighbours, which a value per um cannot see. M1 carries no signal
wire in this layout and keeps the kit's values. Per um:

=====  ==========  ==========  ========  ========  ============  =====
layer  R kit       R fitted    C kit     C fitted  C layout      scale
       (ohm)       (ohm)       (fF)      (fF)      tool, kit
                                                   rules (fF)
=====  ==========  ==========  ========  ========  ============  =====
M2     46.23       29.95       0.1845    0.1755    0.2224        0.789
M3     36.33       31.38       0.1540    0.1412    0.1643        0.860
M4     20.31       17.99       0.1894    0.1957    0.2185        0.896
M5     19.30       18.98       0.1716    0.1288    0.1698        0.759
M6     11.86       11.87       0.1761    0.1869    0.1854        1.008
M7     12.53       12.51       0.1470    0.1471    0.1428        1.030
=====  ==========  ==========  ========  ========  ============  =====

The layout tool's excess lies on M2 to M5 (27%, 16%, 12% and 32%), and M6
and M7 read within 3% of sign-off. Short nets run mostly on M2 and M3,
which fits their reading 24% high in r20. Why the layout tool reads these
layers higher could not be settled from its output. The kit's estimates
were off in other places: M2's resistance 54% high and M5's capacitance
33% high, so the tree's clock wires were estimated a third heavier than
sign-off extracts them. The placement value is now the mean of the fitted
layers weighted by r20's wire on each, 21.6 ohm and 0.1633 fF per um.
The same fit on t53b's own layout gave capacitances within 3.3% of r20's
on every layer.

Trials
------

t53a
  r20's routed database (``11_metal.odb``) timed in a layout tool session
  of its own, with the flow's timing setup (``flow/load_corners.tcl``,
  ``read_modes``) and an extraction with the scaled rules, no layout
  step. The same session with the kit's rules gives r20's figures below.

t53b
  ``make final LAYOUT_THREADS=2`` with the flow of commit 6c4cd88 on the
  RTL of main 9448e54 (59,801 synthesized cells), then ``make gds`` and
  ``signoff run signoff/rbm.toml --only slack --out build/signoff-slack -j
  2``, which passed 36 of 36 items.

t53c
  The same netlist through main 9448e54's flow, with the kit's values, in a
  checkout of its own, and the same ``make final gds`` and ``--only
  slack``.

t53d
  As t53b with ``PLACEMENT_SEED=3`` into ``build/flow-seed3``, its sign-off
  run taking it through a ``build/flow`` link.

Before and after
----------------

==============================  ==========  ==========  ==========  ==========  ==========
figure                          r20         t53c        t53a        t53b        t53d
==============================  ==========  ==========  ==========  ==========  ==========
wire values                     kit         kit         fitted      fitted      fitted
net capacitance, layout tool    123.49 pF   125.72 pF   107.73 pF   109.09 pF   107.94 pF
net capacitance, sign-off SS    107.83 pF   109.67 pF   107.83 pF   109.30 pF   108.13 pF
setup func SS, layout tool      +47.3       +48.0       +64.1       +59.3       +55.3
setup func SS, sign-off         +63.3       +63.8       +63.3       +51.5       +50.8
layout tool minus sign-off      -16.0       -15.8       +0.8        +7.8        +4.5
hold FF, layout tool            +12.3       +12.5       +12.0       +12.6       +12.1
hold FF, sign-off               +12.0       +12.2       +12.0       +12.6       +11.5
hold cells                      1,645       2,292       -           1,851       2,053
SLVT share of logic instances   9.0%        12.0%       -           10.6%       10.7%
logic instances                 -           70,005      -           68,943      68,632
==============================  ==========  ==========  ==========  ==========  ==========

Slack is in ps. r20's and t53a's layout is release 2.1's, and the others
are release 3.0's. The layout tool's figures are those of the routed
repair's gate (r20: the metal-only stage's gate, t53a: the database timed
again). Instances and SLVT come from ``scripts/check_targets``.

With the kit's values the tree's repair started from -108.7 ps at SS in
t53c and from -69.2 ps with the fitted ones in t53b, and the repairs
before routing ended 1.5 to 22 ps higher in t53b. Sign-off reads 12 ps less
setup in t53b than in t53c because the flow no longer repairs against the
16 ps that the layout tool used to add. The fitted run takes 441 fewer
hold cells, 1,092 fewer SLVT instances and 1,062 fewer logic instances.
Power was not measured.

Where the rest of the gap lies
------------------------------

In t53c both tools name ``u_xbar.g_kind[1].g_bank[4].forward_slot_q[1]``.
Read into the same session, sign-off's SPEF takes it from +48.04 to
+63.19 ps and sign-off's timer reads +63.75 ps, so the extraction gives
+15.15 ps and the timer +0.56 ps, as in r20.

In t53b both name ``u_retx.u_cplq.meta[5][1]``. Sign-off's SPEF takes it
from +59.26 to +51.06 ps and sign-off reads +51.49 ps, so the extraction
gives -8.20 ps and the timer +0.43 ps. With sign-off's parasitics the
worst path starts at ``u_free.walk_head[0][60]`` instead of
``walk_live[1][3]``. On that path the data arrive 7.9 ps later, the launch
clock 3.0 ps later and the capture clock 1.7 ps later than on the layout
tool's own extraction. The totals agree to 0.2%, but a net of 1 fF or more
reads between 0.92 and 1.07 times sign-off's (10th and 90th percentile,
median 0.986), and the default-width clock nets read 4% high. Fitting the
scales on nets of 1 fF and more only moved the layout tool's reading of
t53b by 0.9 ps, so the table keeps the fit over all nets.

In t53d the layout tool's worst endpoint is ``u_retx.req_desc_ptr[9]``
(+55.26 ps) and sign-off's ``u_retx.u_cplq.meta[2][1]``, which the layout
tool reads at +55.96 ps, on sign-off's SPEF at +50.50 ps, and sign-off at
+50.84 ps: the extraction gives -5.46 ps, the timer +0.34 ps and the other
worst path -0.70 ps. Shift at SS reads optimistic by a similar share,
+318.9 against +310.3 ps in t53b and +210.3 against +200.0 ps in t53d.

The estimates on the global routes are closer too, though not equal. On
t53b's database after the shift repair, on the nets that the routed
layout still has, the fitted values give 121.26 pF against sign-off's
109.26 pF on the routed wires (+11.0%), and the kit's values gave 126.07
pF (+15.4%). Resistance comes to -2.5% against +5.1%. What is left lies
in the estimate's wire rather than in the values per um, and was not
traced further.

Open points
-----------

The layout tool now reads within 8 ps of sign-off on every layout tried,
but on release 3.0's it reads 4.5 to 7.8 ps optimistic, where it read 16
ps pessimistic before. The routed repair's floor of 40 ps and its aim of
45 ps no longer carry that hidden margin, so a layout that just passes the
gate could read about 32 ps at sign-off, under the release's aim of +40
ps. The gate's floors were not changed here. Hold at FF agrees within 0.6
ps.

Not run: sign-off's clocks, electrical, power and the other checks on
t53b and t53d, the views, the clock check's seeds, and a whole sign-off
run. The metal-only stage still extracts with the kit's rules, because it
changes release 2.0's layout, whose gate was set on them. The table comes
from release 2.1's layout, so it should be fitted again from release
3.0's released layout and its sign-off run (``make layer-rc
LAYER_RC_RUN=...``), which needs a ``build/signoff-full`` run on that
layout.
