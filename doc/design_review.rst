Kurume-RBM design review
========================

The plan was reviewed against the requirements alone, by working concrete
cases through it: normal traffic, limits, errors and mode changes, and the
area, timing and power budgets. Each finding below has the case that fails,
its severity, the fix that is now in the plan (or why there is none) and the
test or run that must show it gone. No requirement was relaxed for any of
them. "Protocol model" is the model check of the list protocol, "bench run
workload" and "bench run peak" are the two goal runs of the testbench, and
other bench runs are named by what they do.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - List (7, 2) holds only entry A. A free walk reads head and tail A, an
       enqueue then appends N behind A, and the walk empties the list because
       A was its tail. The tail names N but the head is empty, so N and every
       later entry are lost, and A can be reused while N hangs from it.
     - serious
     - One table operation moves head and tail together, with forwarding over
       both. A walk that frees the last entry ends with an operation that
       clears the list only if the forwarded tail still names that entry.
       Otherwise it reads the entry's link word again and moves the head to
       the successor. The entry returns to the allocator only after that.
     - Protocol model. Bench run sweeping the ACK against the enqueue from
       -6 to +6 cycles, with every handle leaving exactly once.
   * - R2
     - Two enqueues on flow 12 enter the table two cycles apart. The second
       reads in the cycle in which the first writes, gets the old tail from
       the read-first macro, and finds nothing to forward from because the
       first has left the pipeline. It rewrites the old tail's link word and
       the first entry drops out of the list.
     - serious
     - Stage 2 compares the flow with every write that lands from the read
       cycle on, including the write in the read cycle itself.
     - Bench run with same-flow operations 1, 2 and 3 cycles apart, with and
       without bubbles. Protocol model with bubbles.
   * - R3
     - A replay of (5, 0) is held up by ``retx_ready``. An ACK frees part of
       the list and flow 9 reuses one of the entries. The replay then sends
       flow 9's descriptor as flow 5 and follows its link into flow 9's list.
     - serious
     - A busy bit for each flow is set and checked in the table operation that
       starts a walk, so a free walk and a replay of one flow never overlap.
     - Bench run with ``retx_ready`` stalls during a replay and an ACK covering
       part of the list, while other flows enqueue every cycle.
   * - R4
     - ACKs 300 and 304 for flow 12 arrive one cycle apart. Both walks read
       head A before either writes the head, so A's handle leaves twice and A
       goes back to the allocator twice.
     - serious
     - The busy bit refuses the second walk. Its item parks in a slot kept for
       the flow, where later items raise its PSN, and the flow is walked again
       when it is free.
     - Bench run with two ACKs of one flow 1 to 8 cycles apart, checking
       unique handles and entries.
   * - R5
     - The merge of flow 5 starts while a replay of (5, 2) has read its head
       and tail. The replay skips an entry that moved and follows a link that
       was never written for its list. A free that has not yet written the
       head lets the merge relink an entry already reused.
     - serious
     - A merge starts only when no walk of the flow is active, and no walk
       starts on a flow that merges.
     - Bench run starting a replay (with stalls) or a free walk 0 to 3 cycles
       before the flow's merge. Protocol model.
   * - R6
     - The enqueue's link write goes to the old tail's bank, which was chosen
       long before. With enqueue first at the banks, free loses about one
       cycle in eight and retransmit about one in four, and the peak run comes
       to about 5,000 to 5,900 cycles against 4,128.
     - serious
     - Writes are posted into a write buffer at each macro and drain in idle
       cycles, with buffered rows forwarded to reads. Free and retransmit each
       keep several walks and issue one whose macros are free. Descriptors
       return through an in-order completion queue, and small elastic buffers
       sit before the ports.
     - Crossbar model at 6, 8 and 10 banks. Bench run peak, with grant and
       lost-grant counts.
   * - R7
     - Head rows held no PSN, so an ACK had to read up to four head
       descriptors to find the covered entry. At 0.35 ACKs a cycle that is
       about 1.4 reads a cycle for one request slot.
     - serious
     - Each head field carries the low four PSN bits of its entry, and the PSN
       table records the PSN up to which the flow is freed. The walker goes
       straight to the right list and reads one descriptor per freed entry.
     - Bench run workload, which fails if the ACK stream falls 16 transfers
       behind.
   * - R8
     - With the AHB address phase registered, ``ahb_hreadyout`` for the data
       phase is set before the transfer is seen. It either ends reads with
       unread data and cannot give ERROR, or puts a wait state on IDLE.
     - serious
     - The address phase is decoded straight into the registered
       ``ahb_hreadyout`` and ``ahb_hresp``, which leaves 1,155 ps after the
       input budget. ``ahb_hwdata`` stays registered.
     - Bench run with AHB protocol assertions on IDLE, back-to-back reads and
       accesses during core reset and threading.
   * - R9
     - After a core reset the first enqueue reads a stale tail that is now on a
       free list. A recorded PSN reset to zero frees a flow that starts at
       0x9A3F10 too early or never, depending on the half of the PSN space.
     - serious
     - Threading also clears every head, tail and failover row. An enqueue
       that finds all four lists of its flow empty sets the recorded PSN to its
       own PSN minus one.
     - Bench run after each reset, alone and in mid-traffic, with flows
       starting at 0x000000, 0x7FFFFF, 0x800000, 0xC00000 and 0xFFFFFE and
       ACKed one PSN at a time.
   * - R10
     - Sixteen entries a flow on the failed plane and sixteen on its target
       fill all 2,048 entries of 8 banks and leave none for line-rate traffic.
       Even spraying needs about 4,096, more than 10 banks hold.
     - serious
     - The relink state is 16 a flow on the failed plane and 4 on each
       survivor (1,792) plus about 90 in flight, which requires at least 8
       banks. The capacity limit under even spraying is stated.
     - Bench run workload checks the state at plane-down and that
       ``enq_ready`` never drops for a full buffer.
   * - R11
     - The kit's macro models OR a write into the old word. Linking B (0x100)
       behind A, whose free-list link word was 0x001, stores 0x101, and a
       recycled descriptor reads back old OR new.
     - serious
     - Our own models of all three macros overwrite the word and return the
       old word on a same-row read and write.
     - Bench run linking across banks and recycling an entry with the
       complement of its old descriptor.
   * - R12
     - Removing only M8, M9, V7 and V8 from the kit leaves V9 and via
       definitions such as VIA9Pad that name a removed layer.
     - serious
     - Remove M8, M9, V7, V8 and V9 and every via and via rule that names
       them, and nothing else.
     - Flow reads the derived LEF without layer errors, and the GDS has zero
       shapes on M8, M9 and V7 to V9.
   * - R13
     - The relink estimate of about 1,600 cycles ignored that one requester
       makes one link access a cycle.
     - minor
     - The budget is restated from request slots, about 3,300 accesses and
       3,850 cycles with merges overlapped.
     - Bench run workload, relink figure and relink grant counts.
   * - R14
     - A 10% derate understates the typical-only SRAM views at SS, where a
       218 ps read is near 310 ps.
     - minor
     - A 40% derate on the SRAMs, early and late, held as a limit. Figures
       that depend on the SRAMs are marked as estimates.
     - Sign-off timing of the SRAM read and write paths at the slow corner.
   * - R15
     - A request for (200, 1) some 200 cycles after plane 1 went down, long
       before flow 200 merges, got an empty beat while the list held 16
       entries.
     - minor
     - A request is answered from the list as it stands. Requests for lists
       under merge wait.
     - Bench run requesting such a list before and after its merge.
   * - R16
     - The write bus was counted as 100 wires, without the two 12-bit
       addresses.
     - minor
     - Each requester drives 124 wires toward the banks, and the band's track
       budget counts them.
     - Global routing with zero overflow in the band.

Second review
-------------

The revised plan was reviewed again in the same way. The five cases below
are fixed in the design, and each test named passes on the RTL as frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 33 33 21 8

   * - No.
     - Failing case
     - Fix
     - Covered by
     - State
   * - 2-1
     - The flow is freed up to 0x000214. Plane 0's head holds 0x000215 and
       plane 3's head holds 0x000225, and both head fields show 5. The walker
       can take plane 3 and free 0x000225 before it is acknowledged. A merge
       that orders two heads by their low bits can err the same way.
     - The walker checks the full PSN in the head's descriptor before it
       frees, and on a mismatch tries the next plane whose head bits match.
       Relink reads both head descriptors before its first comparison.
     - Bench run relink (heads 100 and 116 before and after a relink, ACKed
       one PSN at a time), a directed case of the walker unit test, and the
       list protocol model, which reaches a skipped head.
     - fixed
   * - 2-2
     - A flow gets an ACK every few cycles during a relink and always has a
       free walk running, so its merge is refused each time and the relink
       never ends.
     - Once a merge waits for a flow, no new walk of that flow starts. Its ACK
       items park until the merge is done.
     - Bench run relink (a flow ACKed every cycle through its merge: the
       relink ends in 285 cycles, and fails without the rule), and the table
       pipeline model's counterexample when waiting merges do not refuse walks.
     - fixed
   * - 2-3
     - An enqueue's link write to entry A is still buffered when A is freed
       and spilled to its bank's free list. If the spill's write takes another
       path, the older link word lands last and the free list points into a
       live list.
     - All writes of one macro go through one in-order write buffer, and reads
       take the youngest buffered word.
     - Crossbar unit test (five random requesters on colliding rows against
       a memory model, with full write buffers) and the table pipeline model
       with one in-order link write buffer. No bench run aims at it directly.
     - fixed
   * - 2-4
     - The replay's last read has returned but its beats wait behind
       ``retx_ready``. The flow no longer shows busy, so a free walk releases
       the entries, and their handles leave before the beats that carry them.
     - A retransmit walk stays busy until its ``retx_last`` beat is accepted
       at the port.
     - Bench run retx (a covering ACK waits while ``retx_ready`` is low), the
       core integration test, and the table pipeline model's counterexample
       when the walk ends at its last read.
     - fixed
   * - 2-5
     - A fabric reset arrives while a bank write request crosses to the core.
       The reset clears the held address and data, the core samples them
       changed and writes the wrong row.
     - The crossing's hold registers are not reset, and no new request starts
       until the old handshake has finished.
     - Bench run reset_fabric (the reset at every cycle 0 to 23 of a register
       crossing, and an abandoned bank write lands whole or not at all) and
       the register block's unit test.
     - fixed

