// SRAM accesses by port, counted at the clock edges that each macro sees
module rbm_macro_probe #(
  parameter string MACRO = "",
  parameter int PORTS = 1
) (
  input logic core_clk,
  input logic read_clk,
  input logic write_clk,
  input logic read_enable,
  input logic write_enable
);
  timeunit 1ns;
  timeprecision 1ps;

  // Window, as the power check takes it: after from_ns, up to and at to_ns
  real from_ns;
  real to_ns;
  bit bounded;

  initial begin
    from_ns = 0.0;
    to_ns = 0.0;
    void'($value$plusargs("macro_from_ns=%f", from_ns));
    bounded = $value$plusargs("macro_to_ns=%f", to_ns);
  end

  function automatic bit in_window();
    return $realtime > from_ns && (!bounded || $realtime <= to_ns);
  endfunction

  // Counts
  longint cycles = 0;
  longint read_edges = 0;
  longint write_edges = 0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge core_clk) begin
    if (in_window()) begin
      cycles++;
    end
  end

  // A clock that is still unknown after the start makes no edge
  always @(posedge read_clk) begin
    if (in_window() && read_clk === 1'b1) begin
      read_edges++;
      if (read_enable) begin
        reads++;
      end
    end
  end

  always @(posedge write_clk) begin
    if (in_window() && write_clk === 1'b1) begin
      write_edges++;
      if (write_enable) begin
        writes++;
      end
    end
  end

  final begin
    $display("macro probe: %m %s ports %0d reads %0d writes %0d read_edges %0d write_edges %0d cycles %0d from_ns %0.3f to_ns %0.3f",
             MACRO, PORTS, reads, writes, read_edges, write_edges, cycles, from_ns, bounded ? to_ns : $realtime);
  end

endmodule

// A single-port macro reads when enabled without write, and both its counts
// follow its one clock
bind rbm_desc_ram rbm_macro_probe #(.MACRO("fakeram_256x64"), .PORTS(1)) u_access_probe (
  .core_clk(clk),
  .read_clk(u_macro.clk),
  .write_clk(u_macro.clk),
  .read_enable(u_macro.ce_in && !u_macro.we_in),
  .write_enable(u_macro.ce_in && u_macro.we_in)
);

bind rbm_link_ram rbm_macro_probe #(.MACRO("fakeram7_256x32"), .PORTS(1)) u_access_probe (
  .core_clk(clk),
  .read_clk(u_macro.clk),
  .write_clk(u_macro.clk),
  .read_enable(u_macro.ce_in && !u_macro.we_in),
  .write_enable(u_macro.ce_in && u_macro.we_in)
);

bind rbm_table_ram rbm_macro_probe #(.MACRO("fakeregfile_128x64"), .PORTS(2)) u_access_probe (
  .core_clk(clk),
  .read_clk(u_macro.rclk),
  .write_clk(u_macro.wclk),
  .read_enable(u_macro.ren_in),
  .write_enable(u_macro.wen_in)
);
