// AHB-Lite master, bus monitor and fabric reset of rbm_tb

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_RELINK_CYCLES = 12'h008;
  localparam logic [11:0] REG_FREE_ENTRIES = 12'h00C;
  localparam logic [11:0] REG_ENQ_TOTAL = 12'h010;
  localparam logic [11:0] REG_FREE_TOTAL = 12'h014;
  localparam logic [11:0] REG_RETX_TOTAL = 12'h018;
  localparam logic [11:0] REG_MEM_ADDR = 12'h020;
  localparam logic [11:0] REG_MEM_WDATA_LO = 12'h024;
  localparam logic [11:0] REG_MEM_WDATA_HI = 12'h028;
  localparam logic [11:0] REG_MEM_CTRL = 12'h02C;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h030;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h5242_4D09;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_HUNG = 3;

  // Fabric reset tracking
  bit fabric_in_reset;
  int fabric_low_edges;
  int fabric_high_edges;
  int fabric_reset_edges;
  bit fabric_checks_on;

  // Bus monitor state
  bit ahb_ours;
  bit ahb_expect_okay;
  bit ahb_error_first;
  longint ahb_errors_seen;
  longint ahb_waits_seen;

  event fabric_tick;

  task automatic ahb_init();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready_low = 1'b0;
    fabric_in_reset = 1'b1;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    fabric_reset_edges = -100;
    fabric_checks_on = 1'b0;
    ahb_ours = 1'b0;
    ahb_expect_okay = 1'b0;
    ahb_error_first = 1'b0;
    ahb_errors_seen = 0;
    ahb_waits_seen = 0;
  endtask

  // Bus monitor: zero-wait OKAY outside our data phases and the two-cycle ERROR
  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;

    if (!fabric_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      if (fabric_low_edges == 3) begin
        fabric_in_reset = 1'b1;
        fabric_reset_edges = 0;
      end
    end else begin
      fabric_low_edges = 0;
      if (fabric_in_reset) begin
        fabric_high_edges++;
        if (fabric_high_edges == 3) begin
          fabric_in_reset = 1'b0;
        end
      end
    end

    if (fabric_in_reset) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 2) begin
        fabric_checks_on = 1'b1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("fabric in reset: hreadyout %b hresp %b, expected 1 0", ahb_hreadyout,
                         ahb_hresp));
        end
      end
      ahb_ours = 1'b0;
      ahb_expect_okay = 1'b0;
      ahb_error_first = 1'b0;
    end else if (fabric_checks_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("ahb_hreadyout or ahb_hresp unknown");
      end
      if (ahb_expect_okay && !(ahb_hreadyout && !ahb_hresp)) begin
        fail($sformatf("no zero-wait OKAY after an idle or unselected cycle (hreadyout %b hresp %b)",
                       ahb_hreadyout, ahb_hresp));
      end
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("first ERROR cycle not followed by hresp and hreadyout high");
      end
      if (!ahb_error_first && ahb_hresp && ahb_hreadyout) begin
        fail("ERROR completed without its first cycle");
      end
      if (!ahb_ours && !ahb_hreadyout) begin
        fail("hreadyout low outside a data phase of this slave");
      end
      if (ahb_hresp) begin
        ahb_errors_seen++;
      end
      if (!ahb_hreadyout) begin
        ahb_waits_seen++;
      end
      ahb_error_first = ahb_hresp && !ahb_hreadyout;
      if (ahb_ours && ahb_hreadyout) begin
        ahb_ours = 1'b0;
      end
      ahb_expect_okay = 1'b0;
      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        ahb_ours = 1'b1;
      end else if (!ahb_ours) begin
        ahb_expect_okay = 1'b1;
      end
    end

    -> fabric_tick;
  end

  // One transfer: address phase now, then the data phase until hreadyout
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int status);
    int waits;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do begin
      @(fabric_tick);
    end while (!ahb_hready || fabric_in_reset);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    waits = 0;
    rdata = 'x;
    forever begin
      @(fabric_tick);
      if (fabric_in_reset) begin
        status = AHB_ABANDONED;
        break;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        break;
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("AHB access to %03h never ended", addr));
        status = AHB_HUNG;
        break;
      end
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    ahb_transfer(1'b0, addr, '0, 3'd2, data, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("read of %03h ended with status %0d, expected OKAY", addr, status));
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    ahb_transfer(1'b1, addr, data, 3'd2, unused, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("write of %03h ended with status %0d, expected OKAY", addr, status));
    end
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] unused;
    int status;
    ahb_transfer(write, addr, 32'hDEAD_BEEF, size, unused, status);
    if (status != AHB_ERROR) begin
      fail($sformatf("%s of %03h size %0d ended with status %0d, expected ERROR",
                     write ? "write" : "read", addr, size, status));
    end
  endtask

  // Maintenance access to one word of an entry
  task automatic mem_wait_idle();
    logic [31:0] ctrl;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_MEM_CTRL, ctrl);
      polls++;
      if (polls > 200) begin
        fail("MEM_CTRL busy for 200 polls");
        return;
      end
    end while (ctrl[31]);
  endtask

  task automatic mem_write(input logic [11:0] entry, input bit link, input logic [63:0] data);
    ahb_write(REG_MEM_ADDR, {15'd0, link, 4'd0, entry});
    ahb_write(REG_MEM_WDATA_LO, data[31:0]);
    ahb_write(REG_MEM_WDATA_HI, data[63:32]);
    ahb_write(REG_MEM_CTRL, 32'd2);
    mem_wait_idle();
  endtask

  task automatic mem_read(input logic [11:0] entry, input bit link, output logic [63:0] data);
    ahb_write(REG_MEM_ADDR, {15'd0, link, 4'd0, entry});
    ahb_write(REG_MEM_CTRL, 32'd1);
    mem_wait_idle();
    ahb_read(REG_MEM_RDATA_LO, data[31:0]);
    ahb_read(REG_MEM_RDATA_HI, data[63:32]);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(fabric_tick);
  endtask

  // Fabric reset pin: falls 0.3 of a period after an edge and stays low for whole periods
  task automatic fabric_reset_pulse(input int periods);
    @(fabric_tick);
    #(FABRIC_PERIOD_NS * 0.3);
    fabric_rst_n = 1'b0;
    repeat (periods) @(fabric_tick);
    #(FABRIC_PERIOD_NS * 0.3);
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_fabric_ready();
    while (fabric_in_reset) begin
      @(fabric_tick);
    end
  endtask