Hand-off reading of run r10
---------------------------

The routed design of run r10 was then read as a block that chip integration
takes over, without running anything. Each finding below has what was seen,
the fix or the reason for none, and the commit that made it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 17 8

   * - No.
     - Seen
     - Fix
     - Commits
     - State
   * - H1
     - The outline followed synthesis, so the die had moved once since
       freeze (58,525 to 56,493 cells).
     - Die 227.772 x 152.55 um and core 225.612 x 150.39 um are fixed
       numbers in the flow's settings, derived once in the plan from the
       frozen RTL at the highest synthesis effort. The floorplan reports the
       utilization and stops above 65%, and its check compares the die and
       core with those numbers. The sign-off limits hold the die at
       34,750 um2 at most.
     - 81de701
     - fixed
   * - H2
     - Pins placed by edge only.
     - Each group has a stretch of its edge, buses stand in bit order, west
       and east pins on M4 and M6, north and south on M5, ``core_clk`` in
       the middle of bank 1's channel and ``fabric_clk`` under the west
       column. The floorplan check holds every range, order, layer and clock
       point, and failed on a moved, swapped and relayered pin.
     - 344f0b5
     - fixed
   * - H3
     - The plan's logic regions were not built.
     - Built as fences and tried at placement and global route (trials t15
       to t22): every region lost slack or added three to four points of
       routing use. The plan now leaves the table pipeline, the bank ports
       and the walkers to the timing-driven placement.
     - eb0c425, 3af6dbb, 09d8cd9, f9665b2
     - plan corrected
   * - H4
     - No hand-off SDC, and no view read back.
     - Every view is a make target in a session of its own, an SDC for each
       mode is written from the routed design with the sign-off procedures
       resolved, ``scripts/check_sdc`` fails a view that sources a file, and
       ``make check-views`` times the LEF and Liberty views in a wrapper at
       SS and FF against sign-off's port slacks. Run r12 fails that
       read-back on two inputs (47 ps at SS), which stands open.
     - bc3ded7, 1f24435, 4c0ced9, 86be781
     - views built; read-back open
   * - H5
     - The clock latency check could not fail.
     - ``scripts/check_clocks`` reads the routed database with sign-off's
       extracted parasitics, one session for each corner and mode, and fails
       on insertion above 300 ps (``core_clk``) or 200 ps (``fabric_clk``),
       on skew above 75 ps or 35 ps, on a tree net without parasitics and on
       parasitics older than the database. It runs in ``make signoff``.
     - 09ab445
     - fixed
   * - H6
     - The clock slew target was a tool option only.
     - Both modes set ``set_max_transition 60 -clock_path``, the tree is
       built to it (each SRAM clock pin gets its own buffer before the tree),
       and the clock check reads the slew at every pin of the tree at each
       corner and mode. It failed on run r10's layout (86.8 ps at SS).
     - 5e3896c, f68a1a6, 09ab445
     - fixed
   * - H7
     - Unit tests and checks called open tools directly, and the tree
       builder's options stood in ``flow/``.
     - Unit tests, the bench script and the project's checks run through the
       commands of ``tools/`` (simulator, its Verilator mode, lint, layout
       tool, cell models); the tree builder's bounds and the case-port
       buffering are hooks, with plain OpenROAD steps in ``flow/``. The bench
       counted each cycle in two processes, which the other simulator
       ordered differently, and now counts in one.
     - d8de1f1, ca20c6d, 730b626, 1d5bfa4, 8876d9a, 27123cb, f68a1a6
     - fixed
   * - H8
     - README figures without a committed report line.
     - ``scripts/signoff_excerpt`` writes the excerpt from the report with
       every slack, clock, coverage, mutant and goal item, and the project
       checks' lines; the peak history stands in its run record. Every
       README figure names its run.
     - 17fa3b0, and the README at run r12
     - fixed
   * - H9
     - Stale figures in the plan and README.
     - Re-derived from the built design: band and its tracks at the fixed
       outline, power against the measured 129.9 mW with the macro parts
       named, chain lengths, six free walks, the first descriptor at 7
       cycles, strap shares per layer, and the planned 48,000 cells against
       the freeze's 58,525 with the units that outgrew the estimate.
     - 70ae72f, abe9faa, f9665b2, 9359788, 02cf2c0
     - fixed
   * - H10
     - The IR budget between the levels was unstated.
     - The integration notes give the block's share of the 3% (1.58% VDD,
       1.41% VSS below its M7 straps) and the top level's remainder.
     - 17fa3b0
     - fixed
   * - H11
     - Equivalence needed don't-care for reads past the end of the free
       walker's six-entry arrays.
     - Walks are named by one-hot masks and read through AND-OR selects, the
       completion queue and crossbar owner selects compare, and the
       equivalence job runs with ``golden_x: free`` and stops on any value
       the RTL leaves open.
     - 42ee537, a178afe
     - fixed
   * - H12
     - The control mutants met the bar with no survivor to spare.
     - Two directed cases catch the relink slot head write and the parked
       ACK merge. The five remaining control survivors have their reason in
       the bench notes: two change only timing that the specification leaves
       open, and three cannot reach a port.
     - ea0b864, d5f0714
     - 15 of 20
   * - H13
     - Every port at or over the peak bound.
     - ``make peak`` charges every lost cycle of each port to a cause. The
       counts pointed at full write buffers holding reads back, and the
       crossbar now holds a read only in a cycle with a write for its macro
       (4,166 to 4,153 cycles). The goal stays open with the five attempts
       in the run record "Peak run".
     - c79b8fd, b14882b, 3444e77
     - open
   * - H14
     - The ECO stage was post-route repair, with a patch branch that never
       ran.
     - The stage is ``flow/repair_routed.tcl``, the patch branch is gone,
       and the integration notes describe an ECO on a copy of the released
       database.
     - 152a2ca, 48fabec
     - fixed
   * - H-s
     - File headers that summarize their steps, Makefile rules with two
       targets and one recipe, ``scan_en``'s tree untimed in every mode, SDC
       comments on ``test_mode`` that disagreed with the sign-off
       configuration, and a loose name in the integration notes for the
       sign-off command's port-budget procedure.
     - Headers cut to a line, each DEF a dependent of its stage's database,
       ``scan_en`` timed in the shift mode with a one-period bound, SDC
       comments aligned, and the integration notes name the procedure.
     - ac088f4, 4c0ced9, 87a3733, 9b11aef, 9359788
     - fixed

Review of the crossbar change after freeze
------------------------------------------

The crossbar change of the peak work (b14882b) alters the unit's contract,
so it was read apart from the work that made it, in the same way as the
plan, with directed cases traced cycle by cycle, the crossbar unit test, the
bench runs, the peak run and synthesis. Equivalence, the mutants and the
layout were left to the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 32 8

   * - No.
     - Finding
     - Severity
     - Covered by
     - State
   * - X1
     - The buffer never holds more than four words, writes drain in
       acceptance order, reads take the youngest word, and an enqueue write
       is still granted in its own cycle.
     - none
     - Crossbar unit test (121,084 answers against a memory model), which
       fails with the hold removed or limited to enqueue's write.
     - kept
   * - X2
     - No new starvation: an urgent read waits only through cycles with a
       write at a full buffer, which held it under the old rule as well.
     - none
     - Crossbar unit test; the relink and mixed runs never fill a buffer.
     - kept
   * - X3
     - Area and grant timing move little (0.1% of the crossbar's area, about
       20 ps on the grant output in a stand-alone synthesis).
     - none
     - Sign-off slack of the routed design.
     - kept
   * - X4
     - The hold counts a presented write, not a granted one, and the text did
       not say why (a granted one would close a loop through the read pick).
     - minor
     - Crossbar unit test for the behaviour.
     - text fixed
   * - X5
     - The buffer drains when the macro picks no read, not when no read is
       granted.
     - minor
     - Crossbar unit test.
     - text fixed
   * - X6
     - The waiting bound "aging plus a buffer drain" was already untrue: a
       read at a full buffer waits through every cycle with a presented
       write.
     - minor
     - Crossbar unit test's 16-cycle limit on random traffic.
     - text fixed

Hand-off reading of release 1.0
-------------------------------

