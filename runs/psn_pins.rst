Router markers at the PSN macro pins
====================================

Run r1 routed without a marker, but r2 and r3, on later RTL, ended with 448
and 383 markers after five rounds, and sign-off's LVS found 15 shorts in r3.
In r3, 363 of the 383 markers lie within 0.1 um of one edge of one macro,
the west edge of the PSN table (``u_table.u_psn.u_macro``), where its pins
are:

::

  Violations left: 199 Metal Spacing on M4, 99 Short on M4, 61 Lef58EolKeepOut on M4, ...
    18 at ( 176.42 70.66 ) - ( 176.56 71.95 ): pins or wires hemmed in by obstructions or supply wires
  fail rules/Short/M4: 78 ... VDD and _015343_ at 176.462 60.480 um, ...

The ``fakeregfile_128x64`` abstract has its 210 signal pins on one edge at a
pitch of three M4 tracks, and M4 supply stripes start 48 nm inside that
edge, so a wire that enters a pin on the track of a stripe ends 24 nm from
it. The descriptor and link macros have their pins at six tracks, and none of
them had a marker. The PSN macro is the only table whose write mask is used
bit by bit, so nearly all its pins carry a net, and it stood R0 with its pins
toward the band, against the plan, which has it face the east column.

Three changes were routed on the placement of r3, each from the floorplan:

=====================================================  ===============  ==============
change                                                 markers          setup SS (own)
=====================================================  ===============  ==============
none (r3)                                              383              -71.5 ps
soft blockage 6 um wide in front of the PSN pins       359              -58.9 ps
the same, router with ``-spread_off_track``            359
PSN mirrored, pins toward the east column              0                -102.8 ps
=====================================================  ===============  ==============

A hard blockage could not be tried, because the row end caps of the tap
step lie under it. With the macro mirrored the router finished clean in five
rounds, so the floorplan now mirrors it. The setup figures of the three
trials differ by placement, not by the macro: the worst path is always
``u_free`` to ``u_retx`` across the die.

The same pathology came back at the head table of lane 1 in run r5 (67
markers, all at its west-facing pins), on a netlist where r4 had none. Two
more arrangements of the west cluster were routed on the r5 and r4
netlists:

=====================================================  ==========  ==========
arrangement of head and tail tables                    r5 netlist  r4 netlist
=====================================================  ==========  ==========
facing pairs, east member R0 (kept)                    67          0
facing pairs, east member MX                           99          not run
all four MY, pins east, a channel after each           0           5
=====================================================  ==========  ==========

Neither arrangement is clean on both netlists, so the facing pairs stay, and
the markers are an open item whenever a synthesis leaves them.

The markers at the west-facing tables came back in run r5 (680, all at the
head macro of lane 1 and the tail macro of lane 1). Their wires show the
cause: the router reaches a pin through a V4 cut on an M5 track and lays the
cut's M4 patch toward the east, which on a pin of a macro's west edge lies
inside the macro, next to its supply stripe. East-edge pins get the patch
in the channel. Five more arrangements were routed on the r5 netlist, the
last with synthesis at its default effort:

=========================================================  ==========  ==========
arrangement                                                run         markers
=========================================================  ==========  ==========
facing pairs, east member R0 (r5)                          r5          680
the same, every pin column centred on an M5 track          t7          636
the same, east member one M4 track higher                  t8          667
all five tables MY, a channel after each, columns centred  t9          15
all five tables MY, columns midway between two tracks      t10         0
=========================================================  ==========  ==========

The 15 markers of t9 stand at the first pin of each table, whose M4 shape
lies beside the VSS stripe at the macro's bottom edge. A cut centred on that
pin brings its enclosure 13 nm from the stripe. With the columns midway
between two tracks the router reaches every pin from the outer track, and
the arrangement of t10 also routed clean on the two netlists of synthesis
at higher effort (t12, t13) and in runs r8 to r10. The floorplan now places every
macro so, and the floorplan check fails a table that faces west, a macro in
front of a table's pins, and a pin column that is not midway between
tracks.
