Trial synthesis and the bank count
==================================

The first synthesis of the whole design at full size was made at the slow
corner with the project's synthesis script, registers kept under their own
names and clock gating on. We then synthesized the same RTL with the bank
count raised to 9 and 10, to choose ``NUM_BANKS`` within the range that the
relink capacity allows (8 to 10).

Results, RTL at commit 6bb17f4:

==========  ======  ===========  =========  ===========  ==============
NUM_BANKS   cells   logic cells  registers  clock gates  macros
==========  ======  ===========  =========  ===========  ==============
8           60,100  59,988       14,225     688          21
9           62,675  62,519       14,829     not counted  23
10          65,618  65,482       15,429     not counted  25
==========  ======  ===========  =========  ===========  ==============

Logic cells are all cells but buffers and ties. Every added bank costs about
2,600 cells, mostly in the crossbar (two write buffers of four words and the
forwarding compares of each macro) and in the allocator's free FIFO.

No setting comes near the planned 48,000 cells. Eight banks is the nearest,
at 25% over the plan, and also the floor that the relink scenario sets, so
``NUM_BANKS`` stays at 8. Nothing was padded or cut to move the count.
Registers by unit (from the synthesis register record at 8 banks):

=============  =========
unit           registers
=============  =========
crossbar       3,777
free           2,517
table          2,283
relink         1,500
enqueue        1,407
retransmit     1,209
allocator      599
registers      493
ACK            135
=============  =========

The crossbar's write buffers (four words at each of 16 macros) and the
free walker's six walks and sixteen parking slots are the largest parts. The count stays well under the
sign-off ceiling of 96,000 cells, and under its size bar of 1.5 times that.

The runs for 9 and 10 banks were made with the same script and a parameter
override of the top, in a scratch folder. They are not part of the build.

The synthesis estimate of worst setup slack at 8 banks was -568 ps, on the
write mask of the PSN table macro, driven from the table's PSN write hold
register (``u_table.hold_valid``) through a fanout of 64 mask bits. Placement
with repair takes most of this back; the placed figures are in the run
table.
