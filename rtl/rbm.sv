// Kurume-RBM retransmit buffer manager, top level
module rbm
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  // Enqueue
  input  logic enq_valid,
  output logic enq_ready,
  input  logic [DESC_W-1:0] enq_desc,
  input  logic [FLOW_W-1:0] enq_flow,
  input  logic [PLANE_W-1:0] enq_plane,

  // Retransmit
  input  logic retx_req_valid,
  output logic retx_req_ready,
  input  logic [FLOW_W-1:0] retx_req_flow,
  input  logic [PLANE_W-1:0] retx_req_plane,
  output logic retx_valid,
  input  logic retx_ready,
  output logic [DESC_W-1:0] retx_desc,
  output logic [FLOW_W-1:0] retx_flow,
  output logic [PLANE_W-1:0] retx_plane,
  output logic retx_last,
  output logic retx_empty,

  // ACK
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [FLOW_W-1:0] ack_flow,
  input  logic [PSN_W-1:0] ack_psn,

  // Payload free
  output logic free_valid,
  input  logic free_ready,
  output logic [HANDLE_W-1:0] free_handle,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // Plane status
  input  logic [NUM_PLANES-1:0] plane_down,

  // Clocks, resets and test
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Resets and plane status
  // The core reset pin passes four synchronizers: one for the core and one
  // by each of the three readies, which masks that ready from the edge
  // before the core resets. The mask then comes from a register by its pin.
  // The core resets once all four have seen the pin low, so where their
  // first stages resolve a marginal edge differently no ready is masked
  // later than the core resets.
  logic core_rst;
  logic core_rst_main;
  logic enq_rst;
  logic retx_req_rst;
  logic ack_rst;
  logic fabric_rst;
  logic [NUM_PLANES-1:0] plane_down_sync;

  rbm_rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .rst(core_rst_main)
  );

  rbm_rst_sync u_enq_rst_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .rst(enq_rst)
  );

  rbm_rst_sync u_retx_req_rst_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .rst(retx_req_rst)
  );

  rbm_rst_sync u_ack_rst_sync (
    .clk(core_clk),
    .rst_n_pin(core_rst_n),
    .rst(ack_rst)
  );

  assign core_rst = core_rst_main && enq_rst && retx_req_rst && ack_rst;

  rbm_rst_sync u_fabric_rst_sync (
    .clk(fabric_clk),
    .rst_n_pin(fabric_rst_n),
    .rst(fabric_rst)
  );

  rbm_sync #(
    .WIDTH(NUM_PLANES)
  ) u_plane_sync (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(plane_down),
    .sync_out(plane_down_sync)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core readiness
  logic table_ready;
  logic alloc_ready;
  logic core_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= table_ready && alloc_ready;
    end
  end

  // Crossbar requesters
  logic [NUM_REQ-1:0] xb_req_valid;
  logic [NUM_REQ-1:0] xb_req_desc_en;
  logic [NUM_REQ-1:0] xb_req_desc_we;
  ptr_t [NUM_REQ-1:0] xb_req_desc_ptr;
  logic [NUM_REQ-1:0][DESC_W-1:0] xb_req_desc_wdata;
  logic [NUM_REQ-1:0] xb_req_link_en;
  logic [NUM_REQ-1:0] xb_req_link_we;
  ptr_t [NUM_REQ-1:0] xb_req_link_ptr;
  logic [NUM_REQ-1:0][LINK_W-1:0] xb_req_link_wdata;
  logic [NUM_REQ-1:0] xb_req_gnt;
  logic [NUM_REQ-1:0] xb_rsp_valid;
  logic [NUM_REQ-1:0][DESC_W-1:0] xb_rsp_desc_rdata;
  logic [NUM_REQ-1:0][LINK_W-1:0] xb_rsp_link_rdata;
  logic thread_valid;
  logic [ROW_W-1:0] thread_row;

  // Clears of freed link words, one a bank
  logic [NUM_BANKS-1:0] clear_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row;
  logic [NUM_BANKS-1:0] clear_taken;
  logic clear_press;
  logic [NUM_BANKS-1:0] link_full;
  logic [NUM_REQ-1:0] read_held;

  rbm_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_xbar (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .req_valid(xb_req_valid),
    .req_desc_en(xb_req_desc_en),
    .req_desc_we(xb_req_desc_we),
    .req_desc_ptr(xb_req_desc_ptr),
    .req_desc_wdata(xb_req_desc_wdata),
    .req_link_en(xb_req_link_en),
    .req_link_we(xb_req_link_we),
    .req_link_ptr(xb_req_link_ptr),
    .req_link_wdata(xb_req_link_wdata),
    .req_gnt(xb_req_gnt),
    .rsp_valid(xb_rsp_valid),
    .rsp_desc_rdata(xb_rsp_desc_rdata),
    .rsp_link_rdata(xb_rsp_link_rdata),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
    .link_full(link_full),
    .read_held(read_held),
    .thread_valid(thread_valid),
    .thread_row(thread_row)
  );

  // Table
  logic enq_tbl_valid;
  logic enq_tbl_ready;
  table_req_t enq_tbl_req;
  logic enq_tbl_rsp_valid;
  table_rsp_t enq_tbl_rsp;
  logic free_tbl_valid;
  logic free_tbl_ready;
  table_req_t free_tbl_req;
  logic free_tbl_rsp_valid;
  table_rsp_t free_tbl_rsp;
  logic retx_tbl_valid;
  logic retx_tbl_ready;
  table_req_t retx_tbl_req;
  logic retx_tbl_rsp_valid;
  table_rsp_t retx_tbl_rsp;
  logic relink_tbl_valid;
  logic relink_tbl_ready;
  table_req_t relink_tbl_req;
  logic relink_tbl_rsp_valid;
  table_rsp_t relink_tbl_rsp;
  logic retx_done_valid;
  logic [FLOW_W-1:0] retx_done_flow;
  logic append_valid;
  logic [FLOW_W-1:0] append_flow;
  logic [PLANE_W-1:0] append_plane;
  ptr_t append_old_tail;

  rbm_table u_table (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .table_ready(table_ready),
    .enq_tbl_valid(enq_tbl_valid),
    .enq_tbl_ready(enq_tbl_ready),
    .enq_tbl_req(enq_tbl_req),
    .enq_tbl_rsp_valid(enq_tbl_rsp_valid),
    .enq_tbl_rsp(enq_tbl_rsp),
    .free_tbl_valid(free_tbl_valid),
    .free_tbl_ready(free_tbl_ready),
    .free_tbl_req(free_tbl_req),
    .free_tbl_rsp_valid(free_tbl_rsp_valid),
    .free_tbl_rsp(free_tbl_rsp),
    .retx_tbl_valid(retx_tbl_valid),
    .retx_tbl_ready(retx_tbl_ready),
    .retx_tbl_req(retx_tbl_req),
    .retx_tbl_rsp_valid(retx_tbl_rsp_valid),
    .retx_tbl_rsp(retx_tbl_rsp),
    .relink_tbl_valid(relink_tbl_valid),
    .relink_tbl_ready(relink_tbl_ready),
    .relink_tbl_req(relink_tbl_req),
    .relink_tbl_rsp_valid(relink_tbl_rsp_valid),
    .relink_tbl_rsp(relink_tbl_rsp),
    .retx_done_valid(retx_done_valid),
    .retx_done_flow(retx_done_flow),
    .append_valid(append_valid),
    .append_flow(append_flow),
    .append_plane(append_plane),
    .append_old_tail(append_old_tail)
  );

  // Allocator and maintenance port
  logic alloc_valid;
  ptr_t alloc_entry;
  logic alloc_take;
  logic [PTR_W-1:0] alloc_count;
  logic free_ret_valid;
  logic free_ret_ready;
  ptr_t free_ret_entry;
  logic mem_req_valid;
  logic mem_req_ready;
  logic mem_req_write;
  logic mem_req_link;
  logic [11:0] mem_req_ptr;
  logic [63:0] mem_req_wdata;
  logic mem_rsp_valid;
  logic [63:0] mem_rsp_rdata;

  rbm_alloc #(
    .NUM_BANKS(NUM_BANKS)
  ) u_alloc (
    .clk(core_clk),
    .rst(core_rst),
    .alloc_ready(alloc_ready),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_take(alloc_take),
    .alloc_count(alloc_count),
    .ret_valid(free_ret_valid),
    .ret_ready(free_ret_ready),
    .ret_entry(free_ret_entry),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_link(mem_req_link),
    .mem_req_ptr(mem_req_ptr),
    .mem_req_wdata(mem_req_wdata),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_rdata(mem_rsp_rdata),
    .thread_valid(thread_valid),
    .thread_row(thread_row),
    .req_valid(xb_req_valid[REQ_MAINT]),
    .req_desc_en(xb_req_desc_en[REQ_MAINT]),
    .req_desc_we(xb_req_desc_we[REQ_MAINT]),
    .req_desc_ptr(xb_req_desc_ptr[REQ_MAINT]),
    .req_desc_wdata(xb_req_desc_wdata[REQ_MAINT]),
    .req_link_en(xb_req_link_en[REQ_MAINT]),
    .req_link_we(xb_req_link_we[REQ_MAINT]),
    .req_link_ptr(xb_req_link_ptr[REQ_MAINT]),
    .req_link_wdata(xb_req_link_wdata[REQ_MAINT]),
    .req_gnt(xb_req_gnt[REQ_MAINT]),
    .rsp_valid(xb_rsp_valid[REQ_MAINT]),
    .rsp_desc_rdata(xb_rsp_desc_rdata[REQ_MAINT]),
    .rsp_link_rdata(xb_rsp_link_rdata[REQ_MAINT])
  );

  // Enqueue
  logic [NUM_PLANES-1:0] relink_down;
  logic enq_accepted;
  logic [FLIGHT_N-1:0][FLOW_W-1:0] flight_flow;
  flight_t flight_valid;

  rbm_enqueue u_enqueue (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(enq_rst),
    .test_enable(scan_en),
    .core_ready(core_ready),
    .relink_down(relink_down),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_desc(enq_desc),
    .enq_flow(enq_flow),
    .enq_plane(enq_plane),
    .enq_accepted(enq_accepted),
    .flight_flow(flight_flow),
    .flight_valid(flight_valid),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_take(alloc_take),
    .alloc_count(alloc_count),
    .enq_tbl_valid(enq_tbl_valid),
    .enq_tbl_ready(enq_tbl_ready),
    .enq_tbl_req(enq_tbl_req),
    .enq_tbl_rsp_valid(enq_tbl_rsp_valid),
    .enq_tbl_rsp(enq_tbl_rsp),
    .req_valid(xb_req_valid[REQ_ENQ]),
    .req_desc_en(xb_req_desc_en[REQ_ENQ]),
    .req_desc_we(xb_req_desc_we[REQ_ENQ]),
    .req_desc_ptr(xb_req_desc_ptr[REQ_ENQ]),
    .req_desc_wdata(xb_req_desc_wdata[REQ_ENQ]),
    .req_link_en(xb_req_link_en[REQ_ENQ]),
    .req_link_we(xb_req_link_we[REQ_ENQ]),
    .req_link_ptr(xb_req_link_ptr[REQ_ENQ]),
    .req_link_wdata(xb_req_link_wdata[REQ_ENQ]),
    .req_gnt(xb_req_gnt[REQ_ENQ])
  );

  // Enqueues on their way to the table. An enqueue may wait for an entry
  // from the allocator without bound, so an ACK or a retransmit request
  // keeps a mask of the places, in the order of the enqueues in flight, that
  // hold enqueues of its flow accepted before it, moves it up a place at
  // every TOP_ENQ that the table takes (rbm_pkg::flight_advance), and starts
  // no walk before it is empty. Enqueues reach the table in acceptance
  // order. The mask is taken at the pin: its flow is compared with the flow
  // of each enqueue in flight.
  logic enq_sent;
  flight_t ack_mask_next;
  flight_t retx_req_mask_next;

  assign enq_sent = enq_tbl_valid && enq_tbl_ready;

  // An ACK covers no enqueue of its flow accepted in its own cycle or later.
  // Every place that holds an ACK lowers its PSN to the one before that of a
  // TOP_ENQ of its flow that the table takes and that its mask does not
  // name (bit 0 clear).
  psn_t enq_prev_psn;

  assign enq_prev_psn = enq_tbl_req.psn - 1'b1;

  always_comb begin
    flight_t ack_hit;
    flight_t retx_req_hit;

    for (int i = 0; i < FLIGHT_N; i++) begin
      ack_hit[i] = flight_valid[i] && flight_flow[i] == ack_flow;
      retx_req_hit[i] = flight_valid[i] && flight_flow[i] == retx_req_flow;
    end
    ack_mask_next = flight_advance(ack_hit, enq_sent);
    retx_req_mask_next = flight_advance(retx_req_hit, enq_sent);
  end

  // ACK port registers
  logic ack_port_valid;
  logic [FLOW_W-1:0] ack_port_flow;
  psn_t ack_port_psn;
  flight_t ack_port_mask;
  logic ack_unit_valid;
  logic ack_unit_ready;
  logic [FLOW_W-1:0] ack_unit_flow;
  psn_t ack_unit_psn;
  flight_t ack_unit_mask;

  // Retransmit request port registers
  logic retx_req_port_valid;
  logic [FLOW_W-1:0] retx_req_port_flow;
  logic [PLANE_W-1:0] retx_req_port_plane;
  flight_t retx_req_port_mask;
  logic retx_req_unit_valid;
  logic retx_req_unit_ready;
  logic [FLOW_W-1:0] retx_req_unit_flow;
  logic [PLANE_W-1:0] retx_req_unit_plane;

  // Free and retransmit beat ports
  logic free_unit_valid;
  logic free_unit_ready;
  logic [HANDLE_W-1:0] free_unit_handle;
  logic retx_unit_valid;
  logic retx_unit_ready;
  logic [DESC_W-1:0] retx_unit_desc;
  logic [FLOW_W-1:0] retx_unit_flow;
  logic [PLANE_W-1:0] retx_unit_plane;
  logic retx_unit_last;
  logic retx_unit_empty;

  // Units of the other requesters
  logic item_valid;
  logic item_ready;
  logic [FLOW_W-1:0] item_flow;
  psn_t item_psn;
  logic [NUM_BANKS-1:0] free_next_bank;
  logic free_unit_count;
  logic retx_unit_count;

  rbm_ack u_ack (
    .clk(core_clk),
    .rst(core_rst),
    .core_ready(core_ready),
    .ack_valid(ack_unit_valid),
    .ack_ready(ack_unit_ready),
    .ack_flow(ack_unit_flow),
    .ack_psn(ack_unit_psn),
    .ack_mask(ack_unit_mask),
    .enq_sent(enq_sent),
    .enq_flow(enq_tbl_req.flow),
    .enq_prev_psn(enq_prev_psn),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_flow(item_flow),
    .item_psn(item_psn)
  );

  rbm_free #(
    .NUM_BANKS(NUM_BANKS)
  ) u_free (
    .clk(core_clk),
    .rst(core_rst),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_flow(item_flow),
    .item_psn(item_psn),
    .free_tbl_valid(free_tbl_valid),
    .free_tbl_ready(free_tbl_ready),
    .free_tbl_req(free_tbl_req),
    .free_tbl_rsp_valid(free_tbl_rsp_valid),
    .free_tbl_rsp(free_tbl_rsp),
    .req_valid(xb_req_valid[REQ_FREE]),
    .req_desc_en(xb_req_desc_en[REQ_FREE]),
    .req_desc_we(xb_req_desc_we[REQ_FREE]),
    .req_desc_ptr(xb_req_desc_ptr[REQ_FREE]),
    .req_desc_wdata(xb_req_desc_wdata[REQ_FREE]),
    .req_link_en(xb_req_link_en[REQ_FREE]),
    .req_link_we(xb_req_link_we[REQ_FREE]),
    .req_link_ptr(xb_req_link_ptr[REQ_FREE]),
    .req_link_wdata(xb_req_link_wdata[REQ_FREE]),
    .req_gnt(xb_req_gnt[REQ_FREE]),
    .rsp_valid(xb_rsp_valid[REQ_FREE]),
    .rsp_desc_rdata(xb_rsp_desc_rdata[REQ_FREE]),
    .rsp_link_rdata(xb_rsp_link_rdata[REQ_FREE]),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
    .append_valid(append_valid),
    .append_flow(append_flow),
    .append_plane(append_plane),
    .append_old_tail(append_old_tail),
    .enq_sent(enq_sent),
    .enq_flow(enq_tbl_req.flow),
    .enq_prev_psn(enq_prev_psn),
    .free_next_bank(free_next_bank),
    .link_full(link_full),
    .free_ret_valid(free_ret_valid),
    .free_ret_ready(free_ret_ready),
    .free_ret_entry(free_ret_entry),
    .free_valid(free_unit_valid),
    .free_ready(free_unit_ready),
    .free_handle(free_unit_handle),
    .free_count(free_unit_count)
  );

  // Bank of free's request register, for the retransmit pick
  logic [NUM_BANKS-1:0] free_req_bank;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      free_req_bank[b] = xb_req_valid[REQ_FREE] && ptr_bank(xb_req_desc_ptr[REQ_FREE]) == BANK_W'(b);
    end
  end

  rbm_retx #(
    .NUM_BANKS(NUM_BANKS)
  ) u_retx (
    .clk(core_clk),
    .rst(core_rst),
    .core_ready(core_ready),
    .retx_req_valid(retx_req_unit_valid),
    .retx_req_ready(retx_req_unit_ready),
    .retx_req_flow(retx_req_unit_flow),
    .retx_req_plane(retx_req_unit_plane),
    .retx_valid(retx_unit_valid),
    .retx_ready(retx_unit_ready),
    .retx_desc(retx_unit_desc),
    .retx_flow(retx_unit_flow),
    .retx_plane(retx_unit_plane),
    .retx_last(retx_unit_last),
    .retx_empty(retx_unit_empty),
    .retx_tbl_valid(retx_tbl_valid),
    .retx_tbl_ready(retx_tbl_ready),
    .retx_tbl_req(retx_tbl_req),
    .retx_tbl_rsp_valid(retx_tbl_rsp_valid),
    .retx_tbl_rsp(retx_tbl_rsp),
    .req_valid(xb_req_valid[REQ_RETX]),
    .req_desc_en(xb_req_desc_en[REQ_RETX]),
    .req_desc_we(xb_req_desc_we[REQ_RETX]),
    .req_desc_ptr(xb_req_desc_ptr[REQ_RETX]),
    .req_desc_wdata(xb_req_desc_wdata[REQ_RETX]),
    .req_link_en(xb_req_link_en[REQ_RETX]),
    .req_link_we(xb_req_link_we[REQ_RETX]),
    .req_link_ptr(xb_req_link_ptr[REQ_RETX]),
    .req_link_wdata(xb_req_link_wdata[REQ_RETX]),
    .req_gnt(xb_req_gnt[REQ_RETX]),
    .rsp_valid(xb_rsp_valid[REQ_RETX]),
    .rsp_desc_rdata(xb_rsp_desc_rdata[REQ_RETX]),
    .rsp_link_rdata(xb_rsp_link_rdata[REQ_RETX]),
    .append_valid(append_valid),
    .append_flow(append_flow),
    .append_plane(append_plane),
    .append_old_tail(append_old_tail),
    .free_next_bank(free_next_bank),
    .free_req_bank(free_req_bank),
    .free_held(read_held[REQ_FREE]),
    .link_full(link_full),
    .retx_count(retx_unit_count)
  );

  logic relink_active;
  logic [31:0] relink_cycles;

  rbm_relink u_relink (
    .clk(core_clk),
    .rst(core_rst),
    .plane_down_sync(plane_down_sync),
    .relink_down(relink_down),
    .relink_active(relink_active),
    .relink_cycles(relink_cycles),
    .relink_tbl_valid(relink_tbl_valid),
    .relink_tbl_ready(relink_tbl_ready),
    .relink_tbl_req(relink_tbl_req),
    .relink_tbl_rsp_valid(relink_tbl_rsp_valid),
    .relink_tbl_rsp(relink_tbl_rsp),
    .req_valid(xb_req_valid[REQ_RELINK]),
    .req_desc_en(xb_req_desc_en[REQ_RELINK]),
    .req_desc_we(xb_req_desc_we[REQ_RELINK]),
    .req_desc_ptr(xb_req_desc_ptr[REQ_RELINK]),
    .req_desc_wdata(xb_req_desc_wdata[REQ_RELINK]),
    .req_link_en(xb_req_link_en[REQ_RELINK]),
    .req_link_we(xb_req_link_we[REQ_RELINK]),
    .req_link_ptr(xb_req_link_ptr[REQ_RELINK]),
    .req_link_wdata(xb_req_link_wdata[REQ_RELINK]),
    .req_gnt(xb_req_gnt[REQ_RELINK]),
    .rsp_valid(xb_rsp_valid[REQ_RELINK]),
    .rsp_desc_rdata(xb_rsp_desc_rdata[REQ_RELINK]),
    .rsp_link_rdata(xb_rsp_link_rdata[REQ_RELINK])
  );

  // Registers
  logic free_sent;
  logic retx_accepted;

  rbm_regs u_regs (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_ready(core_ready),
    .relink_active(relink_active),
    .plane_down_sync(plane_down_sync),
    .relink_down(relink_down),
    .relink_cycles(relink_cycles),
    .free_entries(alloc_count),
    .enq_accepted(enq_accepted),
    .free_sent(free_sent),
    .retx_accepted(retx_accepted),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_link(mem_req_link),
    .mem_req_ptr(mem_req_ptr),
    .mem_req_wdata(mem_req_wdata),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_rdata(mem_rsp_rdata)
  );

  // ACK and retransmit request ports: a boundary register, then a
  // three-entry (ACK) or four-entry (request) queue, so that the registered
  // ready keeps one transfer a cycle. Each queue is passed by while it is empty, so an item reaches its
  // unit in the cycle after the pin took it. Each entry keeps its mask of
  // enqueue positions and moves it on every cycle.
  logic ack_ready_next;
  logic ack_ready_q;
  logic [1:0] ack_count;
  logic [1:0] ack_count_next;
  logic [2:0][FLOW_W+PSN_W-1:0] ack_queue;
  flight_t [2:0] ack_queue_mask;
  logic ack_bypass;
  logic ack_pop;
  logic ack_push;

  psn_t ack_port_psn_next;
  psn_t [2:0] ack_queue_psn_next;

  always_comb begin
    ack_port_psn_next = ack_port_psn;
    if (enq_sent && !ack_port_mask[0] && ack_port_flow == enq_tbl_req.flow
        && psn_after(ack_port_psn, enq_prev_psn)) begin
      ack_port_psn_next = enq_prev_psn;
    end
    for (int i = 0; i < 3; i++) begin
      ack_queue_psn_next[i] = ack_queue[i][PSN_W-1:0];
      if (enq_sent && !ack_queue_mask[i][0] && ack_queue[i][FLOW_W+PSN_W-1:PSN_W] == enq_tbl_req.flow
          && psn_after(ack_queue[i][PSN_W-1:0], enq_prev_psn)) begin
        ack_queue_psn_next[i] = enq_prev_psn;
      end
    end
  end

  assign ack_bypass = ack_count == 2'd0;
  assign ack_pop = ack_unit_valid && ack_unit_ready && !ack_bypass;
  assign ack_push = ack_port_valid && !(ack_bypass && ack_unit_ready);
  assign ack_count_next = ack_count - 2'(ack_pop) + 2'(ack_push);
  assign ack_ready_next = core_ready && (3'(ack_count_next) + 3'(ack_valid && ack_ready) <= 3'd2);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_ready_q <= 1'b0;
      ack_port_valid <= 1'b0;
      ack_port_flow <= '0;
      ack_port_psn <= '0;
      ack_port_mask <= '0;
      ack_count <= '0;
      ack_queue <= '0;
      ack_queue_mask <= '0;
    end else begin
      ack_ready_q <= ack_ready_next;
      ack_port_valid <= ack_valid && ack_ready;
      ack_port_flow <= ack_flow;
      ack_port_psn <= ack_psn;
      ack_port_mask <= ack_mask_next;
      for (int i = 0; i < 3; i++) begin
        ack_queue[i][PSN_W-1:0] <= ack_queue_psn_next[i];
        ack_queue_mask[i] <= flight_advance(ack_queue_mask[i], enq_sent);
      end
      if (ack_pop) begin
        ack_queue[0] <= {ack_queue[1][FLOW_W+PSN_W-1:PSN_W], ack_queue_psn_next[1]};
        ack_queue[1] <= {ack_queue[2][FLOW_W+PSN_W-1:PSN_W], ack_queue_psn_next[2]};
        ack_queue_mask[0] <= flight_advance(ack_queue_mask[1], enq_sent);
        ack_queue_mask[1] <= flight_advance(ack_queue_mask[2], enq_sent);
      end
      if (ack_push) begin
        ack_queue[ack_count - 2'(ack_pop)] <= {ack_port_flow, ack_port_psn_next};
        ack_queue_mask[ack_count - 2'(ack_pop)] <= flight_advance(ack_port_mask, enq_sent);
      end
      ack_count <= ack_count_next;
    end
  end

  // Ready low at the edge at which the reset takes effect
  assign ack_ready = ack_ready_q && !ack_rst;
  assign ack_unit_valid = !ack_bypass || ack_port_valid;
  assign {ack_unit_flow, ack_unit_psn} = ack_bypass ? {ack_port_flow, ack_port_psn} : ack_queue[0];
  assign ack_unit_mask = ack_bypass ? ack_port_mask : ack_queue_mask[0];

  // For a retransmit request the pass keeps the first beat within 7 cycles.
  // The queue holds the requests that wait for enqueues of their flow, and
  // the oldest request whose mask is empty goes to rbm_retx, from the queue
  // or, when no queued one may go, from the boundary register. Requests of
  // one flow never pass each other, since a later request's mask holds every
  // bit of an earlier one of its flow.
  // The ready counts the queue alone and keeps a fourth entry for the
  // request taken at the pin in the same cycle, which may or may not pass.
  // Counting that request as queued, as for the ACK, would drop the ready
  // in every other cycle while two requests wait, and telling whether it
  // passes would put the pin's flow compare into the ready.
  localparam int RETX_REQ_DEPTH = 4;

  logic retx_req_ready_next;
  logic retx_req_ready_q;
  logic [2:0] retx_req_count;
  logic [2:0] retx_req_count_next;
  logic [RETX_REQ_DEPTH-1:0][FLOW_W+PLANE_W-1:0] retx_req_queue;
  flight_t [RETX_REQ_DEPTH-1:0] retx_req_queue_mask;
  logic [RETX_REQ_DEPTH-1:0] retx_req_queue_go;
  logic retx_req_queue_any;
  logic [1:0] retx_req_pick;
  logic retx_req_port_go;
  logic [2:0] retx_req_fill;
  logic retx_req_pop;
  logic retx_req_push;

  always_comb begin
    retx_req_queue_any = 1'b0;
    retx_req_pick = 2'd0;
    for (int i = RETX_REQ_DEPTH - 1; i >= 0; i--) begin
      retx_req_queue_go[i] = 3'(i) < retx_req_count && retx_req_queue_mask[i] == '0;
      if (retx_req_queue_go[i]) begin
        retx_req_queue_any = 1'b1;
        retx_req_pick = 2'(i);
      end
    end
  end

  assign retx_req_port_go = retx_req_port_valid && retx_req_port_mask == '0 && !retx_req_queue_any;
  assign retx_req_pop = retx_req_queue_any && retx_req_unit_ready;
  assign retx_req_push = retx_req_port_valid && !(retx_req_port_go && retx_req_unit_ready);
  assign retx_req_fill = retx_req_count - 3'(retx_req_pop);
  assign retx_req_count_next = retx_req_count - 3'(retx_req_pop) + 3'(retx_req_push);
  assign retx_req_ready_next = core_ready && retx_req_count_next <= 3'd2;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      retx_req_ready_q <= 1'b0;
      retx_req_port_valid <= 1'b0;
      retx_req_port_flow <= '0;
      retx_req_port_plane <= '0;
      retx_req_port_mask <= '0;
      retx_req_count <= '0;
      retx_req_queue <= '0;
      retx_req_queue_mask <= '0;
    end else begin
      retx_req_ready_q <= retx_req_ready_next;
      retx_req_port_valid <= retx_req_valid && retx_req_ready;
      retx_req_port_flow <= retx_req_flow;
      retx_req_port_plane <= retx_req_plane;
      retx_req_port_mask <= retx_req_mask_next;
      for (int i = 0; i < RETX_REQ_DEPTH; i++) begin
        if (retx_req_pop && 2'(i) >= retx_req_pick && i < RETX_REQ_DEPTH - 1) begin
          retx_req_queue[i] <= retx_req_queue[(i + 1) % RETX_REQ_DEPTH];
          retx_req_queue_mask[i] <= flight_advance(retx_req_queue_mask[(i + 1) % RETX_REQ_DEPTH], enq_sent);
        end else begin
          retx_req_queue_mask[i] <= flight_advance(retx_req_queue_mask[i], enq_sent);
        end
        if (retx_req_push && retx_req_fill == 3'(i)) begin
          retx_req_queue[i] <= {retx_req_port_flow, retx_req_port_plane};
          retx_req_queue_mask[i] <= flight_advance(retx_req_port_mask, enq_sent);
        end
      end
      retx_req_count <= retx_req_count_next;
    end
  end

  // Ready low at the edge at which the reset takes effect
  assign retx_req_ready = retx_req_ready_q && !retx_req_rst;
  assign retx_req_unit_valid = retx_req_queue_any || retx_req_port_go;
  assign {retx_req_unit_flow, retx_req_unit_plane} = retx_req_queue_any ? retx_req_queue[retx_req_pick]
                                                                        : {retx_req_port_flow, retx_req_port_plane};

  // Free and retransmit beat ports: the port register and one spare entry.
  // The ready pin only steers these registers, and the unit sees a ready
  // that comes from flops.
  logic free_spare_valid;
  logic [HANDLE_W-1:0] free_spare_handle;

  assign free_unit_ready = !free_spare_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      free_valid <= 1'b0;
      free_handle <= '0;
      free_spare_valid <= 1'b0;
      free_spare_handle <= '0;
      free_sent <= 1'b0;
    end else begin
      free_sent <= free_valid && free_ready;
      if (!free_valid || free_ready) begin
        if (free_spare_valid) begin
          free_valid <= 1'b1;
          free_handle <= free_spare_handle;
          free_spare_valid <= 1'b0;
        end else begin
          free_valid <= free_unit_valid;
          free_handle <= free_unit_handle;
        end
      end else if (free_unit_valid && free_unit_ready) begin
        free_spare_valid <= 1'b1;
        free_spare_handle <= free_unit_handle;
      end
    end
  end

  logic retx_spare_valid;
  logic [DESC_W+FLOW_W+PLANE_W+1:0] retx_spare_beat;

  assign retx_unit_ready = !retx_spare_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      retx_valid <= 1'b0;
      {retx_desc, retx_flow, retx_plane, retx_last, retx_empty} <= '0;
      retx_spare_valid <= 1'b0;
      retx_spare_beat <= '0;
      retx_accepted <= 1'b0;
    end else begin
      retx_accepted <= retx_valid && retx_ready;
      if (!retx_valid || retx_ready) begin
        if (retx_spare_valid) begin
          retx_valid <= 1'b1;
          {retx_desc, retx_flow, retx_plane, retx_last, retx_empty} <= retx_spare_beat;
          retx_spare_valid <= 1'b0;
        end else begin
          retx_valid <= retx_unit_valid;
          {retx_desc, retx_flow, retx_plane, retx_last, retx_empty} <= {retx_unit_desc, retx_unit_flow, retx_unit_plane, retx_unit_last, retx_unit_empty};
        end
      end else if (retx_unit_valid && retx_unit_ready) begin
        retx_spare_valid <= 1'b1;
        retx_spare_beat <= {retx_unit_desc, retx_unit_flow, retx_unit_plane, retx_unit_last, retx_unit_empty};
      end
    end
  end

  // Walk end at the pin. The last beat of a walk can wait in the port
  // register or the spare while retx_ready is low, so walk_busy clears only
  // after the pin has taken it, and a free never releases an entry whose beat
  // is still on its way out.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      retx_done_valid <= 1'b0;
      retx_done_flow <= '0;
    end else begin
      retx_done_valid <= retx_valid && retx_ready && retx_last;
      retx_done_flow <= retx_flow;
    end
  end

endmodule
