Release 1.4 bench, coverage and mutants
=======================================

We ran the function checks of sign-off on both RTLs once the bench had its
turn case and refill case (the fill run's last two steps):

* release 1.3: ``signoff run signoff/rbm.toml -j 4 --only
  lock,design,bench,coverage,mutants --out build/signoff/bench13`` (SIGNOFF
  PARTIAL, every group passed, 375 s)
* release 1.4: ``make eco-rtl``, then ``signoff run signoff/rbm_eco.toml -j 4
  --only design,bench,coverage,mutants,goals --out build/signoff/bench14``
  (SIGNOFF FAIL on goals, 321 s). The build had no ECO layout, so a stand-in
  ``build/eco/flow/frozen_except.toml`` with an empty list let the
  configuration load, and ``die_area_um2`` had no figure.

=============================  ===================  ===================
figure                         release 1.3          release 1.4
=============================  ===================  ===================
bench runs                     12 pass              12 pass
lines covered                  99.34% (2,095/2,109) 99.34% (2,120/2,134)
branches covered               97.91% (748/764)     97.90% (747/763)
mutants, all                   28 of 30             30 of 30
mutants, control               16 of 20             16 of 20
turn, free / retransmit reads  38 / 62              50 / 50
first handle behind a refill   26 cycles            8 cycles
first handle of a quiet ACK    8 cycles             8 cycles
relink, 1,024 entries          1,844 cycles         1,876 cycles
peak run                       4,124 cycles         4,147 cycles
=============================  ===================  ===================

The ECO's goals judge the turn and refill figures: at least 45 reads each
and at most 8 cycles both pass on release 1.4, and on a copy of the RTL
without the patches the same configuration failed both (``--only
design,bench,goals``, 38 reads and 26 cycles). The limits' peak goal fails
on release 1.4::

  fail bench_peak_cycles: 4147 (at most 4128)

``make peak`` and ``make peak-eco`` give the same 4,124 and 4,147 cycles in
the four-state simulator. With one patch alone the peak run takes 4,122
cycles (crossbar turn) or 4,121 (flow wait) in ``tests/bench/run.sh``, so the
loss comes from the two together. The probe of ``make peak-eco`` lost 51
cycles on the free port (10 to retransmit reads at a bank, 8 to a full write
buffer, 15 to walks waiting for their reads), against 28 on release 1.3.
This stays open.

The surviving mutants are the same on both RTLs where the code is the same:
control mutants in ``rbm_free`` (walk delay), ``rbm_table`` (a lane's reset),
``rbm_enqueue`` (a post slot's load) and ``rbm_relink_slot`` (a refused
answer), as in run r15. Survivors 4 and 109 of run r15 no longer survive,
since the fill run that came after it kills them. On release 1.3 survivors 12 and 21 remain in the ACK queue's wait
count, which the release 1.3 ACK unit test kills. No survivor is new.
