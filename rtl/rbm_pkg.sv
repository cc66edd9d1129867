// Kurume-RBM shared sizes, row formats and table operations
package rbm_pkg;

  // Sizes
  localparam int NUM_FLOWS = 256;
  localparam int NUM_PLANES = 4;
  localparam int BANK_ROWS = 256;
  localparam int FLOW_W = 8;
  localparam int PLANE_W = 2;
  localparam int PSN_W = 24;
  localparam int HANDLE_W = 16;
  localparam int DESC_W = 64;
  localparam int LINK_W = 32;
  localparam int ROW_W = 8;
  localparam int BANK_W = 4;
  localparam int PTR_W = BANK_W + ROW_W;

  // Enqueues accepted but not yet at the table, in acceptance order, which
  // is the order in which they reach it: the table request register, the
  // four-entry input queue and the acceptance register of the enqueue unit,
  // at most five. An ACK or a retransmit request keeps a mask of the places
  // in this order that hold enqueues of its flow accepted before it, and
  // starts no walk before the mask is empty.
  localparam int FLIGHT_N = 5;
  typedef logic [FLIGHT_N-1:0] flight_t;

  // Descriptor fields
  localparam int DESC_PSN_LSB = 0;
  localparam int DESC_HANDLE_LSB = 24;

  // Link word: successor pointer and its low 16 PSN bits
  localparam int LINK_PTR_LSB = 0;
  localparam int LINK_PSN_LSB = 12;
  localparam int LINK_PSN_W = 16;

  // Set on a link word that names a successor in a list. Clear on the last
  // entry of a list, on free-list words and on every entry that the
  // allocator hands out.
  localparam int LINK_LIST_BIT = 30;

  // Head field: pointer and low 4 PSN bits; tail field: pointer and valid
  localparam int FIELD_W = 16;
  localparam int HEAD_PSN_LSB = 12;
  localparam int TAIL_VALID_BIT = 12;

  // PSN table half row (two flows a row, flow bit 0 picks the half)
  localparam int PSN_HALF_W = 32;
  localparam int FAILOVER_LSB = 24;

  // Crossbar requesters, in priority order for reads
  localparam int REQ_ENQ = 0;
  localparam int REQ_FREE = 1;
  localparam int REQ_RETX = 2;
  localparam int REQ_RELINK = 3;
  localparam int REQ_MAINT = 4;
  localparam int NUM_REQ = 5;

  // Table operations
  typedef enum logic [3:0] {
    TOP_ENQ = 4'd0,
    TOP_FREE_START = 4'd1,
    TOP_FREE_END = 4'd2,
    TOP_FREE_FIX = 4'd3,
    TOP_RETX_START = 4'd4,
    TOP_RL_PROBE = 4'd5,
    TOP_RL_START = 4'd6,
    TOP_RL_END = 4'd7,
    TOP_RL_SPLICE = 4'd8,
    TOP_REG_READ = 4'd9
  } table_op_t;

  typedef logic [PTR_W-1:0] ptr_t;
  typedef logic [PSN_W-1:0] psn_t;

  // Table request, one for each requester port of rbm_table
  typedef struct packed {
    table_op_t op;
    logic [FLOW_W-1:0] flow;
    logic [PLANE_W-1:0] plane;
    logic [PLANE_W-1:0] target;
    ptr_t entry;
    psn_t psn;
    logic psn_we;
    logic [NUM_PLANES-1:0] head_mask;
    logic [NUM_PLANES*FIELD_W-1:0] heads;
    logic [NUM_PLANES-1:0] last_mask;
    logic [NUM_PLANES*PTR_W-1:0] last_entries;
    logic [NUM_PLANES-1:0] appended;
    logic done;
    logic queued;
  } table_req_t;

  // Table answer, returned to the requester that issued the operation
  typedef struct packed {
    table_op_t op;
    logic [FLOW_W-1:0] flow;
    logic refused;
    logic [NUM_PLANES*FIELD_W-1:0] head_row;
    logic [NUM_PLANES*FIELD_W-1:0] tail_row;
    psn_t rec_psn;
    logic [7:0] failover;
    logic walk_busy;
    logic merge_busy;
    logic merge_wait;
    logic linked;
    ptr_t old_tail;
    logic [NUM_PLANES-1:0] moved_mask;
    logic splice;
  } table_rsp_t;


  // Entry pointer parts
  function automatic logic [BANK_W-1:0] ptr_bank(input ptr_t ptr);
    return ptr[PTR_W-1:ROW_W];
  endfunction

  function automatic logic [ROW_W-1:0] ptr_row(input ptr_t ptr);
    return ptr[ROW_W-1:0];
  endfunction

  // PSN a is after b, modulo 2^24 within half the space
  function automatic logic psn_after(input psn_t a, input psn_t b);
    logic [PSN_W-1:0] diff;
    diff = a - b;
    return (diff != '0) && !diff[PSN_W-1];
  endfunction

  // A mask one cycle on: when the oldest enqueue reaches the table, every
  // later one moves a place up
  function automatic flight_t flight_advance(input flight_t mask, input logic sent);
    return sent ? mask >> 1 : mask;
  endfunction

  // Target plane of a down plane for one flow: the surviving planes are
  // counted upward from the down plane, and the flow number picks one.
  function automatic logic [PLANE_W-1:0] target_plane(input logic [FLOW_W-1:0] flow,
                                                     input logic [NUM_PLANES-1:0] down,
                                                     input logic [PLANE_W-1:0] plane);
    logic [1:0] survivors;
    logic [1:0] pick;
    logic [1:0] seen;
    logic found;
    logic [PLANE_W-1:0] candidate;
    logic [PLANE_W-1:0] result;

    // Count the survivors
    survivors = 2'd0;
    for (int step = 1; step < NUM_PLANES; step++) begin
      candidate = PLANE_W'(plane + step);
      if (!down[candidate]) begin
        survivors = survivors + 2'd1;
      end
    end

    case (survivors)
      2'd2: pick = {1'b0, flow[0]};
      2'd3: pick = 2'(flow % 3);
      default: pick = 2'd0;
    endcase

    // Take the picked survivor
    result = plane;
    seen = 2'd0;
    found = 1'b0;
    for (int step = 1; step < NUM_PLANES; step++) begin
      candidate = PLANE_W'(plane + step);
      if (!down[candidate]) begin
        if (!found && seen == pick) begin
          result = candidate;
          found = 1'b1;
        end
        seen = seen + 2'd1;
      end
    end
    return result;
  endfunction

endpackage