Release 1.0 (run r13) was read again as a block that chip integration takes
over, looking at the views, the integration notes, the constraints, the
flow and the project's own checks, and its release run was repeated once
from a clean checkout, which reproduced the README. Each finding below has
what was seen, the fix or the reason for none, and the commits that made
it. Figures of release 1.1 come from its release run r14.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 17 8

   * - No.
     - Seen
     - Fix
     - Commits
     - State
   * - H15
     - The slow Liberty model gave ``core_clk`` a minimum_period of
       1,117.5 ps against the 1,111 ps clock. It was written on the layout
       tool's extraction, which reads 120.1 pF of wire capacitance where
       sign-off reads 105.1 pF (r13), while the read-back compared port
       slacks only.
     - The SPEF view is extracted by OpenROAD from the routed DEF as
       sign-off extracts, and the SDC and Liberty views read it. The
       read-back compares each model's minimum_period with the period, with
       sign-off's worst internal path and with the timer's own period
       check, and fails on a model at 1,117.5 ps. Release 1.1's slow model
       gives 1,068.3 ps.
     - 48372f2, 3769f94, 7d840bf, a6b6670
     - fixed
   * - H16
     - The notes assumed a top-level M8 mesh, and sign-off held every M7
       strap at the ideal supply over its whole length.
     - The straps run to the die's north and south edges, where a
       seven-layer top joins them on M7, and sign-off feeds them there
       alone. Release 1.0's layout then drops 14.9% on VDD and 14.7% on
       VSS, and r14's 15.47% and 15.39%. The kit's M7 has 0.401 ohm a square, and copies of that layout
       with 2.16 um and 4.8 um straps (4 and 9 times the width) still drop
       6.70% and 4.19%, so no grid on M5 to M7 reaches 3%, let alone leaves
       a share for the top. The grid keeps its straps, and the notes give
       the figures and what the product needs (a supply feed over the
       block).
     - fe482da, 0aa02af
     - open (pending)
   * - H17
     - The read-back and the GDS layer check had no line in the logged own
       checks that the excerpt quotes.
     - Both run in ``make own-checks``, and the excerpt quotes their lines.
     - f78f9b0
     - fixed
   * - H18
     - The routed repair existed only as a tool hook. Without it the stage
       wrote the unrepaired database as final.
     - The stage has OpenROAD's own repair (repair_design, repair_timing
       for setup and hold, then an incremental route) wherever the tool has
       no hook. Both paths were run once on trial t29b's routed database:
       the hook inserted 1,668 hold buffers and the plain repair 1,676,
       each ending with 0 router markers and hold at FF +11.8 and +11.2 ps
       in the flow's own timing.
     - 5f19b2a, 30f516d
     - fixed
   * - H19
     - The port register check walked every pin through buffers without
       limit and passed on the nearest register.
     - The check walks forward from each input and back from each output
       to the first registers and holds every one within 40 um. It failed
       r13 on ``enq_valid`` (184.5 um), ``retx_req_valid`` and
       ``retx_ready``, and a copy with one port register moved 100 um. The
       flow now moves every first register of a port with up to 32 of them
       beside its buffer, and fixes the port buffers once legal. Release
       1.1 passes on all 310 ports.
     - e8a9cf7, 8e3f45d, 2c13a2b
     - fixed
   * - H20
     - The hold exceptions inside each clock had a comment and no proof.
     - The interface specification states the tester's windows (inputs
       change 1,000 to 3,000 ps after their clock's edge, outputs are
       strobed from 7,500 ps), which hold the old value for at least
       630 ps beyond what hold needs at r13's arrivals. The scan check
       asserts them in twelve assertions, each seen to fail, and checks a
       functional stretch with the scan inputs toggled around every edge
       against a twin of the design. Its unload now fails on an unknown
       bit, which the twin's own unknown had hidden on trial t29b.
     - 8ce4091, 26a95cf, 1f45ca7, 7ca8396
     - fixed, with hold toward ``scan_out`` in the functional mode resting
       on the top level not reading it
   * - H21
     - Setup at SS was met by 3.1 ps on one seed, with the worst path's
       launch clock 45.7 ps later than its capture clock after
       reconvergence, and 70.5 ps of skew.
     - With BUFx12 at most, the tree was 8 to 10 levels deep, and the
       gated sinks and macros came a level later than the free flops. With
       BUFx16f and BUFx24 on the upper levels 13,894 of 14,539 sinks are 8
       levels deep, and gated and free flops arrive alike. Skew is 60.0 ps,
       the worst path's adverse skew 32.9 ps after reconvergence. Seeds 1,
       2 and 3 meet setup by 43.4, 42.9 and 24.1 ps on sign-off's
       extraction (trials t29a to t29c), and r14, at seed 2, by 42.8 ps in
       sign-off.
     - 2c13a2b
     - fixed
   * - H17b
     - Seen in r14 itself: the read-back failed on ``enq_valid`` by 33.3 ps
       at SS, because sign-off's endpoint table showed a lesser path of the
       input (238.8 ps, at a clock gate) and hid its worst (199.0 ps into
       ``enq_ready``'s register), which the model times.
     - Each input is compared with its worst path in the block, timed on
       sign-off's parasitics and effective constraints and never above the
       table. On r14's build it passes with 303 of 304 budgets compared, and
       fails a model with that input's setup arc 50 ps late. Run after the
       release run.
     - 71bdfac
     - fixed after r14
   * - S1
     - A buffer on ``test_mode``, which reaches no cell.
     - Removed.
     - 2c13a2b
     - fixed
   * - S2
     - Machine paths in the report excerpt.
     - The excerpt writes build paths relative to the checkout and stops on
       any machine path left in.
     - f78f9b0
     - fixed
   * - S3
     - The ACK pins packed into 2.2 um and the enqueue pins into 7 um.
     - Both stretches are spread evenly in bit order, with the valid and
       ready pins between two buses in the middle.
     - 2c13a2b
     - fixed
   * - S4
     - The README counted the registered top of the read-back as met on a
       run outside the release run.
     - The README counts only what the release run ran.
     - README at 1.1
     - fixed

Review of the peak changes after freeze
---------------------------------------

The six RTL changes of the sixth attempt at the peak goal (``runs/peak.rst``)
were kept out of release 1.1 and went into release 1.2 with the fixes below.
They were read apart from the work that made
them, with directed cases traced cycle by cycle, the unit tests, the bench
runs over 40 seeds on that RTL and on release 1.0's, the peak run,
synthesis and static timing of the synthesized netlist with ideal wires,
and benches of their own for the cases below. The layout trial, but not
equivalence, the mutants or the protocol models, followed. P1 holds for the
released design too.

.. list-table::
   :header-rows: 1
   :widths: 5 55 8 24 8

   * - No.
     - Finding
     - Severity
     - Covered by
     - State
   * - P1
     - An ACK that keeps the 16-cycle rule of the interface specification
       can miss its entry. With the buffer filled from 32 flows in turn, an
       ACK of flow 3 leaves bank 3 with all its free entries, two replays
       read bank 3, and flow 40 gets a burst of 24 enqueues. After the
       allocator's first entries, each enqueue waits for a refill read of
       bank 3's link macro, which has the lowest read priority, so PSN 12's
       table write comes 24 cycles after its acceptance, and an ACK of PSN
       12 given 16 cycles after it frees 12 of the 13 covered entries. The
       released RTL fails with two replays and passes with one, and the
       peak changes fail with one. A replay requested 16 cycles after the
       enqueue misses the entry too, for which the specification gives no
       bound. The wait for a refill has no bound, so no fixed gap holds.
       Fix, not made: a start, free or retransmit, waits for the enqueues
       of its flow that were accepted before it, for example by carrying the
       enqueue's count of accepted descriptors with each ACK item and
       request.
     - major
     - ``tests/margin/run.sh +walks=2`` fails on release 1.1 (12 of 13
       freed), ``+walks=1`` passes. No run of the locked bench reaches the
       case. Fixed in release 1.2 (43f048b): each ACK and retransmit request
       waits for the enqueues of every flow accepted before it, and the
       margin bench passes in six cases under ``make units``.
     - fixed
   * - P2
     - The peak changes put the table's answer on the head of the worst
       path: the free walker's bank hint now takes the start term, and with
       it the hop evaluation and a 24-bit PSN compare. The layout trial met
       setup at SS by 7.5 ps at seed 2, against release 1.1's 42.8 ps.
     - major
     - Layout trial t30b, own session on OpenROAD's extraction. Fixed in
       release 1.2 (6a38d50): the hint takes a start's head through the tag
       compare only; setup at SS 50.2 ps in trial t34a.
     - fixed
   * - P3
     - The crossbar's turn between free and retransmit toggles in every
       cycle in which both present a read, also when a full write buffer
       holds every read back, so with enqueue writing every other cycle free
       wins 160 reads of 200 and retransmit waits up to 9 cycles. Toggling
       only when one of them wins the macro gives 100 reads each.
     - minor
     - Review bench of the turn (not kept, since the turn is not in the
       design). Fixed for the descriptor macro in release 1.2 (2d5a31d); a
       full link buffer still tilts the turn (Q1).
     - fixed
   * - P4
     - The FIFO place that a pending refill holds is not exercised: with it
       left out of the room count the allocator unit test and the bench
       still pass, while a directed case hands out entries twice.
     - minor
     - Review bench of the refill (not kept). The allocator unit test's
       refill-room case hands out an entry twice without the held place
       (d1e68c2).
     - fixed
   * - P5
     - The notes on the crossbar, the table pick and the free walker's hint,
       and the plan's free FIFO and replay rate, no longer said what the
       changed RTL did.
     - minor
     - Reading. Notes and plan updated for release 1.2.
     - fixed

Review of release 1.2's change
------------------------------

Release 1.2's change (the six steps and the fixes of P1 to P3) was read
again apart from the work that made it, concentrating on the enqueue wait.
A checker bound into ``rbm`` asserted in every cycle of 231 bench runs (the
eleven runs at seeds 1 to 21) that the wait count equals the enqueue unit's
queue and request register, and that every ACK item and retransmit request
leaves only after the enqueues accepted before it reached the table. The
count never exceeded 4 (bound 5, width 3 bits), and the checker fails with
either wait removed or with the count taken a cycle early. No ACK or
request can wait for ever: the wait ends with enqueue progress alone, which
needs no free, ACK, relink or ``free_ready``. Lists, ordering and the first
retransmit beat without other traffic (7 cycles) held in every run. The
review benches are kept under ``tests/review``.

.. list-table::
   :header-rows: 1
   :widths: 5 55 8 24 8

   * - No.
     - Finding
     - Severity
     - Covered by
     - State
   * - Q1
     - The free/retransmit turn still passes in cycles without a grant when
       the full buffer is the link macro's. With free and retransmit reading
       bank 0 and enqueue writing bank 0's link macro every other cycle,
       free gets 20 of 100 reads and waits up to 9 cycles (50 each with the
       descriptor macro written). Passing the turn on a grant fixes the case
       but deadlocks when a request's two halves lie in different banks and
       each requester wins one half (crossbar unit test), so it was taken
       back. No requester of the design splits a read over two banks, but
       the crossbar's own contract allows it. Release 1.4 fixes it with one
       turn for the whole crossbar, the same order at every macro, passing
       when its holder is granted: 50 reads each, waits of 3 cycles (1
       counted), and a stated bound of 3 counted cycles.
     - minor
     - ``make review-eco`` (turn case, FIGURE lines); the crossbar unit
       test's bound checker, split-bank cases and 1.2-million-cycle run
       (``make units-eco``); ``make formal-xbar-eco``; the bench's fill
       run and the ECO configuration's goals (38 of 100 reads for free on
       release 1.3, 50 on release 1.4)
     - fixed in 1.4
   * - Q2
     - The wait count covers the enqueues of every flow, so an ACK or
       request of one flow also waits for another flow's enqueue. Behind an
       enqueue that waits for a refill, an ACK's first handle came 47 cycles
       after it instead of 8; an enqueue of another flow one cycle before a
       quiet request makes its first beat 9 cycles instead of 7. The
       specification's 7 cycles hold without other traffic. A count per flow
       would need the youngest same-flow position among the enqueues in
       flight. Release 1.4 keeps with each ACK and request a mask of the
       places in flight that hold enqueues of its flow: 8 cycles to the
       first handle behind the refill.
     - minor
     - ``make review-eco`` (latency cases and the per-flow wait checker);
       the ACK unit test (``make units-eco``); the bench's fill run and the
       ECO configuration's goal (26 cycles on release 1.3, 8 on release
       1.4)
     - fixed in 1.4
   * - Q3
     - Only the margin bench covered the wait: with either wait removed all
       eleven bench runs pass.
     - minor
     - ``make units`` runs the margin bench in six cases and the ACK unit
       test; ``tests/review/run.sh`` binds the checker into the bench runs
     - fixed
   * - Q4
     - The notes did not yet describe the wait, the count, the turn on a
       descriptor win and the hint's start part, and the interface
       specification kept the 16-cycle ACK rule.
     - minor
     - Reading; notes updated
     - fixed

