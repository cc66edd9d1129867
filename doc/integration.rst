Kurume-RBM integration notes
============================

The NIC has two instances of ``rbm``, one for each 800 Gb/s port. They share
nothing, and each is placed as one hard block of 227.8 x 152.6 um, with the
west edge toward its transmit scheduler and the east edge toward the receive
path. The block uses every layer from M1 to M7, so the top level routes no
signal over it.

Clocks and resets
-----------------

==================  ==========  ============================================
pin                 edge        requirement
==================  ==========  ============================================
``core_clk``        south       1,111 ps, enters through a bank channel
``fabric_clk``      south       2,222 ps, asynchronous to ``core_clk``
``core_rst_n``      south       asynchronous, low for at least 8 core cycles
``fabric_rst_n``    south       asynchronous, low for at least 8 fabric cycles
``plane_down``      north       asynchronous, synchronized inside
==================  ==========  ============================================

The two resets may be asserted and released in any order. After a core reset
the traffic ports accept nothing for about 260 core cycles while the block
threads its free lists, and STATUS bit 0 shows when it is ready. The
top level must not drive ``test_mode`` or ``scan_en`` high outside test.

Ports
-----

==========  =====================================  ==================  ===========
edge        ports                                  budget outside      output load
==========  =====================================  ==================  ===========
west        ``enq_*``, ``retx_*``                  390 ps              4 fF
east        ``ack_*``, ``free_*``                  555 ps              8 fF
north       ``ahb_*``                              1,000 ps            4 fF
north       ``plane_down``                         asynchronous
south       clocks, resets, test and scan ports    3,000 ps in shift   4 fF
==========  =====================================  ==================  ===========

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R``. The east outputs
are timed with 8 fF of load, which covers a short wire to a repeater but not
the wire across the die, so the top level places a repeater close to each
east pin. All ports are registered inside, except the AHB address phase,
which reaches ``ahb_hreadyout`` and ``ahb_hresp`` through decode logic in
the same cycle.

Power
-----

VDD and VSS are the M7 straps, vertical, 0.544 um wide, one pair every
10.8 um over the whole height. The top level connects to every strap. Below
them the block has M6 straps (0.288 um every 10.8 um), M5 straps (0.12 um
every 5.4 um, every 1.8 um over the macros) and the M1 and M2 rails, and the
macros take supply on their own M4 pins from M5. There are no shapes on M8, M9 or V7 to V9.

The static drop limit of 3% of 0.7 V (21 mV) runs from the bumps to the
cells, so it is shared between the levels. The block's share is what it
drops below its M7 straps when every strap is held at the ideal supply and
every SRAM draws its full load: 1.58% on VDD (11.0 mV) and 1.42% on VSS
(9.9 mV) in run r12. That leaves the top level 1.42% (10.0 mV) on VDD and
1.58% on VSS from the bumps to the block's straps, including the M8 and M9
mesh and the vias down to M7.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow/views``,
each in a layout session of its own, and ``make gds`` writes the GDS to
``build/flow``:

==================  ===========================  ============================================
view                file                         content
==================  ===========================  ============================================
GDS                 ``rbm_final.gds``            routed block on the seven-layer stack, with
                                                 the cells' layouts merged and each SRAM an
                                                 empty cell, since the kit's SRAMs have no
                                                 layout
LEF                 ``rbm.lef``                  abstract with the pins, the M7 supply straps
                                                 and every layer from M1 to M7 blocked
Liberty             ``rbm_slow.lib``,            timing model of the ports at SS and at FF,
                    ``rbm_fast.lib``             each written in a session that read only its
                                                 own corner
reference arrivals  ``rbm_slow_reference.txt``,  clock arrival, early and late, at the
                    ``rbm_fast_reference.txt``   registers that the port budgets count from
SDC                 ``rbm_func.sdc``,            constraints of each mode as sign-off applies
                    ``rbm_shift.sdc``            them to the routed block, in ps and fF
netlist             ``rbm.v``                    Verilog of the routed block, macros as
                                                 instances
SPEF                ``rbm.spef``                 parasitics of the routed block
technology          ``build/tech``               the seven-layer technology files, derived
                                                 from the kit by ``scripts/make_tech7``
==================  ===========================  ============================================

The SDC in ``constraints/`` sets each port budget against the mean clock
arrival at the block's registers through a procedure that the sign-off
command supplies (``at_mean_arrival``), which the top level does not have. The SDC views are therefore written from
the routed design, with both corners loaded, and that procedure is
resolved into plain commands: each budget names the register nearest the
mean arrival at both corners as its ``-reference_pin``, and the driving cells
name no library, so that a file reads at either corner. ``scripts/check_sdc``
fails a view that sources a file or names an absolute path, that procedure or
a library.

The reference registers and their clock arrival behind the clock port, without
the port's driver, are:

