// Unit testbench of rbm_regs: AHB-Lite protocol, register map and resets of each domain
`timescale 1ps / 1ps

module tb_rbm_regs;

  localparam logic [31:0] ID_VALUE = 32'h5242_4D09;
  localparam int MAX_WAIT = 400;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_RELINK_CYCLES = 12'h008;
  localparam logic [11:0] A_FREE_ENTRIES = 12'h00C;
  localparam logic [11:0] A_ENQ_TOTAL = 12'h010;
  localparam logic [11:0] A_FREE_TOTAL = 12'h014;
  localparam logic [11:0] A_RETX_TOTAL = 12'h018;
  localparam logic [11:0] A_MEM_ADDR = 12'h020;
  localparam logic [11:0] A_MEM_WDATA_LO = 12'h024;
  localparam logic [11:0] A_MEM_WDATA_HI = 12'h028;
  localparam logic [11:0] A_MEM_CTRL = 12'h02C;
  localparam logic [11:0] A_MEM_RDATA_LO = 12'h030;
  localparam logic [11:0] A_MEM_RDATA_HI = 12'h034;

  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // Clocks
  // The fabric clock has its low phase stretched by fabric_stretch once, so
  // each test can move the phase between the two clocks.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  int fabric_stretch = 0;

  initial begin
    forever begin
      #555;
      core_clk = 1'b1;
      #556;
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(1111 + fabric_stretch);
      fabric_stretch = 0;
      fabric_clk = 1'b1;
      #1111;
      fabric_clk = 1'b0;
    end
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst;
  logic fabric_rst;

  rbm_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .rst(core_rst)
  );

  rbm_rst_sync u_fabric_rst_sync (
    .clk(fabric_clk),
    .rst_n_pin(fabric_rst_n),
    .rst(fabric_rst)
  );

  // Device under test
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic core_ready;
  logic relink_active = 1'b0;
  logic [3:0] plane_down_sync = '0;
  logic [3:0] relink_down = '0;
  logic [31:0] relink_cycles = '0;
  logic [11:0] free_entries = '0;
  logic enq_accepted = 1'b0;
  logic free_sent = 1'b0;
  logic retx_accepted = 1'b0;

  logic mem_req_valid;
  logic mem_req_ready;
  logic mem_req_write;
  logic mem_req_link;
  logic [11:0] mem_req_ptr;
  logic [63:0] mem_req_wdata;
  logic mem_rsp_valid;
  logic [63:0] mem_rsp_rdata;

  rbm_regs dut (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_ready(core_ready),
    .relink_active(relink_active),
    .plane_down_sync(plane_down_sync),
    .relink_down(relink_down),
    .relink_cycles(relink_cycles),
    .free_entries(free_entries),
    .enq_accepted(enq_accepted),
    .free_sent(free_sent),
    .retx_accepted(retx_accepted),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_link(mem_req_link),
    .mem_req_ptr(mem_req_ptr),
    .mem_req_wdata(mem_req_wdata),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_rdata(mem_rsp_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endtask

  // Core model: ready after threading, reset clears it
  // A run with +thread=0 +reset=2 takes out the margin that threading and
  // the minimum reset length give a request left over from before a reset.
  int thread_cycles = 260;
  int reset_cycles = 8;
  int thread_count = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      thread_count <= 0;
      core_ready <= 1'b0;
    end else if (thread_count < thread_cycles) begin
      thread_count <= thread_count + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Maintenance port model
  // Every accepted write is counted by its link bit and pointer, so a test
  // can check that a bank write happened once with the requested data.
  logic [63:0] desc_mem [4096];
  logic [31:0] link_mem [4096];
  int write_count [8192];
  logic [63:0] write_data [8192];
  int total_writes = 0;
  int ready_percent = 70;
  logic rsp_pending = 1'b0;
  logic [63:0] rsp_data = '0;

  assign mem_rsp_valid = rsp_pending;
  assign mem_rsp_rdata = rsp_data;

  initial begin
    for (int i = 0; i < 4096; i++) begin
      desc_mem[i] = {32'hD000_0000 | 32'(i), 32'h0BAD_0000 | 32'(i)};
      link_mem[i] = 32'h1000_0000 | 32'(i);
    end
    for (int i = 0; i < 8192; i++) begin
      write_count[i] = 0;
      write_data[i] = '0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      rsp_pending <= 1'b0;
      mem_req_ready <= 1'b0;
    end else begin
      mem_req_ready <= ($urandom_range(0, 99) < ready_percent);
      rsp_pending <= 1'b0;
      if (mem_req_valid && mem_req_ready) begin
        if (mem_req_write) begin
          write_count[{mem_req_link, mem_req_ptr}] += 1;
          write_data[{mem_req_link, mem_req_ptr}] = mem_req_wdata;
          total_writes += 1;
          if (mem_req_link) begin
            link_mem[mem_req_ptr] = mem_req_wdata[31:0];
          end else begin
            desc_mem[mem_req_ptr] = mem_req_wdata;
          end
        end else begin
          rsp_pending <= 1'b1;
          rsp_data <= mem_req_link ? {32'd0, link_mem[mem_req_ptr]} : desc_mem[mem_req_ptr];
        end
      end
    end
  end

  // AHB-Lite protocol monitor
  // Sampled at each fabric edge: a cycle outside a data phase must give a
  // zero-wait OKAY, and ERROR takes exactly two cycles.
  logic in_data_phase = 1'b0;
  logic error_first = 1'b0;
  logic monitor_on = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_rst) begin
      in_data_phase <= 1'b0;
      error_first <= 1'b0;
      monitor_on <= 1'b1;
    end else if (monitor_on) begin
      if (!in_data_phase && !(ahb_hreadyout && !ahb_hresp)) begin
        fail("no zero-wait OKAY outside a data phase");
      end
      if (error_first && !(ahb_hreadyout && ahb_hresp)) begin
        fail("ERROR second cycle missing");
      end
      if (!error_first && ahb_hreadyout && ahb_hresp) begin
        fail("ERROR without its first cycle");
      end
      error_first <= ahb_hresp && !ahb_hreadyout;
      if (ahb_hreadyout) begin
        in_data_phase <= ahb_hsel && ahb_htrans[1];
      end
    end
  end

  // AHB master
  // Every step starts 1 ps after a fabric edge. An access returns in the last
  // cycle of its data phase, so the next call puts its address phase there.
  task automatic next_fabric();
    @(posedge fabric_clk);
    #1;
  endtask

  task automatic next_core();
    @(posedge core_clk);
    #1;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic resp, output logic [31:0] rdata,
                        output int waits);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      next_fabric();
    end
    next_fabric();
    bus_idle();
    ahb_hwdata = wdata;
    waits = 0;
    while (!ahb_hreadyout) begin
      next_fabric();
      waits++;
      if (waits > MAX_WAIT) begin
        fail($sformatf("access to 0x%03h never ends", address));
        break;
      end
    end
    resp = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic check_read(input logic [11:0] address, input logic wanted_resp, input logic [31:0] wanted);
    logic resp;
    logic [31:0] rdata;
    int waits;
    access(1'b0, address, 3'b010, '0, resp, rdata, waits);
    expect_equal($sformatf("read 0x%03h response", address), 64'(resp), 64'(wanted_resp));
    if (resp == OKAY) begin
      expect_equal($sformatf("read 0x%03h data", address), 64'(rdata), 64'(wanted));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] wdata, input logic wanted_resp);
    logic resp;
    logic [31:0] rdata;
    int waits;
    access(1'b1, address, 3'b010, wdata, resp, rdata, waits);
    expect_equal($sformatf("write 0x%03h response", address), 64'(resp), 64'(wanted_resp));
  endtask

  task automatic wait_core_ready();
    logic resp;
    logic [31:0] rdata;
    int waits;
    int tries = 0;
    do begin
      access(1'b0, A_STATUS, 3'b010, '0, resp, rdata, waits);
      tries++;
    end while (resp != OKAY && tries < 1000);
    if (resp != OKAY) begin
      fail("core never ready");
    end
  endtask

  task automatic wait_mem_idle();
    logic resp;
    logic [31:0] rdata;
    int waits;
    int tries = 0;
    do begin
      access(1'b0, A_MEM_CTRL, 3'b010, '0, resp, rdata, waits);
      tries++;
    end while ((resp != OKAY || rdata[31]) && tries < 200);
    if (resp != OKAY || rdata[31]) begin
      fail("maintenance port stays busy");
    end
  endtask

  // Event pulses, counted while the core is out of reset
  int enq_expected = 0;
  int free_expected = 0;
  int retx_expected = 0;

  task automatic pulse_events(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      next_core();
      enq_accepted = $urandom_range(0, 1) == 1;
      free_sent = $urandom_range(0, 2) == 0;
      retx_accepted = $urandom_range(0, 3) == 0;
      enq_expected += int'(enq_accepted);
      free_expected += int'(free_sent);
      retx_expected += int'(retx_accepted);
    end
    next_core();
    enq_accepted = 1'b0;
    free_sent = 1'b0;
    retx_accepted = 1'b0;
    repeat (4) next_core();
  endtask

  task automatic clear_expected();
    enq_expected = 0;
    free_expected = 0;
    retx_expected = 0;
  endtask

  // Reset pins, held for the minimum length of their own clock
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    repeat (reset_cycles) next_core();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    fabric_rst_n = 1'b0;
    repeat (reset_cycles) next_fabric();
    fabric_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_release();
    repeat (reset_cycles) next_fabric();
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_fabric_out_of_reset();
    while (fabric_rst) begin
      next_fabric();
    end
  endtask

  // The master shares the synchronized fabric reset, so it abandons its
  // transfer only when that reset reaches the slave.
  task automatic abandon_on_fabric_reset();
    while (!fabric_rst) begin
      next_fabric();
    end
    wait (access_process != null);
    if (!access_done) begin
      access_process.kill();
    end
    bus_idle();
  endtask

  task automatic wait_core_out_of_reset();
    while (core_rst) begin
      next_core();
    end
  endtask

  // Bank write of one word through the maintenance port
  task automatic bank_write(input logic link, input logic [11:0] ptr, input logic [63:0] data);
    check_write(A_MEM_ADDR, {15'd0, link, 4'd0, ptr}, OKAY);
    check_write(A_MEM_WDATA_LO, data[31:0], OKAY);
    check_write(A_MEM_WDATA_HI, data[63:32], OKAY);
    check_write(A_MEM_CTRL, 32'h2, OKAY);
    wait_mem_idle();
  endtask

  task automatic bank_read(input logic link, input logic [11:0] ptr, input logic [63:0] wanted);
    check_write(A_MEM_ADDR, {15'd0, link, 4'd0, ptr}, OKAY);
    check_write(A_MEM_CTRL, 32'h1, OKAY);
    wait_mem_idle();
    check_read(A_MEM_RDATA_LO, OKAY, wanted[31:0]);
    check_read(A_MEM_RDATA_HI, OKAY, wanted[63:32]);
  endtask

  // Protocol and register map
  task automatic test_protocol();
    logic resp;
    logic [31:0] rdata;
    int waits;

    $display("%0t test protocol", $time);

    // IDLE and BUSY with the slave selected
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    repeat (3) next_fabric();
    ahb_htrans = 2'b01;
    repeat (3) next_fabric();
    bus_idle();

    // ID, zero-wait
    access(1'b0, A_ID, 3'b010, '0, resp, rdata, waits);
    expect_equal("ID response", 64'(resp), 64'(OKAY));
    expect_equal("ID data", 64'(rdata), 64'(ID_VALUE));
    expect_equal("ID waits", 64'(waits), 64'd0);
    check_write(A_ID, 32'hFFFF_FFFF, OKAY);
    check_read(A_ID, OKAY, ID_VALUE);

    // ERROR for unmapped addresses, sizes and alignment
    check_read(12'h01C, ERROR, '0);
    check_read(12'h038, ERROR, '0);
    check_read(12'h03C, ERROR, '0);
    check_read(12'h040, ERROR, '0);
    check_read(12'h800, ERROR, '0);
    check_write(12'hFFC, 32'h1, ERROR);
    check_read(12'h002, ERROR, '0);
    check_read(12'h021, ERROR, '0);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(1'b0, A_ID, 3'(size), '0, resp, rdata, waits);
        expect_equal($sformatf("ID size %0d response", size), 64'(resp), 64'(ERROR));
        access(1'b1, A_MEM_ADDR, 3'(size), 32'h7, resp, rdata, waits);
        expect_equal($sformatf("MEM_ADDR size %0d response", size), 64'(resp), 64'(ERROR));
      end
    end

    // Register map
    plane_down_sync = 4'b0101;
    relink_down = 4'b0100;
    relink_active = 1'b1;
    relink_cycles = 32'hFFFF_FFFF;
    free_entries = 12'd2047;
    repeat (4) next_core();
    check_read(A_STATUS, OKAY, 32'h0000_0453);
    check_read(A_RELINK_CYCLES, OKAY, 32'hFFFF_FFFF);
    check_read(A_FREE_ENTRIES, OKAY, 32'd2047);
    relink_active = 1'b0;
    plane_down_sync = 4'b0000;
    relink_down = 4'b0000;
    relink_cycles = 32'd3811;
    free_entries = 12'd2048;
    repeat (4) next_core();
    check_read(A_STATUS, OKAY, 32'h0000_0001);
    check_read(A_RELINK_CYCLES, OKAY, 32'd3811);
    check_read(A_FREE_ENTRIES, OKAY, 32'd2048);

    pulse_events(200);
    check_read(A_ENQ_TOTAL, OKAY, 32'(enq_expected));
    check_read(A_FREE_TOTAL, OKAY, 32'(free_expected));
    check_read(A_RETX_TOTAL, OKAY, 32'(retx_expected));
    check_write(A_ENQ_TOTAL, 32'h1234, OKAY);
    check_write(A_STATUS, 32'hFFFF_FFFF, OKAY);
    check_write(A_MEM_RDATA_LO, 32'hFFFF_FFFF, OKAY);
    check_read(A_ENQ_TOTAL, OKAY, 32'(enq_expected));

    // Read-back of the read-write registers, back to back
    check_write(A_MEM_ADDR, 32'hFFFF_FFFF, OKAY);
    check_read(A_MEM_ADDR, OKAY, 32'h0001_0FFF);
    check_write(A_MEM_WDATA_LO, 32'hA5A5_0001, OKAY);
    check_write(A_MEM_WDATA_HI, 32'h5A5A_0002, OKAY);
    check_read(A_MEM_WDATA_LO, OKAY, 32'hA5A5_0001);
    check_read(A_MEM_WDATA_HI, OKAY, 32'h5A5A_0002);
    check_read(12'h01C, ERROR, '0);
    check_read(A_ID, OKAY, ID_VALUE);
    check_read(A_MEM_WDATA_LO, OKAY, 32'hA5A5_0001);
    check_read(12'h01C, ERROR, '0);
    check_read(12'h01C, ERROR, '0);
    check_read(A_MEM_CTRL, OKAY, 32'h0);
    next_fabric();
  endtask

  // Maintenance port through MEM_CTRL
  task automatic test_maintenance();
    $display("%0t test maintenance", $time);

    bank_write(1'b0, 12'h123, 64'h0123_4567_89AB_CDEF);
    expect_equal("descriptor write count", 64'(write_count[{1'b0, 12'h123}]), 64'd1);
    expect_equal("descriptor word", desc_mem[12'h123], 64'h0123_4567_89AB_CDEF);
    bank_read(1'b0, 12'h123, 64'h0123_4567_89AB_CDEF);
    bank_read(1'b0, 12'h7FF, {32'hD000_07FF, 32'h0BAD_07FF});

    bank_write(1'b1, 12'h3FE, 64'hFFFF_FFFF_8000_0ABC);
    expect_equal("link word", 64'(link_mem[12'h3FE]), 64'h8000_0ABC);
    bank_read(1'b1, 12'h3FE, 64'h0000_0000_8000_0ABC);

    // A MEM_CTRL write while busy is ignored
    ready_percent = 0;
    check_write(A_MEM_ADDR, 32'h0000_0200, OKAY);
    check_write(A_MEM_WDATA_LO, 32'h1111_1111, OKAY);
    check_write(A_MEM_WDATA_HI, 32'h2222_2222, OKAY);
    check_write(A_MEM_CTRL, 32'h2, OKAY);
    check_read(A_MEM_CTRL, OKAY, 32'h8000_0000);
    check_write(A_MEM_ADDR, 32'h0000_0201, OKAY);
    check_write(A_MEM_CTRL, 32'h2, OKAY);
    check_write(A_MEM_CTRL, 32'h1, OKAY);
    ready_percent = 70;
    wait_mem_idle();
    expect_equal("write while busy, first", 64'(write_count[{1'b0, 12'h200}]), 64'd1);
    expect_equal("write while busy, second", 64'(write_count[{1'b0, 12'h201}]), 64'd0);
    expect_equal("first write data", write_data[{1'b0, 12'h200}], 64'h2222_2222_1111_1111);
    check_write(A_MEM_CTRL, 32'h0, OKAY);
    check_read(A_MEM_CTRL, OKAY, 32'h0);
    next_fabric();
  endtask

  // Reset of one domain during a crossing
  // The interrupted access is a bank write, or a write of MEM_WDATA_LO, with
  // the reset pin falling a given number of cycles after its address phase.
  logic access_done;
  logic access_resp;
  logic [31:0] access_rdata;
  process access_process;

  task automatic start_access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    access_done = 1'b0;
    access_process = null;
    fork
      begin
        int waits;
        access_process = process::self();
        access(write, address, 3'b010, wdata, access_resp, access_rdata, waits);
        access_done = 1'b1;
      end
    join_none
  endtask

  int writes_before;
  int test_number = 0;
  int kept_count = 0;
  int redone_count = 0;
  int error_count = 0;

  task automatic setup_bank_write(input logic [11:0] ptr, input logic [63:0] data);
    check_write(A_MEM_ADDR, {20'd0, ptr}, OKAY);
    check_write(A_MEM_WDATA_LO, data[31:0], OKAY);
    check_write(A_MEM_WDATA_HI, data[63:32], OKAY);
    writes_before = total_writes;
  endtask

  // A bank write that the reset interrupted happened once or not at all
  task automatic check_bank_write(input string what, input logic [11:0] ptr, input logic [63:0] data,
                                  output logic happened);
    int count;
    count = write_count[{1'b0, ptr}];
    happened = count == 1;
    if (count > 1) begin
      fail($sformatf("%s: bank write to 0x%03h happened %0d times", what, ptr, count));
    end
    if (count == 1) begin
      expect_equal($sformatf("%s: bank write data", what), write_data[{1'b0, ptr}], data);
    end
    expect_equal($sformatf("%s: other bank writes", what), 64'(total_writes - writes_before), 64'(count));
  endtask

  task automatic test_fabric_reset(input int offset, input logic bank);
    logic [11:0] ptr;
    logic [63:0] data;
    logic [31:0] old_lo;
    logic [31:0] new_lo;
    logic happened;
    logic resp;
    logic [31:0] rdata;
    int waits;

    test_number++;
    ptr = 12'h400 + 12'(test_number);
    data = {$urandom(), $urandom()};
    old_lo = data[31:0];
    new_lo = ~old_lo;
    setup_bank_write(ptr, data);

    // The pin falls offset cycles after the access starts, or before it
    fabric_stretch = $urandom_range(0, 1000);
    next_fabric();
    for (int cycle = -2; cycle <= offset || cycle <= 0; cycle++) begin
      if (cycle == offset) begin
        fabric_rst_n = 1'b0;
        fork
          pulse_fabric_release();
        join_none
      end
      if (cycle == 0) begin
        if (bank) begin
          start_access(1'b1, A_MEM_CTRL, 32'h2);
        end else begin
          start_access(1'b1, A_MEM_WDATA_LO, new_lo);
        end
      end
      if (cycle < offset || cycle < 0) begin
        next_fabric();
      end
    end
    abandon_on_fabric_reset();

    // First cycle after the reset ends
    wait_fabric_out_of_reset();
    access(1'b0, A_MEM_ADDR, 3'b010, '0, resp, rdata, waits);
    expect_equal($sformatf("fabric reset %0d: first read response", offset), 64'(resp), 64'(OKAY));
    expect_equal($sformatf("fabric reset %0d: first read data", offset), 64'(rdata), 64'(ptr));
    access(1'b0, A_MEM_WDATA_LO, 3'b010, '0, resp, rdata, waits);
    expect_equal($sformatf("fabric reset %0d: WDATA_LO response", offset), 64'(resp), 64'(OKAY));
    if (bank || (rdata != new_lo && rdata != old_lo)) begin
      expect_equal($sformatf("fabric reset %0d: WDATA_LO", offset), 64'(rdata), 64'(old_lo));
    end
    wait_mem_idle();

    if (bank) begin
      check_bank_write($sformatf("fabric reset %0d", offset), ptr, data, happened);
      if (happened) begin
        kept_count++;
      end else begin
        redone_count++;
        check_write(A_MEM_CTRL, 32'h2, OKAY);
        wait_mem_idle();
        check_bank_write($sformatf("fabric reset %0d, again", offset), ptr, data, happened);
        if (!happened) begin
          fail("bank write after a fabric reset not done");
        end
      end
    end else begin
      expect_equal($sformatf("fabric reset %0d: no bank write", offset), 64'(total_writes - writes_before), 64'd0);
    end
    next_fabric();
  endtask

  task automatic test_core_reset(input int offset, input logic bank, input logic both);
    logic [11:0] ptr;
    logic [63:0] data;
    logic happened;
    logic resp;
    logic [31:0] rdata;
    int waits;

    test_number++;
    ptr = 12'h800 + 12'(test_number);
    data = {$urandom(), $urandom()};
    setup_bank_write(ptr, data);
    pulse_events(20);

    fabric_stretch = $urandom_range(0, 1000);
    next_fabric();
    if (bank) begin
      start_access(1'b1, A_MEM_CTRL, 32'h2);
    end else begin
      start_access(1'b0, A_ENQ_TOTAL, '0);
    end
    repeat (offset) next_core();
    if (both) begin
      fork
        pulse_fabric_reset();
        pulse_core_reset();
      join_none
      next_fabric();
      abandon_on_fabric_reset();
      wait (fabric_rst_n && core_rst_n);
    end else begin
      pulse_core_reset();
      wait (access_done);
      error_count += int'(access_resp == ERROR);
      if (!bank && access_resp == OKAY) begin
        expect_equal($sformatf("core reset %0d: ENQ_TOTAL", offset), 64'(access_rdata), 64'(enq_expected));
      end
    end
    clear_expected();

    // First cycle after the core reset ends: the core is threading
    wait_core_out_of_reset();
    next_fabric();
    wait_fabric_out_of_reset();
    if (thread_cycles > 20) begin
      check_read(A_STATUS, ERROR, '0);
      check_read(A_ID, OKAY, ID_VALUE);
      check_write(A_MEM_ADDR, 32'h0, ERROR);
    end

    wait_core_ready();
    check_read(A_ENQ_TOTAL, OKAY, 32'd0);
    check_read(A_MEM_ADDR, OKAY, 32'd0);
    check_read(A_MEM_WDATA_LO, OKAY, 32'd0);
    if (bank) begin
      check_bank_write($sformatf("core reset %0d", offset), ptr, data, happened);
    end else begin
      expect_equal($sformatf("core reset %0d: no bank write", offset), 64'(total_writes - writes_before), 64'd0);
    end
    next_fabric();
  endtask

  // Core reset while the fabric waits, and an access as it ends
  task automatic test_core_reset_idle();
    $display("%0t test core reset between accesses", $time);
    core_rst_n = 1'b0;
    repeat (2) next_core();
    check_read(A_STATUS, ERROR, '0);
    check_read(A_ID, OKAY, ID_VALUE);
    repeat (reset_cycles) next_core();
    core_rst_n = 1'b1;
    wait_core_ready();
    clear_expected();
    check_read(A_FREE_TOTAL, OKAY, 32'd0);
    next_fabric();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("thread=%d", thread_cycles));
    void'($value$plusargs("reset=%d", reset_cycles));

    // Both resets from a random state
    repeat (3) next_fabric();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric_out_of_reset();
    check_read(A_ID, OKAY, ID_VALUE);
    if (thread_cycles > 20) begin
      check_read(A_STATUS, ERROR, '0);
    end
    wait_core_ready();

    test_protocol();
    test_maintenance();

    $display("%0t test fabric reset in each cycle of a crossing", $time);
    for (int offset = -2; offset < 14; offset++) begin
      for (int phase = 0; phase < 4; phase++) begin
        test_fabric_reset(offset, 1'b1);
        test_fabric_reset(offset, 1'b0);
      end
    end

    $display("%0t test core reset in each cycle of a crossing", $time);
    for (int offset = 0; offset < 24; offset++) begin
      test_core_reset(offset, 1'b1, 1'b0);
      test_core_reset(offset, 1'b0, 1'b0);
    end

    $display("%0t test both resets in each cycle of a crossing", $time);
    for (int offset = 0; offset < 24; offset++) begin
      test_core_reset(offset, 1'b1, 1'b1);
    end

    test_core_reset_idle();
    test_protocol();

    $display("bank writes cut by a fabric reset: %0d done, %0d not done", kept_count, redone_count);
    $display("accesses cut by a core reset: %0d ended with ERROR", error_count);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
