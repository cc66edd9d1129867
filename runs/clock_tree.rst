Clock tree: buffers and the SRAM clock pins
===========================================

The first tree was built on the placed design of RTL 6bb17f4 (60,100
synthesized cells, setup -8.4 ps on ideal clocks), with LVT buffers, a skew
limit of 30 ps and the 26 SRAM clock pins taken off before the tree and hung
on the nearest register leaf after it. Setup fell to -58 ps, and the fast
corner missed hold at 1,381 endpoints, which took 4,834 hold buffers.

The worst hold paths were the SRAM inputs. The macro clock pin had come
72 ps after the flop that feeds it:

::

  167.2 ^ u_table.g_lane[0].s3_tail[30]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  243.7 v u_table.g_lane[0].u_tail.u_macro/wdata_in[30] (fakeregfile_128x64)
  239.4 ^ u_table.g_lane[0].u_tail.u_macro/wclk (fakeregfile_128x64)
   50.0   library hold time
  -47.4   slack (VIOLATED)            fast corner

A macro clock pin is 25 fF, about fifty flop clock pins, so the leaf buffer
that also drove it slowed down, and the 10 to 25 um of wire to the macro
added 20 to 30 ps more. Each macro now gets its own ``BUFx8`` beside its
pins, fed from the net one level above its nearest leaf, so it arrives with
the flops. The other settings were judged on the same placement:

========================================  ===========  ==========  ==============  ==================  ============
tree                                      latency      skew, tree  setup after     hold before repair  hold buffers
                                          (SS, ps)     / timer     repair (ps)     SS / FF (ps)
========================================  ===========  ==========  ==============  ==================  ============
LVT, limit 30, SRAMs on leaves            302 to 330   28 / 78     -58.0 / -4,010  -115.6 / -61.0      4,834
same with ``-useful_skew 40``             same tree    same        same            same                same
SLVT, limit 30, SRAMs on leaves           255 to 286   31 / 75     -57.9 / -3,677  -95.6 / -59.0       4,250
SLVT, limit 15, SRAMs on leaves           288 to 312   24 / 68     -49.3 / -2,416  -40.3 / -47.4       4,654
SLVT, limit 15, SRAM buffers (kept)       288 to 312   24 / 68     -45.3 / -2,349  -12.6 / -17.9       2,186
========================================  ===========  ==========  ==============  ==================  ============

Setup is given as worst and total slack. The timer's skew includes the 5%
derates on the branches below the last shared buffer, which is why it is
about three times the tree's own.

We kept SLVT buffers with a 15 ps limit and the SRAM buffers. Setup repair
did not move the worst path in any of the trials. It runs from
``u_free.walk_next`` in the east column to ``u_retx.u_cplq.meta`` in the west
one, about 40 cells and 1,070 ps of logic, and launches from a gated branch
60 ps after its ungated capture. Not checked here: the tree's slew at the
typical corner, which sign-off judges.