==============  =====================================  ==================  ================
clock           reference register                     SS, early to late   FF, early to late
==============  =====================================  ==================  ================
``core_clk``    ``u_table.g_lane[0].s4_head[45]``      237.2 to 274.4 ps   151.3 to 173.7 ps
``fabric_clk``  ``u_regs.u_ahb.ahb_hrdata[15]``        121.5 to 140.8 ps   78.8 to 90.3 ps
==============  =====================================  ==================  ================

For example, a west input may arrive up to 390 ps after the clock edge
reaches the reference register, which at SS is 664 ps after the edge
reaches the ``core_clk`` pin (274.4 ps late arrival and the 390 ps
budget).

The timing models are written without the ports' driving cells, because the
top level drives the pins with its own cells. They leave out the path
exceptions with ``-through`` or ``-to`` (the register handshake's crossing
paths), so they are tighter there than the block. Their delays are nominal,
as a cell's are, so the top level's delay derates apply to them, while their
setup and hold checks already hold the block's 5% derates and take no check
derate of the top level. The models are written in func mode, and shift mode
has its SDC view only. In func mode the block bounds the asynchronous pins
and the scan ports by a delay limit without clock latency, which a model
cannot hold: the model times them like clocked pins, with the block's clock
insertion in their arcs, so the top level bounds them itself (see Clocks and
resets). Figures in these views that depend on the SRAM models are
estimates, because the kit has typical views only for the macros.

Read-back
~~~~~~~~~

``make check-views`` reads the LEF abstract and the Liberty model as a macro
in a small wrapper, one session at SS and one at FF, applies the budgets of
``rbm_func.sdc`` (304 ports) and compares each port's setup and hold slack
with the slack that sign-off reports for it. ``make signoff`` runs it after the sign-off
command. In the wrapper a budget counts from the model's clock pin, moved by
the reference register's arrival, late for setup and early for hold as
sign-off takes it. The check fails where a LEF pin and a model port differ
in name or direction, where the SDC view's budgets differ from those that
sign-off applied, or where a port's slack lies more than 40 ps from
sign-off's at SS or 25 ps at FF. Run r10 passed it, and run r12, with the
plan's pins, fails it on two ports:

======  =====  ==============  ============================  ============================
corner  check  ports compared  r10, wrapper minus sign-off   r12, wrapper minus sign-off
======  =====  ==============  ============================  ============================
SS      setup  265 and 280     -36.1 to +10.3 ps             -47.0 to +5.8 ps (fails)
SS      hold   289 and 290     -11.4 to +34.5 ps             -14.4 to +44.5 ps (fails)
FF      setup  285 and 285     -22.3 to +3.4 ps              -28.2 to +2.5 ps (fails)
FF      hold   289 and 290     -4.1 to +22.0 ps              -5.6 to +28.2 ps (fails)
======  =====  ==============  ============================  ============================

In r10 both ends of the widest range belonged to ``enq_desc[9]``, whose long
input wire the layout tool extracts 32 ps slower than sign-off at SS, and
the model follows the layout tool. In r12 they belong to ``enq_desc[6]``
(and ``ack_valid`` at SS setup), whose port register the placer put far
from its pin, and the model is 45 ps optimistic for its hold at SS. Until the cause is mended, the top level should take the
block's input hold from the flat timing of both netlists rather than from
the model. ``enq_ready`` reads 25 ps slow at SS, because
the model gives that pin 5.3 fF for the long wire behind its output buffer.
Sign-off reports an input's slack only where the input starts the worst path
to some register, so 39 inputs at SS have no setup slack to compare and 15
no hold slack. The 22 asynchronous and scan ports are not compared.

Changes after release
---------------------

The repair stage (``make repair-routed``, in ``flow/repair_routed.tcl``) is
part of every build and not an ECO. It times func and shift at SS and FF on
the extracted wires of the routed design, repairs setup and hold there and
writes the final database, ``build/flow/10_final.odb`` and its DEF.

A change to a released block starts from a copy of the released database,
never from a new build, so that everything the change does not touch stays
as it was signed off. Each change lives in ``eco/`` with targets of its own,
and writes into a build folder of its own:

* An RTL or testbench change is a patch in ``eco/`` that make applies to a
  copy of the sources. The changed RTL is synthesized, and the changed
  registers' input logic is copied into the copy of the database, because
  no tool works out a functional patch.
* A script in ``eco/`` edits the copy of the released database: it takes
  out the fillers, makes its edits, legalizes only the new and resized
  cells, routes the changed nets, fills again and times both modes at both
  corners.
* The change has its own sign-off configuration, which includes the same
  limits as the block's and names the patched DEF and GDS, and, after a
  functional change, the new synthesized netlist. Its ``[frozen]`` table
  names the released DEF as the start and lists under ``keep`` what must
  stay as it was, such as ``ports``, ``pins``, ``pin_order`` and
  ``outline``, with ``base_layers`` for a metal-only change. ``signoff help
  settings`` lists its keys (``frozen.*``), and every exception under
  ``except`` needs a reason.
