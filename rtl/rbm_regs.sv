// AHB-Lite register slave and its crossing to the core
module rbm_regs (
  // Fabric side
  input  logic fabric_clk,
  input  logic fabric_rst,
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

  // Core status
  input  logic core_clk,
  input  logic core_rst,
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
  input  logic [63:0] mem_rsp_rdata
);

  logic cross_req;
  logic [3:0] cross_index;
  logic cross_write;
  logic [31:0] cross_wdata;
  logic cross_ack;
  logic cross_ready;
  logic [31:0] cross_rdata;

  rbm_regs_ahb u_ahb (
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
    .cross_req(cross_req),
    .cross_index(cross_index),
    .cross_write(cross_write),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_ready(cross_ready),
    .cross_rdata(cross_rdata)
  );

  rbm_regs_core u_core (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_ready(core_ready),
    .relink_active(relink_active),
    .plane_down_sync(plane_down_sync),
    .relink_down(relink_down),
    .relink_cycles(relink_cycles),
    .free_entries(free_entries),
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
    .mem_rsp_rdata(mem_rsp_rdata),
    .cross_req(cross_req),
    .cross_index(cross_index),
    .cross_write(cross_write),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_ready(cross_ready),
    .cross_rdata(cross_rdata)
  );

endmodule
