// Top-level check of the core path: reset and threading, enqueue into the
// banks, words read back through MEM_CTRL, and list replay
module core_tb;
  import rbm_pkg::*;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #555 core_clk = !core_clk;
  always #1111 fabric_clk = !fabric_clk;

  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [63:0] enq_desc = '0;
  logic [7:0] enq_flow = '0;
  logic [1:0] enq_plane = '0;
  logic retx_req_valid = 1'b0;
  logic retx_req_ready;
  logic [7:0] retx_req_flow = '0;
  logic [1:0] retx_req_plane = '0;
  logic retx_valid;
  logic retx_ready = 1'b1;
  logic [63:0] retx_desc;
  logic [7:0] retx_flow;
  logic [1:0] retx_plane;
  logic retx_last;
  logic retx_empty;
  logic ack_valid = 1'b0;
  logic ack_ready;
  logic [7:0] ack_flow = '0;
  logic [23:0] ack_psn = '0;
  logic free_valid;
  logic free_ready = 1'b1;
  logic [15:0] free_handle;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [3:0] plane_down = '0;
  logic [7:0] scan_out;

  rbm dut (
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_desc(enq_desc),
    .enq_flow(enq_flow),
    .enq_plane(enq_plane),
    .retx_req_valid(retx_req_valid),
    .retx_req_ready(retx_req_ready),
    .retx_req_flow(retx_req_flow),
    .retx_req_plane(retx_req_plane),
    .retx_valid(retx_valid),
    .retx_ready(retx_ready),
    .retx_desc(retx_desc),
    .retx_flow(retx_flow),
    .retx_plane(retx_plane),
    .retx_last(retx_last),
    .retx_empty(retx_empty),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_flow(ack_flow),
    .ack_psn(ack_psn),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_handle(free_handle),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .plane_down(plane_down),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(posedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    ahb(1'b0, addr, 32'd0, value, error);
    if (error) begin
      $display("ERROR read of %h gave ERROR", addr);
      errors++;
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    ahb(1'b1, addr, value, unused, error);
    if (error) begin
      $display("ERROR write of %h gave ERROR", addr);
      errors++;
    end
  endtask

  task automatic mem_read(input logic [11:0] entry, input logic link, output logic [63:0] value);
    logic [31:0] busy;
    reg_write(12'h020, {15'd0, link, 4'd0, entry});
    reg_write(12'h02C, 32'd1);
    busy = 32'h8000_0000;
    while (busy[31]) begin
      reg_read(12'h02C, busy);
    end
    reg_read(12'h030, value[31:0]);
    reg_read(12'h034, value[63:32]);
  endtask

  task automatic send_enq(input logic [7:0] flow, input logic [1:0] plane, input logic [63:0] desc);
    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_desc = desc;
    enq_flow = flow;
    enq_plane = plane;
    @(posedge core_clk);
    while (!enq_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    enq_valid = 1'b0;
  endtask

  task automatic send_ack(input logic [7:0] flow, input logic [23:0] psn);
    @(negedge core_clk);
    ack_valid = 1'b1;
    ack_flow = flow;
    ack_psn = psn;
    @(posedge core_clk);
    while (!ack_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    ack_valid = 1'b0;
  endtask

  task automatic replay_list(input logic [7:0] flow, input logic [1:0] plane);
    @(negedge core_clk);
    retx_req_valid = 1'b1;
    retx_req_flow = flow;
    retx_req_plane = plane;
    @(posedge core_clk);
    while (!retx_req_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    retx_req_valid = 1'b0;
    repeat (40) @(posedge core_clk);
  endtask

  // Descriptors sent, in order
  localparam int COUNT = 200;
  logic [63:0] sent_desc [COUNT];
  logic [7:0] sent_flow [COUNT];
  logic [1:0] sent_plane [COUNT];
  logic [23:0] next_psn [256];
  int flows [4] = '{3, 4, 200, 201};

  // Handles expected on the free port, and handles whose replay beat has not
  // left the retransmit port yet
  bit handle_due [int];
  bit handle_replaying [int];
  int handles = 0;

  always @(posedge core_clk) begin
    if (free_valid && free_ready) begin
      handles++;
      if (handle_replaying.exists(int'(free_handle))) begin
        $display("ERROR handle %h freed while its replay beat waits at the port", free_handle);
        errors++;
      end
      if (!handle_due.exists(int'(free_handle))) begin
        $display("ERROR handle %h freed, not due", free_handle);
        errors++;
      end else begin
        handle_due.delete(int'(free_handle));
      end
    end
  end

  // Beats expected for each list, in order
  logic [63:0] list_desc [256][4][$];
  int beats = 0;

  always @(posedge core_clk) begin
    if (retx_valid && retx_ready) begin
      beats++;
      handle_replaying.delete(int'(retx_desc[39:24]));
      if (retx_empty) begin
        if (list_desc[retx_flow][retx_plane].size() != 0) begin
          $display("ERROR empty beat for list %0d/%0d", retx_flow, retx_plane);
          errors++;
        end
      end else if (list_desc[retx_flow][retx_plane].size() == 0) begin
        $display("ERROR unexpected beat for list %0d/%0d", retx_flow, retx_plane);
        errors++;
      end else begin
        if (retx_desc !== list_desc[retx_flow][retx_plane][0]) begin
          $display("ERROR beat %h for list %0d/%0d, expected %h", retx_desc, retx_flow, retx_plane,
                   list_desc[retx_flow][retx_plane][0]);
          errors++;
        end
        void'(list_desc[retx_flow][retx_plane].pop_front());
        if (retx_last != (list_desc[retx_flow][retx_plane].size() == 0)) begin
          $display("ERROR retx_last %0d wrong for list %0d/%0d", retx_last, retx_flow, retx_plane);
          errors++;
        end
      end
    end
  end

  // Enqueue's posted writes: the crossbar must grant the descriptor and link
  // write of every TOP_ENQ exactly 3 cycles after the table took it
  longint core_cycle = 0;
  longint enq_taken [$];
  ptr_t enq_entry [$];
  int posted = 0;
  int posted_late = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (dut.enq_tbl_valid && dut.enq_tbl_ready) begin
      enq_taken.push_back(core_cycle);
      enq_entry.push_back(dut.enq_tbl_req.entry);
    end
    if (dut.xb_req_valid[REQ_ENQ] && dut.xb_req_gnt[REQ_ENQ]) begin
      posted++;
      if (enq_taken.size() == 0 || dut.xb_req_desc_ptr[REQ_ENQ] != enq_entry[0]) begin
        $display("ERROR enqueue write of entry %h without its table operation", dut.xb_req_desc_ptr[REQ_ENQ]);
        errors++;
      end else begin
        if (core_cycle - enq_taken[0] != 3) begin
          posted_late++;
          $display("ERROR enqueue write of entry %h granted %0d cycles after the table took it",
                   enq_entry[0], core_cycle - enq_taken[0]);
          errors++;
        end
        void'(enq_taken.pop_front());
        void'(enq_entry.pop_front());
      end
    end
  end

  initial begin
    int ready_cycles;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] replay [256][4][$];
    int previous [256][4];

    for (int f = 0; f < 256; f++) begin
      next_psn[f] = 24'(f * 24'h010203 + 24'hFFFFF0);
      for (int p = 0; p < 4; p++) begin
        previous[f][p] = -1;
      end
    end

    repeat (10) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // Threading time
    ready_cycles = 0;
    while (!enq_ready) begin
      @(posedge core_clk);
      ready_cycles++;
      if (ready_cycles > 1000) begin
        $display("ERROR enq_ready never rose");
        $finish;
      end
    end
    $display("enq_ready after %0d core cycles", ready_cycles);

    reg_read(12'h000, value);
    if (value != 32'h5242_4D09) begin
      $display("ERROR ID %h", value);
      errors++;
    end
    reg_read(12'h00C, value);
    if (value != 32'd2048) begin
      $display("ERROR FREE_ENTRIES %0d after reset", value);
      errors++;
    end

    // Enqueue back to back
    for (int i = 0; i < COUNT; i++) begin
      int f;
      f = flows[$urandom_range(0, 3)];
      sent_flow[i] = 8'(f);
      sent_plane[i] = 2'($urandom);
      sent_desc[i] = {24'($urandom), 16'(i + 16'h100), next_psn[f]};
      next_psn[f] = next_psn[f] + 1;
      list_desc[f][sent_plane[i]].push_back(sent_desc[i]);
      replay[f][sent_plane[i]].push_back(sent_desc[i]);
      @(negedge core_clk);
      enq_valid = 1'b1;
      enq_desc = sent_desc[i];
      enq_flow = sent_flow[i];
      enq_plane = sent_plane[i];
      @(posedge core_clk);
      while (!enq_ready) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    enq_valid = 1'b0;
    repeat (20) @(posedge core_clk);

    reg_read(12'h010, value);
    if (value != COUNT) begin
      $display("ERROR ENQ_TOTAL %0d", value);
      errors++;
    end
    reg_read(12'h00C, value);
    if (value != 2048 - COUNT) begin
      $display("ERROR FREE_ENTRIES %0d", value);
      errors++;
    end

    // Entries go out in bank rotation: the i-th enqueue holds bank i mod 8, row i / 8
    for (int i = 0; i < COUNT; i += 7) begin
      logic [11:0] entry;
      entry = {4'(i % 8), 8'(i / 8)};
      mem_read(entry, 1'b0, word);
      if (word != sent_desc[i]) begin
        $display("ERROR descriptor of entry %h: %h, expected %h", entry, word, sent_desc[i]);
        errors++;
      end
    end

    // Link words: each entry names its successor on the list
    for (int i = 0; i < COUNT; i++) begin
      int prior;
      prior = previous[sent_flow[i]][sent_plane[i]];
      if (prior >= 0 && (i % 5) == 0) begin
        mem_read({4'(prior % 8), 8'(prior / 8)}, 1'b1, word);
        if (word[27:0] != {sent_desc[i][15:0], 4'(i % 8), 8'(i / 8)}) begin
          $display("ERROR link of entry %0d: %h", prior, word);
          errors++;
        end
      end
      previous[sent_flow[i]][sent_plane[i]] = i;
    end

    // Replay every list
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        @(negedge core_clk);
        retx_req_valid = 1'b1;
        retx_req_flow = 8'(flows[k]);
        retx_req_plane = 2'(p);
        @(posedge core_clk);
        while (!retx_req_ready) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        retx_req_valid = 1'b0;
        repeat (40) @(posedge core_clk);
      end
    end
    repeat (2000) @(posedge core_clk);
    if (beats < COUNT) begin
      $display("ERROR %0d beats, expected %0d and the empty ones", beats, COUNT);
      errors++;
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          $display("list %0d/%0d: %0d of %0d beats missing", flows[k], p,
                   list_desc[flows[k]][p].size(), replay[flows[k]][p].size());
        end
      end
    end

    // Acknowledge each flow up to its last PSN, in two steps
    for (int k = 0; k < 4; k++) begin
      for (int step = 0; step < 2; step++) begin
        logic [23:0] upto;
        upto = (step == 0) ? next_psn[flows[k]] - 24'd6 : next_psn[flows[k]] - 24'd1;
        for (int i = 0; i < COUNT; i++) begin
          if (sent_flow[i] == 8'(flows[k]) && !psn_after(sent_desc[i][23:0], upto)) begin
            handle_due[int'(sent_desc[i][39:24])] = 1'b1;
          end
        end
        @(negedge core_clk);
        ack_valid = 1'b1;
        ack_flow = 8'(flows[k]);
        ack_psn = upto;
        @(posedge core_clk);
        while (!ack_ready) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        ack_valid = 1'b0;
        repeat (5) @(posedge core_clk);
      end
    end
    repeat (2000) @(posedge core_clk);
    if (handles != COUNT || handle_due.size() != 0) begin
      $display("ERROR %0d handles freed, %0d still due", handles, handle_due.size());
      errors++;
    end
    reg_read(12'h00C, value);
    if (value != 2048) begin
      $display("ERROR FREE_ENTRIES %0d after freeing all", value);
      errors++;
    end
    reg_read(12'h014, value);
    if (value != COUNT) begin
      $display("ERROR FREE_TOTAL %0d", value);
      errors++;
    end
    reg_read(12'h018, value);
    if (value != beats) begin
      $display("ERROR RETX_TOTAL %0d, beats %0d", value, beats);
      errors++;
    end

    // Freeing a list's only entry while an enqueue appends to it, with the
    // enqueue from 6 cycles before to 6 cycles after the ACK
    for (int offset = -6; offset <= 6; offset++) begin
      logic [7:0] flow;
      logic [23:0] psn;
      logic [63:0] first;
      logic [63:0] second;
      int freed_before;
      flow = 8'(60 + offset);
      psn = 24'hFFFFFF - 24'(offset);
      first = {24'h0A0A0A, 16'(16'h4000 + 2 * (offset + 6)), psn};
      second = {24'h0B0B0B, 16'(16'h4001 + 2 * (offset + 6)), psn + 24'd1};
      send_enq(flow, 2'd1, first);
      repeat (20) @(posedge core_clk);
      handle_due[int'(first[39:24])] = 1'b1;
      list_desc[flow][1].push_back(second);
      freed_before = handles;
      fork
        begin
          repeat (6 + offset) @(posedge core_clk);
          send_enq(flow, 2'd1, second);
        end
        begin
          repeat (6) @(posedge core_clk);
          send_ack(flow, psn);
        end
      join
      repeat (100) @(posedge core_clk);
      if (handles != freed_before + 1) begin
        $display("ERROR offset %0d: %0d handles freed", offset, handles - freed_before);
        errors++;
      end
      replay_list(flow, 2'd1);
      if (list_desc[flow][1].size() != 0) begin
        $display("ERROR offset %0d: the appended entry was not replayed", offset);
        errors++;
        list_desc[flow][1].delete();
      end
      handle_due[int'(second[39:24])] = 1'b1;
      send_ack(flow, psn + 24'd1);
      repeat (60) @(posedge core_clk);
      replay_list(flow, 2'd1);
    end
    repeat (100) @(posedge core_clk);
    if (handle_due.size() != 0) begin
      $display("ERROR %0d handles never freed", handle_due.size());
      errors++;
    end
    reg_read(12'h00C, value);
    if (value != 2048) begin
      $display("ERROR FREE_ENTRIES %0d after the last-entry cases", value);
      errors++;
    end

    // Stress: an enqueue every cycle on eight flows, ACKs of those flows
    // every fourth cycle for PSNs enqueued 16 or more cycles before, and
    // replays of other lists, so that frees read link words just written
    // and the crossbar's write buffers fill
    begin
      localparam int STRESS = 600;
      logic [7:0] replay_flow [4];
      longint sent_cycle [$];
      logic [7:0] sent_to [$];
      logic [23:0] sent_psn [$];
      logic [15:0] sent_handle [$];
      bit stress_done;
      int acks;
      int replays;
      for (int k = 0; k < 4; k++) begin
        replay_flow[k] = 8'(140 + k);
        for (int i = 0; i < 12; i++) begin
          logic [63:0] desc;
          desc = {24'h0E0E0E, 16'(16'h7000 + 16 * k + i), next_psn[replay_flow[k]]};
          next_psn[replay_flow[k]] = next_psn[replay_flow[k]] + 1;
          send_enq(replay_flow[k], 2'(i), desc);
          list_desc[replay_flow[k]][i % 4].push_back(desc);
        end
      end
      repeat (30) @(posedge core_clk);
      stress_done = 1'b0;
      acks = 0;
      replays = 0;
      fork
        begin
          for (int i = 0; i < STRESS; i++) begin
            logic [7:0] flow;
            logic [63:0] desc;
            flow = 8'(150 + $urandom_range(0, 7));
            desc = {24'($urandom), 16'(16'h8000 + i), next_psn[flow]};
            next_psn[flow] = next_psn[flow] + 1;
            @(negedge core_clk);
            enq_valid = 1'b1;
            enq_desc = desc;
            enq_flow = flow;
            enq_plane = 2'($urandom);
            @(posedge core_clk);
            while (!enq_ready) begin
              @(posedge core_clk);
            end
            sent_cycle.push_back(core_cycle);
            sent_to.push_back(flow);
            sent_psn.push_back(desc[23:0]);
            sent_handle.push_back(desc[39:24]);
          end
          @(negedge core_clk);
          enq_valid = 1'b0;
          stress_done = 1'b1;
        end
        begin
          while (!stress_done) begin
            logic [7:0] flow;
            logic [23:0] upto;
            bit found;
            repeat (4) @(posedge core_clk);
            flow = 8'(150 + $urandom_range(0, 7));
            found = 1'b0;
            for (int j = 0; j < sent_cycle.size(); j++) begin
              if (sent_to[j] == flow && core_cycle - sent_cycle[j] >= 16) begin
                upto = sent_psn[j];
                found = 1'b1;
              end
            end
            if (found) begin
              for (int j = sent_cycle.size() - 1; j >= 0; j--) begin
                if (sent_to[j] == flow && !psn_after(sent_psn[j], upto)) begin
                  handle_due[int'(sent_handle[j])] = 1'b1;
                  sent_cycle.delete(j);
                  sent_to.delete(j);
                  sent_psn.delete(j);
                  sent_handle.delete(j);
                end
              end
              send_ack(flow, upto);
              acks++;
            end
          end
        end
        begin
          for (int k = 0; k < 4; k++) begin
            for (int p = 0; p < 4; p++) begin
              @(negedge core_clk);
              retx_req_valid = 1'b1;
              retx_req_flow = replay_flow[k];
              retx_req_plane = 2'(p);
              @(posedge core_clk);
              while (!retx_req_ready) begin
                @(posedge core_clk);
              end
              @(negedge core_clk);
              retx_req_valid = 1'b0;
              replays++;
              repeat ($urandom_range(5, 30)) @(posedge core_clk);
            end
          end
        end
      join
      repeat (200) @(posedge core_clk);

      // Free what is left
      for (int k = 0; k < 8; k++) begin
        logic [7:0] flow;
        flow = 8'(150 + k);
        for (int j = sent_cycle.size() - 1; j >= 0; j--) begin
          if (sent_to[j] == flow) begin
            handle_due[int'(sent_handle[j])] = 1'b1;
          end
        end
        send_ack(flow, next_psn[flow] - 24'd1);
      end
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 12; i++) begin
          handle_due[int'(16'h7000 + 16 * k + i)] = 1'b1;
        end
        send_ack(replay_flow[k], next_psn[replay_flow[k]] - 24'd1);
      end
      repeat (400) @(posedge core_clk);
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          if (list_desc[replay_flow[k]][p].size() != 0) begin
            $display("ERROR stress: %0d beats of list %0d/%0d missing", list_desc[replay_flow[k]][p].size(),
                     replay_flow[k], p);
            errors++;
          end
        end
      end
      if (handle_due.size() != 0) begin
        $display("ERROR stress: %0d handles never freed", handle_due.size());
        errors++;
      end
      reg_read(12'h00C, value);
      if (value != 2048) begin
        $display("ERROR FREE_ENTRIES %0d after the stress phase", value);
        errors++;
      end
      $display("stress: %0d enqueues, %0d ACKs, %0d replays; %0d posted writes, each granted 3 cycles after its table operation",
               STRESS, acks, replays, posted);
    end

    // First beat latency, from the cycle the request is taken to the cycle
    // retx_valid shows the first beat, with nothing else running
    begin
      int latency [2];
      for (int k = 0; k < 2; k++) begin
        logic [7:0] flow;
        flow = 8'(90 + k);
        if (k == 0) begin
          logic [63:0] desc;
          desc = {24'h0C0C0C, 16'h5000, next_psn[flow]};
          next_psn[flow] = next_psn[flow] + 1;
          send_enq(flow, 2'd3, desc);
          list_desc[flow][3].push_back(desc);
          repeat (30) @(posedge core_clk);
        end
        @(negedge core_clk);
        retx_req_valid = 1'b1;
        retx_req_flow = flow;
        retx_req_plane = 2'd3;
        @(posedge core_clk);
        while (!retx_req_ready) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        retx_req_valid = 1'b0;
        latency[k] = 0;
        while (!retx_valid && latency[k] < 40) begin
          @(posedge core_clk);
          latency[k]++;
        end
        repeat (20) @(posedge core_clk);
      end
      $display("first retransmit beat %0d cycles after the request (list of one), %0d (empty list)",
               latency[0], latency[1]);
      if (latency[0] > 7 || latency[1] > 7) begin
        $display("ERROR first beat later than 7 cycles");
        errors++;
      end
      handle_due[16'h5000] = 1'b1;
      send_ack(8'd90, next_psn[90] - 24'd1);
      repeat (60) @(posedge core_clk);
    end

    // Twenty-four requests back to back while the pin holds the beats for
    // 60 cycles, so that the unit's walks, the request queue and ready all
    // fill; each request must still give its one empty beat
    begin
      int beats_before;
      int refused;
      beats_before = beats;
      refused = 0;
      @(negedge core_clk);
      retx_ready = 1'b0;
      fork
        begin
          for (int k = 0; k < 24; k++) begin
            @(negedge core_clk);
            retx_req_valid = 1'b1;
            retx_req_flow = 8'(120 + k);
            retx_req_plane = 2'd0;
            @(posedge core_clk);
            while (!retx_req_ready && refused < 1000) begin
              refused++;
              @(posedge core_clk);
            end
          end
          @(negedge core_clk);
          retx_req_valid = 1'b0;
        end
        begin
          repeat (60) @(posedge core_clk);
          @(negedge core_clk);
          retx_ready = 1'b1;
        end
      join
      repeat (100) @(posedge core_clk);
      $display("request burst: ready low for %0d cycles, %0d beats", refused, beats - beats_before);
      if (beats - beats_before != 24 || refused == 0) begin
        $display("ERROR request burst gave %0d beats for 24 requests", beats - beats_before);
        errors++;
      end
    end

    // Replays held at the pin against an ACK of the whole list. The last
    // beats wait in the port register and the spare, and no entry may be
    // freed until the pin has taken them.
    for (int count = 1; count <= 3; count++) begin
      logic [7:0] flow;
      int freed_before;
      flow = 8'(100 + count);
      for (int i = 0; i < count; i++) begin
        logic [63:0] desc;
        desc = {24'h0D0D0D, 16'(16'h6000 + 16 * count + i), next_psn[flow]};
        next_psn[flow] = next_psn[flow] + 1;
        send_enq(flow, 2'd2, desc);
        list_desc[flow][2].push_back(desc);
        handle_replaying[int'(desc[39:24])] = 1'b1;
        handle_due[int'(desc[39:24])] = 1'b1;
      end
      repeat (30) @(posedge core_clk);
      @(negedge core_clk);
      retx_ready = 1'b0;
      freed_before = handles;
      replay_list(flow, 2'd2);
      send_ack(flow, next_psn[flow] - 24'd1);
      repeat (100) @(posedge core_clk);
      if (handles != freed_before) begin
        $display("ERROR list of %0d: %0d handles freed while the replay waited at the pin", count,
                 handles - freed_before);
        errors++;
      end
      @(negedge core_clk);
      retx_ready = 1'b1;
      repeat (100) @(posedge core_clk);
      if (list_desc[flow][2].size() != 0 || handles != freed_before + count) begin
        $display("ERROR list of %0d: %0d beats missing, %0d handles freed after the replay", count,
                 list_desc[flow][2].size(), handles - freed_before);
        errors++;
      end
    end
    if (handle_due.size() != 0) begin
      $display("ERROR %0d handles never freed after the held replays", handle_due.size());
      errors++;
    end

    if (errors == 0) begin
      $display("CORE PASS");
    end else begin
      $display("CORE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
