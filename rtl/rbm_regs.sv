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

  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign mem_req_valid = 1'b0;
  assign mem_req_write = 1'b0;
  assign mem_req_link = 1'b0;
  assign mem_req_ptr = '0;
  assign mem_req_wdata = '0;

endmodule
