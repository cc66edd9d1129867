// Descriptor bank memory
module rbm_desc_ram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] row,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(row),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
