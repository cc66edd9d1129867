// Flow tables: head, tail and PSN rows with same-flow forwarding
//
// One operation enters a cycle and reads its flow's rows (stage 1). In stage
// 2 the rows of the two operations ahead of it on the same flow are forwarded
// in (the one still in stage 3, and the one whose write landed in the read
// cycle, which the read-first macros did not return), the operation is
// applied, and the per-flow busy bits are read and set. Stage 3 writes the
// new rows and answers the requester. After reset all five macros are
// cleared before the first operation is taken.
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
  localparam int PORT_FREE = 1;
  localparam int PORT_RETX = 2;
  localparam int PORT_RELINK = 3;
  localparam int NUM_PORTS = 4;
  localparam int ROW_BITS = 64;
  localparam int TABLE_ROW_W = FLOW_W - 1;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [PSN_HALF_W-1:0] half_t;

  // Stage 1: pick
  logic [NUM_PORTS-1:0] port_valid;
  table_req_t [NUM_PORTS-1:0] port_req;
  logic [NUM_PORTS-1:0] pick;
  logic [1:0] rr_next;
  logic enq_waited;
  logic take;
  table_req_t take_req;
  logic [1:0] take_port;

  assign port_valid = {relink_tbl_valid, retx_tbl_valid, free_tbl_valid, enq_tbl_valid} & {NUM_PORTS{table_ready}};
  assign port_req = {relink_tbl_req, retx_tbl_req, free_tbl_req, enq_tbl_req};

  // Round robin from rr_next, but an enqueue that waited goes first
  always_comb begin
    logic found;
    logic [1:0] index;
    pick = '0;
    found = 1'b0;
    if (enq_waited && port_valid[PORT_ENQ]) begin
      pick[PORT_ENQ] = 1'b1;
      found = 1'b1;
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      index = rr_next + 2'(i);
      if (!found && port_valid[index]) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    take_req = '0;
    take_port = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (pick[i]) begin
        take_req = port_req[i];
        take_port = 2'(i);
      end
    end
  end

  assign take = |pick;
  assign {relink_tbl_ready, retx_tbl_ready, free_tbl_ready, enq_tbl_ready} = pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_next <= '0;
      enq_waited <= 1'b0;
    end else begin
      if (take) begin
        rr_next <= take_port + 2'd1;
      end
      enq_waited <= port_valid[PORT_ENQ] && !pick[PORT_ENQ];
    end
  end

  // Stage registers
  logic s2_valid;
  table_req_t s2_req;
  logic [1:0] s2_port;
  logic s2_hit_s3;
  logic s2_hit_s4;

  logic s3_valid;
  logic [1:0] s3_port;
  logic [FLOW_W-1:0] s3_flow;
  row_t s3_head;
  row_t s3_tail;
  half_t s3_half;
  logic s3_head_we;
  logic s3_tail_we;
  logic s3_half_we;
  table_rsp_t s3_rsp;

  row_t s4_head;
  row_t s4_tail;
  half_t s4_half;

  // Flow compares for stage 2, made here so that its muxes start from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_req <= '0;
      s2_port <= '0;
      s2_hit_s3 <= 1'b0;
      s2_hit_s4 <= 1'b0;
    end else begin
      s2_valid <= take;
      s2_req <= take_req;
      s2_port <= take_port;
      s2_hit_s3 <= s2_valid && s2_req.flow == take_req.flow;
      s2_hit_s4 <= s3_valid && s3_flow == take_req.flow;
    end
  end

  // Macros
  logic [TABLE_ROW_W-1:0] clear_row;
  logic [1:0] head_read;
  logic [1:0] tail_read;
  logic psn_read;
  row_t [1:0] head_rdata;
  row_t [1:0] tail_rdata;
  row_t psn_rdata;
  logic [1:0] head_write;
  logic [1:0] tail_write;
  logic psn_write;
  logic [TABLE_ROW_W-1:0] write_row;
  row_t head_wdata;
  row_t tail_wdata;
  row_t psn_wdata;
  row_t psn_wmask;

  assign psn_read = take;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      head_read[m] = take && take_req.flow[0] == 1'(m);
      tail_read[m] = head_read[m];
    end
  end

  always_comb begin
    if (!table_ready) begin
      head_write = 2'b11;
      tail_write = 2'b11;
      psn_write = 1'b1;
      write_row = clear_row;
      head_wdata = '0;
      tail_wdata = '0;
      psn_wdata = '0;
      psn_wmask = '1;
    end else begin
      for (int m = 0; m < 2; m++) begin
        head_write[m] = s3_valid && s3_head_we && s3_flow[0] == 1'(m);
        tail_write[m] = s3_valid && s3_tail_we && s3_flow[0] == 1'(m);
      end
      psn_write = s3_valid && s3_half_we;
      write_row = s3_flow[FLOW_W-1:1];
      head_wdata = s3_head;
      tail_wdata = s3_tail;
      psn_wdata = {s3_half, s3_half};
      psn_wmask = s3_flow[0] ? {{PSN_HALF_W{1'b1}}, {PSN_HALF_W{1'b0}}} : {{PSN_HALF_W{1'b0}}, {PSN_HALF_W{1'b1}}};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_list
    rbm_table_ram u_head (
      .clk(clk),
      .read_enable(head_read[m]),
      .read_row(take_req.flow[FLOW_W-1:1]),
      .rdata(head_rdata[m]),
      .write_enable(head_write[m]),
      .write_row(write_row),
      .wdata(head_wdata),
      .wmask('1)
    );

    rbm_table_ram u_tail (
      .clk(clk),
      .read_enable(tail_read[m]),
      .read_row(take_req.flow[FLOW_W-1:1]),
      .rdata(tail_rdata[m]),
      .write_enable(tail_write[m]),
      .write_row(write_row),
      .wdata(tail_wdata),
      .wmask('1)
    );
  end

  rbm_table_ram u_psn (
    .clk(clk),
    .read_enable(psn_read),
    .read_row(take_req.flow[FLOW_W-1:1]),
    .rdata(psn_rdata),
    .write_enable(psn_write),
    .write_row(write_row),
    .wdata(psn_wdata),
    .wmask(psn_wmask)
  );

  // Clearing after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= '0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_row <= clear_row + 7'd1;
      table_ready <= clear_row == '1;
    end
  end

  // Busy bits
  logic [NUM_FLOWS-1:0] walk_busy;
  logic [NUM_FLOWS-1:0] merge_busy;
  logic [NUM_FLOWS-1:0] merge_wait;
  logic busy_walk;
  logic busy_merge;
  logic busy_wait;
  logic next_walk;
  logic next_merge;
  logic next_wait;

  assign busy_walk = walk_busy[s2_req.flow];
  assign busy_merge = merge_busy[s2_req.flow];
  assign busy_wait = merge_wait[s2_req.flow];

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= '0;
      merge_busy <= '0;
      merge_wait <= '0;
    end else begin
      if (s2_valid) begin
        walk_busy[s2_req.flow] <= next_walk;
        merge_busy[s2_req.flow] <= next_merge;
        merge_wait[s2_req.flow] <= next_wait;
      end
      if (retx_done_valid) begin
        walk_busy[retx_done_flow] <= 1'b0;
      end
    end
  end

  // Stage 2: forward the youngest rows of the same flow
  row_t head_row;
  row_t tail_row;
  half_t psn_half;

  always_comb begin
    row_t read_head;
    row_t read_tail;
    half_t read_half;
    read_head = head_rdata[s2_req.flow[0]];
    read_tail = tail_rdata[s2_req.flow[0]];
    read_half = s2_req.flow[0] ? psn_rdata[ROW_BITS-1:PSN_HALF_W] : psn_rdata[PSN_HALF_W-1:0];
    if (s2_hit_s3) begin
      head_row = s3_head;
      tail_row = s3_tail;
      psn_half = s3_half;
    end else if (s2_hit_s4) begin
      head_row = s4_head;
      tail_row = s4_tail;
      psn_half = s4_half;
    end else begin
      head_row = read_head;
      tail_row = read_tail;
      psn_half = read_half;
    end
  end

  // Stage 2: apply the operation
  row_t new_head;
  row_t new_tail;
  half_t new_half;
  logic new_head_we;
  logic new_tail_we;
  logic new_half_we;
  table_rsp_t new_rsp;

  always_comb begin
    logic [NUM_PLANES-1:0] tail_valid;
    logic [PLANE_W-1:0] plane;
    logic [PLANE_W-1:0] target;
    logic [FIELD_W-1:0] tail_field;
    logic any_busy;

    plane = s2_req.plane;
    target = s2_req.target;
    for (int q = 0; q < NUM_PLANES; q++) begin
      tail_valid[q] = tail_row[FIELD_W*q + TAIL_VALID_BIT];
    end
    tail_field = tail_row[FIELD_W*plane +: FIELD_W];
    any_busy = busy_walk || busy_merge || busy_wait;

    new_head = head_row;
    new_tail = tail_row;
    new_half = psn_half;
    new_head_we = 1'b0;
    new_tail_we = 1'b0;
    new_half_we = 1'b0;
    next_walk = busy_walk;
    next_merge = busy_merge;
    next_wait = busy_wait;

    new_rsp = '0;
    new_rsp.op = s2_req.op;
    new_rsp.flow = s2_req.flow;
    new_rsp.head_row = head_row;
    new_rsp.tail_row = tail_row;
    new_rsp.rec_psn = psn_half[PSN_W-1:0];
    new_rsp.failover = psn_half[PSN_HALF_W-1:FAILOVER_LSB];
    new_rsp.walk_busy = busy_walk;
    new_rsp.merge_busy = busy_merge;
    new_rsp.merge_wait = busy_wait;

    case (s2_req.op)
      TOP_ENQ: begin
        new_rsp.linked = tail_field[TAIL_VALID_BIT];
        new_rsp.old_tail = tail_field[PTR_W-1:0];
        if (!tail_field[TAIL_VALID_BIT]) begin
          new_head[FIELD_W*plane +: FIELD_W] = {s2_req.psn[FIELD_W-PTR_W-1:0], s2_req.entry};
          new_head_we = 1'b1;
        end
        new_tail[FIELD_W*plane +: FIELD_W] = FIELD_W'({1'b1, s2_req.entry});
        new_tail_we = 1'b1;
        if (tail_valid == '0 && !busy_merge) begin
          new_half[PSN_W-1:0] = s2_req.psn - 24'd1;
          new_half_we = 1'b1;
        end
      end

      TOP_FREE_START, TOP_RETX_START: begin
        new_rsp.refused = any_busy;
        if (!any_busy) begin
          next_walk = 1'b1;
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
          new_half_we = 1'b1;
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
          new_tail[FIELD_W*plane +: FIELD_W] = '0;
          new_tail[FIELD_W*target +: FIELD_W] = '0;
          new_tail_we = 1'b1;
          new_half[PSN_HALF_W-1:FAILOVER_LSB] = 8'(5'b10000) | (8'd1 << plane);
          new_half_we = 1'b1;
        end
      end

      TOP_RL_END: begin
        if (tail_row[FIELD_W*target + TAIL_VALID_BIT]) begin
          new_rsp.splice = 1'b1;
        end else begin
          if (s2_req.head_mask[target]) begin
            new_head[FIELD_W*target +: FIELD_W] = s2_req.heads[FIELD_W*target +: FIELD_W];
            new_head_we = 1'b1;
          end
          if (s2_req.last_mask[target]) begin
            new_tail[FIELD_W*target +: FIELD_W] = FIELD_W'({1'b1, s2_req.last_entries[PTR_W*target +: PTR_W]});
            new_tail_we = 1'b1;
          end
          next_merge = 1'b0;
          new_half[FAILOVER_LSB+4] = 1'b0;
          new_half_we = 1'b1;
        end
      end

      TOP_RL_SPLICE: begin
        if (s2_req.head_mask[target]) begin
          new_head[FIELD_W*target +: FIELD_W] = s2_req.heads[FIELD_W*target +: FIELD_W];
          new_head_we = 1'b1;
        end
        next_merge = 1'b0;
        new_half[FAILOVER_LSB+4] = 1'b0;
        new_half_we = 1'b1;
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
      s3_half_we <= 1'b0;
      s3_rsp <= '0;
      s4_head <= '0;
      s4_tail <= '0;
      s4_half <= '0;
    end else begin
      s3_flow <= s2_req.flow;
      s3_head <= new_head;
      s3_tail <= new_tail;
      s3_half <= new_half;
      s3_head_we <= new_head_we;
      s3_tail_we <= new_tail_we;
      s3_half_we <= new_half_we;
      s3_rsp <= new_rsp;
      s4_head <= s3_head;
      s4_tail <= s3_tail;
      s4_half <= s3_half;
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

  // Answers
  assign enq_tbl_rsp_valid = s3_valid && s3_port == 2'(PORT_ENQ);
  assign free_tbl_rsp_valid = s3_valid && s3_port == 2'(PORT_FREE);
  assign retx_tbl_rsp_valid = s3_valid && s3_port == 2'(PORT_RETX);
  assign relink_tbl_rsp_valid = s3_valid && s3_port == 2'(PORT_RELINK);
  assign enq_tbl_rsp = s3_rsp;
  assign free_tbl_rsp = s3_rsp;
  assign retx_tbl_rsp = s3_rsp;
  assign relink_tbl_rsp = s3_rsp;

endmodule
