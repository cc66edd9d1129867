// Flow table memory, one read and one masked write port
module rbm_table_ram (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_row,
  output logic [63:0] rdata,
  input  logic write_enable,
  input  logic [6:0] write_row,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .waddr_in(write_row),
    .raddr_in(read_row),
    .wdata_in(wdata),
    .wmask_in(wmask),
    .rdata_out(rdata)
  );

endmodule
