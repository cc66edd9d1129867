// Kurume-RBM top-level testbench
`timescale 1ns / 1ps

module rbm_tb;
  import rbm_pkg::*;
  import rbm_model::*;

  localparam real FABRIC_PERIOD_NS = 2.222;
  localparam int CAPACITY = 2048;

  // Clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real core_period_ns;

  // Enqueue port
  logic enq_valid;
  logic enq_ready;
  logic [DESC_W-1:0] enq_desc;
  logic [FLOW_W-1:0] enq_flow;
  logic [PLANE_W-1:0] enq_plane;

  // Retransmit ports
  logic retx_req_valid;
  logic retx_req_ready;
  logic [FLOW_W-1:0] retx_req_flow;
  logic [PLANE_W-1:0] retx_req_plane;
  logic retx_valid;
  logic retx_ready;
  logic [DESC_W-1:0] retx_desc;
  logic [FLOW_W-1:0] retx_flow;
  logic [PLANE_W-1:0] retx_plane;
  logic retx_last;
  logic retx_empty;

  // ACK and free ports
  logic ack_valid;
  logic ack_ready;
  logic [FLOW_W-1:0] ack_flow;
  logic [PSN_W-1:0] ack_psn;
  logic free_valid;
  logic free_ready;
  logic [HANDLE_W-1:0] free_handle;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hready_low;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Plane status and test
  logic [NUM_PLANES-1:0] plane_down;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Only this slave sits on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout && !ahb_hready_low;

  rbm dut (
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_desc(enq_desc),
    .enq_flow(enq_flow),
    .enq_plane(enq_plane),
    .retx_req_valid(retx_req_valid),
    .retx_req_ready(retx_req_ready),
    .retx_req_flow(retx_req_flow),
    .retx_req_plane(retx_req_plane),
    .retx_valid(retx_valid),
    .retx_ready(retx_ready),
    .retx_desc(retx_desc),
    .retx_flow(retx_flow),
    .retx_plane(retx_plane),
    .retx_last(retx_last),
    .retx_empty(retx_empty),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_flow(ack_flow),
    .ack_psn(ack_psn),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_handle(free_handle),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .plane_down(plane_down),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  rbm_scoreboard sb;
  string run_name;
  string test_name;
  int seed;
  int bench_errors;
  int error_prints;
  longint core_cycle;
  longint fabric_cycle;
  longint watchdog_cycles;

  function automatic void fail(input string text);
    bench_errors++;
    if (error_prints < 30) begin
      $display("[%0t] ERROR %s: %s", $time, test_name, text);
      error_prints++;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  // Core clock from +period_ns, fabric clock at an unrelated phase
  initial begin
    core_period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3137;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Each cycle count is raised in one process only, the port engine for
  // core_cycle and the bus monitor for fabric_cycle, because a second
  // increment on the same edge leaves the count to the scheduler's order.
  `include "rbm_tb_drivers.svh"
  `include "rbm_tb_ahb.svh"
  `include "rbm_tb_runs.svh"
  `include "rbm_tb_cases.svh"
  `include "rbm_tb_waits.svh"
  `include "rbm_tb_order.svh"
  `include "rbm_tb_rates.svh"

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_bench();
    end
  end

  task automatic finish_bench();
    int total;
    total = bench_errors + sb.errors;
    $display("%s: %0d bench errors, %0d model errors, %0d core cycles", run_name, bench_errors,
             sb.errors, core_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s failed with %0d errors", run_name, total);
    end
    $finish(0);
  endtask

  // Composite runs take their phases one after another in one simulation
  function automatic void phases_of(string name, output string phases[$]);
    case (name)
      "resets": phases = '{"reset_core", "reset_fabric", "reset_both", "reset_edge"};
      "races": phases = '{"races", "ack_merge"};
      "waits": phases = '{"ack_load", "walk_wait", "walk_order"};
      "order": phases = '{"ack_cover", "restart", "rate_lane", "rate_balanced", "rate_peaks", "rate_serial",
                          "rate_spread", "rate_starts", "rate_starts_turn", "rate_starts_groups",
                          "rate_starts_112", "peak_drawn", "retx_order"};
      default: phases = '{name};
    endcase
  endfunction

  task automatic run_phase(input string name);
    case (name)
      "workload": run_workload();
      "peak": run_peak();
      "boundary": run_boundary();
      "races": run_races();
      "retx": run_retx();
      "relink": run_relink();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "ahb": run_ahb();
      "mixed": run_mixed();
      "fill": run_fill();
      "ack_load": run_ack_load();
      "walk_wait": run_walk_wait();
      "walk_order": run_walk_order();
      "ack_cover": run_ack_cover();
      "ack_merge": run_ack_merge();
      "restart": run_restart();
      "retx_order": run_retx_order();
      "reset_edge": run_reset_edge();
      "rate": run_rate(1'b1, 1'b1);
      "rate_lane": run_rate(1'b1, 1'b0);
      "rate_balanced": run_rate(1'b0, 1'b1);
      "rate_starts": run_rate_starts();
      "rate_starts_turn": run_rate_starts_turn();
      "rate_starts_groups": run_rate_starts_groups();
      "rate_starts_all": run_rate_starts_all();
      "rate_starts_112": run_rate_starts_112();
      "rate_spread": run_rate_spread();
      "rate_peaks": run_rate_peaks(1'b0);
      "rate_serial": run_rate_peaks(1'b1);
      "rate_serial_sets": run_rate_serial_sets();
      "peak_drawn": run_peak_drawn();
      "peak_open": run_peak_open();
      "lane_starts": run_lane_starts();
      "peak_phases_a": run_peak_phases("peak_phases_a", 32'd316761, 8);
      "peak_phases_b": run_peak_phases("peak_phases_b", 32'd45602, 8);
      "peak_phases_c": run_peak_phases("peak_phases_c", 32'd9781, 12);
      "peak_phases_d": run_peak_phases("peak_phases_d", 32'd8804, 8);
      default: begin
        fail($sformatf("no run named %s", name));
        finish_bench();
      end
    endcase
  endtask

  // Both reset pins low, then the bench state and random stream of time 0.
  // The next phase's start_bench raises the pins, and the model is cleared
  // at the third low core edge as at any core reset.
  task automatic restart_bench();
    fork
      begin
        @(core_tick);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b0;
      end
      begin
        @(fabric_tick);
        #(FABRIC_PERIOD_NS * 0.3);
        fabric_rst_n = 1'b0;
      end
    join
    while (!(core_state == CORE_IN_RESET && core_low_edges >= 3 && fabric_in_reset
             && fabric_low_edges >= 3)) begin
      @(core_tick);
    end
    plane_down = '0;
    traffic_on = 1'b0;
    ledger_on = 1'b0;
    requests_on = 1'b0;
    edge_check_on = 1'b0;
    void'($urandom(seed));
    bench_init();
  endtask

  // Run selection
  initial begin
    string phases[$];
    int phase_errors;
    sb = new(CAPACITY);
    bench_errors = 0;
    error_prints = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    watchdog_cycles = 200000;
    seed = 1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    plane_down = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d", run_name, seed);
    bench_init();
    phases_of(run_name, phases);
    foreach (phases[i]) begin
      test_name = phases[i];
      phase_errors = bench_errors + sb.errors;
      if (i > 0) begin
        restart_bench();
      end
      run_phase(test_name);
      capacity_check(test_name);
      if (phases.size() > 1) begin
        $display("%s: phase %s ends at core cycle %0d with %0d errors", run_name, test_name,
                 core_cycle, bench_errors + sb.errors - phase_errors);
      end
    end
    finish_bench();
  end

endmodule
