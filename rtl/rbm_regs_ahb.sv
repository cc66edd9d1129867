// AHB-Lite slave on the fabric clock, fabric end of the register crossing
//
// The address phase is decoded straight from the bus into the registered
// hreadyout and hresp. The ID register is answered here. A core register
// access waits in the data phase while a level request, with its index and
// write data held in registers, crosses to the core and the acknowledge comes
// back. A core that is in reset or not yet ready ends the access with ERROR.
module rbm_regs_ahb (
  input  logic fabric_clk,
  input  logic fabric_rst,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Bit 0 only tells BUSY from IDLE, which get the same answer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // Crossing
  output logic cross_req,
  output logic [3:0] cross_index,
  output logic cross_write,
  output logic [31:0] cross_wdata,
  input  logic cross_ack,
  input  logic cross_ready,
  input  logic [31:0] cross_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5242_4D09;

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    PENDING,
    WAITING
  } state_t;

  state_t state;
  logic ack_sync;
  logic ready_sync;
  logic [3:0] access_index;
  logic access_write;
  logic transfer;
  logic [3:0] index;
  logic mapped;
  logic launch;

  // Both bits read as set during and just after a fabric reset. The set
  // acknowledge holds off a new request until the core has closed any
  // handshake that the reset cut short, and the set ready sends an access to
  // the wait state, where the synchronized value then decides.
  rbm_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_sync (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .async_in({cross_ack, cross_ready}),
    .sync_out({ack_sync, ready_sync})
  );

  // Address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0) && (ahb_hsize == 3'b010) && (index <= 4'd13) && (index != 4'd7);

  assign launch = !fabric_rst && (state == PENDING) && ready_sync && !ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      cross_req <= 1'b0;
      access_index <= '0;
      access_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            if (!mapped || ((index != 4'd0) && !ready_sync)) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= ERROR;
            end else if (index == 4'd0) begin
              ahb_hrdata <= ID_VALUE;
            end else begin
              ahb_hreadyout <= 1'b0;
              access_index <= index;
              access_write <= ahb_hwrite;
              state <= PENDING;
            end
          end
        end

        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end

        PENDING: begin
          if (!ready_sync) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (!ack_sync) begin
            cross_req <= 1'b1;
            state <= WAITING;
          end
        end

        WAITING: begin
          if (ack_sync) begin
            cross_req <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= cross_rdata;
            state <= IDLE;
          end else if (!ready_sync) begin
            cross_req <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request hold registers
  // These are loaded only when a request is raised and are left out of the
  // reset. A fabric reset during a handshake then leaves the core to take
  // either the whole request or nothing, never cleared or mixed fields.
  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      cross_index <= access_index;
      cross_write <= access_write;
      cross_wdata <= ahb_hwdata;
    end
  end

endmodule
