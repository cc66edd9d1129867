// Flow tables: head, tail and PSN rows with same-flow forwarding
//
// The table runs two lanes, and flow bit 0 picks the lane. Each lane has its
// own head and tail macros, busy bits and tail valid bits, and takes up to two
// operations a cycle: the enqueue, which alone uses the tail macro, and one
// walk operation, which uses the head macro. Relink operations and register
// reads take the whole lane. An operation reads its rows (stage 1), forwards
// in the writes of its lane that land from the read cycle on and applies the
// operation (stage 2), then writes and answers the requester (stage 3). List
// starts can wait in a head hold of slots that the lanes share beside the
// head macros, so that a walk's head write and an enqueue's list start of
// two flows go in one cycle and the starts of one flow share a row write.
// Walks learn where their lists end from the link words and from the append
// notes that the enqueues send out of stage 3, so they never read the tail
// macro.
// The lanes share the PSN macro, which holds one flow of each lane in a row.
module rbm_table
  import rbm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  output logic table_ready,

  // Enqueue
  input  logic enq_tbl_valid,
  output logic enq_tbl_ready,
  input  table_req_t enq_tbl_req,
  output logic enq_tbl_rsp_valid,
  output table_rsp_t enq_tbl_rsp,

  // Free
  input  logic free_tbl_valid,
  output logic free_tbl_ready,
  input  table_req_t free_tbl_req,
  output logic free_tbl_rsp_valid,
  output table_rsp_t free_tbl_rsp,

  // Retransmit
  input  logic retx_tbl_valid,
  output logic retx_tbl_ready,
  input  table_req_t retx_tbl_req,
  output logic retx_tbl_rsp_valid,
  output table_rsp_t retx_tbl_rsp,

  // Relink
  input  logic relink_tbl_valid,
  output logic relink_tbl_ready,
  input  table_req_t relink_tbl_req,
  output logic relink_tbl_rsp_valid,
  output table_rsp_t relink_tbl_rsp,

  // Retransmit walk end
  input  logic retx_done_valid,
  input  logic [FLOW_W-1:0] retx_done_flow,

  // Appends onto a list, in the enqueue's answer cycle
  output logic append_valid,
  output logic [FLOW_W-1:0] append_flow,
  output logic [PLANE_W-1:0] append_plane,
  output ptr_t append_old_tail
);

  localparam int PORT_ENQ = 0;
  localparam int NUM_PORTS = 4;
  localparam int NUM_LANES = 2;
  localparam int ROW_BITS = 64;
  localparam int TABLE_ROW_W = FLOW_W - 1;
  localparam int TABLE_ROWS = NUM_FLOWS / 2;
  localparam int BUSY_GROUP_W = 16;
  localparam int BUSY_GROUPS = TABLE_ROWS / BUSY_GROUP_W;
  localparam int FAILOVER_W = PSN_HALF_W - FAILOVER_LSB;
  localparam int WRITERS = 2 * NUM_LANES;

  function automatic int busy_group(input logic [TABLE_ROW_W-1:0] row);
    return int'(row) / BUSY_GROUP_W;
  endfunction

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [PSN_HALF_W-1:0] half_t;
  typedef logic [NUM_PLANES-1:0] planes_t;

  function automatic row_t field_bits(input planes_t mask);
    row_t result;
    for (int q = 0; q < NUM_PLANES; q++) begin
      result[FIELD_W*q +: FIELD_W] = {FIELD_W{mask[q]}};
    end
    return result;
  endfunction

  // Valid bits of the tails, by lane, row and plane
  planes_t [NUM_LANES-1:0][TABLE_ROWS-1:0] tail_valid;

  // Requests by kind. The walk kinds share one slot of a lane, the enqueue
  // has the other, and the relink operations and register reads take both.
  logic [NUM_PORTS-1:0] port_valid;
  table_req_t [NUM_PORTS-1:0] port_req;
  logic [NUM_PORTS-1:0] port_lane;
  logic [NUM_PORTS-1:0] port_whole;
  logic [NUM_PORTS-1:0] port_reader;
  logic [NUM_PORTS-1:0] port_writer;
  logic [NUM_PORTS-1:0] port_head_writer;
  logic [NUM_PORTS-1:0] port_head_clash;
  logic [NUM_PORTS-1:0] port_flow_clash;

  assign port_valid = {relink_tbl_valid, retx_tbl_valid, free_tbl_valid, enq_tbl_valid} & {NUM_PORTS{table_ready}};
  assign port_req = {relink_tbl_req, retx_tbl_req, free_tbl_req, enq_tbl_req};

  // Stage registers read by the pick
  logic [NUM_LANES-1:0] s2e_valid;
  logic [NUM_LANES-1:0][FLOW_W-1:0] s2e_flow;
  logic [NUM_LANES-1:0] s2e_writer;
  logic [NUM_LANES-1:0] s2w_valid;
  table_req_t [NUM_LANES-1:0] s2w_req;
  logic [NUM_LANES-1:0] s2w_writer;
  logic [NUM_LANES-1:0] s2e_head;
  logic [NUM_LANES-1:0] s2w_head;
  logic [NUM_LANES-1:0] head_pair;

  // An enqueue writes the PSN only when its flow has no list left, and the
  // head only when its plane has none. The pick counts it as such a writer
  // unless the valid bits say otherwise and no walk operation of its flow,
  // in stage 2 or at the free port, may still clear them.
  logic enq_may_clear;
  planes_t enq_valid_now;
  logic enq_may_write;
  logic enq_may_head;

  always_comb begin
    logic [FLOW_W-1:0] flow;
    flow = port_req[PORT_ENQ].flow;
    enq_valid_now = tail_valid[flow[0]][flow[FLOW_W-1:1]];
    enq_may_clear = (s2w_valid[flow[0]] && s2w_req[flow[0]].flow == flow)
                    || (free_tbl_valid && free_tbl_req.op == TOP_FREE_END && free_tbl_req.flow == flow);
    enq_may_write = enq_valid_now == '0 || enq_may_clear;
    enq_may_head = !enq_valid_now[port_req[PORT_ENQ].plane] || enq_may_clear;
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_lane[p] = port_req[p].flow[0];
      port_whole[p] = !(port_req[p].op == TOP_ENQ || port_req[p].op == TOP_FREE_START
                        || port_req[p].op == TOP_FREE_END || port_req[p].op == TOP_FREE_FIX
                        || port_req[p].op == TOP_RETX_START);
      port_reader[p] = port_req[p].op == TOP_FREE_START || port_req[p].op == TOP_REG_READ
                       || port_req[p].op == TOP_RL_END || port_req[p].op == TOP_RL_SPLICE;
      port_writer[p] = (port_req[p].op == TOP_FREE_END && port_req[p].psn_we)
                       || port_req[p].op == TOP_RL_START || port_req[p].op == TOP_RL_END
                       || port_req[p].op == TOP_RL_SPLICE;
      port_head_writer[p] = (port_req[p].op == TOP_FREE_END || port_req[p].op == TOP_FREE_FIX)
                            && port_req[p].head_mask != '0;
      port_head_clash[p] = port_head_writer[p] && enq_may_head && port_lane[p] == port_lane[PORT_ENQ]
                           && port_req[p].flow != port_req[PORT_ENQ].flow && !head_pair[port_lane[p]];
      port_flow_clash[p] = port_req[p].op == TOP_FREE_START && port_req[p].flow == port_req[PORT_ENQ].flow;
    end
    port_flow_clash[PORT_ENQ] = 1'b0;
    port_whole[PORT_ENQ] = 1'b0;
    port_writer[PORT_ENQ] = enq_may_write;
    port_head_clash[PORT_ENQ] = 1'b0;
  end

  // Stage 1: pick
  // The enqueue goes first, then the others in round-robin order from
  // rr_next. Each request is taken if its slot of the lane is still free, it
  // adds no second PSN reader or a writer beyond the budget, its head write
  // goes beside a list start of another flow in the lane only while a slot
  // of the lane's head hold will be free, and it is not a free start of the
  // enqueue's flow: a free start and an enqueue of its flow never go in one
  // cycle, so every enqueue of the flow is either in the walk's list or taken
  // after the start's answer, when no item can join the walk any more. The
  // order moves on only past a leading request that was taken. A leader that
  // has lost LEAD_PATIENCE cycles in a row goes ahead of the enqueue for one
  // cycle. Only a relink operation, a register read, a head write against a
  // list start while the head hold may be full or a free start of the
  // enqueue's flow ever waits for the enqueue, so the enqueue loses at most
  // one cycle in LEAD_PATIENCE + 1 to them.
  localparam int LEAD_PATIENCE = 6;
  localparam int AGE_W = $clog2(LEAD_PATIENCE + 1);

  logic [NUM_PORTS-1:0] pick;
  logic [1:0] rr_next;
  logic [1:0] lead;
  logic lead_valid;
  logic [AGE_W-1:0] lead_age;
  logic lead_urgent;
  logic enq_first;
  logic writer_pair;

  assign enq_first = !lead_urgent;

  // Leader: the first request in round-robin order other than the enqueue
  always_comb begin
    logic [1:0] index;
    lead = rr_next;
    lead_valid = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      index = rr_next + 2'(i);
      if (index != 2'(PORT_ENQ) && port_valid[index] && !lead_valid) begin
        lead = index;
        lead_valid = 1'b1;
      end
    end
  end

  // Order: the enqueue or the leader first, then the other of the two, then
  // the rest in round-robin order
  always_comb begin
    logic [NUM_LANES-1:0] enq_used;
    logic [NUM_LANES-1:0] walk_used;
    logic enq_taken;
    logic clash_taken;
    logic flow_clash_taken;
    logic reader_used;
    logic [1:0] writers;
    logic [1:0] index;
    logic allowed;
    logic lane;
    logic fits;
    pick = '0;
    enq_used = '0;
    walk_used = '0;
    enq_taken = 1'b0;
    clash_taken = 1'b0;
    flow_clash_taken = 1'b0;
    reader_used = 1'b0;
    writers = '0;
    for (int i = 0; i < NUM_PORTS + 3; i++) begin
      if (i == 0 || i == 2) begin
        index = 2'(PORT_ENQ);
        allowed = (i == 0) == enq_first;
      end else if (i == 1) begin
        index = lead;
        allowed = lead_valid;
      end else begin
        index = rr_next + 2'(i - 3);
        allowed = index != 2'(PORT_ENQ) && !(lead_valid && index == lead);
      end
      lane = port_lane[index];
      if (index == 2'(PORT_ENQ)) begin
        fits = !enq_used[lane];
      end else if (port_whole[index]) begin
        fits = !enq_used[lane] && !walk_used[lane];
      end else begin
        fits = !walk_used[lane];
      end
      if (allowed && port_valid[index] && fits
          && !(reader_used && port_reader[index])
          && !(port_writer[index] && writers == (writer_pair ? 2'd2 : 2'd1))
          && !(port_head_clash[index] && enq_taken)
          && !(index == 2'(PORT_ENQ) && clash_taken)
          && !(port_flow_clash[index] && enq_taken)
          && !(index == 2'(PORT_ENQ) && flow_clash_taken)) begin
        pick[index] = 1'b1;
        if (index == 2'(PORT_ENQ) || port_whole[index]) begin
          enq_used[lane] = 1'b1;
        end
        if (index != 2'(PORT_ENQ)) begin
          walk_used[lane] = 1'b1;
        end
        enq_taken = enq_taken || index == 2'(PORT_ENQ);
        clash_taken = clash_taken || port_head_clash[index];
        flow_clash_taken = flow_clash_taken || port_flow_clash[index];
        reader_used = reader_used || port_reader[index];
        writers = writers + 2'(port_writer[index]);
      end
    end
  end

  assign {relink_tbl_ready, retx_tbl_ready, free_tbl_ready, enq_tbl_ready} = pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_next <= '0;
      lead_age <= '0;
      lead_urgent <= 1'b0;
    end else begin
      if (lead_valid && pick[lead]) begin
        rr_next <= lead + 2'd1;
      end else if (lead_valid) begin
        rr_next <= lead;
      end
      if (lead_valid && !pick[lead]) begin
        lead_age <= lead_age + AGE_W'(1);
        lead_urgent <= lead_age == AGE_W'(LEAD_PATIENCE - 1);
      end else begin
        lead_age <= '0;
        lead_urgent <= 1'b0;
      end
    end
  end

  // Operations of each lane: the enqueue slot and the walk slot, which also
  // carries the whole-lane operations
  logic [NUM_LANES-1:0] take_enq;
  logic [NUM_LANES-1:0] take_walk;
  logic [NUM_LANES-1:0][NUM_PORTS-1:0] take_from;
  table_req_t [NUM_LANES-1:0] take_req;
  logic [NUM_LANES-1:0][1:0] take_port;
  logic [NUM_LANES-1:0] take_whole;
  logic [NUM_LANES-1:0] take_reader;
  logic [NUM_LANES-1:0] take_writer;
  logic [NUM_LANES-1:0] take_head_writer;

  always_comb begin
    for (int m = 0; m < NUM_LANES; m++) begin
      take_enq[m] = pick[PORT_ENQ] && port_lane[PORT_ENQ] == 1'(m);
      take_walk[m] = 1'b0;
      take_req[m] = '0;
      take_port[m] = '0;
      take_whole[m] = 1'b0;
      take_reader[m] = 1'b0;
      take_writer[m] = 1'b0;
      take_head_writer[m] = 1'b0;
      take_from[m] = '0;
      for (int p = 1; p < NUM_PORTS; p++) begin
        take_from[m][p] = pick[p] && port_lane[p] == 1'(m);
        if (take_from[m][p]) begin
          take_walk[m] = 1'b1;
          take_req[m] = port_req[p];
          take_port[m] = 2'(p);
          take_whole[m] = port_whole[p];
          take_reader[m] = port_reader[p];
          take_writer[m] = port_writer[p];
          take_head_writer[m] = port_req[p].head_mask != '0
                                && port_req[p].op inside {TOP_FREE_END, TOP_FREE_FIX, TOP_RL_END, TOP_RL_SPLICE};
        end
      end
    end
  end

  // Clearing after reset
  logic [TABLE_ROW_W-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= '0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_row <= clear_row + 7'd1;
      table_ready <= clear_row == '1;
    end
  end

  // PSN macro, shared by the lanes. Lane m always uses half m of a row, and
  // the mask picks the fields written. Writers are numbered lane by lane,
  // enqueue slot first.
  logic psn_read;
  logic [TABLE_ROW_W-1:0] psn_read_row;
  row_t psn_rdata;
  logic psn_write;
  logic [TABLE_ROW_W-1:0] psn_write_row;
  row_t psn_wdata;
  row_t psn_wmask;
  logic [WRITERS-1:0] source_write;
  logic [WRITERS-1:0][FLOW_W-1:0] source_flow;
  half_t [WRITERS-1:0] source_half;
  logic [WRITERS-1:0] source_psn_we;
  logic [WRITERS-1:0] source_failover_we;
  logic [WRITERS-1:0] source_next;

  assign psn_read = (take_walk[0] && take_reader[0]) || (take_walk[1] && take_reader[1]);
  assign psn_read_row = (take_walk[1] && take_reader[1]) ? take_req[1].flow[FLOW_W-1:1] : take_req[0].flow[FLOW_W-1:1];
  assign source_next = {s2w_valid[1] && s2w_writer[1], s2e_valid[1] && s2e_writer[1],
                        s2w_valid[0] && s2w_writer[0], s2e_valid[0] && s2e_writer[0]};

  // Write hold register. A stage-3 write that cannot have the port waits
  // here for one cycle: the second of two writers, or a new one behind a
  // held write, which goes first. The pick takes a second writer only when
  // the register will be empty by its stage 3, counting the writers already
  // in stages 2 and 3, so no write is later than one cycle.
  logic hold_valid;
  logic [FLOW_W-1:0] hold_flow;
  half_t hold_half;
  logic hold_psn_we;
  logic hold_failover_we;
  logic park;
  logic [WRITERS-1:0] first_source;
  logic [WRITERS-1:0] second_source;
  logic [WRITERS-1:0] park_source;
  logic [WRITERS-1:0] direct_source;
  logic [FLOW_W-1:0] write_flow;
  half_t write_half;
  logic [1:0] write_fields;
  logic [FLOW_W-1:0] park_flow;
  half_t park_half;
  logic park_psn_we;
  logic park_failover_we;

  always_comb begin
    logic found;
    first_source = '0;
    second_source = '0;
    found = 1'b0;
    for (int k = 0; k < WRITERS; k++) begin
      if (source_write[k] && found && second_source == '0) begin
        second_source[k] = 1'b1;
      end
      if (source_write[k] && !found) begin
        first_source[k] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign park = hold_valid ? (first_source != '0) : (second_source != '0);
  assign park_source = hold_valid ? first_source : second_source;
  assign direct_source = hold_valid ? '0 : first_source;
  assign writer_pair = !(park && source_next != '0) && !($countones(source_next) >= 2);

  always_comb begin
    park_flow = '0;
    park_half = '0;
    park_psn_we = 1'b0;
    park_failover_we = 1'b0;
    write_flow = hold_flow;
    write_half = hold_half;
    write_fields = {hold_failover_we, hold_psn_we};
    if (!hold_valid) begin
      write_flow = '0;
      write_half = '0;
      write_fields = '0;
    end
    for (int k = 0; k < WRITERS; k++) begin
      if (park_source[k]) begin
        park_flow = source_flow[k];
        park_half = source_half[k];
        park_psn_we = source_psn_we[k];
        park_failover_we = source_failover_we[k];
      end
      if (direct_source[k]) begin
        write_flow = source_flow[k];
        write_half = source_half[k];
        write_fields = {source_failover_we[k], source_psn_we[k]};
      end
    end
  end

  always_comb begin
    half_t mask;
    mask = {{FAILOVER_W{write_fields[1]}}, {PSN_W{write_fields[0]}}};
    if (!table_ready) begin
      psn_write = 1'b1;
      psn_write_row = clear_row;
      psn_wdata = '0;
      psn_wmask = '1;
    end else begin
      psn_write = hold_valid || source_write != '0;
      psn_write_row = write_flow[FLOW_W-1:1];
      psn_wdata = {write_half, write_half};
      psn_wmask = write_flow[0] ? {mask, half_t'(0)} : {half_t'(0), mask};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !table_ready) begin
      hold_valid <= 1'b0;
      hold_flow <= '0;
      hold_half <= '0;
      hold_psn_we <= 1'b0;
      hold_failover_we <= 1'b0;
    end else begin
      hold_valid <= park;
      if (park) begin
        hold_flow <= park_flow;
        hold_half <= park_half;
        hold_psn_we <= park_psn_we;
        hold_failover_we <= park_failover_we;
      end
    end
  end

  // The held write lands in the read cycle of the operation behind it, which
  // the read-first macro does not return, so stage 2 forwards it from here.
  half_t held_half;
  logic held_psn_we;
  logic held_failover_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_half <= '0;
      held_psn_we <= 1'b0;
      held_failover_we <= 1'b0;
    end else begin
      held_half <= hold_half;
      held_psn_we <= hold_psn_we;
      held_failover_we <= hold_failover_we;
    end
  end

  rbm_table_ram u_psn (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(psn_read),
    .read_row(psn_read_row),
    .rdata(psn_rdata),
    .write_enable(psn_write),
    .write_row(psn_write_row),
    .wdata(psn_wdata),
    .wmask(psn_wmask)
  );

  // Walk holds. A refused free or retransmit start holds its flow in an
  // entry here until a start of that kind is taken. Only a requester that was
  // refused and has not started yet holds a flow: at most 16 free parking
  // slots, one a flow, and 8 retransmit slots. With 24 entries shared by the
  // lanes a new hold therefore always finds a free entry.
  localparam int RESERVES = 24;

  logic [RESERVES-1:0][FLOW_W-1:0] reserve_flow;
  logic [RESERVES-1:0] reserve_free;
  logic [RESERVES-1:0] reserve_retx;
  logic [RESERVES-1:0] reserve_free_first;
  logic [NUM_LANES-1:0][RESERVES-1:0] lane_reserve_hit;
  logic [NUM_LANES-1:0] lane_reserve_write;
  logic [NUM_LANES-1:0][2:0] lane_reserve_state;
  logic [NUM_LANES-1:0][FLOW_W-1:0] lane_reserve_flow;

  // Lanes
  logic [NUM_LANES-1:0] enq_answer_valid;
  table_rsp_t [NUM_LANES-1:0] enq_answer;
  logic [NUM_LANES-1:0] walk_answer_valid;
  logic [NUM_LANES-1:0][1:0] walk_answer_port;
  table_rsp_t [NUM_LANES-1:0] walk_answer;
  logic [NUM_LANES-1:0] lane_append;
  logic [NUM_LANES-1:0][FLOW_W-1:0] lane_append_flow;
  logic [NUM_LANES-1:0][PLANE_W-1:0] lane_append_plane;
  ptr_t [NUM_LANES-1:0] lane_append_old_tail;

  // Head hold: HOLD_SLOTS list starts of the enqueue slots, shared by the
  // lanes, each one field with its lane, row and plane. A held start waits up
  // to HOLD_WAIT cycles for the next start of its flow, so that the starts of
  // up to 112 flows taken in turn in one lane still pair. The lanes share the
  // slots because a burst of list starts fills the hold of one lane while the
  // other's stands empty.
  localparam int HOLD_SLOTS = 8;
  localparam int HOLD_WAIT = 120;
  localparam int HOLD_WAIT_W = $clog2(HOLD_WAIT + 1);
  localparam int HOLD_COUNT_W = $clog2(HOLD_SLOTS + 2 * NUM_LANES + 2);
  localparam int MATE_PAIRS = HOLD_SLOTS * (HOLD_SLOTS - 1) / 2;

  // Bit of the slot pair i, j (i < j) in the pair masks
  function automatic int mate_bit(input int i, input int j);
    return i * (2 * HOLD_SLOTS - i - 1) / 2 + j - i - 1;
  endfunction

  // Last set bit of a slot mask, as a one-hot mask
  function automatic logic [HOLD_SLOTS-1:0] last_slot(input logic [HOLD_SLOTS-1:0] mask);
    logic [HOLD_SLOTS-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int i = HOLD_SLOTS - 1; i >= 0; i--) begin
      if (mask[i] && !found) begin
        result[i] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // First set bit of a slot mask, as a one-hot mask
  function automatic logic [HOLD_SLOTS-1:0] first_slot(input logic [HOLD_SLOTS-1:0] mask);
    logic [HOLD_SLOTS-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < HOLD_SLOTS; i++) begin
      if (mask[i] && !found) begin
        result[i] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // Head write hold. At most one slot holds a field of a lane, row and
  // plane, and a held field is newer than the macro's, since a row write
  // drops the held fields of the planes that it writes.
  logic [HOLD_SLOTS-1:0] slot_valid;
  logic [HOLD_SLOTS-1:0] slot_lane;
  logic [HOLD_SLOTS-1:0][HOLD_WAIT_W-1:0] slot_age;
  logic [HOLD_SLOTS-1:0][TABLE_ROW_W-1:0] slot_row;
  logic [HOLD_SLOTS-1:0][PLANE_W-1:0] slot_plane;
  logic [HOLD_SLOTS-1:0][FIELD_W-1:0] slot_field;
  logic [HOLD_SLOTS-1:0] slot_old_flag;
  logic [MATE_PAIRS-1:0] slot_mates;
  logic [HOLD_COUNT_W-1:0] hold_bound;

  // Slot changes by lane
  logic [NUM_LANES-1:0] lane_park;
  logic [NUM_LANES-1:0][HOLD_SLOTS-1:0] lane_target;
  logic [NUM_LANES-1:0][HOLD_SLOTS-1:0] lane_to_macro;
  logic [NUM_LANES-1:0][TABLE_ROW_W-1:0] lane_park_row;
  logic [NUM_LANES-1:0][PLANE_W-1:0] lane_park_plane;
  logic [NUM_LANES-1:0][FIELD_W-1:0] lane_park_field;
  logic [NUM_LANES-1:0][HOLD_SLOTS-1:0] lane_park_mates;
  logic [NUM_LANES-1:0] lane_pairs_s3;
  logic [NUM_LANES-1:0] lane_pairs_s2;
  logic [HOLD_SLOTS-1:0] lane0_claim;

  // Held rows against each walk port's flow
  // The compares come ahead of the pick, so that a taken walk's slot hits
  // are a multiplexer away from the requests.
  logic [NUM_PORTS-1:0][HOLD_SLOTS-1:0] port_slot_row;
  logic [NUM_LANES-1:0][HOLD_SLOTS-1:0] take_slot_row;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        port_slot_row[p][i] = slot_row[i] == port_req[p].flow[FLOW_W-1:1];
      end
    end
    for (int m = 0; m < NUM_LANES; m++) begin
      take_slot_row[m] = '0;
      for (int p = 1; p < NUM_PORTS; p++) begin
        if (take_from[m][p]) begin
          take_slot_row[m] = port_slot_row[p];
        end
      end
    end
  end

  // The age flag and the pairs of slots that hold one lane and row are kept
  // in flip-flops, so that the choice of a row to write starts from them.
  // A pair is set when a start parks beside a held field of its row, and is
  // read only while both slots hold fields.
  logic [HOLD_SLOTS-1:0] slot_parked;

  always_comb begin
    for (int i = 0; i < HOLD_SLOTS; i++) begin
      slot_parked[i] = (lane_park & {lane_target[1][i], lane_target[0][i]}) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !table_ready) begin
      slot_valid <= '0;
      slot_lane <= '0;
      slot_age <= '0;
      slot_old_flag <= '0;
      slot_mates <= '0;
      slot_row <= '0;
      slot_plane <= '0;
      slot_field <= '0;
    end else begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        for (int j = i + 1; j < HOLD_SLOTS; j++) begin
          if (slot_parked[i] && slot_parked[j]) begin
            slot_mates[mate_bit(i, j)] <= 1'b0;
          end else if (slot_parked[i]) begin
            slot_mates[mate_bit(i, j)] <= lane_park_mates[lane_park[1] && lane_target[1][i]][j];
          end else if (slot_parked[j]) begin
            slot_mates[mate_bit(i, j)] <= lane_park_mates[lane_park[1] && lane_target[1][j]][i];
          end
        end
      end
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        for (int m = 0; m < NUM_LANES; m++) begin
          if (lane_park[m] && lane_target[m][i]) begin
            slot_lane[i] <= 1'(m);
            slot_row[i] <= lane_park_row[m];
            slot_plane[i] <= lane_park_plane[m];
            slot_field[i] <= lane_park_field[m];
          end
        end
        if (slot_parked[i]) begin
          slot_valid[i] <= 1'b1;
          slot_age[i] <= '0;
          slot_old_flag[i] <= 1'b0;
        end else if (lane_to_macro[0][i] || lane_to_macro[1][i]) begin
          slot_valid[i] <= 1'b0;
        end else if (slot_valid[i] && !slot_old_flag[i]) begin
          slot_age[i] <= slot_age[i] + HOLD_WAIT_W'(1);
          slot_old_flag[i] <= slot_age[i] == HOLD_WAIT_W'(HOLD_WAIT - 1);
        end
      end
    end
  end

  // Head pair for the pick: a head write of the walk slot may go beside a
  // list start of another flow only if a slot will be free when both reach
  // stage 3. Only a start beside a walk head write adds a held field, so the
  // slots then hold at most those held now and one for each such pair in
  // stages 2 and 3 of either lane. The stage-2 flags count every operation
  // that may write a head, so the count is never lower than the slots will
  // be. Lane 1 also counts a head writer of lane 0 at the pick, which may be
  // taken in the same cycle.
  logic lane0_head_request;

  always_comb begin
    lane0_head_request = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      lane0_head_request = lane0_head_request || (port_valid[p] && port_head_writer[p] && !port_lane[p]);
    end
    hold_bound = HOLD_COUNT_W'($countones(slot_valid));
    for (int m = 0; m < NUM_LANES; m++) begin
      hold_bound = hold_bound + HOLD_COUNT_W'(lane_pairs_s3[m]) + HOLD_COUNT_W'(lane_pairs_s2[m]);
    end
  end

  assign head_pair[0] = hold_bound < HOLD_COUNT_W'(HOLD_SLOTS);
  assign head_pair[1] = hold_bound + HOLD_COUNT_W'(lane0_head_request) < HOLD_COUNT_W'(HOLD_SLOTS);

  for (genvar m = 0; m < NUM_LANES; m++) begin : g_lane
    // The lane's view of the shared slots
    logic [HOLD_SLOTS-1:0] head_slot_valid;
    logic [HOLD_SLOTS-1:0][TABLE_ROW_W-1:0] head_slot_row;
    logic [HOLD_SLOTS-1:0][PLANE_W-1:0] head_slot_plane;
    logic [HOLD_SLOTS-1:0][FIELD_W-1:0] head_slot_field;

    assign head_slot_valid = slot_valid & (m == 0 ? ~slot_lane : slot_lane);
    assign head_slot_row = slot_row;
    assign head_slot_plane = slot_plane;
    assign head_slot_field = slot_field;
    // The slot that a list start parks in this cycle while it still holds
    // another, whose field then moves to the copy below
    logic [HOLD_SLOTS-1:0] head_slot_replace;

    // Flow compares for stage 2, made while the pick runs, so that its muxes
    // start from flops. The walk slot compares with both slots of stages 2
    // and 3, with the held PSN write and with each slot of the head hold
    // (a slot that a list start takes over in the pick cycle counts as the
    // copy of its field), the enqueue slot with both slots of stages 2 and 3
    // for the tail fields.
    logic s3e_valid;
    logic [FLOW_W-1:0] s3e_flow;
    logic s3w_valid;
    logic [FLOW_W-1:0] s3w_flow;

    logic walk_hit_s2e;
    logic walk_hit_s2w;
    logic walk_hit_s3e;
    logic walk_hit_s3w;
    logic walk_hit_held;
    logic [HOLD_SLOTS-1:0] walk_hit_slots;
    logic enq_hit_s2e;
    logic enq_hit_s2w;
    logic enq_hit_s3e;
    logic enq_hit_s3w;

    assign walk_hit_s2e = s2e_valid[m] && s2e_flow[m] == take_req[m].flow;
    assign walk_hit_s2w = s2w_valid[m] && s2w_req[m].flow == take_req[m].flow;
    assign walk_hit_s3e = s3e_valid && s3e_flow == take_req[m].flow;
    assign walk_hit_s3w = s3w_valid && s3w_flow == take_req[m].flow;
    assign walk_hit_held = hold_valid && hold_flow == take_req[m].flow;
    always_comb begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        walk_hit_slots[i] = head_slot_valid[i] && take_slot_row[m][i];
      end
    end
    assign enq_hit_s2e = s2e_valid[m] && s2e_flow[m] == port_req[PORT_ENQ].flow;
    assign enq_hit_s2w = s2w_valid[m] && s2w_req[m].flow == port_req[PORT_ENQ].flow;
    assign enq_hit_s3e = s3e_valid && s3e_flow == port_req[PORT_ENQ].flow;
    assign enq_hit_s3w = s3w_valid && s3w_flow == port_req[PORT_ENQ].flow;

    // Stage 2 registers
    logic [PLANE_W-1:0] s2e_plane;
    psn_t s2e_psn;
    ptr_t s2e_entry;
    logic [1:0] s2w_port;
    logic s2w_whole;
    logic s2w_reader;
    logic s2w_hit_s3e;
    logic s2w_hit_s3w;
    logic s2w_hit_s4e;
    logic s2w_hit_s4w;
    logic s2w_hit_held;
    logic s2w_hit_hold;
    logic [HOLD_SLOTS-1:0] s2w_hit_slots;
    logic s2e_hit_s3e;
    logic s2e_hit_s3w;
    logic s2e_hit_s4e;
    logic s2e_hit_s4w;

    always_ff @(posedge clk) begin
      if (rst) begin
        s2e_valid[m] <= 1'b0;
        s2e_flow[m] <= '0;
        s2e_plane <= '0;
        s2e_psn <= '0;
        s2e_entry <= '0;
        s2e_writer[m] <= 1'b0;
        s2e_hit_s3e <= 1'b0;
        s2e_hit_s3w <= 1'b0;
        s2e_hit_s4e <= 1'b0;
        s2e_hit_s4w <= 1'b0;
        s2w_valid[m] <= 1'b0;
        s2w_req[m] <= '0;
        s2w_writer[m] <= 1'b0;
        s2w_port <= '0;
        s2w_whole <= 1'b0;
        s2w_reader <= 1'b0;
        s2w_hit_s3e <= 1'b0;
        s2w_hit_s3w <= 1'b0;
        s2w_hit_s4e <= 1'b0;
        s2w_hit_s4w <= 1'b0;
        s2w_hit_held <= 1'b0;
        s2w_hit_hold <= 1'b0;
        s2w_hit_slots <= '0;
        s2e_head[m] <= 1'b0;
        s2w_head[m] <= 1'b0;
      end else begin
        s2e_valid[m] <= take_enq[m];
        s2e_flow[m] <= port_req[PORT_ENQ].flow;
        s2e_plane <= port_req[PORT_ENQ].plane;
        s2e_psn <= port_req[PORT_ENQ].psn;
        s2e_entry <= port_req[PORT_ENQ].entry;
        s2e_writer[m] <= enq_may_write;
        s2e_hit_s3e <= enq_hit_s2e;
        s2e_hit_s3w <= enq_hit_s2w;
        s2e_hit_s4e <= enq_hit_s3e;
        s2e_hit_s4w <= enq_hit_s3w;
        s2w_valid[m] <= take_walk[m];
        s2w_req[m] <= take_req[m];
        s2w_writer[m] <= take_writer[m];
        s2w_port <= take_port[m];
        s2w_whole <= take_whole[m];
        s2w_reader <= take_reader[m];
        s2w_hit_s3e <= walk_hit_s2e;
        s2w_hit_s3w <= walk_hit_s2w;
        s2w_hit_s4e <= walk_hit_s3e;
        s2w_hit_s4w <= walk_hit_s3w;
        s2w_hit_held <= walk_hit_held;
        s2w_hit_hold <= (walk_hit_slots & head_slot_replace) != '0;
        s2w_hit_slots <= walk_hit_slots & ~head_slot_replace;
        s2e_head[m] <= take_enq[m] && enq_may_head;
        s2w_head[m] <= take_walk[m] && take_head_writer[m];
      end
    end

    // Stage 3 and 4 registers. Stage 4 keeps a copy of each write for the
    // operations behind it.
    logic [1:0] s3w_port;
    logic s3e_active;
    logic [PLANE_W-1:0] s3e_plane;
    ptr_t s3e_entry;
    logic [FIELD_W-PTR_W-1:0] s3e_tag;
    logic s3e_linked;
    ptr_t s3e_old_tail;
    psn_t s3e_psn;
    logic s3e_psn_we;
    row_t s3e_head;
    planes_t s3e_head_mask;
    row_t s3e_tail;
    planes_t s3e_tail_mask;
    half_t s3e_half;
    table_rsp_t s3e_rsp;
    row_t s3w_head;
    planes_t s3w_head_mask;
    row_t s3w_tail;
    planes_t s3w_tail_mask;
    half_t s3w_half;
    logic s3w_psn_we;
    logic s3w_failover_we;
    table_rsp_t s3w_rsp;

    logic s4e_active;
    logic [PLANE_W-1:0] s4e_plane;
    ptr_t s4e_entry;
    logic [FIELD_W-PTR_W-1:0] s4e_tag;
    logic s4e_linked;
    psn_t s4e_psn;
    logic s4e_psn_we;
    logic s4e_valid;
    row_t s4e_head;
    planes_t s4e_head_mask;
    row_t s4e_tail;
    planes_t s4e_tail_mask;

    // The enqueue slot keeps only its one field, and the rows and masks are
    // made from it
    always_comb begin
      s3e_head = '0;
      s3e_tail = '0;
      s4e_head = '0;
      s4e_tail = '0;
      for (int q = 0; q < NUM_PLANES; q++) begin
        s3e_head[FIELD_W*q +: FIELD_W] = {s3e_tag, s3e_entry};
        s3e_tail[FIELD_W*q +: FIELD_W] = FIELD_W'({1'b1, s3e_entry});
        s4e_head[FIELD_W*q +: FIELD_W] = {s4e_tag, s4e_entry};
        s4e_tail[FIELD_W*q +: FIELD_W] = FIELD_W'({1'b1, s4e_entry});
        s3e_tail_mask[q] = s3e_active && s3e_plane == PLANE_W'(q);
        s3e_head_mask[q] = s3e_tail_mask[q] && !s3e_linked;
        s4e_tail_mask[q] = s4e_active && s4e_plane == PLANE_W'(q);
        s4e_head_mask[q] = s4e_tail_mask[q] && !s4e_linked;
      end
      s3e_half = '0;
      s3e_half[PSN_W-1:0] = s3e_psn;
      s3e_rsp = '0;
      s3e_rsp.op = TOP_ENQ;
      s3e_rsp.flow = s3e_flow;
      s3e_rsp.linked = s3e_linked;
      s3e_rsp.old_tail = s3e_old_tail;
    end
    row_t s4w_head;
    planes_t s4w_head_mask;
    row_t s4w_tail;
    planes_t s4w_tail_mask;
    half_t s4w_half;
    logic s4w_psn_we;
    logic s4w_failover_we;

    // Head and tail macros. The enqueue slot reads the tail macro, the walk
    // slot the head macro, and a whole-lane operation both.
    logic [TABLE_ROW_W-1:0] tail_read_row;
    logic head_write;
    logic [TABLE_ROW_W-1:0] head_write_row;
    row_t head_wdata;
    row_t head_wmask;
    logic tail_write;
    logic [TABLE_ROW_W-1:0] tail_write_row;
    row_t tail_wdata;
    row_t tail_wmask;
    row_t head_rdata;
    row_t tail_rdata;

    assign tail_read_row = take_enq[m] ? port_req[PORT_ENQ].flow[FLOW_W-1:1] : take_req[m].flow[FLOW_W-1:1];

    // Head writes. The macro takes one row write a cycle, chosen in stage 3,
    // and a row write takes up to two held fields of its row with it:
    // * a walk operation's heads, merged with the enqueue's field when both
    //   are of one flow; a list start of another flow parks in a slot;
    // * otherwise a list start that meets a held field of its own row;
    // * otherwise, while no slot has waited HOLD_WAIT cycles, a list start
    //   of a row that no slot holds, so that held starts wait for their own;
    // * otherwise the first slot that has waited HOLD_WAIT cycles (or, in a
    //   cycle without a list start, the first slot that holds a field), and
    //   a list start of another row parks in a slot.
    // A row write drops the held fields of the planes that it writes. A
    // start parks in the slot of its own row and plane if there is one, else
    // in a free slot, else in a slot that the write takes or drops. Taking
    // two fields at most keeps the slots' multiplexers to two fields wide.
    logic enq_head;
    logic walk_head;
    logic joint_head;
    logic enq_alone;
    logic enq_pair;
    logic enq_direct;
    logic enq_to_macro;
    logic slot_old_any;
    logic slot_evict;
    logic head_park;
    logic [HOLD_SLOTS-1:0] slot_walk_row;
    logic [HOLD_SLOTS-1:0] slot_enq_row;
    logic [HOLD_SLOTS-1:0] slot_enq_plane;
    logic [HOLD_SLOTS-1:0] slot_old;
    logic [HOLD_SLOTS-1:0] slot_first;
    logic [HOLD_SLOTS-1:0] slot_evict_row;
    logic [HOLD_SLOTS-1:0] slot_write_row;
    logic [HOLD_SLOTS-1:0] slot_write_plane;
    logic [HOLD_SLOTS-1:0] slot_take;
    logic [HOLD_SLOTS-1:0] slot_to_macro;
    logic [HOLD_SLOTS-1:0] slot_target;
    logic [HOLD_SLOTS-1:0] slot_free;
    logic [TABLE_ROW_W-1:0] evict_row;
    logic [HOLD_SLOTS-1:0] slot_take_first;
    logic [PLANE_W-1:0] first_out_plane;
    logic [FIELD_W-1:0] first_out_field;
    logic [FIELD_W-1:0] second_out_field;
    planes_t hold_plane_mask;
    planes_t stage_head_mask;

    assign enq_head = s3e_valid && s3e_head_mask != '0;
    assign walk_head = s3w_valid && s3w_head_mask != '0;
    assign joint_head = enq_head && walk_head && s3e_flow == s3w_flow;
    assign enq_alone = enq_head && !joint_head;

    always_comb begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        slot_walk_row[i] = head_slot_valid[i] && head_slot_row[i] == s3w_flow[FLOW_W-1:1];
        slot_enq_row[i] = head_slot_valid[i] && head_slot_row[i] == s3e_flow[FLOW_W-1:1];
        slot_enq_plane[i] = slot_enq_row[i] && head_slot_plane[i] == s3e_plane;
        slot_old[i] = head_slot_valid[i] && slot_old_flag[i];
      end
      slot_old_any = slot_old != '0;
      slot_first = first_slot(slot_old_any ? slot_old : head_slot_valid);
      evict_row = '0;
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        if (slot_first[i]) begin
          evict_row = head_slot_row[i];
        end
      end
      slot_evict_row = slot_first;
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        for (int j = i + 1; j < HOLD_SLOTS; j++) begin
          if (slot_mates[mate_bit(i, j)]) begin
            slot_evict_row[i] = slot_evict_row[i] || (slot_first[j] && head_slot_valid[i]);
            slot_evict_row[j] = slot_evict_row[j] || (slot_first[i] && head_slot_valid[j]);
          end
        end
      end
    end

    assign enq_pair = enq_alone && !walk_head && slot_enq_row != '0;
    assign enq_direct = enq_alone && !walk_head && !enq_pair && !slot_old_any;
    assign enq_to_macro = joint_head || enq_pair || enq_direct;
    assign slot_evict = !walk_head && !enq_pair && !enq_direct && head_slot_valid != '0;
    assign head_park = enq_alone && !enq_to_macro;

    always_comb begin
      stage_head_mask = (enq_to_macro ? s3e_head_mask : '0) | (walk_head ? s3w_head_mask : '0);
      if (walk_head) begin
        slot_write_row = slot_walk_row;
      end else if (enq_pair) begin
        slot_write_row = slot_enq_row;
      end else if (slot_evict) begin
        slot_write_row = slot_evict_row;
      end else begin
        slot_write_row = '0;
      end
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        slot_write_plane[i] = stage_head_mask[head_slot_plane[i]];
      end
      slot_take_first = first_slot(slot_write_row & ~slot_write_plane);
      slot_take = slot_take_first | first_slot(slot_write_row & ~slot_write_plane & ~slot_take_first);
      slot_to_macro = slot_take | (slot_write_row & slot_write_plane);
      // Lane 0 takes the first free slot and lane 1 the last one it leaves
      if (m == 0) begin
        slot_free = ~slot_valid;
      end else begin
        slot_free = ~slot_valid & ~lane0_claim;
      end
      if (slot_enq_plane != '0) begin
        slot_target = slot_enq_plane;
      end else if (slot_free != '0) begin
        slot_target = m == 0 ? first_slot(slot_free) : last_slot(slot_free);
      end else begin
        slot_target = first_slot(slot_to_macro);
      end
      head_slot_replace = head_park ? slot_target & head_slot_valid : '0;
      hold_plane_mask = '0;
      first_out_plane = '0;
      first_out_field = '0;
      second_out_field = '0;
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        if (slot_take[i]) begin
          hold_plane_mask[head_slot_plane[i]] = 1'b1;
        end
        if (slot_take_first[i]) begin
          first_out_plane = first_out_plane | head_slot_plane[i];
          first_out_field = first_out_field | head_slot_field[i];
        end else if (slot_take[i]) begin
          second_out_field = second_out_field | head_slot_field[i];
        end
      end
    end

    always_comb begin
      if (!table_ready) begin
        head_write = 1'b1;
        head_write_row = clear_row;
        head_wdata = '0;
        head_wmask = '1;
      end else begin
        head_write = walk_head || enq_to_macro || slot_evict;
        if (walk_head) begin
          head_write_row = s3w_flow[FLOW_W-1:1];
        end else if (enq_to_macro) begin
          head_write_row = s3e_flow[FLOW_W-1:1];
        end else begin
          head_write_row = evict_row;
        end
        head_wmask = field_bits(stage_head_mask | hold_plane_mask);
        for (int q = 0; q < NUM_PLANES; q++) begin
          if (enq_to_macro && s3e_head_mask[q]) begin
            head_wdata[FIELD_W*q +: FIELD_W] = s3e_head[FIELD_W*q +: FIELD_W];
          end else if (walk_head && s3w_head_mask[q]) begin
            head_wdata[FIELD_W*q +: FIELD_W] = s3w_head[FIELD_W*q +: FIELD_W];
          end else begin
            head_wdata[FIELD_W*q +: FIELD_W] = first_out_plane == PLANE_W'(q) ? first_out_field : second_out_field;
          end
        end
      end
    end

    // A copy of the field that a parking start replaces, one cycle late, for
    // the stage 2 behind a read that the field's write did not reach. The
    // other slots keep their fields in the cycle after they are written.
    logic [PLANE_W-1:0] head_held_plane;
    logic [FIELD_W-1:0] head_held_field;

    always_ff @(posedge clk) begin
      if (rst || !table_ready) begin
        head_held_plane <= '0;
        head_held_field <= '0;
      end else begin
        for (int i = 0; i < HOLD_SLOTS; i++) begin
          if (head_slot_replace[i]) begin
            head_held_plane <= head_slot_plane[i];
            head_held_field <= head_slot_field[i];
          end
        end
      end
    end

    if (m == 0) begin : g_claim
      assign lane0_claim = head_park ? slot_target : '0;
    end
    assign lane_park[m] = head_park;
    assign lane_target[m] = slot_target;
    assign lane_to_macro[m] = slot_to_macro;
    assign lane_park_row[m] = s3e_flow[FLOW_W-1:1];
    assign lane_park_plane[m] = s3e_plane;
    assign lane_park_field[m] = {s3e_tag, s3e_entry};
    assign lane_park_mates[m] = slot_enq_row;
    assign lane_pairs_s3[m] = walk_head && enq_alone;
    assign lane_pairs_s2[m] = s2e_head[m] && s2w_head[m] && s2e_flow[m] != s2w_req[m].flow;

    always_comb begin
      if (!table_ready) begin
        tail_write = 1'b1;
        tail_write_row = clear_row;
        tail_wdata = '0;
        tail_wmask = '1;
      end else if (s3e_valid) begin
        tail_write = 1'b1;
        tail_write_row = s3e_flow[FLOW_W-1:1];
        tail_wdata = s3e_tail;
        tail_wmask = field_bits(s3e_tail_mask);
      end else begin
        tail_write = s3w_valid && s3w_tail_mask != '0;
        tail_write_row = s3w_flow[FLOW_W-1:1];
        tail_wdata = s3w_tail;
        tail_wmask = field_bits(s3w_tail_mask);
      end
    end

    rbm_table_ram u_head (
      .clk(clk),
      .test_enable(test_enable),
      .read_enable(take_walk[m]),
      .read_row(take_req[m].flow[FLOW_W-1:1]),
      .rdata(head_rdata),
      .write_enable(head_write),
      .write_row(head_write_row),
      .wdata(head_wdata),
      .wmask(head_wmask)
    );

    rbm_table_ram u_tail (
      .clk(clk),
      .test_enable(test_enable),
      .read_enable(take_enq[m] || (take_walk[m] && take_whole[m])),
      .read_row(tail_read_row),
      .rdata(tail_rdata),
      .write_enable(tail_write),
      .write_row(tail_write_row),
      .wdata(tail_wdata),
      .wmask(tail_wmask)
    );

    // PSN writers of this lane
    assign source_write[2*m] = s3e_valid && s3e_psn_we;
    assign source_flow[2*m] = s3e_flow;
    assign source_half[2*m] = s3e_half;
    assign source_psn_we[2*m] = s3e_psn_we;
    assign source_failover_we[2*m] = 1'b0;
    assign source_write[2*m+1] = s3w_valid && (s3w_psn_we || s3w_failover_we);
    assign source_flow[2*m+1] = s3w_flow;
    assign source_half[2*m+1] = s3w_half;
    assign source_psn_we[2*m+1] = s3w_psn_we;
    assign source_failover_we[2*m+1] = s3w_failover_we;

    // Stage 2: forward the youngest write of each field. Within a stage the
    // enqueue counts as the later operation.
    row_t walk_head_row;
    row_t walk_tail_row;
    row_t enq_tail_row;
    half_t psn_half;

    always_comb begin
      half_t read_half;
      planes_t head_forward;
      logic [FIELD_W-1:0] head_field;
      read_half = psn_rdata[PSN_HALF_W*m +: PSN_HALF_W];
      for (int q = 0; q < NUM_PLANES; q++) begin
        // The forwarded field is chosen from flops, so the macro's data
        // passes one mux only
        head_forward[q] = 1'b1;
        if (s2w_hit_s3e && s3e_head_mask[q]) begin
          head_field = s3e_head[FIELD_W*q +: FIELD_W];
        end else if (s2w_hit_s3w && s3w_head_mask[q]) begin
          head_field = s3w_head[FIELD_W*q +: FIELD_W];
        end else if (s2w_hit_s4e && s4e_head_mask[q]) begin
          head_field = s4e_head[FIELD_W*q +: FIELD_W];
        end else if (s2w_hit_s4w && s4w_head_mask[q]) begin
          head_field = s4w_head[FIELD_W*q +: FIELD_W];
        end else if (s2w_hit_hold && head_held_plane == PLANE_W'(q)) begin
          head_field = head_held_field;
        end else begin
          // At most one slot holds a field of the row and plane
          head_field = '0;
          head_forward[q] = 1'b0;
          for (int i = 0; i < HOLD_SLOTS; i++) begin
            if (s2w_hit_slots[i] && head_slot_plane[i] == PLANE_W'(q)) begin
              head_field = head_field | head_slot_field[i];
              head_forward[q] = 1'b1;
            end
          end
        end
        walk_head_row[FIELD_W*q +: FIELD_W] = head_forward[q] ? head_field : head_rdata[FIELD_W*q +: FIELD_W];
        if (s2w_hit_s3e && s3e_tail_mask[q]) begin
          walk_tail_row[FIELD_W*q +: FIELD_W] = s3e_tail[FIELD_W*q +: FIELD_W];
        end else if (s2w_hit_s3w && s3w_tail_mask[q]) begin
          walk_tail_row[FIELD_W*q +: FIELD_W] = s3w_tail[FIELD_W*q +: FIELD_W];
        end else if (s2w_hit_s4e && s4e_tail_mask[q]) begin
          walk_tail_row[FIELD_W*q +: FIELD_W] = s4e_tail[FIELD_W*q +: FIELD_W];
        end else if (s2w_hit_s4w && s4w_tail_mask[q]) begin
          walk_tail_row[FIELD_W*q +: FIELD_W] = s4w_tail[FIELD_W*q +: FIELD_W];
        end else begin
          walk_tail_row[FIELD_W*q +: FIELD_W] = tail_rdata[FIELD_W*q +: FIELD_W];
        end
        if (s2e_hit_s3e && s3e_tail_mask[q]) begin
          enq_tail_row[FIELD_W*q +: FIELD_W] = s3e_tail[FIELD_W*q +: FIELD_W];
        end else if (s2e_hit_s3w && s3w_tail_mask[q]) begin
          enq_tail_row[FIELD_W*q +: FIELD_W] = s3w_tail[FIELD_W*q +: FIELD_W];
        end else if (s2e_hit_s4e && s4e_tail_mask[q]) begin
          enq_tail_row[FIELD_W*q +: FIELD_W] = s4e_tail[FIELD_W*q +: FIELD_W];
        end else if (s2e_hit_s4w && s4w_tail_mask[q]) begin
          enq_tail_row[FIELD_W*q +: FIELD_W] = s4w_tail[FIELD_W*q +: FIELD_W];
        end else begin
          enq_tail_row[FIELD_W*q +: FIELD_W] = tail_rdata[FIELD_W*q +: FIELD_W];
        end
      end
      if (s2w_hit_s3e && s3e_psn_we) begin
        psn_half[PSN_W-1:0] = s3e_psn;
      end else if (s2w_hit_s3w && s3w_psn_we) begin
        psn_half[PSN_W-1:0] = s3w_half[PSN_W-1:0];
      end else if (s2w_hit_s4e && s4e_psn_we) begin
        psn_half[PSN_W-1:0] = s4e_psn;
      end else if (s2w_hit_s4w && s4w_psn_we) begin
        psn_half[PSN_W-1:0] = s4w_half[PSN_W-1:0];
      end else if (s2w_hit_held && held_psn_we) begin
        psn_half[PSN_W-1:0] = held_half[PSN_W-1:0];
      end else begin
        psn_half[PSN_W-1:0] = read_half[PSN_W-1:0];
      end
      if (s2w_hit_s3w && s3w_failover_we) begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = s3w_half[PSN_HALF_W-1:FAILOVER_LSB];
      end else if (s2w_hit_s4w && s4w_failover_we) begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = s4w_half[PSN_HALF_W-1:FAILOVER_LSB];
      end else if (s2w_hit_held && held_failover_we) begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = held_half[PSN_HALF_W-1:FAILOVER_LSB];
      end else begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = read_half[PSN_HALF_W-1:FAILOVER_LSB];
      end
    end

    // Busy bits of the lane's flows, by table row
    logic [TABLE_ROWS-1:0] walk_busy;
    logic [TABLE_ROWS-1:0] merge_busy;
    logic [TABLE_ROWS-1:0] merge_wait;
    logic [TABLE_ROW_W-1:0] s2w_row;
    logic [TABLE_ROW_W-1:0] s2e_row;
    logic busy_walk;
    logic busy_merge;
    logic busy_wait;
    logic next_walk;
    logic next_merge;
    logic next_wait;

    assign s2w_row = s2w_req[m].flow[FLOW_W-1:1];
    assign s2e_row = s2e_flow[m][FLOW_W-1:1];
    assign busy_walk = walk_busy[s2w_row];
    assign busy_merge = merge_busy[s2w_row];
    assign busy_wait = merge_wait[s2w_row];

    logic [TABLE_ROWS-1:0] walk_next;
    logic [TABLE_ROWS-1:0] merge_next;
    logic [TABLE_ROWS-1:0] wait_next;
    logic [BUSY_GROUPS-1:0] busy_load;
    logic walk_done;

    assign walk_done = retx_done_valid && retx_done_flow[0] == 1'(m);

    always_comb begin
      walk_next = walk_busy;
      merge_next = merge_busy;
      wait_next = merge_wait;
      if (s2w_valid[m]) begin
        walk_next[s2w_row] = next_walk;
        merge_next[s2w_row] = next_merge;
        wait_next[s2w_row] = next_wait;
      end
      if (walk_done) begin
        walk_next[retx_done_flow[FLOW_W-1:1]] = 1'b0;
      end
      for (int g = 0; g < BUSY_GROUPS; g++) begin
        busy_load[g] = (s2w_valid[m] && busy_group(s2w_row) == g)
                       || (walk_done && busy_group(retx_done_flow[FLOW_W-1:1]) == g);
      end
    end

    // The busy and valid bits sit behind a clock gate for each group of
    // BUSY_GROUP_W rows, which opens only in cycles that write one of the
    // group's rows. A gate for each bit would cost more than it saves.
    for (genvar g = 0; g < BUSY_GROUPS; g++) begin : g_busy
      logic busy_clk;

      rbm_icg u_busy_icg (
        .clk(clk),
        .enable(rst || busy_load[g]),
        .test_enable(test_enable),
        .gated_clk(busy_clk)
      );

      always_ff @(posedge busy_clk) begin
        if (rst) begin
          walk_busy[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= '0;
          merge_busy[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= '0;
          merge_wait[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= '0;
        end else begin
          walk_busy[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= walk_next[BUSY_GROUP_W*g +: BUSY_GROUP_W];
          merge_busy[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= merge_next[BUSY_GROUP_W*g +: BUSY_GROUP_W];
          merge_wait[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= wait_next[BUSY_GROUP_W*g +: BUSY_GROUP_W];
        end
      end
    end

    // Hold of the stage-2 flow
    logic [RESERVES-1:0] reserve_hit;
    logic held_free;
    logic held_retx;
    logic held_free_first;
    logic next_free_wait;
    logic next_retx_wait;
    logic next_free_first;

    always_comb begin
      for (int e = 0; e < RESERVES; e++) begin
        reserve_hit[e] = (reserve_free[e] || reserve_retx[e]) && reserve_flow[e] == s2w_req[m].flow;
      end
    end

    assign held_free = |(reserve_hit & reserve_free);
    assign held_retx = |(reserve_hit & reserve_retx);
    assign held_free_first = |(reserve_hit & reserve_free_first);

    assign lane_reserve_hit[m] = reserve_hit;
    assign lane_reserve_write[m] = s2w_valid[m] && (s2w_req[m].op == TOP_FREE_START || s2w_req[m].op == TOP_RETX_START)
                                   && (reserve_hit != '0 || next_free_wait || next_retx_wait);
    assign lane_reserve_state[m] = {next_free_wait, next_retx_wait, next_free_first};
    assign lane_reserve_flow[m] = s2w_req[m].flow;

    // Stage 2 of the walk slot
    planes_t walk_valid_row;
    row_t walk_valid_bits;
    row_t new_head;
    planes_t new_head_mask;
    row_t new_tail;
    planes_t new_tail_mask;
    half_t new_half;
    logic new_psn_we;
    logic new_failover_we;
    planes_t valid_clear;
    planes_t valid_set;
    table_rsp_t new_rsp;

    assign walk_valid_row = tail_valid[m][s2w_row];

    always_comb begin
      for (int q = 0; q < NUM_PLANES; q++) begin
        walk_valid_bits[FIELD_W*q +: FIELD_W] = FIELD_W'(walk_valid_row[q]) << TAIL_VALID_BIT;
      end
    end

    always_comb begin
      logic [PLANE_W-1:0] plane;
      logic [PLANE_W-1:0] target;
      logic any_busy;
      logic free_turn;
      logic retx_turn;
      planes_t appended;
      row_t tail_row;

      plane = s2w_req[m].plane;
      target = s2w_req[m].target;
      any_busy = busy_walk || busy_merge || busy_wait;
      tail_row = walk_valid_bits;
      for (int q = 0; q < NUM_PLANES; q++) begin
        tail_row[FIELD_W*q +: PTR_W] = walk_tail_row[FIELD_W*q +: PTR_W];
      end

      // Appends to a list that the walk emptied, which the end request could
      // not have seen: enqueues taken one and two cycles before the end
      for (int q = 0; q < NUM_PLANES; q++) begin
        appended[q] = s2w_req[m].appended[q]
                      || (s2w_hit_s3e && s3e_linked && s3e_plane == PLANE_W'(q))
                      || (s2w_hit_s4e && s4e_valid && s4e_linked && s4e_plane == PLANE_W'(q));
      end

      // Walk holds. While both kinds wait, the turn picks the next one. A new
      // hold gives the turn to the retransmit, because a free start is
      // mostly refused by the flow's previous free walk, and a taken start
      // passes it to the other kind. A retransmit start sent straight from
      // the request port, which has no older request of its flow under way,
      // does not use the hold: it goes only while neither kind holds the
      // flow.
      free_turn = !held_retx || (held_free && held_free_first);
      retx_turn = s2w_req[m].queued ? (!held_free || (held_retx && !held_free_first)) : (!held_free && !held_retx);

      new_head = walk_head_row;
      new_head_mask = '0;
      new_tail = walk_tail_row;
      new_tail_mask = '0;
      new_half = psn_half;
      new_psn_we = 1'b0;
      new_failover_we = 1'b0;
      valid_clear = '0;
      valid_set = '0;
      next_walk = busy_walk;
      next_merge = busy_merge;
      next_wait = busy_wait;
      next_free_wait = held_free;
      next_retx_wait = held_retx;
      next_free_first = held_free_first;

      new_rsp = '0;
      new_rsp.op = s2w_req[m].op;
      new_rsp.flow = s2w_req[m].flow;
      new_rsp.head_row = walk_head_row;
      new_rsp.tail_row = s2w_whole ? tail_row : walk_valid_bits;
      if (s2w_reader) begin
        new_rsp.rec_psn = psn_half[PSN_W-1:0];
        new_rsp.failover = psn_half[PSN_HALF_W-1:FAILOVER_LSB];
      end
      new_rsp.walk_busy = busy_walk;
      new_rsp.merge_busy = busy_merge;
      new_rsp.merge_wait = busy_wait;

      case (s2w_req[m].op)
        TOP_FREE_START: begin
          new_rsp.refused = any_busy || !free_turn;
          if (any_busy || !free_turn) begin
            next_free_wait = 1'b1;
          end else begin
            next_walk = 1'b1;
            next_free_wait = 1'b0;
            next_free_first = 1'b0;
          end
        end

        TOP_RETX_START: begin
          new_rsp.refused = any_busy || !retx_turn;
          if (any_busy || !retx_turn) begin
            next_retx_wait = 1'b1;
          end else begin
            next_walk = 1'b1;
            next_retx_wait = 1'b0;
            next_free_first = 1'b1;
          end
        end

        TOP_FREE_END: begin
          new_head = s2w_req[m].heads;
          new_head_mask = s2w_req[m].head_mask;
          new_rsp.moved_mask = s2w_req[m].last_mask & appended;
          valid_clear = s2w_req[m].last_mask & ~appended;
          if (s2w_req[m].psn_we) begin
            new_half[PSN_W-1:0] = s2w_req[m].psn;
            new_psn_we = 1'b1;
          end
          if ((s2w_req[m].last_mask & appended) == '0) begin
            next_walk = 1'b0;
          end
        end

        TOP_FREE_FIX: begin
          new_head = s2w_req[m].heads;
          new_head_mask = s2w_req[m].head_mask;
          if (s2w_req[m].done) begin
            next_walk = 1'b0;
          end
        end

        TOP_RL_START: begin
          if (busy_walk) begin
            new_rsp.refused = 1'b1;
            next_wait = 1'b1;
          end else begin
            next_merge = 1'b1;
            next_wait = 1'b0;
            for (int q = 0; q < NUM_PLANES; q++) begin
              if (PLANE_W'(q) == plane || PLANE_W'(q) == target) begin
                new_tail[FIELD_W*q +: FIELD_W] = '0;
                new_tail_mask[q] = 1'b1;
                valid_clear[q] = 1'b1;
              end
            end
            new_half[PSN_HALF_W-1:FAILOVER_LSB] = 8'(5'b10000) | (8'd1 << plane);
            new_failover_we = 1'b1;
          end
        end

        TOP_RL_END: begin
          if (walk_valid_row[target]) begin
            new_rsp.splice = 1'b1;
          end else begin
            for (int q = 0; q < NUM_PLANES; q++) begin
              if (PLANE_W'(q) == target) begin
                new_head_mask[q] = s2w_req[m].head_mask[q];
                new_head[FIELD_W*q +: FIELD_W] = s2w_req[m].heads[FIELD_W*q +: FIELD_W];
                if (s2w_req[m].last_mask[q]) begin
                  new_tail[FIELD_W*q +: FIELD_W] = FIELD_W'({1'b1, s2w_req[m].last_entries[PTR_W*q +: PTR_W]});
                  new_tail_mask[q] = 1'b1;
                  valid_set[q] = 1'b1;
                end
              end
            end
            next_merge = 1'b0;
            new_half[FAILOVER_LSB+4] = 1'b0;
            new_failover_we = 1'b1;
          end
        end

        TOP_RL_SPLICE: begin
          for (int q = 0; q < NUM_PLANES; q++) begin
            if (PLANE_W'(q) == target) begin
              new_head_mask[q] = s2w_req[m].head_mask[q];
              new_head[FIELD_W*q +: FIELD_W] = s2w_req[m].heads[FIELD_W*q +: FIELD_W];
            end
          end
          next_merge = 1'b0;
          new_half[FAILOVER_LSB+4] = 1'b0;
          new_failover_we = 1'b1;
        end

        default: begin
        end
      endcase
    end

    // Stage 2 of the enqueue slot. A walk operation of the same flow taken in
    // the same cycle (a free end or fix, or a replay start, since the pick
    // never takes a free start with an enqueue of its flow) counts as the
    // earlier one, so its clears of the valid bits come first and its PSN
    // write gives way to the enqueue's.
    logic same_flow;
    planes_t enq_valid_row;
    logic enq_linked;
    logic enq_psn_we;
    ptr_t enq_old_tail;
    planes_t enq_valid_set;

    assign same_flow = s2w_valid[m] && s2w_req[m].flow == s2e_flow[m];
    assign enq_valid_row = tail_valid[m][s2e_row] & ~(same_flow ? valid_clear : '0);
    assign enq_linked = enq_valid_row[s2e_plane];
    assign enq_old_tail = enq_tail_row[FIELD_W*s2e_plane +: PTR_W];
    assign enq_psn_we = enq_valid_row == '0 && !merge_busy[s2e_row];

    always_comb begin
      for (int q = 0; q < NUM_PLANES; q++) begin
        enq_valid_set[q] = s2e_plane == PLANE_W'(q);
      end
    end

    // Valid bits, updated at the end of stage 2, the enqueue after the walk
    // operation
    planes_t [TABLE_ROWS-1:0] valid_next;
    logic [BUSY_GROUPS-1:0] valid_load;

    always_comb begin
      valid_next = tail_valid[m];
      if (s2w_valid[m]) begin
        valid_next[s2w_row] = (valid_next[s2w_row] & ~valid_clear) | valid_set;
      end
      if (s2e_valid[m]) begin
        valid_next[s2e_row] = valid_next[s2e_row] | enq_valid_set;
      end
      for (int g = 0; g < BUSY_GROUPS; g++) begin
        valid_load[g] = (s2w_valid[m] && (valid_clear != '0 || valid_set != '0) && busy_group(s2w_row) == g)
                        || (s2e_valid[m] && busy_group(s2e_row) == g);
      end
    end

    for (genvar g = 0; g < BUSY_GROUPS; g++) begin : g_valid
      logic valid_clk;

      rbm_icg u_valid_icg (
        .clk(clk),
        .enable(rst || !table_ready || valid_load[g]),
        .test_enable(test_enable),
        .gated_clk(valid_clk)
      );

      always_ff @(posedge valid_clk) begin
        if (rst || !table_ready) begin
          tail_valid[m][BUSY_GROUP_W*g +: BUSY_GROUP_W] <= '0;
        end else begin
          tail_valid[m][BUSY_GROUP_W*g +: BUSY_GROUP_W] <= valid_next[BUSY_GROUP_W*g +: BUSY_GROUP_W];
        end
      end
    end

    // Stages 3 and 4, each slot behind its own clock gate
    logic enq_row_clk;
    logic walk_row_clk;

    rbm_icg u_enq_row_icg (
      .clk(clk),
      .enable(s2e_valid[m] || s3e_valid || rst),
      .test_enable(test_enable),
      .gated_clk(enq_row_clk)
    );

    rbm_icg u_walk_row_icg (
      .clk(clk),
      .enable(s2w_valid[m] || s3w_valid || rst),
      .test_enable(test_enable),
      .gated_clk(walk_row_clk)
    );

    always_ff @(posedge enq_row_clk) begin
      if (rst) begin
        s3e_flow <= '0;
        s3e_active <= 1'b0;
        s3e_plane <= '0;
        s3e_entry <= '0;
        s3e_tag <= '0;
        s3e_linked <= 1'b0;
        s3e_old_tail <= '0;
        s3e_psn <= '0;
        s3e_psn_we <= 1'b0;
        s4e_active <= 1'b0;
        s4e_plane <= '0;
        s4e_entry <= '0;
        s4e_tag <= '0;
        s4e_linked <= 1'b0;
        s4e_psn <= '0;
        s4e_psn_we <= 1'b0;
      end else begin
        s3e_flow <= s2e_flow[m];
        s3e_active <= s2e_valid[m];
        s3e_plane <= s2e_plane;
        s3e_entry <= s2e_entry;
        s3e_tag <= s2e_psn[FIELD_W-PTR_W-1:0];
        s3e_linked <= enq_linked;
        s3e_old_tail <= enq_old_tail;
        s3e_psn <= s2e_psn - 24'd1;
        s3e_psn_we <= s2e_valid[m] && enq_psn_we;
        s4e_active <= s3e_valid && s3e_active;
        s4e_plane <= s3e_plane;
        s4e_entry <= s3e_entry;
        s4e_tag <= s3e_tag;
        s4e_linked <= s3e_linked;
        s4e_psn <= s3e_psn;
        s4e_psn_we <= s3e_valid && s3e_psn_we;
      end
    end

    always_ff @(posedge walk_row_clk) begin
      if (rst) begin
        s3w_flow <= '0;
        s3w_head <= '0;
        s3w_head_mask <= '0;
        s3w_tail <= '0;
        s3w_tail_mask <= '0;
        s3w_half <= '0;
        s3w_psn_we <= 1'b0;
        s3w_failover_we <= 1'b0;
        s3w_rsp <= '0;
        s4w_head <= '0;
        s4w_head_mask <= '0;
        s4w_tail <= '0;
        s4w_tail_mask <= '0;
        s4w_half <= '0;
        s4w_psn_we <= 1'b0;
        s4w_failover_we <= 1'b0;
      end else begin
        s3w_flow <= s2w_req[m].flow;
        s3w_head <= new_head;
        s3w_head_mask <= s2w_valid[m] ? new_head_mask : '0;
        s3w_tail <= new_tail;
        s3w_tail_mask <= s2w_valid[m] ? new_tail_mask : '0;
        s3w_half <= new_half;
        s3w_psn_we <= s2w_valid[m] && new_psn_we && !(same_flow && s2e_valid[m] && enq_psn_we);
        s3w_failover_we <= s2w_valid[m] && new_failover_we;
        s3w_rsp <= new_rsp;
        s4w_head <= s3w_head;
        s4w_head_mask <= s3w_valid ? s3w_head_mask : '0;
        s4w_tail <= s3w_tail;
        s4w_tail_mask <= s3w_valid ? s3w_tail_mask : '0;
        s4w_half <= s3w_half;
        s4w_psn_we <= s3w_valid && s3w_psn_we;
        s4w_failover_we <= s3w_valid && s3w_failover_we;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        s3e_valid <= 1'b0;
        s4e_valid <= 1'b0;
        s3w_valid <= 1'b0;
        s3w_port <= '0;
      end else begin
        s3e_valid <= s2e_valid[m];
        s4e_valid <= s3e_valid;
        s3w_valid <= s2w_valid[m];
        s3w_port <= s2w_port;
      end
    end

    assign enq_answer_valid[m] = s3e_valid;
    assign enq_answer[m] = s3e_rsp;
    assign walk_answer_valid[m] = s3w_valid;
    assign walk_answer_port[m] = s3w_port;
    assign walk_answer[m] = s3w_rsp;
    assign lane_append[m] = s3e_valid && s3e_linked;
    assign lane_append_flow[m] = s3e_flow;
    assign lane_append_plane[m] = s3e_plane;
    assign lane_append_old_tail[m] = s3e_old_tail;
  end

  // Hold entries. A lane writes the entry of its flow, or else takes a free
  // one, lane 0 the lowest and lane 1 the highest. The lanes never hold the
  // same flow, so they never write the same entry.
  logic [RESERVES-1:0] reserve_idle;
  logic [NUM_LANES-1:0][RESERVES-1:0] reserve_spare;
  logic [NUM_LANES-1:0][RESERVES-1:0] reserve_load;

  always_comb begin
    reserve_idle = ~(reserve_free | reserve_retx);
    reserve_spare = '0;
    for (int e = RESERVES - 1; e >= 0; e--) begin
      if (reserve_idle[e]) begin
        reserve_spare[0] = '0;
        reserve_spare[0][e] = 1'b1;
      end
    end
    for (int e = 0; e < RESERVES; e++) begin
      if (reserve_idle[e]) begin
        reserve_spare[1] = '0;
        reserve_spare[1][e] = 1'b1;
      end
    end
    for (int m = 0; m < NUM_LANES; m++) begin
      reserve_load[m] = (lane_reserve_hit[m] != '0) ? lane_reserve_hit[m] : reserve_spare[m];
      reserve_load[m] &= {RESERVES{lane_reserve_write[m]}};
    end
  end

  for (genvar e = 0; e < RESERVES; e++) begin : g_reserve
    logic reserve_clk;
    logic from_lane1;

    assign from_lane1 = reserve_load[1][e];

    rbm_icg u_reserve_icg (
      .clk(clk),
      .enable(rst || reserve_load[0][e] || reserve_load[1][e]),
      .test_enable(test_enable),
      .gated_clk(reserve_clk)
    );

    always_ff @(posedge reserve_clk) begin
      if (rst) begin
        reserve_flow[e] <= '0;
        {reserve_free[e], reserve_retx[e], reserve_free_first[e]} <= '0;
      end else begin
        reserve_flow[e] <= lane_reserve_flow[from_lane1];
        {reserve_free[e], reserve_retx[e], reserve_free_first[e]} <= lane_reserve_state[from_lane1];
      end
    end
  end

  // Answers. A requester has at most one operation in stage 3, and only the
  // enqueue uses the enqueue slots.
  logic [NUM_PORTS-1:0] rsp_valid;
  table_rsp_t [NUM_PORTS-1:0] rsp;

  always_comb begin
    rsp_valid[PORT_ENQ] = |enq_answer_valid;
    rsp[PORT_ENQ] = enq_answer_valid[1] ? enq_answer[1] : enq_answer[0];
    for (int p = 1; p < NUM_PORTS; p++) begin
      logic from_lane1;
      from_lane1 = walk_answer_valid[1] && walk_answer_port[1] == 2'(p);
      rsp_valid[p] = from_lane1 || (walk_answer_valid[0] && walk_answer_port[0] == 2'(p));
      rsp[p] = from_lane1 ? walk_answer[1] : walk_answer[0];
    end
  end

  assign {relink_tbl_rsp_valid, retx_tbl_rsp_valid, free_tbl_rsp_valid, enq_tbl_rsp_valid} = rsp_valid;
  assign enq_tbl_rsp = rsp[0];
  assign free_tbl_rsp = rsp[1];
  assign retx_tbl_rsp = rsp[2];
  assign relink_tbl_rsp = rsp[3];

  // Append note, from the lane whose enqueue answers
  assign append_valid = |lane_append;
  assign append_flow = lane_append[1] ? lane_append_flow[1] : lane_append_flow[0];
  assign append_plane = lane_append[1] ? lane_append_plane[1] : lane_append_plane[0];
  assign append_old_tail = lane_append[1] ? lane_append_old_tail[1] : lane_append_old_tail[0];

endmodule
