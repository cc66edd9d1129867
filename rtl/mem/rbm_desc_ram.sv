// Descriptor bank memory
module rbm_desc_ram (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] row,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro's clock runs only in cycles that access it, because the macro
  // draws its clock energy on every edge whatever its enable
  logic macro_clk;

  rbm_icg u_icg (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(row),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