Mutants of the locked bench: survivors 4 (a descriptor write buffer's full
compare), 109 (the allocator's pop), 12 and 21 (the ACK queue's wait) are
new. The crossbar, allocator and ACK unit tests kill 4, 109 and 12.
Survivor 21 changes only the reset word of ACK queue slot 1, which a push
always writes before the slot is read, so no port sees it; the ACK unit
test's reset-state check catches it.


Hand-off reading of release 1.2
-------------------------------

Release 1.2 (run r15) was read again as a block that chip integration
takes over, looking at the RTL changed after freeze, the constraints, the
flow, the run records and the notes. H22 to H26, H29 and the smaller items
are answered in release 1.3 with the same function. H27 and H28 change the
function and are mended in release 1.4, as an ECO on release 1.3's routed
layout. Figures of release 1.3 come from its release run r16.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 17 8

   * - No.
     - Seen
     - Fix
     - Commits
     - State
   * - H22
     - Fed only at the ends of its M7 straps the block drops 15.54% (VDD)
       and 15.42% (VSS), and no grid on M5 to M7 meets 3% that way, so
       the block stated no feed that a top level could meet.
     - The block states a supply-feed contract: the top joins every M7
       strap at its ends and over the block's M7-to-M6 vias, no more than
       25 um apart (8 points a strap, 168 a rail), generated into
       ``signoff/rbm_feed.toml`` from the routed DEF and checked against
       the layout by ``make signoff``. Sign-off's drop at those points is
       the block's share, 2% of the 3%, with 1% left to the top. A table
       of sign-off's drop against feed pitch (ends, 76, 38, 25, 22 and 19
       um, 19 um spread evenly, whole straps) sets the pitch. The
       integration notes give the points, the current per point (3.86 mA
       at most) and per strap (17.2 mA), the ends-only figure as a warning
       and the missing via from Pad to M7 as a condition on the chip.
     - 36c0f40, 8bbb6f9, af8e35b, 640e718
     - fixed
   * - H23
     - Timing was signed off at the corner voltage while the same run
       showed 15% of drop.
     - The integration notes state that timing at SS holds only with the
       contract met, which keeps the cells within the block's 2%.
     - 36c0f40
     - fixed
   * - H24
     - Clock closure rested on seed 2, and the gates that drive gated
       subtrees were sized after the tree was balanced, found by the names
       of their loads.
     - Gates whose gated net loads 2.2 fF or more of clock pins are sized
       before the tree, and the SRAM clock pins get a leaf of their own.
       With the fixed pins three seeds were laid out: seed 3 passes the
       clock check with 35.8 ps of insertion and 20.2 ps of skew to spare
       and setup at SS of +61.3 ps, and becomes the flow's seed; seed 2
       put a crossbar gated subtree at 321.7 ps and seed 1 left 62.7 ps of
       slew at an upper tree buffer, both recorded with their causes.
     - 949204a, e6a7a04, 838f8e7
     - fixed at seed 3; seeds 1 and 2 miss (weakness)
   * - H25
     - The retransmit, AHB and scan_out pins were left to the pin placer
       and moved between releases.
     - Every pin is placed by script on a computed track in bit order,
       retransmit and AHB spread over their stretches, and the floorplan
       check holds every pin to the committed pin table, failing on a
       moved, missing or extra pin (tests/cases). From release 1.3 on,
       pins change only with a note in the integration notes.
     - 3ac4240, c771565
     - fixed
   * - H26
     - make signoff added the project's own checks only where
       scripts/checks.mk existed.
     - A plain include, and own-checks a plain prerequisite of make
       signoff; a checkout without the file stops make.
     - 8e522fb
     - fixed
   * - H27
     - The crossbar's free/retransmit turn starves free (20 of 100 reads,
       a wait of 9 cycles) with a full link buffer.
     - One turn for the whole crossbar, passed when its holder is granted
       both halves of its read, in release 1.4 as an ECO patch
       (``eco/01-crossbar-turn.patch``), revised for E1 and E2. Release
       run r18 (fbbc563) gives 50 and 50 of 100 reads in the fill run.
     - 523ca56, 5378772, fbbc563
     - fixed in release 1.4
   * - H28
     - An ACK or retransmit request waited for every enqueue accepted
       before it, of any flow (47 cycles against 8 in the review bench).
     - The wait covers the requester's own flow only, by a mask of
       same-flow places among the enqueues in flight, in release 1.4 as an
       ECO patch (``eco/02-flow-wait.patch``), revised for E3. Release run
       r18 (fbbc563) gives the first handle at 8 cycles, as on a quiet
       block.
     - 523ca56, 5378772, fbbc563
     - fixed in release 1.4
   * - H29
     - Mutants 109 (an allocator pop without a take) and 4 (bank 5's
       write buffer depth) passed all eleven bench runs.
     - Every bench run ends by draining the block and refilling it: exactly
       2,048 enqueues before a refusal, FREE_ENTRIES at 0, every handle
       back once. A twelfth run, fill, fills the block from reset and
       replays every entry. Mutant 4 fails fill, 109 every run; the mutant
       check catches 28 of 30 and 16 of 20 (was 27 and 15).
     - 360e5ed
     - fixed
   * - S5
     - The SDCs sourced sign-off's procedures by an installed path, and
       the Makefile defaulted the kit's path.
     - ``SIGNOFF_SDC_PROCS`` and ``FLOW_HOME`` are variables; an unset
       FLOW_HOME stops the Makefile and the scripts.
     - bfd6e6d, 4f15194
     - fixed
   * - S6
     - The simulator's build options stood in tests/ outside tools/.
     - They stand in ``tools/sim_options.sh``, which the tests' scripts
       and makefiles read through variables.
     - 4f15194, bfd6e6d
     - fixed
   * - S7
     - The README's workload power included the macro load that only the
       drop analysis adds, and its DRC row said 0 where sign-off counts
       markers in stock classes.
     - The README gives the workload power at TT and FF alone and the
       drop analysis's load beside it, and the markers that sign-off
       counted in stock classes.
     - (release record)
     - fixed
   * - S8
     - The 56% floorplan utilization and the routed netlist's equivalence
       had no report line, and the 32,874 excepted endpoints no breakdown.
     - own-checks records both lines, and the report excerpt breaks the
       excepted endpoints down by exception and mode (r15: 490 in func,
       32,384 in shift, 31,074 of them under scan_en's bound and hold cut).
     - 8e522fb, e9d5853
     - fixed
   * - S9
     - The boundary SDC put a driving cell on the clock ports.
     - Kept, with its reason written: the specification's port limits
       give every input the top's BUFx2, clocks included, and the timing
       models are written without any driver.
     - bfd6e6d
     - answered

Review of release 1.4's change
------------------------------

Release 1.4's change as first patched (one free/retransmit turn for the
crossbar and the wait for a request's own flow) was read again apart from
the work that made it. Its findings are numbered E1 to E3, and the revised
patches mend all three. Apart from them, the two changes together took the
performance run (``make peak-eco``) to 4,147 cycles, over its goal of 4,128
(4,124 on release 1.3 with ``make peak``, 4,122 and 4,121 with either change
alone). A turn holder without a request now hands the turn to the other
requester on its grant, which gives 4,128 cycles and keeps the formal proof
of the wait bound.

.. list-table::
   :header-rows: 1
   :widths: 5 55 8 24 8

   * - No.
     - Finding
     - Severity
     - Covered by
     - State
   * - E1
     - Retransmit reads descriptor bank 1 and link bank 2, free reads
       descriptor bank 1 and link bank 3, and enqueue writes link bank 2 in
       every cycle. Once bank 2's link buffer is full it holds retransmit's
       link read back, but retransmit holds the turn and still wins
       descriptor bank 1, so the turn never passes and free gets 2 reads in
       200 cycles (longest wait 196; release 1.3: 24 reads, longest wait
       9). The bound checker excused every cycle with any held read of free
       or retransmit, so it saw nothing. Fixed by keeping free or
       retransmit, when a full buffer holds one of its reads back, out of
       every read pick in that cycle, and by counting a cycle against a
       request unless its own read (or one of an urgent relink or
       maintenance request) is held back. Passing the turn
       in such a cycle instead fails the formal proof when free and
       retransmit are held back in turn. Free now gets 198 reads (longest
       wait 1). With the corrected checker the random phases of the
       crossbar unit test show 23 cycles over the bound with the change as
       first made and none now.
     - serious
     - Crossbar unit test (held case, bound checker, ``make units-eco``);
       ``make formal-xbar-eco``
     - fixed
   * - E2
     - The eight turn registers never came back into step once they
       differed (a scan load without a core reset, an upset), since each
       turned over its own value and only register 0 chose the grant that
       passes it.
     - minor
     - Crossbar unit test (one register turned over, all agree again,
       ``make units-eco``)
     - fixed
   * - E3
     - ``retx_req_ready`` dropped in every other cycle while two requests
       waited for their flow's enqueues, because the ready counted the
       request taken at the pin as queued even when it went straight
       through: 6 requests of other flows took 11 cycles. The request queue
       now has a fourth entry and the ready counts the queue alone, so the 6
       take 6 cycles.
     - minor
     - ``make review-eco`` (rate case)
     - fixed

Hand-off reading of release 1.4
-------------------------------

Release 1.4 (run r18) was read again as a block that chip integration takes
over, looking at its release run, the ECO stage and its sign-off
configuration, the run records and the notes. Release 2.0 implements
1.4's function again from its RTL, on the same outline and pins, so the ECO
stage, its patches and its make targets have left main (16d0201). The
answers to H31 to H34 therefore say what the block's next ECO stage must
do, and what release 2.0's flow does. Figures of release 2.0 come from its
release run r19, of release 1.4 from run r18 and of release 1.3 from run
r16.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H30
     - Release 1.4 was called signed off while its release run failed two
       own checks. The sign-off command ended with SIGNOFF PASS (30
       passed) and ``--release`` with SIGNOFF PASS (31 passed), but ``make
       signoff-eco`` ended ``own-checks-eco: FAIL: check-targets
       check-views``: the utilization was 66.0% against the floorplan
       targets' 65%, and the read-back timed release 1.3's database
       against the ECO's views (16 inputs at SS, 27 at FF). The pending
       list was empty, and the README's read-back figures came from a
       later run at commit dfcbc6f.
     - serious
     - The README, the run records of r17 and r18 and the release history
       say that 1.4 passed the sign-off command and ``--release`` but is
       not signed off, and mark the dfcbc6f read-back as a later run. An
       own check that fails in the release run now stands in
       ``signoff/pending`` under a key without a colon
       (``check-targets``), with its figure. A release is signed off only
       when SIGNOFF PASS and every own check pass in that one run, and no
       figure of a later commit counts for a release.
     - Kurume-RBM releases; run records "Run r17: first release run of
       1.4", "Run r18: release 1.4" and "Run r19: release 2.0" (the own
       checks passed in r19 and ``signoff/pending`` is empty)
     - fixed
   * - H31
     - The ECO is a partial re-implementation. It added 23,846 cells and
       removed 14,926 (40% of the 60,096 synthesized), routed 81,698 of
       83,775 signal nets again, and raised the SLVT share from 7.9% to
       14.0%, the routed wire from 692.9 to 875.5 mm and the utilization
       from 63.4% to 66.0%. The causes are the ECO's synthesis at 233 ps
       of setup uncertainty on core_clk (33 ps in the functional
       constraints) and the rule that reused a base gate only with 200 ps
       of setup slack (run C of the stage: 3,435 of 8,652 matching base
       nets not reused).
     - serious
     - Release 2.0 implements 1.4's function from its RTL on the same
       outline and pins (16d0201), with the functional constraints. The
       block's next ECO stage must synthesize with the base's constraints,
       reuse every base gate that is proved equal whatever its slack, and
       route again only the nets whose pins it touched.
     - Run r19: utilization 62.6% (63.4% in 1.3), SLVT 9.0%, routed wire
       660.6 mm, every pin held to the pin table and the LEF's pins equal
       to 1.4's; for a next ECO, its cells added and removed and its nets
       routed again
     - fixed in release 2.0; the next ECO's rules stand in the integration
       notes
   * - H32
     - The frozen check could not fail on what the stage removed, and left
       the clock tree out. The stage wrote the except list of its removed
       cells into the build folder, which the sign-off configuration
       included, and ``keep`` had no ``clock_tree``. Run D routed every
       clock net again (clock wire from 34.9 to 39.9 mm, core_clk
       insertion at SS up to 83.2 ps later). Run C, from which run D
       differs only in the new gates' enables, passed the frozen check.
     - serious
     - The next ECO's except list is committed with its sign-off
       configuration, grouped by cause with a reason for each group (the
       changed cones' dead logic, the registers that the new netlist no
       longer has, the repair's cells). Its ``[frozen]`` table keeps
       ``clock_tree`` beside the outline, pins, pin order, ports and
       placement, and ``base_layers`` for a metal-only change. Release 2.0
       has no ECO stage.
     - Sign-off's frozen check of the next ECO
     - open until the next ECO
   * - H33
     - No hold repair after the ECO's last netlist edit. The stage spliced
       the removed registers out of their scan chains after the routed
       repair, and hold at FF ended at +5.2 ps, under the 10 ps that the
       flow keeps for flat timing at a top level.
     - serious
     - Every stage repairs hold after its last netlist edit and fails when
       hold is under the flow's margin, which the flow takes on for
       release 2.0. The next ECO stage repairs hold after its last edit in
       the same way.
     - Every stage's gate line in r19's make log; sign-off's hold in r19:
       +12.0 ps at FF, +18.9 ps at TT, +29.4 ps at SS; the gate's case
       (``make check-stage-gate-case``)
     - fixed
   * - H34
     - The ECO's routed repair and threshold swaps existed only as hooks of
       the layout tool, with no plain fallback, and a missing hook let the
       stage go on without the step.
     - serious
     - Every hooked step has a plain OpenROAD fallback, as the routed
       repair has had since H18, and every stage ends with its own slack
       gate, which fails it. Both are taken on for release 2.0. The next
       ECO stage runs no hooked step without a fallback.
     - Run r19, and ``make final LAYOUT_HOOKS=none`` at 015e32a, whose
       every stage passed its gate (setup +43.3 ps, hold +13.0 ps after
       the routed repair); the gate's case
     - fixed
   * - S10
     - ``.ci/run`` defaulted ``FLOW_HOME`` to an installed path.
     - minor
     - ``.ci/run`` stops with a message when ``FLOW_HOME`` is not set.
     - ``.ci/run``
     - fixed in 16d0201
   * - S11
     - ``make signoff`` at fbbc563 signed off release 1.3's layout alone,
       while ``views/`` held the ECO's views.
     - minor
     - Release 2.0 has one implementation. ``make signoff`` signs it off
       and ``signoff/rbm.toml`` compares the views under ``views/`` with
       those of the same build (16d0201). Until release 2.0's views are
       released, ``views/`` holds release 1.4's, which that comparison
       holds against release 2.0's build.
     - Sign-off's rebuilt check in run r19 (3 of 3 passed)
     - fixed
   * - S12
     - The views' port budgets count from a reference register chosen
       near the mean clock arrival, which the ECO moved
       (``u_xbar.g_kind[0].g_bank[7].g_slot[0].data_q[44]`` in 1.3,
       ``u_enqueue.g_post[1].desc_q[61]`` in 1.4), so a top level balanced
       to 1.3's views must balance again.
     - minor
     - The integration notes of release 2.0 name its reference registers
       and their arrivals, and say how a top level built for 1.4 must
       balance again (23.0 ps on core_clk, 39.6 ps on fabric_clk at SS).
       A register held by name across releases failed sign-off's sdc
       check 2.8 ps from the mean at FF (trial t43f), so the reference
       follows the mean, and the next ECO keeps the clock tree so that
       the mean moves only by its own registers.
     - Integration notes, section Timing; run record "Run r19: release
       2.0"
     - open: the reference moves with the mean
   * - S13
     - Chain 0's polarity and the chain lengths changed (chain 0 from
       2,111 flops and inverting to 2,108 and not inverting), which breaks
       a tester program written for 1.3.
     - minor
     - Release 2.0 stitches its chains anew, and its integration notes
       give each chain's length and polarity with the change from 1.4.
       The next ECO keeps every chain's polarity and states the new
       lengths.
     - The scan check's chain lines in r19, given in the integration notes
       (section Test) beside 1.4's
     - fixed in release 2.0
   * - S14
     - The new fourth retransmit request entry was left ungated (ten
       registers), because a new clock gate had no tree behind it in the
       ECO.
     - minor
     - Release 2.0's synthesis takes no list of ungated registers
       (b5c05c5), so it may gate the entry as it gates the others.
     - Release 2.0's netlist: all 40 registers of the four entries are
       behind clock gates
     - fixed
   * - S15
     - Synthesis merged the crossbar's eight turn registers
       (``u_xbar.retx_first``), which the RTL keeps one per bank to bound
       the flag's fanout into the picks.
     - minor
     - Release 2.0 either keeps the eight registers through synthesis or
       states the one register's fanout and slack in the
       microarchitecture notes.
     - Release 2.0's netlist: the eight registers stay, each driving its
       own 3 to 7 loads
     - fixed
   * - S16
     - The README (356 lines) and the integration notes (946 lines) are
       long, and comments in the flow tell the history of runs.
     - minor
     - The release history stands in Kurume-RBM releases. Release 2.0's
       README and notes describe 2.0, and a flow comment keeps the reason
       for a value, with the history in the run records.
     - Reading: the README has under 200 lines, and the flow's run history
       stands in the run record Reasons behind the flow's settings
     - fixed

