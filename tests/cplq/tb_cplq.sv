// Completion queue testbench against a queue model
module tb_cplq;
  parameter int DEPTH = 8;
  localparam int TAG_W = $clog2(DEPTH);
  localparam int META_W = 8;
  localparam int DATA_W = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic alloc_valid = 1'b0;
  logic alloc_ready;
  logic [TAG_W-1:0] alloc_tag;
  logic [META_W-1:0] alloc_meta = '0;
  logic alloc_done = 1'b0;
  logic complete_valid = 1'b0;
  logic complete_ready;
  logic [TAG_W-1:0] complete_tag = '0;
  logic [DATA_W-1:0] complete_data = '0;
  logic retire_valid;
  logic retire_ready = 1'b0;
  logic [META_W-1:0] retire_meta;
  logic [DATA_W-1:0] retire_data;

  rbm_cplq #(
    .DEPTH(DEPTH),
    .META_W(META_W),
    .DATA_W(DATA_W)
  ) dut (
    .clk(clk),
    .rst(rst),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_tag(alloc_tag),
    .alloc_meta(alloc_meta),
    .alloc_done(alloc_done),
    .complete_valid(complete_valid),
    .complete_ready(complete_ready),
    .complete_tag(complete_tag),
    .complete_data(complete_data),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_meta(retire_meta),
    .retire_data(retire_data)
  );

  always #5 clk = ~clk;

  // Model
  int order [$];
  int open_tags [$];
  bit model_done [DEPTH];
  logic [META_W-1:0] model_meta [DEPTH];
  logic [DATA_W-1:0] model_data [DEPTH];
  int model_tail;
  int errors;
  int retired;
  int full_seen;
  int empty_seen;
  int refused_seen;
  int wrap_seen;

  function automatic bit is_open(int tag);
    foreach (order[i]) begin
      if (order[i] == tag) begin
        return !model_done[tag];
      end
    end
    return 1'b0;
  endfunction

  task automatic model_reset();
    order.delete();
    model_tail = 0;
    for (int i = 0; i < DEPTH; i++) begin
      model_done[i] = 1'b0;
    end
  endtask

  task automatic check(string what, logic got, logic want);
    if (got !== want) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %0t %s: got %0b want %0b", $time, what, got, want);
      end
    end
  endtask

  // Stimulus with a retire pressure that changes over time, so the queue
  // runs full and empty in turn
  task automatic drive(int pressure);
    alloc_valid = ($urandom_range(0, 99) < 50);
    alloc_done = ($urandom_range(0, 99) < 20);
    alloc_meta = META_W'($urandom());
    complete_valid = ($urandom_range(0, 99) < 80);
    complete_data = DATA_W'($urandom());
    open_tags.delete();
    foreach (order[i]) begin
      if (!model_done[order[i]]) begin
        open_tags.push_back(order[i]);
      end
    end
    if (open_tags.size() != 0 && $urandom_range(0, 99) < 85) begin
      complete_tag = TAG_W'(open_tags[$urandom_range(0, open_tags.size() - 1)]);
    end else begin
      complete_tag = TAG_W'($urandom());
    end
    retire_ready = ($urandom_range(0, 99) < pressure);
  endtask

  initial begin
    int pressure;
    bit alloc_fire;
    bit complete_fire;
    bit retire_fire;
    bit want_ready;
    bit want_valid;
    int head;
    errors = 0;
    retired = 0;
    full_seen = 0;
    empty_seen = 0;
    refused_seen = 0;
    wrap_seen = 0;
    model_reset();
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      if (cycle % 500 == 0) begin
        pressure = $urandom_range(5, 95);
      end
      drive(pressure);

      // Reset in mid-traffic now and then
      if (cycle % 9973 == 9000) begin
        rst = 1'b1;
        @(posedge clk);
        model_reset();
        #1 rst = 1'b0;
        drive(pressure);
      end

      #3;
      check("alloc_ready", alloc_ready, order.size() < DEPTH);
      if (alloc_ready && int'(alloc_tag) != model_tail) begin
        errors++;
        $display("ERROR %0t alloc_tag %0d want %0d", $time, alloc_tag, model_tail);
      end
      want_ready = (int'(complete_tag) < DEPTH) && is_open(int'(complete_tag));
      check("complete_ready", complete_ready, want_ready);
      want_valid = (order.size() != 0) && model_done[order[0]];
      check("retire_valid", retire_valid, want_valid);
      if (want_valid && retire_valid) begin
        head = order[0];
        if (retire_meta !== model_meta[head] || retire_data !== model_data[head]) begin
          errors++;
          $display("ERROR %0t retire slot %0d meta %h/%h data %h/%h", $time, head, retire_meta, model_meta[head], retire_data, model_data[head]);
        end
      end

      alloc_fire = alloc_valid && (order.size() < DEPTH);
      complete_fire = complete_valid && want_ready;
      retire_fire = want_valid && retire_ready;
      if (order.size() == DEPTH) begin
        full_seen++;
      end
      if (order.size() == 0) begin
        empty_seen++;
      end
      if (complete_valid && !want_ready) begin
        refused_seen++;
      end

      @(posedge clk);
      if (retire_fire) begin
        void'(order.pop_front());
        retired++;
      end
      if (complete_fire) begin
        model_done[complete_tag] = 1'b1;
        model_data[complete_tag] = complete_data;
      end
      if (alloc_fire) begin
        order.push_back(model_tail);
        model_done[model_tail] = alloc_done;
        model_meta[model_tail] = alloc_meta;
        model_data[model_tail] = '0;
        if (model_tail == DEPTH - 1) begin
          wrap_seen++;
        end
        model_tail = (model_tail + 1) % DEPTH;
      end
      #1;
    end

    if (full_seen == 0 || empty_seen == 0 || refused_seen == 0 || wrap_seen < 10) begin
      errors++;
      $display("ERROR coverage full %0d empty %0d refused %0d wraps %0d", full_seen, empty_seen, refused_seen, wrap_seen);
    end
    if (errors == 0) begin
      $display("PASS cplq DEPTH=%0d retired %0d full %0d empty %0d", DEPTH, retired, full_seen, empty_seen);
    end else begin
      $display("FAIL cplq DEPTH=%0d errors %0d", DEPTH, errors);
    end
    $finish;
  end

endmodule
