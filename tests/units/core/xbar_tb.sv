// rbm_xbar with random requesters on a few rows against a memory model,
// after a full write buffer at every macro and free and retransmit reads
// split over two banks (one case with retransmit's link read held for
// ever), then with one turn register set apart from the others. In every
// cycle, xbar_check holds the waits of free and retransmit to the bound of
// the interface specification.
//
// +cycles=N sets each of the three random phases to N cycles (20,000 unless
// given; make units runs 20,000 and 400,000, for 1.2 million cycles).
// +slack=1 checks a bound one cycle too small, which must fail.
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

  // Wait bound of free and retransmit, one cycle lower with +slack=1
  logic [NUM_REQ-1:0] chk_held;
  logic [NUM_REQ-1:0] chk_waiting;
  logic [NUM_REQ-1:0][3:0] chk_counted;
  logic [NUM_REQ-1:0][3:0] chk_bound;
  logic [NUM_REQ-1:0] chk_over;
  logic [NUM_REQ-1:0][3:0] chk_counted_s;
  logic [NUM_REQ-1:0][3:0] chk_bound_s;
  logic [NUM_REQ-1:0] chk_over_s;
  logic [NUM_REQ-1:0] chk_held_s;
  logic [NUM_REQ-1:0] chk_waiting_s;

  xbar_check #(
    .NUM_BANKS(NUM_BANKS),
    .SLACK(0)
  ) u_check (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_desc_en(req_desc_en),
    .req_desc_we(req_desc_we),
    .req_desc_ptr(req_desc_ptr),
    .req_link_en(req_link_en),
    .req_link_we(req_link_we),
    .req_link_ptr(req_link_ptr),
    .req_gnt(req_gnt),
    .held(chk_held),
    .waiting(chk_waiting),
    .counted(chk_counted),
    .bound(chk_bound),
    .over(chk_over)
  );

  xbar_check #(
    .NUM_BANKS(NUM_BANKS),
    .SLACK(1)
  ) u_check_short (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_desc_en(req_desc_en),
    .req_desc_we(req_desc_we),
    .req_desc_ptr(req_desc_ptr),
    .req_link_en(req_link_en),
    .req_link_we(req_link_we),
    .req_link_ptr(req_link_ptr),
    .req_gnt(req_gnt),
    .held(chk_held_s),
    .waiting(chk_waiting_s),
    .counted(chk_counted_s),
    .bound(chk_bound_s),
    .over(chk_over_s)
  );

  int slack = 0;
  string name_small = " one cycle too small";
  string name_none = "";
  int phase_cycles = 20000;
  int bound_errors = 0;
  int bound_requests [NUM_REQ];
  int worst_counted [NUM_REQ];
  int worst_wall [NUM_REQ];
  int wall_now [NUM_REQ];
  int at_bound [NUM_REQ][4];
  int held_cycles = 0;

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
  logic held_case = 1'b0;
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

      // Waiting times. Retransmit's read held for ever in the held case is
      // left out.
      for (int r = 0; r < NUM_REQ; r++) begin
        if (held_case && r == REQ_RETX) begin
          waited[r] = 0;
        end else if (req_valid[r] && req_gnt[r]) begin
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

      // Wait bound of free and retransmit, in every cycle
      if (chk_held[REQ_FREE] || chk_held[REQ_RETX]) begin
        held_cycles++;
      end
      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
        if ((slack == 0) ? chk_over[r] : chk_over_s[r]) begin
          errors++;
          bound_errors++;
          if (bound_errors <= 10) begin
            $display("ERROR %0s waited %0d counted cycles (bound %0d) at %0t",
                     r == REQ_FREE ? name_free : name_retx,
                     (slack == 0) ? chk_counted[r] : chk_counted_s[r],
                     (slack == 0) ? chk_bound[r] : chk_bound_s[r], $time);
          end
        end
        if (chk_waiting[r]) begin
          wall_now[r]++;
          if (wall_now[r] > worst_wall[r]) begin
            worst_wall[r] = wall_now[r];
          end
          if (int'(chk_counted[r]) > worst_counted[r]) begin
            worst_counted[r] = chk_counted[r];
          end
        end else begin
          wall_now[r] = 0;
        end
        if (req_valid[r] && req_gnt[r]) begin
          bound_requests[r]++;
        end
        // A request that waited as many counted cycles as its bound allows
        if (chk_waiting[r] && !chk_held[r] && chk_counted[r] == chk_bound[r] && chk_bound[r] <= 3) begin
          at_bound[r][chk_bound[r]]++;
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

  // Split banks: free reads its descriptor half in bank 0 and its link half
  // in bank 1, and retransmit reads the same two macros (both) or its link
  // half in bank 0 (one shared macro), for 200 cycles.
  // With written set, enqueue writes bank 1's link macro (and bank 3's
  // descriptor macro) in four cycles that fill its buffer and then in every
  // other cycle, so that the full buffer holds reads back in those cycles.
  // A turn of its own at each bank would let each requester win one half
  // for ever when the turn passes on a grant, and would give one of them
  // most reads when it passes on a descriptor win.
  int split_errors = 0;
  string name_one = "one macro shared";
  string name_both = "both macros shared";
  string name_written = "bank 1 link macro written";
  string name_quiet = "no writes";
  string name_free = "free";
  string name_retx = "retransmit";

  task automatic split_bank(int one_shared, int written);
    int got [NUM_REQ];
    int longest_split [NUM_REQ];
    int wait_split [NUM_REQ];
    ptr_t row_ptr;
    for (int r = 0; r < NUM_REQ; r++) begin
      got[r] = 0;
      longest_split[r] = 0;
      wait_split[r] = 0;
    end
    @(negedge clk);
    req_valid = '0;
    for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
      req_valid[r] = 1'b1;
      req_desc_en[r] = 1'b1;
      req_desc_we[r] = 1'b0;
      req_link_en[r] = 1'b1;
      req_link_we[r] = 1'b0;
      req_desc_ptr[r] = {4'd0, 8'(r - REQ_FREE)};
      req_link_ptr[r] = {4'((one_shared != 0 && r == REQ_RETX) ? 0 : 1), 8'(r - REQ_FREE)};
    end
    for (int c = 0; c < 200; c++) begin
      req_valid[REQ_ENQ] = (written != 0) && (c < 4 || c % 2 == 0);
      req_desc_en[REQ_ENQ] = 1'b1;
      req_desc_we[REQ_ENQ] = 1'b1;
      req_link_en[REQ_ENQ] = 1'b1;
      req_link_we[REQ_ENQ] = 1'b1;
      req_desc_ptr[REQ_ENQ] = {4'd3, 8'(2 + c % 2)};
      req_link_ptr[REQ_ENQ] = {4'd1, 8'(2 + c % 2)};
      req_desc_wdata[REQ_ENQ] = {$urandom, $urandom};
      req_link_wdata[REQ_ENQ] = $urandom;
      #1;
      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
        if (req_gnt[r]) begin
          got[r]++;
          wait_split[r] = 0;
        end else begin
          wait_split[r]++;
          if (wait_split[r] > longest_split[r]) begin
            longest_split[r] = wait_split[r];
          end
        end
      end
      @(negedge clk);
      // A granted read goes on with the next of rows 0 to 3
      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
        if (taken_split[r]) begin
          row_ptr = req_desc_ptr[r];
          req_desc_ptr[r] = {row_ptr[11:8], 8'((row_ptr[7:0] + 1) % 4)};
          row_ptr = req_link_ptr[r];
          req_link_ptr[r] = {row_ptr[11:8], 8'((row_ptr[7:0] + 1) % 4)};
        end
      end
    end
    req_valid = '0;
    repeat (10) @(negedge clk);
    $display("split banks, %0s, %0s: free %0d reads (longest wait %0d), retransmit %0d reads (longest wait %0d)",
             one_shared != 0 ? name_one : name_both, written != 0 ? name_written : name_quiet,
             got[REQ_FREE], longest_split[REQ_FREE], got[REQ_RETX], longest_split[REQ_RETX]);
    for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
      if (got[r] * 100 < (got[REQ_FREE] + got[REQ_RETX]) * 45 || got[r] < 40) begin
        $display("ERROR split banks: requester %0d got %0d of %0d reads", r, got[r], got[REQ_FREE] + got[REQ_RETX]);
        errors++;
        split_errors++;
      end
    end
  endtask

  // Split banks with one read held for ever: retransmit reads descriptor
  // bank 1 and link bank 2, free reads descriptor bank 1 and link bank 3,
  // and enqueue writes link bank 2 in every cycle, so that bank 2's link
  // buffer stays full and holds retransmit's link read back. The turn must
  // still reach free, which then gets every other cycle.
  int held_errors = 0;

  task automatic split_held();
    int got [NUM_REQ];
    int longest_held [NUM_REQ];
    int wait_held [NUM_REQ];
    int over_held;
    for (int r = 0; r < NUM_REQ; r++) begin
      got[r] = 0;
      longest_held[r] = 0;
      wait_held[r] = 0;
    end
    over_held = bound_errors;
    @(negedge clk);
    held_case = 1'b1;
    req_valid = '0;
    for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
      req_valid[r] = 1'b1;
      req_desc_en[r] = 1'b1;
      req_desc_we[r] = 1'b0;
      req_link_en[r] = 1'b1;
      req_link_we[r] = 1'b0;
      req_desc_ptr[r] = {4'd1, 8'(r - REQ_FREE)};
      req_link_ptr[r] = {4'(r == REQ_RETX ? 2 : 3), 8'(r - REQ_FREE)};
    end
    for (int c = 0; c < 200; c++) begin
      req_valid[REQ_ENQ] = 1'b1;
      req_desc_en[REQ_ENQ] = 1'b0;
      req_link_en[REQ_ENQ] = 1'b1;
      req_link_we[REQ_ENQ] = 1'b1;
      req_link_ptr[REQ_ENQ] = {4'd2, 8'(2 + c % 2)};
      req_link_wdata[REQ_ENQ] = $urandom;
      #1;
      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
        if (req_gnt[r]) begin
          got[r]++;
          wait_held[r] = 0;
        end else begin
          wait_held[r]++;
          if (wait_held[r] > longest_held[r]) begin
            longest_held[r] = wait_held[r];
          end
        end
      end
      @(negedge clk);
    end
    req_valid = '0;
    repeat (10) @(negedge clk);
    held_case = 1'b0;
    over_held = bound_errors - over_held;
    $display("split banks, retransmit held at bank 2's link buffer: free %0d reads (longest wait %0d), retransmit %0d reads, %0d cycles over the bound",
             got[REQ_FREE], longest_held[REQ_FREE], got[REQ_RETX], over_held);
    if (got[REQ_FREE] < 90 || longest_held[REQ_FREE] > 3 || over_held != 0) begin
      $display("ERROR split banks, retransmit held: free got %0d reads of 200 cycles, longest wait %0d",
               got[REQ_FREE], longest_held[REQ_FREE]);
      errors++;
      held_errors++;
    end
  endtask

  // Turn registers out of step, as after a scan load without a core reset:
  // one register is turned over, and after the next pass all must agree
  int step_errors = 0;

  task automatic turn_step();
    logic [NUM_BANKS-1:0] flipped;
    logic [NUM_BANKS-1:0] after;
    int apart;
    @(negedge clk);
    req_valid = '0;
    dut.retx_first[3] = !dut.retx_first[3];
    flipped = dut.retx_first;
    for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
      req_valid[r] = 1'b1;
      req_desc_en[r] = 1'b1;
      req_desc_we[r] = 1'b0;
      req_link_en[r] = 1'b1;
      req_link_we[r] = 1'b0;
      req_desc_ptr[r] = {4'd5, 8'(r - REQ_FREE)};
      req_link_ptr[r] = {4'd5, 8'(r - REQ_FREE)};
    end
    apart = 0;
    for (int c = 0; c < 4; c++) begin
      @(negedge clk);
      after = dut.retx_first;
      if (after != '0 && after != '1) begin
        apart++;
      end
    end
    req_valid = '0;
    repeat (4) @(negedge clk);
    $display("turn registers out of step (%b): %b after the next pass, %0d of 4 cycles out of step",
             flipped, after, apart);
    if (apart != 0) begin
      $display("ERROR turn registers still out of step after a pass");
      errors++;
      step_errors++;
    end
  endtask

  // Grants of the split-bank case, as sampled at the clock edge
  logic [NUM_REQ-1:0] taken_split = '0;

  always @(posedge clk) begin
    taken_split <= req_gnt;
  end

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
    if (!$value$plusargs("cycles=%d", phase_cycles)) begin
      phase_cycles = 20000;
    end
    void'($value$plusargs("slack=%d", slack));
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

    for (int one_shared = 0; one_shared < 2; one_shared++) begin
      for (int written = 0; written < 2; written++) begin
        split_bank(one_shared, written);
      end
    end
    split_held();

    stimulus = 1'b1;
    repeat (phase_cycles) @(posedge clk);
    hot = 1'b1;
    repeat (phase_cycles) @(posedge clk);
    hot = 1'b0;
    busy_level = 20;
    repeat (phase_cycles) @(posedge clk);
    running = 1'b0;
    repeat (50) @(posedge clk);
    stimulus = 1'b0;
    turn_step();
    for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
      $display("wait bound, %0s: %0d requests, longest wait %0d cycles, %0d of them counted; waits that reached a bound of 1, 2, 3: %0d, %0d, %0d",
               r == REQ_FREE ? name_free : name_retx, bound_requests[r], worst_wall[r], worst_counted[r],
               at_bound[r][1], at_bound[r][2], at_bound[r][3]);
    end
    $display("wait bound: %0d random cycles, %0d cycles not counted, %0d cycles over the bound%0s", 3 * phase_cycles,
             held_cycles, bound_errors, slack != 0 ? name_small : name_none);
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
