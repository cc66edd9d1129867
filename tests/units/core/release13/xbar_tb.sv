// rbm_xbar with random requesters on a few rows against a memory model,
// after a full write buffer at every macro
module xbar_tb;
  import rbm_pkg::*;

  localparam int NUM_BANKS = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [NUM_REQ-1:0] req_valid;
  logic [NUM_REQ-1:0] req_desc_en;
  logic [NUM_REQ-1:0] req_desc_we;
  ptr_t [NUM_REQ-1:0] req_desc_ptr;
  logic [NUM_REQ-1:0][DESC_W-1:0] req_desc_wdata;
  logic [NUM_REQ-1:0] req_link_en;
  logic [NUM_REQ-1:0] req_link_we;
  ptr_t [NUM_REQ-1:0] req_link_ptr;
  logic [NUM_REQ-1:0][LINK_W-1:0] req_link_wdata;
  logic [NUM_REQ-1:0] req_gnt;
  logic [NUM_REQ-1:0] rsp_valid;
  logic [NUM_REQ-1:0][DESC_W-1:0] rsp_desc_rdata;
  logic [NUM_REQ-1:0][LINK_W-1:0] rsp_link_rdata;
  logic thread_valid = 1'b0;
  logic [ROW_W-1:0] thread_row = '0;

  rbm_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .req_valid(req_valid),
    .req_desc_en(req_desc_en),
    .req_desc_we(req_desc_we),
    .req_desc_ptr(req_desc_ptr),
    .req_desc_wdata(req_desc_wdata),
    .req_link_en(req_link_en),
    .req_link_we(req_link_we),
    .req_link_ptr(req_link_ptr),
    .req_link_wdata(req_link_wdata),
    .req_gnt(req_gnt),
    .rsp_valid(rsp_valid),
    .rsp_desc_rdata(rsp_desc_rdata),
    .rsp_link_rdata(rsp_link_rdata),
    .thread_valid(thread_valid),
    .thread_row(thread_row)
  );

  // Model memories: every write is seen by reads granted in its cycle or later
  logic [63:0] desc_model [4096];
  logic [31:0] link_model [4096];
  logic [63:0] expect_desc [NUM_REQ];
  logic [31:0] expect_link [NUM_REQ];
  logic [NUM_REQ-1:0] expect_valid;
  logic [NUM_REQ-1:0] expect_desc_read;
  logic [NUM_REQ-1:0] expect_link_read;
  int errors = 0;
  int checked = 0;
  int grants [NUM_REQ];
  int waits [NUM_REQ];
  int longest [NUM_REQ];
  int waited [NUM_REQ];
  int busy_level = 1;
  logic hot = 1'b0;
  logic running = 1'b1;

  function automatic ptr_t random_ptr();
    // Few rows, many collisions
    return {4'($urandom_range(0, hot ? 1 : NUM_BANKS - 1)), 8'($urandom_range(0, 3))};
  endfunction

  task automatic new_request(int r);
    req_valid[r] = running && ($urandom_range(0, busy_level) != 0);
    req_desc_en[r] = $urandom_range(0, 2) != 0;
    req_link_en[r] = !req_desc_en[r] || ($urandom_range(0, 1) != 0);
    req_desc_we[r] = (r == REQ_ENQ) || (r != REQ_FREE && r != REQ_RETX && $urandom_range(0, 2) == 0);
    req_link_we[r] = (r == REQ_ENQ) || (r != REQ_FREE && r != REQ_RETX && $urandom_range(0, 2) == 0);
    req_desc_ptr[r] = random_ptr();
    req_link_ptr[r] = random_ptr();
    req_desc_wdata[r] = {$urandom, $urandom};
    req_link_wdata[r] = $urandom;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // Answers of last cycle's grants
      for (int r = 0; r < NUM_REQ; r++) begin
        if (rsp_valid[r] != (expect_valid[r])) begin
          $display("ERROR requester %0d: rsp_valid %0d", r, rsp_valid[r]);
          errors++;
        end
        if (expect_valid[r] && expect_desc_read[r] && rsp_desc_rdata[r] !== expect_desc[r]) begin
          $display("ERROR requester %0d: descriptor %h, expected %h", r, rsp_desc_rdata[r], expect_desc[r]);
          errors++;
        end
        if (expect_valid[r] && expect_link_read[r] && rsp_link_rdata[r] !== expect_link[r]) begin
          $display("ERROR requester %0d: link %h, expected %h", r, rsp_link_rdata[r], expect_link[r]);
          errors++;
        end
        if (expect_valid[r]) begin
          checked++;
        end
      end

      // This cycle's grants: reads see the enqueue writes of their own
      // cycle, and the writes of the other requesters from the next one
      for (int pass = 0; pass < 2; pass++) begin
        for (int r = 0; r < NUM_REQ; r++) begin
          if (req_gnt[r] && ((r == REQ_ENQ) == (pass == 0))) begin
            if (req_desc_en[r] && req_desc_we[r]) begin
              desc_model[req_desc_ptr[r]] = req_desc_wdata[r];
            end
            if (req_link_en[r] && req_link_we[r]) begin
              link_model[req_link_ptr[r]] = req_link_wdata[r];
            end
          end
        end
        if (pass == 0) begin
          for (int r = 0; r < NUM_REQ; r++) begin
            expect_valid[r] <= req_gnt[r] && ((req_desc_en[r] && !req_desc_we[r]) || (req_link_en[r] && !req_link_we[r]));
            expect_desc_read[r] <= req_desc_en[r] && !req_desc_we[r];
            expect_link_read[r] <= req_link_en[r] && !req_link_we[r];
            expect_desc[r] <= desc_model[req_desc_ptr[r]];
            expect_link[r] <= link_model[req_link_ptr[r]];
          end
        end
      end

      // Waiting times
      for (int r = 0; r < NUM_REQ; r++) begin
        if (req_valid[r] && req_gnt[r]) begin
          grants[r]++;
          waited[r] = 0;
        end else if (req_valid[r]) begin
          waits[r]++;
          waited[r]++;
          if (waited[r] > longest[r]) begin
            longest[r] = waited[r];
          end
        end
        if (r == REQ_ENQ && req_valid[r] && !req_gnt[r]) begin
          $display("ERROR enqueue write not granted");
          errors++;
        end
      end

      taken = req_gnt | ~req_valid;
    end
  end

  // One half of a request to a macro of either kind
  task automatic half_request(int r, int kind, logic write, ptr_t ptr, logic [63:0] data);
    req_valid[r] = 1'b1;
    req_desc_en[r] = kind == 0;
    req_link_en[r] = kind == 1;
    req_desc_we[r] = write;
    req_link_we[r] = write;
    req_desc_ptr[r] = ptr;
    req_link_ptr[r] = ptr;
    req_desc_wdata[r] = data;
    req_link_wdata[r] = data[31:0];
  endtask

  // Full write buffer at one macro. Free reads row 0 in every cycle, so the
  // four posted writes of maintenance cannot drain. The fifth write finds
  // the buffer full and holds the read back for a cycle, which drains the
  // oldest word. The fifth write goes to row 1, which is still buffered, so
  // that a lost word of row 0 shows when the rows are read back against the
  // model.
  int full_errors = 0;

  task automatic full_buffer(int kind, int bank);
    logic [NUM_REQ-1:0] gnt_expect;
    for (int k = 0; k <= 4; k++) begin
      @(negedge clk);
      req_valid = '0;
      half_request(REQ_FREE, kind, 1'b0, {4'(bank), 8'd0}, '0);
      half_request(REQ_MAINT, kind, 1'b1, {4'(bank), 8'(k == 4 ? 1 : k)}, {$urandom, $urandom});
      gnt_expect = '0;
      gnt_expect[REQ_MAINT] = 1'b1;
      gnt_expect[REQ_FREE] = k < 4;
      #1;
      if (req_gnt != gnt_expect) begin
        $display("ERROR full buffer, %s macro of bank %0d, write %0d: grants %b, expected %b",
                 kind == 0 ? "descriptor" : "link", bank, k, req_gnt, gnt_expect);
        errors++;
        full_errors++;
      end
    end
    @(negedge clk);
    req_valid = '0;
    repeat (8) @(negedge clk);
    for (int row = 0; row < 4; row++) begin
      half_request(REQ_FREE, kind, 1'b0, {4'(bank), 8'(row)}, '0);
      @(negedge clk);
    end
    req_valid = '0;
    repeat (2) @(negedge clk);
  endtask

  // Next requests, away from the clock edge
  logic [NUM_REQ-1:0] taken = '0;
  logic stimulus = 1'b0;

  always @(negedge clk) begin
    if (stimulus) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        if (taken[r]) begin
          new_request(r);
        end
      end
      taken = '0;
    end
  end

  initial begin
    req_valid = '0;
    expect_valid = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      new_request(r);
    end
    req_valid = '0;
    for (int i = 0; i < 4096; i++) begin
      desc_model[i] = '0;
      link_model[i] = '0;
    end
    repeat (3) @(posedge clk);
    rst = 1'b0;

    // Fill the rows in use so that the model and the macros agree
    @(negedge clk);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int row = 0; row < 4; row++) begin
        req_valid = '0;
        req_valid[REQ_MAINT] = 1'b1;
        req_desc_en[REQ_MAINT] = 1'b1;
        req_desc_we[REQ_MAINT] = 1'b1;
        req_link_en[REQ_MAINT] = 1'b1;
        req_link_we[REQ_MAINT] = 1'b1;
        req_desc_ptr[REQ_MAINT] = {4'(b), 8'(row)};
        req_link_ptr[REQ_MAINT] = {4'(b), 8'(row)};
        @(posedge clk);
        @(negedge clk);
      end
    end
    req_valid = '0;
    repeat (10) @(posedge clk);

    for (int kind = 0; kind < 2; kind++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        full_buffer(kind, b);
      end
    end
    $display("full write buffer: %0d macros, %0d grants wrong", 2 * NUM_BANKS, full_errors);

    stimulus = 1'b1;
    repeat (20000) @(posedge clk);
    hot = 1'b1;
    repeat (20000) @(posedge clk);
    hot = 1'b0;
    busy_level = 20;
    repeat (20000) @(posedge clk);
    running = 1'b0;
    repeat (50) @(posedge clk);
    for (int r = 0; r < NUM_REQ; r++) begin
      $display("requester %0d: %0d grants, %0d lost, longest wait %0d", r, grants[r], waits[r], longest[r]);
      if (longest[r] > 16) begin
        $display("ERROR requester %0d waited %0d cycles", r, longest[r]);
        errors++;
      end
    end
    $display("%0d answers checked", checked);
    if (errors == 0) begin
      $display("XBAR PASS");
    end else begin
      $display("XBAR FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
