// Flow table memory, one read and one masked write port
module rbm_table_ram (
  input  logic clk,
  input  logic test_enable,
  input  logic read_enable,
  input  logic [6:0] read_row,
  output logic [63:0] rdata,
  input  logic write_enable,
  input  logic [6:0] write_row,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Each port's clock runs only in cycles that use that port, because the
  // macro draws clock energy on every edge of both clocks whatever the enables
  logic read_clk;
  logic write_clk;

  rbm_icg u_read_icg (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  rbm_icg u_write_icg (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk(write_clk),
    .rclk(read_clk),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .waddr_in(write_row),
    .raddr_in(read_row),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .rdata_out(rdata)
  );

endmodule
