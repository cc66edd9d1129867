// Core register file, core end of the register crossing
//
// A request from the fabric is taken once its synchronized level is seen
// while the core is ready. The access is done in that cycle, the read value
// goes into a held register and the acknowledge rises, then falls after the
// request has dropped. MEM_CTRL starts one read or write of a bank word on
// the maintenance port, and the totals count the unit event pulses.
module rbm_regs_core (
  input  logic core_clk,
  input  logic core_rst,

  // Core status
  input  logic core_ready,
  input  logic relink_active,
  input  logic [3:0] plane_down_sync,
  input  logic [3:0] relink_down,
  input  logic [31:0] relink_cycles,
  input  logic [11:0] free_entries,
  input  logic enq_accepted,
  input  logic free_sent,
  input  logic retx_accepted,

  // Maintenance port
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic mem_req_write,
  output logic mem_req_link,
  output logic [11:0] mem_req_ptr,
  output logic [63:0] mem_req_wdata,
  input  logic mem_rsp_valid,
  input  logic [63:0] mem_rsp_rdata,

  // Crossing
  input  logic cross_req,
  input  logic [3:0] cross_index,
  input  logic cross_write,
  input  logic [31:0] cross_wdata,
  output logic cross_ack,
  output logic cross_ready,
  output logic [31:0] cross_rdata
);

  logic req_sync;
  logic req_seen_low;
  logic take;
  logic take_write;
  logic [31:0] read_value;

  logic status_relink_active;
  logic [3:0] status_plane_down;
  logic [3:0] status_relink_down;
  logic [31:0] status_relink_cycles;
  logic [11:0] status_free_entries;
  logic enq_event;
  logic free_event;
  logic retx_event;
  logic [31:0] enq_total;
  logic [31:0] free_total;
  logic [31:0] retx_total;

  logic [11:0] mem_addr_ptr;
  logic mem_addr_link;
  logic [31:0] mem_wdata_lo;
  logic [31:0] mem_wdata_hi;
  logic [63:0] mem_rdata;
  logic mem_rsp_wait;
  logic mem_busy;
  logic mem_start;

  // The request reads as set after a core reset, so a request that was
  // already up before the reset is never taken a second time. The core takes
  // a request only after it has seen the level low once.
  rbm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(cross_req),
    .sync_out(req_sync)
  );

  assign take = req_sync && req_seen_low && !cross_ack && cross_ready;
  assign take_write = take && cross_write;

  // Handshake
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cross_ack <= 1'b0;
      cross_ready <= 1'b0;
      req_seen_low <= 1'b0;
    end else begin
      cross_ready <= core_ready;
      if (!req_sync) begin
        req_seen_low <= 1'b1;
      end
      if (take) begin
        cross_ack <= 1'b1;
      end else if (!req_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // Read data hold
  // Loaded only by a take and left out of the reset, so a core reset while
  // the acknowledge crosses cannot change the data that the fabric samples.
  always_ff @(posedge core_clk) begin
    if (take) begin
      cross_rdata <= read_value;
    end
  end

  always_comb begin
    case (cross_index)
      4'd1: read_value = {20'd0, status_relink_down, status_plane_down, 2'd0, status_relink_active, cross_ready};
      4'd2: read_value = status_relink_cycles;
      4'd3: read_value = {20'd0, status_free_entries};
      4'd4: read_value = enq_total;
      4'd5: read_value = free_total;
      4'd6: read_value = retx_total;
      4'd8: read_value = {15'd0, mem_addr_link, 4'd0, mem_addr_ptr};
      4'd9: read_value = mem_wdata_lo;
      4'd10: read_value = mem_wdata_hi;
      4'd11: read_value = {mem_busy, 31'd0};
      4'd12: read_value = mem_rdata[31:0];
      4'd13: read_value = mem_rdata[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // Status inputs and event totals
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_relink_active <= 1'b0;
      status_plane_down <= '0;
      status_relink_down <= '0;
      status_relink_cycles <= '0;
      status_free_entries <= '0;
      enq_event <= 1'b0;
      free_event <= 1'b0;
      retx_event <= 1'b0;
      enq_total <= '0;
    end else begin
      status_relink_active <= relink_active;
      status_plane_down <= plane_down_sync;
      status_relink_down <= relink_down;
      status_relink_cycles <= relink_cycles;
      status_free_entries <= free_entries;
      enq_event <= enq_accepted;
      free_event <= free_sent;
      retx_event <= retx_accepted;
      if (enq_event) begin
        enq_total <= enq_total + 32'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_total <= '0;
    end else if (free_event) begin
      free_total <= free_total + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      retx_total <= '0;
    end else if (retx_event) begin
      retx_total <= retx_total + 32'd1;
    end
  end

  // Maintenance registers
  assign mem_busy = mem_req_valid || mem_rsp_wait;
  assign mem_start = take_write && (cross_index == 4'd11) && (cross_wdata[1:0] != 2'd0) && !mem_busy;

  // The maintenance words change only on their register writes and
  // accesses, so each sits behind a clock gate of its own. The layout's scan
  // insertion joins the gates' test enable to scan_en.
  logic addr_clk;
  logic wdata_lo_clk;
  logic wdata_hi_clk;
  logic request_clk;
  logic answer_clk;

  rbm_icg u_addr_icg (
    .clk(core_clk),
    .enable(core_rst || (take_write && cross_index == 4'd8)),
    .test_enable(1'b0),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (core_rst) begin
      mem_addr_ptr <= '0;
      mem_addr_link <= 1'b0;
    end else begin
      mem_addr_ptr <= cross_wdata[11:0];
      mem_addr_link <= cross_wdata[16];
    end
  end

  rbm_icg u_wdata_lo_icg (
    .clk(core_clk),
    .enable(core_rst || (take_write && cross_index == 4'd9)),
    .test_enable(1'b0),
    .gated_clk(wdata_lo_clk)
  );

  always_ff @(posedge wdata_lo_clk) begin
    if (core_rst) begin
      mem_wdata_lo <= '0;
    end else begin
      mem_wdata_lo <= cross_wdata;
    end
  end

  rbm_icg u_wdata_hi_icg (
    .clk(core_clk),
    .enable(core_rst || (take_write && cross_index == 4'd10)),
    .test_enable(1'b0),
    .gated_clk(wdata_hi_clk)
  );

  always_ff @(posedge wdata_hi_clk) begin
    if (core_rst) begin
      mem_wdata_hi <= '0;
    end else begin
      mem_wdata_hi <= cross_wdata;
    end
  end

  // Maintenance request
  // Bit 1 of the MEM_CTRL write selects a write, so a write wins when both
  // bits are set.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_link <= 1'b0;
      mem_rsp_wait <= 1'b0;
    end else begin
      if (mem_start) begin
        mem_req_valid <= 1'b1;
        mem_req_write <= cross_wdata[1];
        mem_req_link <= mem_addr_link;
      end else if (mem_req_valid && mem_req_ready) begin
        mem_req_valid <= 1'b0;
        mem_rsp_wait <= !mem_req_write;
      end
      if (mem_rsp_wait && mem_rsp_valid) begin
        mem_rsp_wait <= 1'b0;
      end
    end
  end

  rbm_icg u_request_icg (
    .clk(core_clk),
    .enable(core_rst || mem_start),
    .test_enable(1'b0),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (core_rst) begin
      mem_req_ptr <= '0;
      mem_req_wdata <= '0;
    end else begin
      mem_req_ptr <= mem_addr_ptr;
      mem_req_wdata <= {mem_wdata_hi, mem_wdata_lo};
    end
  end

  rbm_icg u_answer_icg (
    .clk(core_clk),
    .enable(core_rst || (mem_rsp_wait && mem_rsp_valid)),
    .test_enable(1'b0),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (core_rst) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= mem_rsp_rdata;
    end
  end

endmodule
