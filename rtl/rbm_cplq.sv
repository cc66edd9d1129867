// In-order completion queue with wrap-bit pointers
module rbm_cplq #(
  parameter int DEPTH = 8,
  parameter int META_W = 8,
  parameter int DATA_W = 64,
  localparam int TAG_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst,

  // allocation at the tail, in issue order
  input  logic              alloc_valid,
  output logic              alloc_ready,
  output logic [TAG_W-1:0]  alloc_tag,
  input  logic [META_W-1:0] alloc_meta,
  input  logic              alloc_done,

  // completion by tag, in any order
  input  logic              complete_valid,
  output logic              complete_ready,
  input  logic [TAG_W-1:0]  complete_tag,
  input  logic [DATA_W-1:0] complete_data,

  // retirement from the head
  output logic              retire_valid,
  input  logic              retire_ready,
  output logic [META_W-1:0] retire_meta,
  output logic [DATA_W-1:0] retire_data
);

  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0] done;
  logic [META_W-1:0] meta [DEPTH];
  // Packed, because each slot's data takes its own gated clock
  logic [DEPTH-1:0][DATA_W-1:0] data;

  // Pointers: slot index below a wrap bit
  logic [TAG_W:0] tail;
  logic [TAG_W:0] head;
  logic full;
  logic alloc_fire;
  logic complete_fire;
  logic retire_fire;

  assign full = (tail[TAG_W] != head[TAG_W]) && (tail[TAG_W-1:0] == head[TAG_W-1:0]);
  assign alloc_ready = !full;
  assign alloc_tag = tail[TAG_W-1:0];
  assign alloc_fire = alloc_valid && alloc_ready;

  // A tag that names no allocated, open slot is refused. A tag at or above
  // DEPTH matches no slot, so it is refused as well.
  always_comb begin
    complete_ready = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (complete_tag == TAG_W'(i)) begin
        complete_ready = used[i] && !done[i];
      end
    end
  end

  assign complete_fire = complete_valid && complete_ready;

  // Head slot, selected by compare so that a DEPTH below 2^TAG_W leaves no
  // index past the end
  always_comb begin
    retire_valid = 1'b0;
    retire_meta = '0;
    retire_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[TAG_W-1:0] == TAG_W'(i)) begin
        retire_valid = used[i] && done[i];
        retire_meta = meta[i];
        retire_data = data[i];
      end
    end
  end

  assign retire_fire = retire_valid && retire_ready;

  function automatic logic [TAG_W:0] advance(input logic [TAG_W:0] pointer);
    logic [TAG_W:0] result;
    if (pointer[TAG_W-1:0] == TAG_W'(DEPTH - 1)) begin
      result = {~pointer[TAG_W], {TAG_W{1'b0}}};
    end else begin
      result = pointer + 1'b1;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (alloc_fire) begin
        tail <= advance(tail);
      end
      if (retire_fire) begin
        head <= advance(head);
      end
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      done <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (retire_fire && head[TAG_W-1:0] == TAG_W'(i)) begin
          used[i] <= 1'b0;
          done[i] <= 1'b0;
        end
        if (alloc_fire && tail[TAG_W-1:0] == TAG_W'(i)) begin
          used[i] <= 1'b1;
          done[i] <= alloc_done;
        end
        if (complete_fire && complete_tag == TAG_W'(i)) begin
          done[i] <= 1'b1;
        end
      end
    end
  end

  // Slot contents
  // Each slot's data sits behind a clock gate, which opens only for its
  // allocation with alloc_done and for its completion. The layout's scan
  // insertion joins the gates' test enable to scan_en.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        meta[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc_fire && tail[TAG_W-1:0] == TAG_W'(i)) begin
          meta[i] <= alloc_meta;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic data_clk;
    logic alloc_write;
    logic complete_write;

    assign alloc_write = alloc_fire && alloc_done && tail[TAG_W-1:0] == TAG_W'(i);
    assign complete_write = complete_fire && complete_tag == TAG_W'(i);

    rbm_icg u_data_icg (
      .clk(clk),
      .enable(rst || alloc_write || complete_write),
      .test_enable(1'b0),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        data[i] <= '0;
      end else if (complete_write) begin
        data[i] <= complete_data;
      end else begin
        data[i] <= '0;
      end
    end
  end

endmodule
