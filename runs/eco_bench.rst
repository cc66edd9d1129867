Release 1.4 bench, coverage and mutants
=======================================

Release 1.4's patches were revised for findings E1 to E3 of the design
review (section Review of release 1.4's change). The function checks of
sign-off were run on both RTLs, with the bench's fill run ending in the turn
case and the refill case:

* release 1.3: ``signoff run signoff/rbm.toml -j 4 --only
  lock,design,bench,coverage,mutants --out build/signoff/bench13`` (SIGNOFF
  PARTIAL, every group passed, 375 s), on the first patches' branch. The RTL
  and the bench of release 1.3 are unchanged since.
* release 1.4, first patches: ``signoff run signoff/rbm_eco.toml -j 4 --only
  design,bench,coverage,mutants,goals --out build/signoff/bench14`` (SIGNOFF
  FAIL on goals, 321 s).
* release 1.4, revised patches: ``make eco-rtl``, then the same command
  (SIGNOFF FAIL on goals, 441 s, only ``die_area_um2`` failing).

Neither release 1.4 run had an ECO layout, so a stand-in
``build/eco/flow/frozen_except.toml`` with an empty list let the
configuration load, and ``die_area_um2`` had no figure.

=============================  ======================  ======================  ======================
figure                         release 1.3             1.4, first patches      1.4, revised
=============================  ======================  ======================  ======================
bench runs                     12 pass                 12 pass                 12 pass
lines covered                  99.34% (2,095/2,109)    99.34% (2,120/2,134)    99.25% (2,127/2,143)
branches covered               97.91% (748/764)        97.90% (747/763)        97.78% (749/766)
mutants, all                   28 of 30                30 of 30                30 of 30
mutants, control               16 of 20                16 of 20                16 of 20
turn, free / retransmit reads  38 / 62                 50 / 50                 50 / 50
first handle behind a refill   26 cycles               8 cycles                8 cycles
first handle of a quiet ACK    8 cycles                8 cycles                8 cycles
relink, 1,024 entries          1,844 cycles            1,876 cycles            1,876 cycles
peak run                       4,124 cycles            4,147 cycles            4,128 cycles
=============================  ======================  ======================  ======================

Every goal that the revised patches' run measured passes: the turn at 50
reads each (at least 45), the first handle behind a refill at 8 cycles (at
most 8) and the peak run at 4,128 cycles, on the limits' goal of 4,128 with
no cycle to spare. The uncovered points of the revised run all lie in code
that the patches leave as in release 1.3 (enqueue post slots, free walk
ends, relink ages, table held-entry writes, the crossbar's urgent write
pick). None is in the request queue, the turn or the held-read mask.

The four control survivors of the revised run (98, 102, 103 and 105) sit
where release 1.3's and the first patches' do, in ``rbm_free`` (walk delay),
``rbm_table`` (a lane's reset), ``rbm_enqueue`` (a post slot's load) and
``rbm_relink_slot`` (a refused answer). Their numbers moved with the patched
code. No survivor is new.

The project's own tests on the same tree:

=====================================  ==========================================
command                                result
=====================================  ==========================================
``make units-eco``                     pass; held case: free 198 reads, longest
                                       wait 1; turn registers agree after one
                                       pass; 1.2 million random crossbar cycles,
                                       8,760 not counted, 0 over the bound
``make review-eco``                    pass; 12 bench runs with the wait checker,
                                       turn 50 / 50 reads (3 cycles, 1 counted),
                                       20 latency cases, rate case 6 cycles
``make peak-eco``                      4,128 cycles
``make formal-xbar-eco``               prove 36 s and prove2 14 s pass, short
                                       and cap2 fail as expected
``make units`` (release 1.3)           pass
``make peak`` (release 1.3)            4,124 cycles
``tests/bench/run.sh`` on both RTLs    12 runs pass on each, figures as above
=====================================  ==========================================

On a copy of release 1.3's RTL with the first patches, the revised tests
fail as they should: the crossbar unit test ends ``XBAR FAIL 221 errors``
(held case: free 2 reads, longest wait 196, 195 cycles over the bound; the
turn registers still apart after 4 cycles; 218 cycles over the bound in
60,000 random cycles), and the review benches' rate case takes 11 cycles
against its 6.
