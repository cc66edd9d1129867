// Reset synchronizer: asserts two cycles after the pin falls, releases two cycles after it rises
module rbm_rst_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_pin};
  end

  assign rst = !stage[1];

endmodule
