Static drop at the table macros
===============================

The whole sign-off of run r3 measured 3.22% on VSS and 2.91% on VDD against
the 3% limit, both at the table macros in the band:

::

  fail drop/VSS: 3.2159 % (at most 3), 22.5 mV at u_table.u_psn.u_macro (180.582, 76.56)
  figures: power_mw=129.81 macro_power_mw=113.16

Sign-off loads each macro with its Liberty power plus the stated access
power, 113 mW for the 21 macros against the 47 mW of the power grid
section of the plan, so the grid carries about twice the current it was
sized for. A table macro is 8.36 um wide and had a single M5 pair over it
at the 5.4 um pitch, which fed all 44 of its M4 supply stripes.

The macro grid now adds M5 pairs every 1.8 um over each macro, joined to M6.
The flow's own grid analysis at SS (default activity) gave:

=======================  ==============  ==============
layout                   VSS             VDD
=======================  ==============  ==============
r3, one pair a macro     4.20%           3.65%
r4, pairs at 1.8 um      3.26%           3.48%
=======================  ==============  ==============

Sign-off of r4, on a later netlist and its own workload, still measured
3.38% on VSS and 3.48% on VDD, now at the head macro of lane 1 and the tail
macro of lane 0 in the west cluster. The extra M5 pairs moved the worst
point but did not bring it under the limit. What is left is the path from
the M7 straps (21.6 um apart) through three M6 crossings of each macro.
Denser M6 straps over the band, or M7 straps at 10.8 um, are the next step,
and both take tracks from the crossbar buses, so they have to be judged at
global route. Not checked: current density, which sign-off does not judge.
