// Directed cases of rbm_tb

  task automatic run_boundary();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_races();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_retx();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_relink();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_reset_core();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_reset_fabric();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_reset_both();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_ahb();
    start_bench();
    fail("run not written");
  endtask
