Scan inputs: hold in shift
==========================

Run r1 was the first routed layout (synthesis of 61,614 cells). Its own
report at SS gave setup -45.9 ps and hold +12.6 ps, and +5.3 ps at FF, with
no router markers. The first sign-off of slack and limits on it failed in
shift mode and on the ports:

::

  fail hold/shift/FF: -0.039134 ns, scan_in[0] to u_table.g_lane[0].merge_wait[85]$_SDFFE_PP0P_/SI
  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[5]

The scan inputs were stitched after ``buffer_ports`` ran, so most of them
reached their first flop bare, and the functional constraints give them no
hold check (they are bounded like asynchronous pins there). No repair saw
the path. In shift mode the input counts from the mean clock arrival, and
this flop is clocked 24 ps after the reference flop.

A new stage after global routing reads the shift constraints in a session
of its own, puts a ``BUFx2`` on each scan input that drives no buffer and
repairs hold. The functional repair is untouched.

===================  ===============  ===============
figure               r1               r3
===================  ===============  ===============
shift hold, SS       -58.9 ps         +22.7 ps (own estimate)
shift hold, FF       -39.1 ps         +7.8 ps (own estimate), met at sign-off
scan inputs bare     2                0
===================  ===============  ===============

The stage added 1,239 hold buffers in r3, most of them for the 5 ps margin
on scan paths that already met hold, which is more area than the misses
need.
