// Flow tables: head, tail and PSN rows with same-flow forwarding
//
// The table runs two lanes, and flow bit 0 picks the lane. Each lane has its
// own head and tail macros, pipeline and busy bits, and takes one operation a
// cycle: it reads its flow's rows (stage 1), forwards in the rows of the two
// operations ahead of it on the same flow and applies the operation (stage 2),
// then writes the new rows and answers the requester (stage 3). The lanes
// share the PSN macro, which holds one flow of each lane in a row. The pick
// lets at most one PSN reader in a cycle across both, and a second PSN writer
// only when the one-entry write hold register will be free for it.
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
  input  logic [FLOW_W-1:0] retx_done_flow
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

  function automatic int busy_group(input logic [TABLE_ROW_W-1:0] row);
    return int'(row) / BUSY_GROUP_W;
  endfunction

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [PSN_HALF_W-1:0] half_t;

  // Requests and their use of the PSN macro. The merge ends read it too,
  // because they clear one failover bit and keep the others.
  logic [NUM_PORTS-1:0] port_valid;
  table_req_t [NUM_PORTS-1:0] port_req;
  logic [NUM_PORTS-1:0] port_lane;
  logic [NUM_PORTS-1:0] port_reader;
  logic [NUM_PORTS-1:0] port_writer;

  assign port_valid = {relink_tbl_valid, retx_tbl_valid, free_tbl_valid, enq_tbl_valid} & {NUM_PORTS{table_ready}};
  assign port_req = {relink_tbl_req, retx_tbl_req, free_tbl_req, enq_tbl_req};

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_lane[p] = port_req[p].flow[0];
      port_reader[p] = port_req[p].op == TOP_FREE_START || port_req[p].op == TOP_REG_READ
                       || port_req[p].op == TOP_RL_END || port_req[p].op == TOP_RL_SPLICE;
      port_writer[p] = port_req[p].op == TOP_ENQ || (port_req[p].op == TOP_FREE_END && port_req[p].psn_we)
                       || port_req[p].op == TOP_RL_START || port_req[p].op == TOP_RL_END
                       || port_req[p].op == TOP_RL_SPLICE;
    end
  end

  // Stage 1: pick
  // The enqueue goes first, then the others in round-robin order from
  // rr_next. Each request is taken if its lane is still free and it adds no
  // second PSN reader or a writer beyond the budget. The order moves on only
  // past a leading request that was taken. A leader that has lost
  // LEAD_PATIENCE cycles in a row goes ahead of the enqueue for one cycle.
  // The enqueue port cannot make up a lost cycle at one enqueue a cycle, so
  // the others normally wait for a cycle in which the enqueue leaves their
  // lane free. The enqueue loses at most one cycle in LEAD_PATIENCE + 1, and
  // any other request waits at most 3 * (LEAD_PATIENCE + 1) cycles.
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
    logic [NUM_LANES-1:0] lane_used;
    logic reader_used;
    logic [1:0] writers;
    logic [1:0] index;
    logic allowed;
    pick = '0;
    lane_used = '0;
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
      if (allowed && port_valid[index] && !lane_used[port_lane[index]]
          && !(reader_used && port_reader[index])
          && !(port_writer[index] && writers == (writer_pair ? 2'd2 : 2'd1))) begin
        pick[index] = 1'b1;
        lane_used[port_lane[index]] = 1'b1;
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

  // Operation of each lane
  logic [NUM_LANES-1:0][NUM_PORTS-1:0] take_from;
  logic [NUM_LANES-1:0] take;
  table_req_t [NUM_LANES-1:0] take_req;
  logic [NUM_LANES-1:0][1:0] take_port;
  logic [NUM_LANES-1:0] take_reader;
  logic [NUM_LANES-1:0] take_writer;

  always_comb begin
    for (int m = 0; m < NUM_LANES; m++) begin
      take[m] = 1'b0;
      take_req[m] = '0;
      take_port[m] = '0;
      take_reader[m] = 1'b0;
      take_writer[m] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        take_from[m][p] = pick[p] && port_lane[p] == 1'(m);
        if (take_from[m][p]) begin
          take[m] = 1'b1;
          take_req[m] = port_req[p];
          take_port[m] = 2'(p);
          take_reader[m] = port_reader[p];
          take_writer[m] = port_writer[p];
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
  // the mask picks the fields written.
  logic psn_read;
  logic [TABLE_ROW_W-1:0] psn_read_row;
  row_t psn_rdata;
  logic psn_write;
  logic [TABLE_ROW_W-1:0] psn_write_row;
  row_t psn_wdata;
  row_t psn_wmask;
  logic [NUM_LANES-1:0] lane_psn_write;
  logic [NUM_LANES-1:0][FLOW_W-1:0] lane_flow;
  half_t [NUM_LANES-1:0] lane_half;
  logic [NUM_LANES-1:0] lane_psn_we;
  logic [NUM_LANES-1:0] lane_failover_we;
  logic [NUM_LANES-1:0] lane_writer;

  assign psn_read = (take[0] && take_reader[0]) || (take[1] && take_reader[1]);
  assign psn_read_row = (take[1] && take_reader[1]) ? take_req[1].flow[FLOW_W-1:1] : take_req[0].flow[FLOW_W-1:1];

  // Write hold register. A stage-3 write that cannot have the port waits
  // here for one cycle: lane 1's when both lanes write, or a new one behind a
  // held write, which goes first. The pick takes a second writer only when
  // the register will be empty by its stage 3, so no write is later than one
  // cycle.
  logic hold_valid;
  logic [FLOW_W-1:0] hold_flow;
  half_t hold_half;
  logic hold_psn_we;
  logic hold_failover_we;
  logic park;
  logic park_lane;
  logic direct_lane;
  logic [FLOW_W-1:0] write_flow;
  half_t write_half;
  logic [1:0] write_fields;

  assign direct_lane = !lane_psn_write[0];
  assign park = hold_valid ? |lane_psn_write : &lane_psn_write;
  assign park_lane = hold_valid ? direct_lane : 1'b1;
  assign writer_pair = !(park && |lane_writer) && !(&lane_writer);

  always_comb begin
    if (hold_valid) begin
      write_flow = hold_flow;
      write_half = hold_half;
      write_fields = {hold_failover_we, hold_psn_we};
    end else begin
      write_flow = lane_flow[direct_lane];
      write_half = lane_half[direct_lane];
      write_fields = {lane_failover_we[direct_lane], lane_psn_we[direct_lane]};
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
      psn_write = hold_valid || |lane_psn_write;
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
        hold_flow <= lane_flow[park_lane];
        hold_half <= lane_half[park_lane];
        hold_psn_we <= lane_psn_we[park_lane];
        hold_failover_we <= lane_failover_we[park_lane];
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
  logic [NUM_LANES-1:0] answer_valid;
  logic [NUM_LANES-1:0][1:0] answer_port;
  table_rsp_t [NUM_LANES-1:0] answer;

  for (genvar m = 0; m < NUM_LANES; m++) begin : g_lane
    // Stage registers
    logic s2_valid;
    table_req_t s2_req;
    logic [1:0] s2_port;
    logic s2_reader;
    logic s2_writer;
    logic s2_hit_s3;
    logic s2_hit_s4;
    logic s2_hit_held;

    logic s3_valid;
    logic [1:0] s3_port;
    logic [FLOW_W-1:0] s3_flow;
    row_t s3_head;
    row_t s3_tail;
    half_t s3_half;
    logic s3_head_we;
    logic s3_tail_we;
    logic s3_psn_we;
    logic s3_failover_we;
    table_rsp_t s3_rsp;

    row_t s4_head;
    row_t s4_tail;
    half_t s4_half;
    logic s4_psn_we;
    logic s4_failover_we;

    // Flow compares for stage 2, made here so that its muxes start from
    // flops. Each port's flow is compared while the pick runs, and the pick
    // only selects the result.
    logic [NUM_PORTS-1:0] port_hit_s3;
    logic [NUM_PORTS-1:0] port_hit_s4;
    logic [NUM_PORTS-1:0] port_hit_held;

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_hit_s3[p] = s2_valid && s2_req.flow == port_req[p].flow;
        port_hit_s4[p] = s3_valid && s3_flow == port_req[p].flow;
        port_hit_held[p] = hold_valid && hold_flow == port_req[p].flow;
      end
    end

    // Flows of the lane that have a tail, as the tail macro holds them. An
    // enqueue writes the PSN only to a flow without one, so stage 2 counts it
    // as a writer only when this view says so or an operation of the same
    // flow in stage 2 or 3 may still change the tails. This keeps an enqueue
    // that cannot write from shrinking the budget of the next pick.
    logic [TABLE_ROWS-1:0] tail_view;
    logic enq_may_write;
    logic s3_tail_valid;

    assign enq_may_write = !tail_view[port_req[PORT_ENQ].flow[FLOW_W-1:1]]
                           || port_hit_s3[PORT_ENQ] || port_hit_s4[PORT_ENQ];

    always_comb begin
      s3_tail_valid = 1'b0;
      for (int q = 0; q < NUM_PLANES; q++) begin
        s3_tail_valid = s3_tail_valid || s3_tail[FIELD_W*q + TAIL_VALID_BIT];
      end
    end

    // The view and the busy bits below sit behind a clock gate for each
    // group of BUSY_GROUP_W rows, which opens only in cycles that write one
    // of the group's rows. A gate for each bit would cost more than it saves.
    logic [TABLE_ROWS-1:0] view_next;
    logic [BUSY_GROUPS-1:0] view_load;

    always_comb begin
      view_next = tail_view;
      view_next[s3_flow[FLOW_W-1:1]] = s3_tail_valid;
      for (int g = 0; g < BUSY_GROUPS; g++) begin
        view_load[g] = s3_valid && s3_tail_we && busy_group(s3_flow[FLOW_W-1:1]) == g;
      end
    end

    for (genvar g = 0; g < BUSY_GROUPS; g++) begin : g_view
      logic view_clk;

      rbm_icg u_view_icg (
        .clk(clk),
        .enable(rst || !table_ready || view_load[g]),
        .test_enable(test_enable),
        .gated_clk(view_clk)
      );

      always_ff @(posedge view_clk) begin
        if (rst || !table_ready) begin
          tail_view[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= '0;
        end else begin
          tail_view[BUSY_GROUP_W*g +: BUSY_GROUP_W] <= view_next[BUSY_GROUP_W*g +: BUSY_GROUP_W];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        s2_valid <= 1'b0;
        s2_req <= '0;
        s2_port <= '0;
        s2_reader <= 1'b0;
        s2_writer <= 1'b0;
        s2_hit_s3 <= 1'b0;
        s2_hit_s4 <= 1'b0;
        s2_hit_held <= 1'b0;
      end else begin
        s2_valid <= take[m];
        s2_req <= take_req[m];
        s2_port <= take_port[m];
        s2_reader <= take_reader[m];
        s2_writer <= take_from[m][PORT_ENQ] ? enq_may_write : take_writer[m];
        s2_hit_s3 <= |(take_from[m] & port_hit_s3);
        s2_hit_s4 <= |(take_from[m] & port_hit_s4);
        s2_hit_held <= |(take_from[m] & port_hit_held);
      end
    end

    // Head and tail macros
    logic list_write_head;
    logic list_write_tail;
    logic [TABLE_ROW_W-1:0] list_write_row;
    row_t head_wdata;
    row_t tail_wdata;
    row_t head_rdata;
    row_t tail_rdata;

    assign list_write_head = !table_ready || (s3_valid && s3_head_we);
    assign list_write_tail = !table_ready || (s3_valid && s3_tail_we);
    assign list_write_row = table_ready ? s3_flow[FLOW_W-1:1] : clear_row;
    assign head_wdata = table_ready ? s3_head : '0;
    assign tail_wdata = table_ready ? s3_tail : '0;

    rbm_table_ram u_head (
      .clk(clk),
      .test_enable(test_enable),
      .read_enable(take[m]),
      .read_row(take_req[m].flow[FLOW_W-1:1]),
      .rdata(head_rdata),
      .write_enable(list_write_head),
      .write_row(list_write_row),
      .wdata(head_wdata),
      .wmask('1)
    );

    rbm_table_ram u_tail (
      .clk(clk),
      .test_enable(test_enable),
      .read_enable(take[m]),
      .read_row(take_req[m].flow[FLOW_W-1:1]),
      .rdata(tail_rdata),
      .write_enable(list_write_tail),
      .write_row(list_write_row),
      .wdata(tail_wdata),
      .wmask('1)
    );

    // PSN write of this lane
    assign lane_psn_write[m] = s3_valid && (s3_psn_we || s3_failover_we);
    assign lane_flow[m] = s3_flow;
    assign lane_half[m] = s3_half;
    assign lane_psn_we[m] = s3_psn_we;
    assign lane_failover_we[m] = s3_failover_we;
    assign lane_writer[m] = s2_valid && s2_writer;

    // Busy bits of the lane's flows, by table row
    logic [TABLE_ROWS-1:0] walk_busy;
    logic [TABLE_ROWS-1:0] merge_busy;
    logic [TABLE_ROWS-1:0] merge_wait;
    logic [TABLE_ROW_W-1:0] s2_row;
    logic busy_walk;
    logic busy_merge;
    logic busy_wait;
    logic next_walk;
    logic next_merge;
    logic next_wait;

    assign s2_row = s2_req.flow[FLOW_W-1:1];
    assign busy_walk = walk_busy[s2_row];
    assign busy_merge = merge_busy[s2_row];
    assign busy_wait = merge_wait[s2_row];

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
      if (s2_valid) begin
        walk_next[s2_row] = next_walk;
        merge_next[s2_row] = next_merge;
        wait_next[s2_row] = next_wait;
      end
      if (walk_done) begin
        walk_next[retx_done_flow[FLOW_W-1:1]] = 1'b0;
      end
      for (int g = 0; g < BUSY_GROUPS; g++) begin
        busy_load[g] = (s2_valid && busy_group(s2_row) == g)
                       || (walk_done && busy_group(retx_done_flow[FLOW_W-1:1]) == g);
      end
    end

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
        reserve_hit[e] = (reserve_free[e] || reserve_retx[e]) && reserve_flow[e] == s2_req.flow;
      end
    end

    assign held_free = |(reserve_hit & reserve_free);
    assign held_retx = |(reserve_hit & reserve_retx);
    assign held_free_first = |(reserve_hit & reserve_free_first);

    assign lane_reserve_hit[m] = reserve_hit;
    assign lane_reserve_write[m] = s2_valid && (s2_req.op == TOP_FREE_START || s2_req.op == TOP_RETX_START)
                                   && (reserve_hit != '0 || next_free_wait || next_retx_wait);
    assign lane_reserve_state[m] = {next_free_wait, next_retx_wait, next_free_first};
    assign lane_reserve_flow[m] = s2_req.flow;

    // Stage 2: forward the youngest rows of the same flow. The PSN half is
    // forwarded by field, because an operation that writes one field without
    // reading the macro holds no valid copy of the other.
    row_t head_row;
    row_t tail_row;
    half_t psn_half;

    always_comb begin
      half_t read_half;
      read_half = psn_rdata[PSN_HALF_W*m +: PSN_HALF_W];
      if (s2_hit_s3) begin
        head_row = s3_head;
        tail_row = s3_tail;
      end else if (s2_hit_s4) begin
        head_row = s4_head;
        tail_row = s4_tail;
      end else begin
        head_row = head_rdata;
        tail_row = tail_rdata;
      end
      if (s2_hit_s3 && s3_psn_we) begin
        psn_half[PSN_W-1:0] = s3_half[PSN_W-1:0];
      end else if (s2_hit_s4 && s4_psn_we) begin
        psn_half[PSN_W-1:0] = s4_half[PSN_W-1:0];
      end else if (s2_hit_held && held_psn_we) begin
        psn_half[PSN_W-1:0] = held_half[PSN_W-1:0];
      end else begin
        psn_half[PSN_W-1:0] = read_half[PSN_W-1:0];
      end
      if (s2_hit_s3 && s3_failover_we) begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = s3_half[PSN_HALF_W-1:FAILOVER_LSB];
      end else if (s2_hit_s4 && s4_failover_we) begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = s4_half[PSN_HALF_W-1:FAILOVER_LSB];
      end else if (s2_hit_held && held_failover_we) begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = held_half[PSN_HALF_W-1:FAILOVER_LSB];
      end else begin
        psn_half[PSN_HALF_W-1:FAILOVER_LSB] = read_half[PSN_HALF_W-1:FAILOVER_LSB];
      end
    end

    // Stage 2: apply the operation
    row_t new_head;
    row_t new_tail;
    half_t new_half;
    logic new_head_we;
    logic new_tail_we;
    logic new_psn_we;
    logic new_failover_we;
    table_rsp_t new_rsp;

    always_comb begin
      logic [NUM_PLANES-1:0] tail_valid;
      logic [PLANE_W-1:0] plane;
      logic [PLANE_W-1:0] target;
      logic [FIELD_W-1:0] tail_field;
      logic any_busy;
      logic free_turn;
      logic retx_turn;

      plane = s2_req.plane;
      target = s2_req.target;
      for (int q = 0; q < NUM_PLANES; q++) begin
        tail_valid[q] = tail_row[FIELD_W*q + TAIL_VALID_BIT];
      end
      tail_field = tail_row[FIELD_W*plane +: FIELD_W];
      any_busy = busy_walk || busy_merge || busy_wait;

      // Walk holds. While both kinds wait, the turn picks the next one. A new
      // hold gives the turn to the retransmit, because a free start is
      // mostly refused by the flow's previous free walk, and a taken start
      // passes it to the other kind. A retransmit start sent straight from
      // the request port, which has no older request of its flow under way,
      // does not use the hold: it goes only while neither kind holds the
      // flow.
      free_turn = !held_retx || (held_free && held_free_first);
      retx_turn = s2_req.queued ? (!held_free || (held_retx && !held_free_first)) : (!held_free && !held_retx);

      new_head = head_row;
      new_tail = tail_row;
      new_half = psn_half;
      new_head_we = 1'b0;
      new_tail_we = 1'b0;
      new_psn_we = 1'b0;
      new_failover_we = 1'b0;
      next_walk = busy_walk;
      next_merge = busy_merge;
      next_wait = busy_wait;
      next_free_wait = held_free;
      next_retx_wait = held_retx;
      next_free_first = held_free_first;

      new_rsp = '0;
      new_rsp.op = s2_req.op;
      new_rsp.flow = s2_req.flow;
      new_rsp.head_row = head_row;
      new_rsp.tail_row = tail_row;
      if (s2_reader) begin
        new_rsp.rec_psn = psn_half[PSN_W-1:0];
        new_rsp.failover = psn_half[PSN_HALF_W-1:FAILOVER_LSB];
      end
      new_rsp.walk_busy = busy_walk;
      new_rsp.merge_busy = busy_merge;
      new_rsp.merge_wait = busy_wait;

      case (s2_req.op)
        TOP_ENQ: begin
          new_rsp.linked = tail_field[TAIL_VALID_BIT];
          new_rsp.old_tail = tail_field[PTR_W-1:0];
          if (!tail_field[TAIL_VALID_BIT]) begin
            for (int q = 0; q < NUM_PLANES; q++) begin
              if (PLANE_W'(q) == plane) begin
                new_head[FIELD_W*q +: FIELD_W] = {s2_req.psn[FIELD_W-PTR_W-1:0], s2_req.entry};
              end
            end
            new_head_we = 1'b1;
          end
          for (int q = 0; q < NUM_PLANES; q++) begin
            if (PLANE_W'(q) == plane) begin
              new_tail[FIELD_W*q +: FIELD_W] = FIELD_W'({1'b1, s2_req.entry});
            end
          end
          new_tail_we = 1'b1;
          if (tail_valid == '0 && !busy_merge) begin
            new_half[PSN_W-1:0] = s2_req.psn - 24'd1;
            new_psn_we = 1'b1;
          end
        end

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
          for (int q = 0; q < NUM_PLANES; q++) begin
            if (s2_req.head_mask[q]) begin
              new_head[FIELD_W*q +: FIELD_W] = s2_req.heads[FIELD_W*q +: FIELD_W];
              new_head_we = 1'b1;
            end
            if (s2_req.last_mask[q]) begin
              if (tail_valid[q] && tail_row[FIELD_W*q +: PTR_W] == s2_req.last_entries[PTR_W*q +: PTR_W]) begin
                new_tail[FIELD_W*q +: FIELD_W] = '0;
                new_tail_we = 1'b1;
              end else begin
                new_rsp.moved_mask[q] = 1'b1;
              end
            end
          end
          if (s2_req.psn_we) begin
            new_half[PSN_W-1:0] = s2_req.psn;
            new_psn_we = 1'b1;
          end
          if (new_rsp.moved_mask == '0) begin
            next_walk = 1'b0;
          end
        end

        TOP_FREE_FIX: begin
          for (int q = 0; q < NUM_PLANES; q++) begin
            if (s2_req.head_mask[q]) begin
              new_head[FIELD_W*q +: FIELD_W] = s2_req.heads[FIELD_W*q +: FIELD_W];
              new_head_we = 1'b1;
            end
          end
          if (s2_req.done) begin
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
              end
            end
            new_tail_we = 1'b1;
            new_half[PSN_HALF_W-1:FAILOVER_LSB] = 8'(5'b10000) | (8'd1 << plane);
            new_failover_we = 1'b1;
          end
        end

        TOP_RL_END: begin
          if (tail_row[FIELD_W*target + TAIL_VALID_BIT]) begin
            new_rsp.splice = 1'b1;
          end else begin
            if (s2_req.head_mask[target]) begin
              for (int q = 0; q < NUM_PLANES; q++) begin
                if (PLANE_W'(q) == target) begin
                  new_head[FIELD_W*q +: FIELD_W] = s2_req.heads[FIELD_W*q +: FIELD_W];
                end
              end
              new_head_we = 1'b1;
            end
            if (s2_req.last_mask[target]) begin
              for (int q = 0; q < NUM_PLANES; q++) begin
                if (PLANE_W'(q) == target) begin
                  new_tail[FIELD_W*q +: FIELD_W] = FIELD_W'({1'b1, s2_req.last_entries[PTR_W*q +: PTR_W]});
                end
              end
              new_tail_we = 1'b1;
            end
            next_merge = 1'b0;
            new_half[FAILOVER_LSB+4] = 1'b0;
            new_failover_we = 1'b1;
          end
        end

        TOP_RL_SPLICE: begin
          if (s2_req.head_mask[target]) begin
            for (int q = 0; q < NUM_PLANES; q++) begin
              if (PLANE_W'(q) == target) begin
                new_head[FIELD_W*q +: FIELD_W] = s2_req.heads[FIELD_W*q +: FIELD_W];
              end
            end
            new_head_we = 1'b1;
          end
          next_merge = 1'b0;
          new_half[FAILOVER_LSB+4] = 1'b0;
          new_failover_we = 1'b1;
        end

        default: begin
        end
      endcase
    end

    // Stage 3 and the row copy for forwarding, behind one clock gate
    logic row_clk;

    rbm_icg u_row_icg (
      .clk(clk),
      .enable(s2_valid || s3_valid || rst),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        s3_flow <= '0;
        s3_head <= '0;
        s3_tail <= '0;
        s3_half <= '0;
        s3_head_we <= 1'b0;
        s3_tail_we <= 1'b0;
        s3_psn_we <= 1'b0;
        s3_failover_we <= 1'b0;
        s3_rsp <= '0;
        s4_head <= '0;
        s4_tail <= '0;
        s4_half <= '0;
        s4_psn_we <= 1'b0;
        s4_failover_we <= 1'b0;
      end else begin
        s3_flow <= s2_req.flow;
        s3_head <= new_head;
        s3_tail <= new_tail;
        s3_half <= new_half;
        s3_head_we <= new_head_we;
        s3_tail_we <= new_tail_we;
        s3_psn_we <= new_psn_we;
        s3_failover_we <= new_failover_we;
        s3_rsp <= new_rsp;
        s4_head <= s3_head;
        s4_tail <= s3_tail;
        s4_half <= s3_half;
        s4_psn_we <= s3_psn_we;
        s4_failover_we <= s3_failover_we;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        s3_valid <= 1'b0;
        s3_port <= '0;
      end else begin
        s3_valid <= s2_valid;
        s3_port <= s2_port;
      end
    end

    assign answer_valid[m] = s3_valid;
    assign answer_port[m] = s3_port;
    assign answer[m] = s3_rsp;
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

  // Answers. A requester has at most one operation in stage 3, in either lane.
  logic [NUM_PORTS-1:0] rsp_valid;
  table_rsp_t [NUM_PORTS-1:0] rsp;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic from_lane1;
      from_lane1 = answer_valid[1] && answer_port[1] == 2'(p);
      rsp_valid[p] = from_lane1 || (answer_valid[0] && answer_port[0] == 2'(p));
      rsp[p] = from_lane1 ? answer[1] : answer[0];
    end
  end

  assign {relink_tbl_rsp_valid, retx_tbl_rsp_valid, free_tbl_rsp_valid, enq_tbl_rsp_valid} = rsp_valid;
  assign enq_tbl_rsp = rsp[0];
  assign free_tbl_rsp = rsp[1];
  assign retx_tbl_rsp = rsp[2];
  assign relink_tbl_rsp = rsp[3];

endmodule
