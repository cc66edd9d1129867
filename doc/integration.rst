Kurume-RBM integration notes
============================

The NIC has two instances of ``rbm``, one for each 800 Gb/s port. They share
nothing, and each is placed as one hard block of about 210 x 140 um, with the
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
21.6 um over the whole height. The top level connects to every strap. Below
them the block has M6 straps (0.288 um every 10.8 um), M5 straps (0.12 um
every 5.4 um) and the M1 and M2 rails, and the macros take supply on their own
M4 pins from M5. The block's static IR drop is within 3% per rail measured
from the M7 straps, with every SRAM at its full load, so the drop above the
straps is the top level's own budget. There are no shapes on M8, M9 or V7 to
V9.

Hand-off views
--------------

The views are built by the Makefile from a clean checkout and will come at
sign-off:

===================  ===========================================================
view                 content
===================  ===========================================================
GDS                  routed block on the seven-layer stack, with macros merged
LEF                  abstract with pins, M7 supply straps and obstructions on
                     M1 to M7
Liberty              timing model of the ports at the slow and fast corners
netlist              Verilog of the routed block, macros as instances
SPEF                 parasitics of the routed block
SDC                  constraints for ``func`` and ``shift``
technology           the seven-layer technology files and the script that
                     derives them from the kit
===================  ===========================================================

Figures in these views that depend on the SRAM models are estimates, because
the kit has typical views only for the macros.
