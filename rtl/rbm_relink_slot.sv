// One relink merge, from TOP_RL_START to the last list write
//
// A slot takes one flow, starts its merge in the table, reads the two head
// descriptors for their PSNs and then merges the source list S (side 0) into
// the target list T (side 1) by choosing the earlier of the two current
// entries at each step. Only a change of side rewrites a link word, and the
// merge stops as soon as one list runs out, since the rest of the other list
// is already linked. It then ends the merge, splicing on the side chain that
// enqueues built meanwhile.
module rbm_relink_slot
  import rbm_pkg::*;
#(
  parameter int LINK_GUARD = 12
) (
  input  logic clk,
  input  logic rst,

  // Assignment
  input  logic assign_valid,
  input  logic [FLOW_W-1:0] assign_flow,
  input  logic [PLANE_W-1:0] assign_target,
  input  logic [PLANE_W-1:0] source,
  output logic idle,
  output logic [FLOW_W-1:0] flow,
  output logic [PLANE_W-1:0] target,
  output logic list_written,

  // Table operations
  output logic tbl_valid,
  output table_op_t tbl_op,
  output logic tbl_head_we,
  output logic [FIELD_W-1:0] tbl_head,
  output ptr_t tbl_last,
  input  logic tbl_take,
  input  logic tbl_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  table_rsp_t tbl_rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Crossbar requests
  output logic xb_valid,
  output logic xb_desc_en,
  output ptr_t xb_desc_ptr,
  output logic xb_link_en,
  output logic xb_link_we,
  output ptr_t xb_link_ptr,
  output logic [LINK_W-1:0] xb_link_wdata,
  output logic [1:0] xb_tag,
  input  logic xb_take,
  input  logic xb_held,
  input  logic xb_rsp_valid,
  input  logic [1:0] xb_rsp_tag,
  input  logic [LINK_PSN_W-1:0] xb_rsp_psn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINK_W-1:0] xb_rsp_link
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] TAG_SOURCE = 2'd0;
  localparam logic [1:0] TAG_TARGET = 2'd1;
  localparam logic [1:0] TAG_SIDE = 2'd2;
  localparam int LINK_USED_W = LINK_PSN_LSB + LINK_PSN_W;

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_START,
    PH_START_WAIT,
    PH_MERGE,
    PH_FINISH,
    PH_END,
    PH_END_WAIT,
    PH_SIDE_READ,
    PH_SIDE_WAIT,
    PH_SPLICE,
    PH_SPLICE_WAIT
  } phase_t;

  typedef logic [LINK_PSN_W-1:0] short_psn_t;

  phase_t phase;

  // Hold before a retry, and before the first reads of a merge or a side
  // chain. An enqueue posts its descriptor and old-tail link writes a few
  // cycles after its table operation, and the reads must not overtake them.
  logic [3:0] hold;

  // Merge state, index 0 is the source list and 1 the target list
  ptr_t current [2];
  short_psn_t current_psn [2];
  ptr_t tail [2];
  logic psn_known [2];
  logic want_desc [2];
  logic want_link [2];
  logic pend_desc [2];
  logic pend_link [2];
  logic have_link [2];
  ptr_t next_ptr [2];
  short_psn_t next_psn [2];

  ptr_t last;
  logic last_side;
  logic have_last;
  logic [FIELD_W-1:0] head;
  logic head_we;
  ptr_t merged_tail;
  ptr_t side_head;

  logic write_need;
  ptr_t write_ptr;
  logic [LINK_USED_W-1:0] write_data;

  // Start answer fields
  logic [FIELD_W-1:0] source_head;
  logic [FIELD_W-1:0] target_head;
  logic [FIELD_W-1:0] source_tail;
  logic [FIELD_W-1:0] target_tail;
  logic source_valid;
  logic target_valid;

  assign source_head = tbl_rsp.head_row[FIELD_W*source +: FIELD_W];
  assign target_head = tbl_rsp.head_row[FIELD_W*target +: FIELD_W];
  assign source_tail = tbl_rsp.tail_row[FIELD_W*source +: FIELD_W];
  assign target_tail = tbl_rsp.tail_row[FIELD_W*target +: FIELD_W];
  assign source_valid = source_tail[TAIL_VALID_BIT];
  assign target_valid = target_tail[TAIL_VALID_BIT];

  // Merge step
  logic [LINK_PSN_W-1:0] psn_gap;
  logic pick;
  logic pick_is_tail;
  logic switch_side;
  logic step;

  assign psn_gap = current_psn[1] - current_psn[0];
  assign pick = !((psn_gap != '0) && !psn_gap[LINK_PSN_W-1]);
  assign pick_is_tail = current[pick] == tail[pick];
  assign switch_side = have_last && (last_side != pick);
  assign step = (phase == PH_MERGE) && psn_known[0] && psn_known[1]
                && (pick_is_tail || have_link[pick]) && !(switch_side && write_need);

  // Table request
  logic quiet;

  assign quiet = !write_need && !xb_held;
  assign idle = phase == PH_IDLE;
  assign tbl_head_we = head_we;
  assign tbl_head = head;
  assign tbl_last = merged_tail;

  always_comb begin
    tbl_valid = 1'b0;
    tbl_op = TOP_RL_START;
    case (phase)
      PH_START: tbl_valid = hold == '0;
      PH_END: begin
        tbl_valid = quiet;
        tbl_op = TOP_RL_END;
      end
      PH_SPLICE: begin
        tbl_valid = quiet;
        tbl_op = TOP_RL_SPLICE;
      end
      default: tbl_valid = 1'b0;
    endcase
  end

  assign list_written = tbl_rsp_valid
                        && ((phase == PH_SPLICE_WAIT) || ((phase == PH_END_WAIT) && !tbl_rsp.splice));

  // Crossbar request, writes first
  logic read_source;
  logic read_target;

  assign read_source = (phase == PH_MERGE) && (hold == '0) && (want_desc[0] || want_link[0]);
  assign read_target = (phase == PH_MERGE) && (hold == '0) && (want_desc[1] || want_link[1]);

  always_comb begin
    xb_valid = 1'b1;
    xb_desc_en = 1'b0;
    xb_desc_ptr = current[0];
    xb_link_en = 1'b0;
    xb_link_we = 1'b0;
    xb_link_ptr = current[0];
    xb_link_wdata = LINK_W'(write_data);
    xb_link_wdata[LINK_LIST_BIT] = 1'b1;
    xb_tag = TAG_SOURCE;
    if (write_need) begin
      xb_link_en = 1'b1;
      xb_link_we = 1'b1;
      xb_link_ptr = write_ptr;
    end else if (read_source) begin
      xb_desc_en = want_desc[0];
      xb_link_en = want_link[0];
    end else if (read_target) begin
      xb_desc_en = want_desc[1];
      xb_desc_ptr = current[1];
      xb_link_en = want_link[1];
      xb_link_ptr = current[1];
      xb_tag = TAG_TARGET;
    end else if (phase == PH_SIDE_READ && hold == '0) begin
      xb_desc_en = 1'b1;
      xb_desc_ptr = side_head;
      xb_tag = TAG_SIDE;
    end else begin
      xb_valid = 1'b0;
    end
  end

  // Slot state
  // An idle slot changes nothing but on an assignment, a running hold or a
  // pending write, so the whole state sits behind one clock gate that is
  // open in those cycles and while the slot merges. Slots are idle outside
  // a relink. The layout's scan insertion joins the gate's test enable to
  // scan_en.
  logic slot_clk;

  rbm_icg u_slot_icg (
    .clk(clk),
    .enable(rst || phase != PH_IDLE || assign_valid || hold != '0 || write_need),
    .test_enable(1'b0),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      phase <= PH_IDLE;
      hold <= '0;
      flow <= '0;
      target <= '0;
      last <= '0;
      last_side <= 1'b0;
      have_last <= 1'b0;
      head <= '0;
      head_we <= 1'b0;
      merged_tail <= '0;
      side_head <= '0;
      write_need <= 1'b0;
      write_ptr <= '0;
      write_data <= '0;
      for (int side = 0; side < 2; side++) begin
        current[side] <= '0;
        current_psn[side] <= '0;
        tail[side] <= '0;
        psn_known[side] <= 1'b0;
        want_desc[side] <= 1'b0;
        want_link[side] <= 1'b0;
        pend_desc[side] <= 1'b0;
        pend_link[side] <= 1'b0;
        have_link[side] <= 1'b0;
        next_ptr[side] <= '0;
        next_psn[side] <= '0;
      end
    end else begin
      if (hold != '0) begin
        hold <= hold - 4'd1;
      end

      // Assignment
      if (phase == PH_IDLE && assign_valid) begin
        flow <= assign_flow;
        target <= assign_target;
        phase <= PH_START;
      end

      // Table operation taken
      if (tbl_take) begin
        case (phase)
          PH_START: phase <= PH_START_WAIT;
          PH_END: phase <= PH_END_WAIT;
          PH_SPLICE: phase <= PH_SPLICE_WAIT;
          default: phase <= phase;
        endcase
      end

      // Start answer
      if (tbl_rsp_valid && phase == PH_START_WAIT) begin
        head_we <= 1'b1;
        have_last <= 1'b0;
        if (tbl_rsp.refused) begin
          phase <= PH_START;
          hold <= 4'd7;
        end else if (source_valid && target_valid) begin
          phase <= PH_MERGE;
          hold <= 4'(LINK_GUARD);
          current[0] <= source_head[PTR_W-1:0];
          current[1] <= target_head[PTR_W-1:0];
          tail[0] <= source_tail[PTR_W-1:0];
          tail[1] <= target_tail[PTR_W-1:0];
          want_link[0] <= source_head[PTR_W-1:0] != source_tail[PTR_W-1:0];
          want_link[1] <= target_head[PTR_W-1:0] != target_tail[PTR_W-1:0];
          for (int side = 0; side < 2; side++) begin
            psn_known[side] <= 1'b0;
            want_desc[side] <= 1'b1;
            have_link[side] <= 1'b0;
          end
        end else if (source_valid) begin
          phase <= PH_END;
          head <= source_head;
          merged_tail <= source_tail[PTR_W-1:0];
        end else if (target_valid) begin
          phase <= PH_END;
          head <= target_head;
          merged_tail <= target_tail[PTR_W-1:0];
        end else begin
          // Both lists emptied since the probe. The splice then writes no
          // head, because a side chain may have started on the target.
          phase <= PH_SPLICE;
          head_we <= 1'b0;
        end
      end

      // Crossbar request taken
      if (xb_take) begin
        if (write_need) begin
          write_need <= 1'b0;
        end else if (read_source) begin
          pend_desc[0] <= want_desc[0];
          pend_link[0] <= want_link[0];
          want_desc[0] <= 1'b0;
          want_link[0] <= 1'b0;
        end else if (read_target) begin
          pend_desc[1] <= want_desc[1];
          pend_link[1] <= want_link[1];
          want_desc[1] <= 1'b0;
          want_link[1] <= 1'b0;
        end else if (phase == PH_SIDE_READ && hold == '0) begin
          phase <= PH_SIDE_WAIT;
        end
      end

      // Read data
      if (xb_rsp_valid && phase == PH_MERGE && xb_rsp_tag != TAG_SIDE) begin
        if (pend_desc[xb_rsp_tag[0]]) begin
          current_psn[xb_rsp_tag[0]] <= xb_rsp_psn;
          psn_known[xb_rsp_tag[0]] <= 1'b1;
        end
        if (pend_link[xb_rsp_tag[0]]) begin
          next_ptr[xb_rsp_tag[0]] <= xb_rsp_link[LINK_PTR_LSB +: PTR_W];
          next_psn[xb_rsp_tag[0]] <= xb_rsp_link[LINK_PSN_LSB +: LINK_PSN_W];
          have_link[xb_rsp_tag[0]] <= 1'b1;
        end
      end
      if (xb_rsp_valid && phase == PH_SIDE_WAIT && xb_rsp_tag == TAG_SIDE) begin
        write_need <= 1'b1;
        write_ptr <= merged_tail;
        write_data <= {xb_rsp_psn, side_head};
        phase <= PH_SPLICE;
      end

      // Merge step
      if (step) begin
        if (!have_last) begin
          head <= {current_psn[pick][FIELD_W-PTR_W-1:0], current[pick]};
        end
        if (switch_side) begin
          write_need <= 1'b1;
          write_ptr <= last;
          write_data <= {current_psn[pick], current[pick]};
        end
        last <= current[pick];
        last_side <= pick;
        have_last <= 1'b1;
        if (pick_is_tail) begin
          phase <= PH_FINISH;
          merged_tail <= tail[!pick];
        end else begin
          current[pick] <= next_ptr[pick];
          current_psn[pick] <= next_psn[pick];
          have_link[pick] <= 1'b0;
          want_link[pick] <= next_ptr[pick] != tail[pick];
        end
      end

      // Link the last merged entry to the rest of the other list
      if (phase == PH_FINISH && !write_need) begin
        write_need <= 1'b1;
        write_ptr <= last;
        write_data <= {current_psn[!last_side], current[!last_side]};
        phase <= PH_END;
      end

      // End answer
      if (tbl_rsp_valid && phase == PH_END_WAIT) begin
        if (tbl_rsp.splice) begin
          side_head <= target_head[PTR_W-1:0];
          phase <= PH_SIDE_READ;
          hold <= 4'(LINK_GUARD);
        end else begin
          phase <= PH_IDLE;
        end
      end
      if (tbl_rsp_valid && phase == PH_SPLICE_WAIT) begin
        phase <= PH_IDLE;
      end
    end
  end

endmodule
