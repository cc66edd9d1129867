// Control outputs after both resets at their minimum length, from an unknown start
`timescale 1ns/1ps

module rbm_xcheck_tb;
  import rbm_pkg::*;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real FABRIC_PERIOD_NS = 2.222;
  localparam int RESET_CYCLES = 8;
  localparam int CORE_CYCLES_CHECKED = 400;
  localparam int FABRIC_CYCLES_CHECKED = 200;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;

  logic enq_valid = 0;
  logic enq_ready;
  logic [DESC_W-1:0] enq_desc = '0;
  logic [FLOW_W-1:0] enq_flow = '0;
  logic [PLANE_W-1:0] enq_plane = '0;

  logic retx_req_valid = 0;
  logic retx_req_ready;
  logic [FLOW_W-1:0] retx_req_flow = '0;
  logic [PLANE_W-1:0] retx_req_plane = '0;
  logic retx_valid;
  logic retx_ready = 0;
  logic [DESC_W-1:0] retx_desc;
  logic [FLOW_W-1:0] retx_flow;
  logic [PLANE_W-1:0] retx_plane;
  logic retx_last;
  logic retx_empty;

  logic ack_valid = 0;
  logic ack_ready;
  logic [FLOW_W-1:0] ack_flow = '0;
  logic [PSN_W-1:0] ack_psn = '0;
  logic free_valid;
  logic free_ready = 0;
  logic [HANDLE_W-1:0] free_handle;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [NUM_PLANES-1:0] plane_down = '0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rbm dut (.*);

  // The fabric clock starts a third of a period late, as it is asynchronous
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  initial begin
    #(FABRIC_PERIOD_NS / 3);
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;
  end

  int errors = 0;
  int unknown_at_start = 0;
  bit core_checking = 0;
  bit fabric_checking = 0;
  int core_checked = 0;
  int fabric_checked = 0;

  function automatic void judge(string name, logic value, string domain, int cycle);
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $display("xcheck: %s is %b in %s cycle %0d after reset", name, value, domain, cycle);
      end
      errors++;
    end
  endfunction

  // Core outputs, read in the middle of each core cycle
  always @(negedge core_clk) begin
    if (core_checking && core_checked < CORE_CYCLES_CHECKED) begin
      judge("enq_ready", enq_ready, "core", core_checked);
      judge("retx_req_ready", retx_req_ready, "core", core_checked);
      judge("retx_valid", retx_valid, "core", core_checked);
      judge("retx_last", retx_last, "core", core_checked);
      judge("retx_empty", retx_empty, "core", core_checked);
      judge("ack_ready", ack_ready, "core", core_checked);
      judge("free_valid", free_valid, "core", core_checked);
      core_checked++;
    end
  end

  // Bus outputs, read in the middle of each fabric cycle
  always @(negedge fabric_clk) begin
    if (fabric_checking && fabric_checked < FABRIC_CYCLES_CHECKED) begin
      judge("ahb_hreadyout", ahb_hreadyout, "fabric", fabric_checked);
      judge("ahb_hresp", ahb_hresp, "fabric", fabric_checked);
      fabric_checked++;
    end
  end

  // The start must really be unknown, or the check proves nothing
  initial begin
    #(CORE_PERIOD_NS / 8);
    unknown_at_start = $isunknown({enq_ready, retx_req_ready, retx_valid, retx_last, retx_empty,
                                   ack_ready, free_valid, ahb_hreadyout, ahb_hresp});
  end

  // Reset pins
  // The synchronizers start asserted, as if each pin had fallen two edges
  // before time 0, and everything else starts unknown. An unknown reset at the
  // first edges would take the else branch of every "if (rst)" and hide a
  // register that the reset leaves out. Each pin then rises after the sixth
  // edge of its clock, so it is low for exactly eight cycles in all.
  initial begin
    force dut.u_core_rst_sync.stage = 2'b00;
    force dut.u_fabric_rst_sync.stage = 2'b00;
    #(CORE_PERIOD_NS / 4);
    release dut.u_core_rst_sync.stage;
    release dut.u_fabric_rst_sync.stage;
  end

  initial begin
    repeat (RESET_CYCLES - 2) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    core_checking = 1;
  end

  initial begin
    repeat (RESET_CYCLES - 2) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    fabric_checking = 1;
  end

  initial begin
    wait (core_checked == CORE_CYCLES_CHECKED && fabric_checked == FABRIC_CYCLES_CHECKED);
    if (!unknown_at_start) begin
      $display("xcheck: FAIL, the control outputs were known before any reset acted, so the start was not unknown");
      $fatal(1);
    end
    if (errors) begin
      $display("xcheck: FAIL, %0d unknown control output samples", errors);
      $fatal(1);
    end
    $display("xcheck: %0d core and %0d fabric cycles after reset, every control output known",
             core_checked, fabric_checked);
    $display("xcheck: PASS");
    $finish;
  end

  initial begin
    #2000;
    $display("xcheck: FAIL, time-out");
    $fatal(1);
  end

endmodule
