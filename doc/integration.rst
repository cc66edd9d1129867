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
every SRAM draws its full load: 1.58% on VDD (11.0 mV) and 1.41% on VSS
(9.9 mV) in run r10. That leaves the top level 1.42% (10.0 mV) on VDD and
1.59% on VSS from the bumps to the block's straps, including the M8 and M9
mesh and the vias down to M7.

Hand-off views
--------------

``make views`` builds the views from a clean checkout into
``build/flow/views``, and ``make gds`` writes the GDS to ``build/flow``:

===================  ==================  ============================================
view                 file                content
===================  ==================  ============================================
GDS                  ``rbm_final.gds``   routed block on the seven-layer stack, with
                                         the cells' layouts merged and each SRAM an
                                         empty cell, since the kit's SRAMs have no
                                         layout
LEF                  ``rbm.lef``         abstract with the pins, the M7 supply straps
                                         and every layer from M1 to M7 blocked
Liberty              ``rbm_slow.lib``,   timing model of the ports at SS and at FF,
                     ``rbm_fast.lib``    each written in a session that read only its
                                         own corner
netlist              ``rbm.v``           Verilog of the routed block, macros as
                                         instances
SPEF                 ``rbm.spef``        parasitics of the routed block
SDC                  ``constraints/``    ``func.sdc`` and ``shift.sdc``
technology           ``build/tech``      the seven-layer technology files, derived
                                         from the kit by ``scripts/make_tech7``
===================  ==================  ============================================

The timing models are written without the ports' driving cells, because the
top level drives the pins with its own cells. They leave out the path
exceptions with ``-through`` or ``-to`` (the register handshake's crossing
paths), so they are tighter there than the block. The SDC files source the
sign-off command's helper for the port budgets (``/opt/signoff/sdc.tcl``).
Figures in these views that depend on the SRAM models are estimates,
because the kit has typical views only for the macros.
