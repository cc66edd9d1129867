// Lost cycles of the peak run by cause, for the enqueue, free and beat ports
//
// Bound into rbm, the probe counts from the first edge where enqueue, ACK and
// retransmit request are all valid. Every cycle up to a port's 4,096th
// transfer either transfers or is charged to one cause, found by tracing the
// cycle back to the pipeline stage that did not move (the free port to the hop
// in the cycle before, the beat port to the read grant three cycles before,
// the enqueue port to its input queue in the cycle before). A cycle that no
// cause explains counts as other, and other or a trace that finds a moving
// stage fails the probe. With +peak_trace each lost cycle is printed with its
// cause.
module rbm_peak_probe
  import rbm_pkg::*;
(
  input logic core_clk,
  input logic core_rst,
  input logic enq_valid,
  input logic enq_ready,
  input logic ack_valid,
  input logic retx_req_valid,
  input logic retx_valid,
  input logic retx_ready,
  input logic free_valid,
  input logic free_ready
);

  localparam int TRANSFERS = 4096;
  localparam int HISTORY = 16;

  // Cycles from a handle at the hop to the free pin, through the port register
  localparam int HOP_TO_PIN = 1;

  typedef enum int {
    C_NONE,
    C_FIRST,
    C_BANK_ENQ,
    C_BANK_FREE,
    C_BANK_RETX,
    C_BANK_RELINK,
    C_BANK_MAINT,
    C_BANK_WRITES,
    C_TABLE_ENQ,
    C_TABLE_FREE,
    C_TABLE_RETX,
    C_TABLE_RELINK,
    C_TABLE_PSN,
    C_TABLE_START,
    C_REFUSED,
    C_WALKS_FULL,
    C_PARKING_FULL,
    C_HOP,
    C_MISS_AHEAD,
    C_MISS_PLANE,
    C_FIX,
    C_VOID,
    C_BUFFERS,
    C_CPLQ_FULL,
    C_EB_FULL,
    C_ALLOC,
    C_POST_FULL,
    C_NO_WORK,
    C_PIN,
    C_OTHER,
    C_COUNT
  } cause_t;

  localparam int P_ENQ = 0;
  localparam int P_FREE = 1;
  localparam int P_BEAT = 2;
  localparam string port_name [3] = '{"enqueue", "free", "beat"};

  function automatic string cause_name(input cause_t cause);
    case (cause)
      C_FIRST: return "latency to the first transfer";
      C_BANK_ENQ: return "bank read by enqueue";
      C_BANK_FREE: return "bank read by free";
      C_BANK_RETX: return "bank read by retransmit";
      C_BANK_RELINK: return "bank read by relink";
      C_BANK_MAINT: return "bank read by maintenance";
      C_BANK_WRITES: return "bank write buffer full";
      C_TABLE_ENQ: return "table lane taken by enqueue";
      C_TABLE_FREE: return "table lane taken by free";
      C_TABLE_RETX: return "table lane taken by retransmit";
      C_TABLE_RELINK: return "table lane taken by relink";
      C_TABLE_PSN: return "table PSN port budget";
      C_TABLE_START: return "walk start in the table";
      C_REFUSED: return "walk start refused, backing off";
      C_WALKS_FULL: return "walk slots full";
      C_PARKING_FULL: return "parking full";
      C_HOP: return "walks wait for their reads";
      C_MISS_AHEAD: return "read ahead dropped";
      C_MISS_PLANE: return "read on another plane";
      C_FIX: return "link re-read of a moved tail";
      C_VOID: return "void read at a list end";
      C_BUFFERS: return "handle or return buffer full";
      C_CPLQ_FULL: return "completion queue full";
      C_EB_FULL: return "elastic buffer full";
      C_ALLOC: return "allocator without entry";
      C_POST_FULL: return "post queue full";
      C_NO_WORK: return "no ACK or request waiting";
      C_PIN: return "pin not ready";
      C_OTHER: return "other";
      default: return "none";
    endcase
  endfunction

  // Cycle count and start of the streams
  longint cycle;
  longint start;
  bit started;

  always @(posedge core_clk) begin
    if (core_rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Crossbar: why a requester's held request was not granted
  function automatic cause_t bank_cause(input int requester);
    cause_t result;
    logic [BANK_W-1:0] bank;
    result = C_OTHER;
    for (int kind = 1; kind >= 0; kind--) begin
      logic used;
      used = (kind == 0) ? u_xbar.req_desc_en[requester] : u_xbar.req_link_en[requester];
      bank = (kind == 0) ? ptr_bank(u_xbar.req_desc_ptr[requester]) : ptr_bank(u_xbar.req_link_ptr[requester]);
      if (used && !u_xbar.read_win[kind][bank][requester]) begin
        result = C_BANK_WRITES;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (u_xbar.read_win[kind][bank][r]) begin
            case (r)
              REQ_ENQ: result = C_BANK_ENQ;
              REQ_FREE: result = C_BANK_FREE;
              REQ_RETX: result = C_BANK_RETX;
              REQ_RELINK: result = C_BANK_RELINK;
              default: result = C_BANK_MAINT;
            endcase
          end
        end
      end
    end
    return result;
  endfunction

  // Table: why a port's operation was not taken in this cycle
  function automatic cause_t table_cause(input int port);
    cause_t result;
    result = C_TABLE_PSN;
    for (int p = 0; p < 4; p++) begin
      if (u_table.pick[p] && u_table.port_lane[p] == u_table.port_lane[port]) begin
        case (p)
          0: result = C_TABLE_ENQ;
          1: result = C_TABLE_FREE;
          2: result = C_TABLE_RETX;
          default: result = C_TABLE_RELINK;
        endcase
      end
    end
    return result;
  endfunction

  // Enqueue: the head of the input queue did not go to the table
  cause_t enq_block;
  cause_t enq_last_block;
  cause_t enq_cause;

  always_comb begin
    enq_block = C_NONE;
    if (u_enqueue.in_count != '0 && !u_enqueue.issue) begin
      if (!u_enqueue.tbl_free) begin
        enq_block = table_cause(0);
      end else if (!u_enqueue.alloc_valid) begin
        enq_block = C_ALLOC;
      end else begin
        enq_block = C_POST_FULL;
      end
    end
  end

  // A full queue with no block in the cycle before keeps the cause of the
  // block that filled it.
  always_comb begin
    if (!(u_enqueue.entries_left > u_enqueue.entries_needed)) begin
      enq_cause = C_ALLOC;
    end else if (enq_block != C_NONE) begin
      enq_cause = enq_block;
    end else begin
      enq_cause = enq_last_block;
    end
  end

  // Free: the hop, the grant and the issue stages
  cause_t free_issue;
  cause_t free_grant;
  cause_t free_hop;
  cause_t free_issue_history [HISTORY];
  cause_t free_grant_history [HISTORY];
  cause_t free_hop_history [HISTORY];

  always_comb begin
    logic pending;
    logic running;
    logic holding;
    logic starting;
    pending = u_free.park_pend != '0;
    running = 1'b0;
    starting = 1'b0;
    for (int w = 0; w < 6; w++) begin
      running = running || u_free.walk_state[w] == u_free.W_RUN;
      starting = starting || u_free.walk_state[w] == u_free.W_START;
    end
    holding = 1'b0;
    for (int s = 0; s < 16; s++) begin
      holding = holding || u_free.park_state[s] == u_free.P_HOLD;
      starting = starting || u_free.park_state[s] == u_free.P_WAIT;
    end
    if (u_free.issue) begin
      free_issue = C_NONE;
    end else if (!u_free.load_ok) begin
      free_issue = C_OTHER;
    end else if (!u_free.room) begin
      free_issue = C_BUFFERS;
    end else if (pending && u_free.walk_idle == '0) begin
      free_issue = C_WALKS_FULL;
    end else if (pending && u_free.free_tbl_valid && !u_free.free_tbl_ready) begin
      free_issue = table_cause(1);
    end else if (running || (u_free.back_valid && !u_free.back_fix)) begin
      free_issue = C_HOP;
    end else if (starting || pending) begin
      free_issue = C_TABLE_START;
    end else if (holding) begin
      free_issue = C_REFUSED;
    end else if (u_free.item_valid && !u_free.item_ready) begin
      free_issue = C_PARKING_FULL;
    end else if (!u_free.item_valid) begin
      free_issue = C_NO_WORK;
    end else begin
      free_issue = C_OTHER;
    end
  end

  always_comb begin
    if (u_free.req_valid && u_free.req_gnt) begin
      free_grant = C_NONE;
    end else if (u_free.req_valid) begin
      free_grant = bank_cause(REQ_FREE);
    end else begin
      free_grant = free_issue_history[(cycle + HISTORY - 1) % HISTORY];
    end
  end

  always_comb begin
    if (u_free.hop_valid && u_free.hop_match) begin
      free_hop = C_NONE;
    end else if (u_free.back_valid && u_free.back_fix) begin
      free_hop = C_FIX;
    end else if (u_free.back_valid && !u_free.hop_current) begin
      free_hop = C_MISS_AHEAD;
    end else if (u_free.back_valid) begin
      free_hop = C_MISS_PLANE;
    end else begin
      free_hop = free_grant_history[(cycle + HISTORY - 2) % HISTORY];
    end
  end

  // Retransmit: the grant and the issue stages
  cause_t retx_issue;
  cause_t retx_grant;
  cause_t retx_issue_history [HISTORY];
  cause_t retx_grant_history [HISTORY];

  always_comb begin
    logic [7:0] hop;
    logic [7:0] wait_start;
    logic [7:0] hold;
    logic [7:0] pend;
    for (int s = 0; s < 8; s++) begin
      hop[s] = u_retx.state[s] == u_retx.S_HOP;
      wait_start[s] = u_retx.state[s] == u_retx.S_WAIT;
      hold[s] = u_retx.state[s] == u_retx.S_HOLD;
      pend[s] = u_retx.state[s] == u_retx.S_PEND;
    end
    if (u_retx.issue) begin
      retx_issue = C_NONE;
    end else if (!u_retx.load_ok) begin
      retx_issue = C_OTHER;
    end else if (!u_retx.cq_alloc_ready) begin
      retx_issue = C_CPLQ_FULL;
    end else if (hop != '0) begin
      retx_issue = C_HOP;
    end else if (u_retx.retx_tbl_valid && !u_retx.retx_tbl_ready) begin
      retx_issue = table_cause(2);
    end else if (wait_start != '0 || pend != '0) begin
      retx_issue = C_TABLE_START;
    end else if (hold != '0) begin
      retx_issue = C_REFUSED;
    end else if (u_retx.retx_req_valid && u_retx.idle_mask == '0) begin
      retx_issue = C_WALKS_FULL;
    end else if (!u_retx.retx_req_valid) begin
      retx_issue = C_NO_WORK;
    end else begin
      retx_issue = C_OTHER;
    end
  end

  always_comb begin
    if (u_retx.req_valid && u_retx.req_gnt) begin
      // A void read, issued from a list end's link word, gives no beat
      retx_grant = u_retx.req_void ? C_VOID : C_NONE;
    end else if (u_retx.req_valid) begin
      retx_grant = bank_cause(REQ_RETX);
    end else begin
      retx_grant = retx_issue_history[(cycle + HISTORY - 1) % HISTORY];
    end
  end

  // Stage histories
  always @(posedge core_clk) begin
    if (core_rst) begin
      enq_last_block <= C_OTHER;
    end else if (enq_block != C_NONE) begin
      enq_last_block <= enq_block;
    end
    free_issue_history[cycle % HISTORY] <= free_issue;
    free_grant_history[cycle % HISTORY] <= free_grant;
    free_hop_history[cycle % HISTORY] <= free_hop;
    retx_issue_history[cycle % HISTORY] <= retx_issue;
    retx_grant_history[cycle % HISTORY] <= retx_grant;
  end

  // Port accounting
  longint transfers [3];
  longint last [3];
  longint lost [3][C_COUNT];
  longint traced_wrong [3];
  cause_t enq_cause_q;

  always @(posedge core_clk) begin
    enq_cause_q <= enq_cause;
  end

  bit trace;

  initial begin
    trace = $test$plusargs("peak_trace");
  end

  task automatic charge(input int port, input bit moved, input cause_t cause);
    if (transfers[port] >= TRANSFERS) begin
      return;
    end
    if (moved) begin
      transfers[port]++;
      if (transfers[port] == TRANSFERS) begin
        last[port] = cycle - start + 1;
      end
      if (cause != C_NONE) begin
        traced_wrong[port]++;
      end
    end else if (transfers[port] == 0) begin
      lost[port][C_FIRST]++;
    end else if (cause == C_NONE) begin
      traced_wrong[port]++;
      lost[port][C_OTHER]++;
    end else begin
      lost[port][cause]++;
      if (trace) begin
        $display("peak trace: cycle %0d, %s port, %s", cycle - start + 1, port_name[port], cause_name(cause));
      end
    end
  endtask

  initial begin
    started = 1'b0;
    for (int p = 0; p < 3; p++) begin
      transfers[p] = 0;
      last[p] = 0;
      traced_wrong[p] = 0;
      for (int c = 0; c < C_COUNT; c++) begin
        lost[p][c] = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst && !started && enq_valid && ack_valid && retx_req_valid) begin
      started = 1'b1;
      start = cycle;
    end
    if (started) begin
      // Enqueue: a cycle with valid and no ready
      if (enq_valid && enq_ready) begin
        charge(P_ENQ, 1'b1, C_NONE);
      end else if (enq_valid) begin
        charge(P_ENQ, 1'b0, enq_cause_q);
      end else begin
        charge(P_ENQ, 1'b0, C_NO_WORK);
      end

      // Free handles: the hop two cycles before
      if (free_valid && !free_ready) begin
        charge(P_FREE, 1'b0, C_PIN);
      end else begin
        charge(P_FREE, free_valid && free_ready, free_hop_history[(cycle + HISTORY - HOP_TO_PIN) % HISTORY]);
      end

      // Beats: the read grant three cycles before
      if (retx_valid && !retx_ready) begin
        charge(P_BEAT, 1'b0, C_PIN);
      end else if (retx_valid && retx_ready) begin
        charge(P_BEAT, 1'b1, retx_grant_history[(cycle + HISTORY - 3) % HISTORY]);
      end else if (u_retx.cq_retire_valid && !u_retx.cq_retire_ready) begin
        charge(P_BEAT, 1'b0, C_EB_FULL);
      end else begin
        charge(P_BEAT, 1'b0, retx_grant_history[(cycle + HISTORY - 3) % HISTORY]);
      end

      if (transfers[P_ENQ] >= TRANSFERS && transfers[P_FREE] >= TRANSFERS
          && transfers[P_BEAT] >= TRANSFERS) begin
        report();
        started = 1'b0;
        start = -1;
      end
    end
  end

  // Summary, one column a port
  bit reported = 1'b0;

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic report();
    bit pass;
    longint total [3];
    pass = 1'b1;
    $display("peak probe:   %s %8s %8s %8s", padded("lost cycles by cause", 32), "enqueue", "free", "beat");
    for (int c = C_FIRST; c < C_COUNT; c++) begin
      if (c != C_OTHER && lost[P_ENQ][c] == 0 && lost[P_FREE][c] == 0 && lost[P_BEAT][c] == 0) begin
        continue;
      end
      $display("peak probe:   %s %8d %8d %8d", padded(cause_name(cause_t'(c)), 32), lost[P_ENQ][c],
               lost[P_FREE][c], lost[P_BEAT][c]);
    end
    for (int p = 0; p < 3; p++) begin
      total[p] = 0;
      for (int c = C_FIRST; c < C_COUNT; c++) begin
        total[p] += lost[p][c];
      end
      if (lost[p][C_OTHER] != 0 || traced_wrong[p] != 0 || total[p] != last[p] - TRANSFERS) begin
        pass = 1'b0;
      end
    end
    $display("peak probe:   %s %8d %8d %8d", padded("lost in all", 32), total[P_ENQ], total[P_FREE], total[P_BEAT]);
    $display("peak probe:   %s %8d %8d %8d", padded("last transfer, cycle", 32), last[P_ENQ], last[P_FREE],
             last[P_BEAT]);
    $display("peak probe:   %s %8d %8d %8d", padded("traces that found no stall", 32), traced_wrong[P_ENQ],
             traced_wrong[P_FREE], traced_wrong[P_BEAT]);
    reported = 1'b1;
    if (pass) begin
      $display("PEAK PROBE PASS");
    end else begin
      $display("PEAK PROBE FAIL: a lost cycle has no single cause");
      $error("peak probe: lost cycles without a single cause");
    end
  endtask

  final begin
    if (!reported) begin
      $display("PEAK PROBE FAIL: the streams did not finish (%0d, %0d, %0d transfers)", transfers[P_ENQ],
               transfers[P_FREE], transfers[P_BEAT]);
    end
  end

endmodule

bind rbm rbm_peak_probe u_peak_probe (.*);