Hand-off reading of release 2.0
-------------------------------

Release 2.0 (run r19) was read again as a block handed to chip
integration: its README, run records, power and clock tree records, SDCs,
sign-off configuration, memory wrappers and clock gates, and the clock
tree, spare cell and routed repair scripts. Release 2.1 is the metal-only
change on release 2.0's routed database that answers what can be answered
without a new implementation. The clock tree at its cause (H36), new spare
groups (H37) and logic power (H38) are left to the next full
implementation. Figures of release 2.1 come from its release run r20, of
release 2.0 from r19.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H35
     - Sign-off's drc runs the deck on a sample of the die's 10 um windows
       (74 of 368 in r19, drawn with a preference for windows with many
       signal wires), yet the README read "0 router and DRC violations
       (40,781 markers in stock classes, not judged)". The markers were
       judged and allowed as stock, no file broke them down by rule, and a
       non-stock marker in a window never drawn, such as at the die's
       edges where only supply straps run, would first be seen in the
       chip's full DRC.
     - serious
     - Sign-off's drc runs again with further seeds, each with its own
       folder, and ``make drc-coverage`` records from the check's own
       files the windows that each run covered, the markers by rule and
       layer with the check's judgement, and each window never reached with
       its signal wiring. The README's row states the coverage, by the
       release run and by all runs.
     - Run record "Run r20: release 2.1", section DRC coverage
     - coverage recorded in 2.1 (257 of 368 windows over 16 draws, no
       marker outside the stock rules); 111 windows never reached stay
       open
   * - H36
     - The clock aims are met by the choice of seed, not by how the tree is
       built. The builder is asked for 54 ps of slew against the 50 ps aim,
       the clock check tests only the limits and prints one decimal, and
       the same flow gives 59.8 ps of slew and 298.6 ps of insertion at
       seed 3, while seed 2 stops at the placement's gate. Gated register
       parts cut by bit index mix registers from the middle of the die and
       its west edge.
     - serious
     - Release 3.0 asks the builder for 45 ps of slew and 15 ps of skew,
       under the aims. Before the tree is built, every clock gate whose
       sinks span over 60 um is copied once for each further cluster of
       its sinks, in passes, and only port clock gates stay whole. The
       clock check fails on the aims to two decimals, and bounds the lead
       of the SRAM pins, which the earlier SRAM clock brings on purpose, in
       place of their skew. The free walker's next-tag and room adders are
       single two-input adders, and seed 2 passes the placement gate. Of
       the release commit's seeds 1 to 3 only seed 2 meets every aim (run
       record "Run r22: release 3.0", section Clock trees at three seeds),
       so the release takes seed 2.
     - Run record "Run r22: release 3.0", and the clock check's cases
       (``tests/cases/clock_aims.sh``)
     - tree built to the aims in 3.0; three seeds meeting them stays open
       (seeds 1 and 3 miss)
   * - H37
     - The spare groups miss relink, enqueue, the allocator and the ACK
       queue, where two of the four surviving control mutants sit, and 18
       of the 23 spare flops tick only when a clock gate opens. That no
       spare group had been routed to was not shown.
     - serious
     - Release 3.0 adds groups at relink (two), enqueue, the allocator and
       the ACK queue, 28 groups of 12 cells in all, and gives every group a
       second flop on the root net of its unit's clock port, so each has a
       flop on an ungated leaf that the builder balances with the unit's
       registers. make spare-table writes the plan's table from the routed
       layout and fails a group without such a flop.
     - Kurume-RBM plan, section Spare cells (table of run r22);
       tests/cases/spare_table.sh
     - fixed in release 3.0
   * - H38
     - The power aim was met by the macro views' clock energy: the kit's
       views charge 1.345 pJ on every clock edge whatever the enable and
       nothing per access, so gating the macro clocks cut 83.0 to 31.7 mW
       at TT, while the logic stayed at 17.3 mW.
     - serious
     - Release 3.0 measures, by register group, the cycles that load a new
       value in the workload run (make register-loads) and puts an
       instantiated clock gate on each group that holds its value in most
       cycles and has an enable (allocator FIFO rows and bank state,
       completion queue data, table busy and tail bits, enqueue table
       request, register block words, retransmit and relink slots).
       Synthesis inferred no gate on these groups in the whole block.
     - Power record, section Release 3.0; run r22
     - fixed in release 3.0 (figures in run r22)
   * - H39
     - ID read 0x5242_4D01 in every release, although release 1.4 changed
       what the ports do (the crossbar turn and the per-flow wait), so a
       driver cannot tell a 1.3 part from a 2.0 part.
     - serious
     - ID reads 0x5242_4D02 from release 2.1 on, made in metal with a NOR2
       and an AOI21 of ``spare_regs_0``, and the interface specification
       has a revision table. Each of the four surviving control mutants was
       applied by hand and run through every bench run with probes: three
       change no port in any cycle, and the fourth (the free walker's
       re-read delay) only moves handles and beats by a few cycles where
       the specification leaves the timing open, so no test written from
       the specification can kill them, and the bench notes give each
       argument. The ID change exposed a bench fault, a STATUS read after a
       core reset that never reached the slave, which is mended.
     - Bench and register unit test (ID value); sign-off's equiv and rtl
       in run r20; mutants in run r20
     - fixed in release 2.1
   * - S17
     - The fallback clock tree runs without the hooked builder's slew and
       skew targets, and the one run without hooks came before the ICGx4
       gates, the spare cells and the slot parts.
     - minor
     - The fallback tree sets the clock path's transition to the builder's
       45 ps before OpenROAD's clock_tree_synthesis, and one run without
       hooks of the release commit went through routing (trial t64d, in run
       record "Run r22: release 3.0").
     - Run record "Run r22: release 3.0", section Clock trees at three
       seeds
     - fixed in release 3.0
   * - S18
     - The layout tool read +47.3 ps of setup at SS where sign-off read
       +63.3 ps, and no record explained it.
     - minor
     - The run record of release 2.1 breaks the gap down from both tools'
       worst paths: 17.7 ps of it is the layout tool's extraction, which
       gives 14.5% more net capacitance than sign-off's.
     - Run record "Run r20: release 2.1", section Setup in the two tools
     - explained
   * - S19
     - RTL comments carried run figures, and ``runs/signoff.csv`` held 19
       rows of the retired ECO configuration.
     - minor
     - The comments keep the reason without the figures, which the clock
       tree record keeps, and the ECO rows are gone.
     - ``rtl/rbm_enqueue.sv``, ``rtl/rbm_xbar.sv``, ``runs/signoff.csv``
     - fixed
   * - S20
     - 892 hold cells pad SRAM inputs where an earlier macro clock arrival
       was not tried.
     - minor
     - Release 3.0 moves each memory wrapper's clock gate a level up the
       built tree, beside the buffer whose input it takes, within a bound
       on the macro's lead and on the slew of the net that takes it, and
       the repair on the tree recovers the setup of the SRAM inputs. The
       clock check bounds the SRAM pins' lead over the latest register.
     - Run record "Run r22: release 3.0"; SRAM hold record
       (``runs/sram_hold.rst``)
     - fixed in release 3.0

