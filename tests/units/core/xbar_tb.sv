// rbm_xbar with random requesters and clears on a few rows against a memory
// model, after a full write buffer at every macro, free and retransmit reads
// split over two banks (one case with retransmit's link read held for ever)
// and the clear cases, then with one turn register set apart from the
// others. In every cycle, xbar_check holds the waits of free and retransmit
// to the bound of the interface specification and the clear registers to
// its model.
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
  logic [NUM_BANKS-1:0] clear_valid = '0;
  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row = '0;
  logic [NUM_BANKS-1:0] clear_taken;
  logic clear_press = 1'b0;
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
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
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
  logic [NUM_BANKS-1:0] chk_clear_held;
  logic [NUM_BANKS-1:0][ROW_W-1:0] chk_clear_held_row;
  logic [NUM_BANKS-1:0] chk_clear_take;
  logic [NUM_BANKS-1:0] chk_clear_drain;
  logic [NUM_BANKS-1:0] chk_clear_drop;
  logic [NUM_BANKS-1:0] chk_clear_urgent;
  logic [NUM_BANKS-1:0] chk_clear_refused;
  logic [NUM_BANKS-1:0] chk_clear_wrong;
  logic [NUM_BANKS-1:0][2:0] chk_link_count;
  logic [NUM_BANKS-1:0][ROW_W-1:0] chk_link_head_row;
  logic [NUM_BANKS-1:0][1:0] chk_clear_age;
  logic [NUM_REQ-1:0] chk_read_stopped;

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
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
    .thread_valid(thread_valid),
    .held(chk_held),
    .waiting(chk_waiting),
    .counted(chk_counted),
    .bound(chk_bound),
    .over(chk_over),
    .clear_held(chk_clear_held),
    .clear_held_row(chk_clear_held_row),
    .clear_take(chk_clear_take),
    .clear_drain(chk_clear_drain),
    .clear_drop(chk_clear_drop),
    .clear_urgent(chk_clear_urgent),
    .clear_refused(chk_clear_refused),
    .clear_age(chk_clear_age),
    .clear_wrong(chk_clear_wrong),
    .link_count(chk_link_count),
    .link_head_row(chk_link_head_row),
    .read_stopped(chk_read_stopped)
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
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
    .thread_valid(thread_valid),
    .held(chk_held_s),
    .waiting(chk_waiting_s),
    .counted(chk_counted_s),
    .bound(chk_bound_s),
    .over(chk_over_s),
    .clear_held(),
    .clear_held_row(),
    .clear_take(),
    .clear_drain(),
    .clear_drop(),
    .clear_urgent(),
    .clear_refused(),
    .clear_age(),
    .clear_wrong(),
    .link_count(),
    .link_head_row(),
    .read_stopped()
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
  logic desc_known [4096];
  logic link_known [4096];
  logic [63:0] expect_desc [NUM_REQ];
  logic [31:0] expect_link [NUM_REQ];
  logic [NUM_REQ-1:0] expect_valid;
  logic [NUM_REQ-1:0] expect_desc_read;
  logic [NUM_REQ-1:0] expect_link_read;

  // Link SRAM pins, clear urgency and age, the forward mux, and both
  // macros' contents against the youngest writes once every buffer has
  // drained
  logic [NUM_BANKS-1:0] link_ram_enable;
  logic [NUM_BANKS-1:0] link_ram_write;
  logic [NUM_BANKS-1:0][ROW_W-1:0] link_ram_row;
  logic [NUM_BANKS-1:0][LINK_W-1:0] link_ram_wdata;
  logic [NUM_BANKS-1:0] link_clear_urgent;
  logic [NUM_BANKS-1:0][1:0] link_clear_age;
  logic [NUM_BANKS-1:0] link_forward_hit;
  logic [NUM_BANKS-1:0][LINK_W-1:0] link_forward_data;
  event compare_memories;
  int memory_errors = 0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pins
    assign link_ram_enable[b] = dut.g_kind[1].g_bank[b].ram_enable;
    assign link_ram_write[b] = dut.g_kind[1].g_bank[b].ram_write;
    assign link_ram_row[b] = dut.g_kind[1].g_bank[b].ram_row;
    assign link_ram_wdata[b] = dut.g_kind[1].g_bank[b].ram_wdata;
    assign link_clear_urgent[b] = dut.g_kind[1].g_bank[b].clear_urgent;
    assign link_clear_age[b] = dut.g_kind[1].g_bank[b].g_clear.age;
    assign link_forward_hit[b] = dut.g_kind[1].g_bank[b].forward_hit_q;
    assign link_forward_data[b] = dut.g_kind[1].g_bank[b].forward_data;

    always @(compare_memories) begin
      for (int row = 0; row < 256; row++) begin
        if (link_known[{4'(b), 8'(row)}]
            && dut.g_kind[1].g_bank[b].g_link.u_ram.u_macro.memory[row] !== link_model[{4'(b), 8'(row)}]) begin
          memory_errors++;
          if (memory_errors <= 10) begin
            $display("ERROR link SRAM of bank %0d, row %0d: %h, youngest write %h", b, row,
                     dut.g_kind[1].g_bank[b].g_link.u_ram.u_macro.memory[row], link_model[{4'(b), 8'(row)}]);
          end
        end
        if (desc_known[{4'(b), 8'(row)}]
            && dut.g_kind[0].g_bank[b].g_desc.u_ram.u_macro.memory[row] !== desc_model[{4'(b), 8'(row)}]) begin
          memory_errors++;
          if (memory_errors <= 10) begin
            $display("ERROR descriptor SRAM of bank %0d, row %0d: %h, youngest write %h", b, row,
                     dut.g_kind[0].g_bank[b].g_desc.u_ram.u_macro.memory[row], desc_model[{4'(b), 8'(row)}]);
          end
        end
      end
    end
  end
  int errors = 0;
  int checked = 0;
  int grants [NUM_REQ];
  int waits [NUM_REQ];
  int longest [NUM_REQ];
  int waited [NUM_REQ];
  int longest_free [NUM_REQ];
  int waited_free [NUM_REQ];
  int busy_level = 1;
  int clear_level = 1;
  logic hot = 1'b0;
  logic held_case = 1'b0;
  logic running = 1'b1;

  // Clears: taken, written, dropped, refused for a buffered row, urgent
  // holds (cycles by macro) and reads of a held row
  logic [NUM_BANKS-1:0] clear_pending = '0;
  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_pending_row;
  int clear_takes = 0;
  int clear_writes = 0;
  int clear_drops = 0;
  int clear_refusals = 0;
  int clear_holds = 0;
  int clear_reads = 0;
  int clear_errors = 0;
  int urgent_errors = 0;
  int forward_errors = 0;
  logic [NUM_BANKS-1:0] forward_check = '0;
  logic [NUM_BANKS-1:0][LINK_W-1:0] forward_expect = '0;
  int lost_errors = 0;
  int delay_errors = 0;
  int case_errors = 0;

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
              desc_known[req_desc_ptr[r]] = 1'b1;
            end
            if (req_link_en[r] && req_link_we[r]) begin
              link_model[req_link_ptr[r]] = req_link_wdata[r];
              link_known[req_link_ptr[r]] = 1'b1;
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

      // Last cycle's reads of a held row, answered through the buffer's
      // forward mux
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (forward_check[b] && (!link_forward_hit[b] || link_forward_data[b] !== forward_expect[b])) begin
          forward_errors++;
          if (forward_errors <= 10) begin
            $display("ERROR bank %0d: read of a held row, forward hit %0d, forwarded %h, expected %h at %0t", b,
                     link_forward_hit[b], link_forward_data[b], forward_expect[b], $time);
          end
        end
      end

      // Clears, seen by reads from the next cycle. The stimulus offers no
      // clear of a row that a request of this cycle writes.
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic written;
        logic dropped;
        written = link_ram_enable[b] && link_ram_write[b] && clear_pending[b]
                  && link_ram_row[b] == clear_pending_row[b] && link_ram_wdata[b] == '0;
        dropped = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (req_gnt[r] && req_link_en[r] && req_link_we[r] && clear_pending[b] && !written
              && req_link_ptr[r] == {4'(b), clear_pending_row[b]}) begin
            dropped = 1'b1;
          end
        end
        if (chk_clear_wrong[b]) begin
          clear_errors++;
          if (clear_errors <= 10) begin
            $display("ERROR bank %0d: clear_taken %0d, model %0d, row %0d at %0t", b, clear_taken[b],
                     chk_clear_take[b], clear_row[b], $time);
          end
        end
        if (link_clear_urgent[b] != chk_clear_urgent[b] || link_clear_age[b] != chk_clear_age[b]) begin
          urgent_errors++;
          if (urgent_errors <= 10) begin
            $display("ERROR bank %0d: clear urgent %0d age %0d, model urgent %0d age %0d at %0t", b,
                     link_clear_urgent[b], link_clear_age[b], chk_clear_urgent[b], chk_clear_age[b], $time);
          end
        end
        if (chk_clear_drain[b] && !written) begin
          clear_errors++;
          if (clear_errors <= 10) begin
            $display("ERROR bank %0d: clear of row %0d not written as a zero word at %0t", b, chk_clear_held_row[b], $time);
          end
        end
        // A write into a full buffer needs the drain, which the clear must leave to the buffer
        for (int r = 0; r < NUM_REQ; r++) begin
          if (req_gnt[r] && req_link_en[r] && req_link_we[r] && ptr_bank(req_link_ptr[r]) == BANK_W'(b)
              && chk_link_count[b] == 3'(4)
              && !(link_ram_enable[b] && link_ram_write[b] && link_ram_row[b] == chk_link_head_row[b] && !written)) begin
            delay_errors++;
            if (delay_errors <= 10) begin
              $display("ERROR bank %0d: write of requester %0d into a full link buffer without its drain at %0t", b, r, $time);
            end
          end
        end
        if (written) begin
          clear_pending[b] = 1'b0;
          clear_writes++;
        end
        if (dropped) begin
          clear_pending[b] = 1'b0;
          clear_drops++;
        end
        if (clear_taken[b]) begin
          if (clear_pending[b]) begin
            lost_errors++;
            if (lost_errors <= 10) begin
              $display("ERROR bank %0d: clear of row %0d lost, neither written nor dropped, at %0t", b,
                       clear_pending_row[b], $time);
            end
          end
          clear_pending[b] = 1'b1;
          clear_pending_row[b] = clear_row[b];
          clear_takes++;
          link_model[{4'(b), clear_row[b]}] = '0;
          link_known[{4'(b), clear_row[b]}] = 1'b1;
        end
        if (chk_clear_refused[b]) begin
          clear_refusals++;
        end
        if (chk_clear_urgent[b]) begin
          clear_holds++;
        end
        forward_check[b] = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (req_gnt[r] && req_link_en[r] && !req_link_we[r] && chk_clear_held[b]
              && req_link_ptr[r] == {4'(b), chk_clear_held_row[b]}) begin
            clear_reads++;
            forward_check[b] = 1'b1;
            forward_expect[b] = '0;
          end
        end
        if (forward_check[b] && req_gnt[REQ_ENQ] && req_link_en[REQ_ENQ]
            && req_link_ptr[REQ_ENQ] == {4'(b), chk_clear_held_row[b]}) begin
          forward_expect[b] = req_link_wdata[REQ_ENQ];
        end
      end
      cleared = clear_taken;

      // Waiting times, in all and without the cycles in which a full buffer
      // or an urgent clear holds back one of the request's reads.
      // Retransmit's read held for ever in the held case is left out.
      for (int r = 0; r < NUM_REQ; r++) begin
        if (held_case && r == REQ_RETX) begin
          waited[r] = 0;
          waited_free[r] = 0;
        end else if (req_valid[r] && req_gnt[r]) begin
          grants[r]++;
          waited[r] = 0;
          waited_free[r] = 0;
        end else if (req_valid[r]) begin
          waits[r]++;
          waited[r]++;
          waited_free[r] += int'(!chk_read_stopped[r]);
          if (waited[r] > longest[r]) begin
            longest[r] = waited[r];
          end
          if (waited_free[r] > longest_free[r]) begin
            longest_free[r] = waited_free[r];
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

  // Clear cases at the link macro of one bank. Free reads row 0 in every
  // cycle where the macro must stay busy, and clear_press is low unless the
  // case is about urgency.
  task automatic case_error(string text);
    $display("ERROR clear case: %0s at %0t", text, $time);
    case_errors++;
  endtask

  task automatic idle(int cycles);
    req_valid = '0;
    clear_valid = '0;
    repeat (cycles) @(negedge clk);
  endtask

  // A word of row 5 is still buffered: the offer is refused until the
  // buffer has drained, then taken, and a read of the row returns zero
  task automatic clear_buffered(int b);
    int refused;
    idle(1);
    half_request(REQ_FREE, 1, 1'b0, {4'(b), 8'd0}, '0);
    half_request(REQ_MAINT, 1, 1'b1, {4'(b), 8'd5}, 64'(32'h5a5a_0005));
    @(negedge clk);
    req_valid[REQ_MAINT] = 1'b0;
    clear_valid[b] = 1'b1;
    clear_row[b] = 8'd5;
    refused = 0;
    for (int c = 0; c < 4; c++) begin
      #1;
      if (clear_taken[b]) begin
        case_error("clear taken while its row is buffered");
      end
      refused += int'(chk_clear_refused[b]);
      @(negedge clk);
    end
    req_valid = '0;
    #1;
    if (clear_taken[b]) begin
      case_error("clear taken while its row drains");
    end
    @(negedge clk);
    #1;
    if (!clear_taken[b]) begin
      case_error("clear not taken after the buffer drained");
    end
    @(negedge clk);
    clear_valid = '0;
    @(negedge clk);
    half_request(REQ_RETX, 1, 1'b0, {4'(b), 8'd5}, '0);
    @(negedge clk);
    idle(2);
    $display("clear against a buffered word, bank %0d: refused in %0d cycles, taken once the word drained", b, refused);
  endtask

  // A clear of row 6 held behind reads is dropped by a write of row 6. Three
  // more writes fill the buffer and a fifth one drains the row 6 word, so a
  // clear that was not dropped would write its zero word over it.
  task automatic clear_dropped(int b);
    idle(1);
    half_request(REQ_FREE, 1, 1'b0, {4'(b), 8'd0}, '0);
    clear_valid[b] = 1'b1;
    clear_row[b] = 8'd6;
    #1;
    if (!clear_taken[b]) begin
      case_error("clear of an empty register not taken");
    end
    @(negedge clk);
    clear_valid = '0;
    repeat (2) @(negedge clk);
    half_request(REQ_MAINT, 1, 1'b1, {4'(b), 8'd6}, 64'(32'h6b6b_0006));
    #1;
    if (!chk_clear_held[b] || !chk_clear_drop[b]) begin
      case_error("write of the held row does not drop the clear");
    end
    for (int row = 8; row <= 11; row++) begin
      @(negedge clk);
      half_request(REQ_MAINT, 1, 1'b1, {4'(b), 8'(row)}, 64'($urandom));
    end
    @(negedge clk);
    idle(8);
    half_request(REQ_RETX, 1, 1'b0, {4'(b), 8'd6}, '0);
    @(negedge clk);
    idle(2);
    $display("clear dropped by a write of its row, bank %0d: row 6 read back after the buffer drained", b);
  endtask

  // Retransmit reads row 7 while its clear is held behind free's reads
  task automatic clear_read(int b);
    logic held_at_read;
    half_request(REQ_MAINT, 1, 1'b1, {4'(b), 8'd7}, 64'(32'h7c7c_0007));
    @(negedge clk);
    idle(3);
    half_request(REQ_FREE, 1, 1'b0, {4'(b), 8'd0}, '0);
    clear_valid[b] = 1'b1;
    clear_row[b] = 8'd7;
    @(negedge clk);
    clear_valid = '0;
    half_request(REQ_RETX, 1, 1'b0, {4'(b), 8'd7}, '0);
    held_at_read = 1'b0;
    for (int c = 0; c < 8; c++) begin
      #1;
      if (req_gnt[REQ_RETX] && !held_at_read) begin
        held_at_read = chk_clear_held[b];
        @(negedge clk);
        req_valid[REQ_RETX] = 1'b0;
        #1;
        if (rsp_link_rdata[REQ_RETX] !== '0 || !rsp_valid[REQ_RETX]) begin
          case_error("read of a held row does not return zero");
        end
      end else begin
        @(negedge clk);
      end
    end
    if (!held_at_read) begin
      case_error("the clear was not held at the read");
    end
    idle(3);
    $display("read of a held row, bank %0d: zero word returned", b);
  endtask

  // Free and retransmit read the macro in every cycle. Under clear_press a
  // held clear becomes urgent CLEAR_PATIENCE cycles after its take, holds
  // the reads back for one cycle and drains, and without it the clear stays
  // held.
  task automatic clear_urgency(int b);
    int takes;
    int drains;
    int holds;
    int got [NUM_REQ];
    int longest;
    int since;
    int over_before;
    over_before = bound_errors;
    idle(1);
    clear_press = 1'b1;
    half_request(REQ_FREE, 1, 1'b0, {4'(b), 8'd0}, '0);
    half_request(REQ_RETX, 1, 1'b0, {4'(b), 8'd1}, '0);
    clear_valid[b] = 1'b1;
    clear_row[b] = 8'd4;
    takes = 0;
    drains = 0;
    holds = 0;
    got[REQ_FREE] = 0;
    got[REQ_RETX] = 0;
    longest = 0;
    since = 0;
    for (int c = 0; c < 120; c++) begin
      #1;
      since++;
      if (chk_clear_drain[b]) begin
        drains++;
        longest = since > longest ? since : longest;
      end
      holds += int'(chk_clear_urgent[b]);
      got[REQ_FREE] += int'(req_gnt[REQ_FREE]);
      got[REQ_RETX] += int'(req_gnt[REQ_RETX]);
      if (clear_taken[b]) begin
        takes++;
        since = 0;
      end
      @(negedge clk);
      clear_row[b] = 8'(4 + takes % 4);
    end
    $display("urgent clears under reads in every cycle, bank %0d: %0d taken, %0d written, %0d cycles of held reads, free %0d and retransmit %0d reads in 120 cycles, longest from take to write %0d cycles",
             b, takes, drains, holds, got[REQ_FREE], got[REQ_RETX], longest);
    if (takes < 29 || drains < takes - 1 || longest != 4 || holds != drains
        || got[REQ_FREE] + got[REQ_RETX] + holds != 120 || got[REQ_FREE] - got[REQ_RETX] > 1
        || got[REQ_RETX] - got[REQ_FREE] > 1 || bound_errors != over_before) begin
      case_error("urgent clears do not drain in every fourth cycle");
    end
    clear_press = 1'b0;
    takes = 0;
    drains = 0;
    for (int c = 0; c < 40; c++) begin
      #1;
      takes += int'(clear_taken[b]);
      drains += int'(chk_clear_drain[b]);
      @(negedge clk);
    end
    $display("clears without clear_press under reads in every cycle, bank %0d: %0d taken, %0d written in 40 cycles",
             b, takes, drains);
    if (takes > 1 || drains != 0) begin
      case_error("a clear drains through reads without clear_press");
    end
    idle(4);
  endtask

  // A word of row 5 stays buffered under reads in every cycle, and the clear
  // of row 5 is refused. Its age stops at CLEAR_PATIENCE without
  // clear_press, and once clear_press rises the refused clear is urgent at
  // once, holds the reads back for a cycle that drains the word and is
  // taken in the next cycle.
  task automatic clear_refused_urgency(int b);
    int refused;
    int urgent_at;
    int taken_at;
    idle(1);
    clear_press = 1'b0;
    half_request(REQ_FREE, 1, 1'b0, {4'(b), 8'd0}, '0);
    half_request(REQ_MAINT, 1, 1'b1, {4'(b), 8'd5}, 64'(32'h5a5a_0015));
    @(negedge clk);
    if (!taken_split[REQ_MAINT]) begin
      case_error("maintenance write of row 5 not granted at once");
    end
    req_valid[REQ_MAINT] = 1'b0;
    half_request(REQ_RETX, 1, 1'b0, {4'(b), 8'd1}, '0);
    clear_valid[b] = 1'b1;
    clear_row[b] = 8'd5;
    refused = 0;
    for (int c = 0; c < 8; c++) begin
      #1;
      refused += int'(chk_clear_refused[b]);
      if (clear_taken[b] || chk_clear_urgent[b]) begin
        case_error("refused clear taken or urgent without clear_press");
      end
      @(negedge clk);
    end
    clear_press = 1'b1;
    urgent_at = -1;
    taken_at = -1;
    for (int c = 0; c < 8; c++) begin
      #1;
      if (chk_clear_urgent[b] && urgent_at < 0) begin
        urgent_at = c;
        if (req_gnt[REQ_FREE] || req_gnt[REQ_RETX] || chk_link_count[b] != 3'd1) begin
          case_error("urgent refused clear does not hold the reads back for the buffer");
        end
      end
      if (clear_taken[b] && taken_at < 0) begin
        taken_at = c;
        clear_valid[b] = 1'b0;
      end
      @(negedge clk);
    end
    req_valid = '0;
    clear_press = 1'b0;
    idle(4);
    $display("refused clear behind a word that reads keep buffered, bank %0d: refused in %0d of 8 cycles without clear_press, urgent in cycle %0d and taken in cycle %0d with it",
             b, refused, urgent_at, taken_at);
    if (refused != 8 || urgent_at != 0 || taken_at != 1) begin
      case_error("refused clear not urgent at its patience");
    end
  endtask

  // Grants of the split-bank case, as sampled at the clock edge
  logic [NUM_REQ-1:0] taken_split = '0;

  always @(posedge clk) begin
    taken_split <= req_gnt;
  end

  // Next requests and clears, away from the clock edge. An offer that was
  // not taken mostly stays, as the free walker's does. A new offer names one
  // of rows 0 to 7 that no request of this cycle uses in the bank's link
  // macro, since the design reads or writes no entry while it clears it.
  logic [NUM_REQ-1:0] taken = '0;
  logic [NUM_BANKS-1:0] cleared = '0;
  logic stimulus = 1'b0;

  function automatic logic row_in_use(int b, int row);
    for (int r = 0; r < NUM_REQ; r++) begin
      if (req_valid[r] && req_link_en[r] && req_link_ptr[r] == {4'(b), 8'(row)}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic new_clears();
    int row;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (cleared[b] || !clear_valid[b] || $urandom_range(0, 3) == 0) begin
        clear_valid[b] = running && $urandom_range(0, clear_level) == 0;
        row = $urandom_range(0, 7);
        while (row_in_use(b, row)) begin
          row = $urandom_range(0, 7);
        end
        clear_row[b] = 8'(row);
      end else if (row_in_use(b, clear_row[b])) begin
        clear_valid[b] = 1'b0;
      end
    end
    if ($urandom_range(0, 15) == 0) begin
      clear_press = !clear_press;
    end
    cleared = '0;
  endtask

  always @(negedge clk) begin
    if (stimulus) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        if (taken[r]) begin
          new_request(r);
        end
      end
      taken = '0;
      new_clears();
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
      desc_known[i] = 1'b0;
      link_known[i] = 1'b0;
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

    clear_buffered(2);
    clear_dropped(3);
    clear_read(4);
    clear_urgency(5);
    clear_urgency(0);
    clear_refused_urgency(6);
    -> compare_memories;

    stimulus = 1'b1;
    repeat (phase_cycles) @(posedge clk);
    hot = 1'b1;
    repeat (phase_cycles) @(posedge clk);
    hot = 1'b0;
    busy_level = 20;
    clear_level = 6;
    repeat (phase_cycles) @(posedge clk);
    running = 1'b0;
    repeat (50) @(posedge clk);
    stimulus = 1'b0;
    clear_valid = '0;
    clear_press = 1'b0;
    turn_step();

    // Every buffer and clear register has drained after the idle cycles
    idle(10);
    -> compare_memories;
    #1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (clear_pending[b]) begin
        lost_errors++;
        $display("ERROR bank %0d: clear of row %0d never written nor dropped", b, clear_pending_row[b]);
      end
    end
    for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
      $display("wait bound, %0s: %0d requests, longest wait %0d cycles, %0d of them counted; waits that reached a bound of 1, 2, 3: %0d, %0d, %0d",
               r == REQ_FREE ? name_free : name_retx, bound_requests[r], worst_wall[r], worst_counted[r],
               at_bound[r][1], at_bound[r][2], at_bound[r][3]);
    end
    $display("wait bound: %0d random cycles, %0d cycles not counted, %0d cycles over the bound%0s", 3 * phase_cycles,
             held_cycles, bound_errors, slack != 0 ? name_small : name_none);
    // Relink and maintenance keep their picks under a hold, so only the
    // cycles in which no full buffer or urgent clear holds back their reads
    // count against their limit of 16
    for (int r = 0; r < NUM_REQ; r++) begin
      $display("requester %0d: %0d grants, %0d lost, longest wait %0d, %0d without held-back reads",
               r, grants[r], waits[r], longest[r], longest_free[r]);
      if ((r == REQ_RELINK || r == REQ_MAINT) ? longest_free[r] > 16 : longest[r] > 16) begin
        $display("ERROR requester %0d waited %0d cycles", r, (r == REQ_RELINK || r == REQ_MAINT) ? longest_free[r] : longest[r]);
        errors++;
      end
    end
    $display("clears: %0d taken, %0d written, %0d dropped by a write of their row, %0d offers refused for a buffered row, %0d urgent holds, %0d reads of a held row",
             clear_takes, clear_writes, clear_drops, clear_refusals, clear_holds, clear_reads);
    $display("clear checks: %0d takes unlike the model or clears not written, %0d urgencies or ages unlike the model, %0d held-row reads not forwarded as zero, %0d clears lost, %0d writes into a full buffer without its drain, %0d SRAM words unlike the youngest write, %0d clear case errors",
             clear_errors, urgent_errors, forward_errors, lost_errors, delay_errors, memory_errors, case_errors);
    errors += clear_errors + urgent_errors + forward_errors + lost_errors + delay_errors + memory_errors + case_errors;
    $display("%0d answers checked", checked);
    if (errors == 0) begin
      $display("XBAR PASS");
    end else begin
      $display("XBAR FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
