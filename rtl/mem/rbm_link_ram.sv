// Link bank memory
module rbm_link_ram (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] row,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Clocked only in cycles that access it, as the descriptor memory
  logic macro_clk;

  rbm_icg u_icg (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(row),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