Hand-off reading of release 2.1
-------------------------------

Release 2.1 (run r20), the metal-only change of release 2.0 for the ID
revision, was read again as a block handed to chip integration: the patch
and the metal-only stage, the sign-off configuration, the SDCs, the views,
the run record, the DRC coverage record and the README. Release 3.0
answers the findings below with its own changes, and repeats 2.1's change
as a trial on the rebuilt 2.0 base where the finding concerns the stage.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H40
     - The metal-only stage destroys every wire of the nets that it
       touches, five of which only gained a pin, so the change touched
       seven masks (M1 to M4, V1 to V3) where it needed five, the frozen
       layers started at V4, and nothing failed on a neighbouring net
       routed again.
     - serious
     - A net that only gains a pin keeps its wires and gets a branch from
       its nearest old pin, one that only loses a pin loses its stub, and
       only new nets and branches are routed, on M2 and M3. The frozen
       layers start at V3, the layer above the change's own. The metal
       record fails on a net whose wires changed while its connections
       did not. Release 2.1's change repeated on the rebuilt base (trial
       t60a) changes M1, V1, M2, V2 and M3 only, keeps every wire of the
       five nets that gain a pin, and passes the stage's and sign-off's
       frozen checks on V3 to M7.
     - Metal trial record (``runs/metal_trial.rst``), and the metal
       record's cases (``tests/cases/metal_record.sh``, a slid via of an
       untouched net)
     - fixed in release 3.0
   * - H41
     - Part of the change's own wiring lay in DRC windows that no draw had
       reached (c04r12 and c04r14), and the README's DRC row said met.
     - serious
     - ``make drc-coverage DRC_CHANGE=...`` takes the added shapes from
       the metal record, lists the windows that hold them and flags each
       window that no run reached. The record of release 2.1's change now
       names c04r12 (43 added shapes) and c04r14 (21) as never reached.
     - DRC coverage record of release 2.1 (``runs/drc_coverage_r20.txt``) and its cases
       (``tests/cases/drc_coverage.sh``)
     - fixed in release 3.0; the two windows of 2.1's change stay
       unchecked
   * - H42
     - Without the hook the stage's plain router took the change's nets up
       to M7 (trial t44a) and still passed the stage's gate.
     - serious
     - The plain route keeps the change to M2 and M3 with
       ``set_routing_layers``, and the stage compares every frozen layer
       with its base and stops on any difference, with or without hooks.
       Trial t44a repeated (t60b) passes both frozen checks, and the
       stage with the old plain route stops on its own check.
     - Metal trial record, and ``tests/cases/metal_frozen.sh``
     - fixed in release 3.0
   * - H43
     - Both mode SDCs source the sign-off command's procedures, so the
       first ``--release`` call of r20 failed on every check that reads
       them, and views/ carried no SDC.
     - serious
     - The constraints stop with a plain message when
       ``SIGNOFF_SDC_PROCS`` is unset or unreadable, and the resolved SDC
       of each mode and the reference arrivals of each corner are released
       under views/ with [[rebuilt]] entries. ``make signoff-release`` runs
       the release bars with the variable set.
     - ``tests/cases/sdc_procs.sh`` (CI), and sign-off's rebuilt check in
       run r22
     - fixed in release 3.0
   * - H44
     - README rows quoted r19's figures under r20's name, and the base was
       held to a DEF digest and cell count that no r19 record held.
     - minor
     - The rebuilt base is held only to what r19 recorded (wire length and
       the routed repair gate's setup, hold and hold cells), each with the
       record that holds it, and the digest, cells and nets are printed for
       reference. The README's rows quote the release run they name, and
       the release record gives the sha256 of its DEF and GDS.
     - ``eco/base_r19.txt``, ``tests/cases/metal_record.sh``, and run
       record "Run r22: release 3.0"
     - fixed in release 3.0

Smaller items: the patch of release 2.1 lost its narrating header, the
comments of the sign-off configuration say what each table holds without
the release story, the metal record lost its dead line, and the
integration notes are written for an integrator of release 3.0 with the
history of earlier releases in the release notes.

Port reading of release 3.0
---------------------------

Release 3.0 (run r22) was driven at its ports with sustained and racing
traffic, against the rules of the interface specification and the
requirements, and its sign-off configuration was read against the product
it serves. Release 3.1 answers each finding at its cause, with a bench run
that fails on release 3.0 and passes on 3.1 (the run names below are the
phases of the bench's ``waits``, ``order`` and ``resets`` runs).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H45
     - Under 0.6 enqueues and 0.4 ACKs a cycle over 64 flows, ACKs of 8 to
       11 flows got no handle while the traffic lasted, because the free
       walker started the lowest-numbered pending parking slot first.
     - serious
     - Pending slots start in turn, so a slot waits for every other slot
       at most once. With every slot taken ``ack_ready`` falls.
     - ``ack_load`` (worst wait 9,948 cycles on 3.0, bound 500)
     - fixed in release 3.1
   * - H46
     - A request behind its flow's free walks, or an ACK behind its flow's
       replays, waited without bound: a refused start only retried, and
       nothing held the flow for it. Requests of one flow raced one
       another, and the retransmit unit started its lowest slot first.
     - serious
     - A refused free or retransmit start holds its flow in one of 24
       shared hold entries of the tables until a start of its kind is
       taken, the other kind is refused meanwhile, and the two kinds take
       turns while both wait. One flow's requests start in acceptance
       order, and pending starts of different flows go in turn.
     - ``walk_wait`` (bounds 1,000 and 3,000 cycles)
     - fixed in release 3.1
   * - H47
     - An ACK freed entries of its flow's enqueues taken in its own cycle
       or later, including those of a flow restarted at a lower PSN,
       whenever its walk started late.
     - serious
     - Every place that holds an ACK lowers its PSN to the one before a
       ``TOP_ENQ`` of its flow that the table takes and that its
       enqueue mask does not name.
     - ``ack_cover``
     - fixed in release 3.1
   * - H48
     - A flow restarted at a new PSN just after its last handle kept its
       old recorded PSN when the restart's ``TOP_ENQ`` reached the table
       ahead of the walk's ``TOP_FREE_END``, and its entries were never
       freed.
     - serious
     - A walk notes the first ``TOP_ENQ`` of its flow taken after its
       start, and an end that empties every list the walk saw writes that
       enqueue's PSN minus one as the recorded PSN, also while it waits
       in the end register.
     - ``restart`` (2 of 200 attempts hit on 3.0, see Open items)
     - fixed in release 3.1
   * - H49
     - A stale ACK that arrived in the cycle of a refused start opened a
       second parking slot for its flow, and the flow's walks then ran out
       of ACK order, so a replay showed part of an ACK's range.
     - serious
     - A slot whose start is refused stays open to merges, so a flow holds
       at most one slot.
     - ``walk_order``
     - fixed in release 3.1
   * - H50
     - ``enq_ready``, ``ack_ready`` and ``retx_req_ready`` were still high
       at the edge at which the core resets, so a transfer there was lost.
     - serious
     - Each ready is its flop ANDed with the synchronized core reset.
     - ``reset_edge``
     - fixed in release 3.1
   * - H51
     - The enqueue and free ports fell short of one transfer a cycle when
       free walks ran in the enqueue's table lane and freed entries came
       back bank by bank.
     - serious
     - The enqueue keeps its lane unless a leader has lost 6 cycles in a
       row, returns beyond a full free-list buffer wait in a spill queue,
       and the allocator hands out a nearly full bank first. With every
       enqueue and every acknowledged flow in one lane the lane is still
       one operation short a cycle.
     - ``rate_balanced`` and ``rate_lane`` (in ``order``)
     - fixed in release 3.1 for flows on both lanes, in release 3.3 for
       one lane (H55)
   * - H52
     - The constraints removed hold between the two clocks in both modes,
       although in scan test they run at one period with their edges
       together.
     - serious
     - The clock-pair exceptions stand in the functional mode alone, and
       the shift mode's hold repair and sign-off time those paths.
     - sign-off's slack check in the shift mode
     - fixed in release 3.1
   * - H53
     - Sign-off fed the static drop at points inside the block joined from
       above, which a seven-layer top level cannot build, while the README
       called the drop met.
     - serious
     - The supply-feed contract is the ends of the M7 straps at the die's
       north and south edges, and sign-off feeds the drop there.
     - sign-off's ir check
     - open: the drop at the strap ends is over the limit

Port reading of release 3.1
---------------------------

Release 3.1 (run r23) was driven at its ports again. Release 3.2 answers
H54 at its cause, with a bench phase that fails on release 3.1 and passes
on 3.2. H55 needed a change of the table architecture, which release 3.3
makes (next section).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H54
     - A retransmit request that reached the retransmit unit while an
       older request of its flow was backing off after a refusal went
       straight to the table, found the flow idle and unheld once a
       queued start of the flow had cleared the hold, and was replayed
       before the older request.
     - serious
     - A new request goes straight to the table only when no older
       request of its flow is under way. Otherwise it waits in its slot
       until every older request of its flow has ended.
     - ``retx_order`` (in ``order``)
     - fixed in release 3.2
   * - H55
     - With every enqueue and every acknowledged flow in one table lane,
       the enqueue port takes 4,096 enqueues in 4,271 cycles against
       4,128, because the lane also carries the free walks' starts and
       ends.
     - serious
     - Walks leave the tail table alone. List ends are marked in the link
       words (bit 30 set on a link that names a successor, cleared on
       every freed entry before it goes back), the tails' valid bits are
       flip-flops, walks stop at the old tail of the first append note of
       their plane, and each lane takes an enqueue and a walk operation in
       one cycle.
     - ``rate_lane`` (in ``order``, and a sign-off goal)
     - fixed in release 3.3

Review of release 3.3's table and walk change
---------------------------------------------

The change of H55 was reviewed as the plan was, from the requirements and
the plan alone, by working cases through the new slots, notes, clears and
clear registers cycle by cycle. Cases worked without a fault: notes one
cycle before, with and after a start answer; a free end emptying a list
beside enqueues taken three, two and one cycles before it, with it and after
it; relink operations next to walks of their flow; the PSN writer budget
with four writers; the clear registers' take, drop, forward and reset; the
return pool; and the retransmit walker's void reads and slot reuse.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H56
     - A clear whose row an enqueue's link word still holds in the link
       macro's write buffer is refused, and the buffer never drains while
       retransmit reads that bank in every cycle. Each bank is offered only
       its lowest waiting entry, so every later clear of the bank waits
       behind it, the return pool fills and free stops all its reads.
     - serious
     - An offered clear that such a buffered word refuses ages into
       urgency like a held one, and its urgent cycle holds the macro's
       reads back so the buffer drains.
     - crossbar unit test and bench ``fill`` (turn at every bank)
     - fixed in release 3.3
   * - H57
     - All flows of one value of flow bit 0 share one walk operation a
       cycle, so one-entry replays of such flows alone fill every cycle
       and their handles and beats fall short of one a cycle.
     - moderate
     - None in this release. The interface specification states the limit
       (section Throughput); release 3.2's lane carried the enqueues too.
     - none
     - open, stated
   * - H58
     - While every enqueue of one flow-bit value starts a new list, and
       free walks of other flows of that value end inside theirs, each
       such end waits 6 cycles for the head macro's write port and then
       takes a cycle from the enqueue, so the enqueue keeps to six
       transfers in seven.
     - moderate
     - A list start may wait in a head hold of eight slots that the two
       lanes share, up to 120 cycles, and the next start of its flow in
       that time joins it in one row write, so an end goes to the macro
       while the start beside it parks. Starts whose flows start again
       only more than 120 enqueues later still take a row write each, and
       an end beside them still takes a cycle from the enqueue.
     - table unit test (head slots, slot forwards), ``order`` run phases
       ``rate_starts``, ``rate_starts_turn`` and ``rate_starts_groups``
       (4,096 cycles at 8 banks), runs ``rate_starts_all`` (4,123 cycles)
       and ``lane_starts`` (112 flows in turn: 4,125 cycles), both at 8,
       9 and 10 banks in ``make bench-banks``
     - fixed in release 3.7 for starts of a flow within 16 enqueues of
       each other, in release 3.9 within 120 enqueues (112 flows in
       turn); open for starts further apart
   * - H59
     - The plan's load figures left the clears out: a link macro sees
       about 6/8 of a cycle's use at peak, and free drains a backlog that
       lies in one bank at one entry in three cycles.
     - minor
     - The plan gives the recounted figures.
     - none
     - fixed in the plan
   * - H60
     - The microarchitecture page had a void read issued from a list
       end's link word, whose pointer need not name a bank, so it could
       wait for ever. The RTL reads the row that the word names, in bank
       0 where the word's bank does not exist.
     - minor
     - The page now says what the RTL does.
     - walker unit test
     - fixed in the page

Port reading of release 3.3
---------------------------

Release 3.3 (run r27) was driven at its ports again, with few flows and
long random traffic as well as the rate workloads. Release 3.4 answers
H61 at its cause, release 3.6 answers H62 at its cause and H63 at eight
banks, release 3.7 answers H63 at 6 to 10 banks for the workloads of the
bench's rate phases and H58 for starts of a flow that come within 16
enqueues of each other, and release 3.9 answers H58 for starts within 120
enqueues. H64 was found on release 3.8's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H61
     - An ACK that covers an entry enqueued one or two cycles before it
       leaves the entry listed for good. Another flow's walk end delays
       the start of the flow's walk into the cycle in which the table
       takes the enqueue, which then counts as later than the start and
       links behind its stop entry, while the ACK, released by that
       enqueue, merges into the walk's parking slot before the start
       answer and raises its limit past the stop.
     - serious
     - The table never takes a free start in the cycle of an enqueue of
       its flow. Whichever the pick order reaches first goes, and the
       other waits a cycle.
     - ``ack_merge`` (in ``races``, also at 6 and 10 banks), table unit
       test, protocol model ``table_start_beside_enq``
     - fixed in release 3.4
   * - H62
     - With the free-side flows spreading their packets over the four
       planes, the free port takes 4,174 cycles for 4,096 handles at
       eight banks (release 3.2: 4,199 on the reporting bench). Most of
       the loss falls in the first 1,024 cycles: free requests held at
       busy banks, link re-reads of moved stop entries and cycles in which
       no walk has a read ready.
     - serious
     - Most of the loss came from stop entries. When the walk read its
       stop entry after the append's link write, the read already named
       the successor with the list bit set, but the walker treated the
       plane as moved and re-read the entry for ``TOP_FREE_FIX``. Such a
       plane now ends inside its list with that successor as its head.
       The fewer fix reads keep more walks running side by side, so
       clears no longer fill the return pool early.
     - ``order`` run phase ``rate_spread`` (4,112 cycles at 8 banks, 4,113 at
       6, 4,110 at 10), walker unit test
     - fixed in release 3.6
   * - H63
     - In the peak workloads at eight banks, with the sixteen flows drawn
       at random, four of each flow-bit value on each side, or all free
       flows even and all replay flows odd, and each replay list filled
       one flow after another so that it lies over every bank, handles
       and beats were reported at up to 4,145 cycles against 4,128. Free
       and retransmit clashed at the banks, and the free walks that
       drained fill lists lying in one bank each kept those banks' link
       write buffers full.
     - serious
     - Retransmit's walk pick avoids the bank at which free's request
       register and its own clashed, which free reads again in the next
       cycle, and not only the bank of free's hint. A free walk whose link
       word names another entry of the bank just read, while that bank's
       link write buffer is full, lets a waiting walk issue first. At 6 and
       9 banks the two still clashed at first reads of new replays and
       where the walks, filled one flow after another, kept step from bank
       to bank: a new replay's first read now waits while its head lies in
       free's bank and another walk can read elsewhere, and while free names
       a bank, a walk clear of both banks reads in place of the turn's walk
       that lies in retransmit's own bank.
     - ``order`` run phase ``rate_serial``, ``rate_serial_sets`` (named flow
       sets, at 6 and 8 banks in ``make bench-banks``), the peak run at 6
       to 10 banks, walker unit test
     - fixed in release 3.6 at 8 banks, at 6 to 10 banks in release 3.7
       for these workloads; the peak streams with short replay lists
       filled one list after another stay open (H64)

   * - H64
     - In the peak streams with replay lists of 16 entries filled one list
       after another, at eight banks, free's 4,096th handle leaves after
       up to 4,142 cycles (``peak_open``), and with the ACK and request
       streams starting 0 to 7 cycles after the enqueues 17 of 256 runs
       of four flow sets end past 4,128 (``peak_phases_a`` to ``_d``).
       Beats end past 4,128 in a few such runs at 7, 8, 9 and 10 banks.
     - serious
     - None in this release. The allocator hands out a bank with six or
       more freed entries waiting ahead of the turn, though never twice in
       a row, so two such banks handed out in turn get every other entry
       each. Entries an even number of enqueues apart then lie in one
       bank: a flow's four planes, 64 enqueues apart, and the entry that
       the enqueue links onto, 256 enqueues later. One ACK frees four
       entries of that bank, which return there and keep it nearly full,
       and free's reads, the clears of the freed link words and the
       enqueue's link writes meet at its link memory, whose write buffer
       stays full and holds free's reads back (27 of the 46 cycles that
       free loses in set 316761 with all three streams from cycle 0). A
       nearly full bank that is never one of the last two banks used, at
       seven freed entries, keeps every handle within 4,121 cycles in
       these streams at 6 to 10 banks, but ends other stated figures
       later (the peak run at eight banks 4,115 cycles against 4,112, the
       beats of the rate phases at six banks 4,105 against 4,104), and so
       did every other form of the rule that was tried. The beats that
       end late come from a separate tail: one replay flow falls a replay
       behind, and its last replay then reads alone at one beat every two
       cycles.
     - ``make peak-open`` and ``make peak-phases``, outside CI
     - open
