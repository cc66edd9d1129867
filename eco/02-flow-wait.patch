Release 1.4, ACK and retransmit request: each waits only for the enqueues of its own flow accepted before it, by a mask of same-flow places among the enqueues in flight. The request queue has a fourth entry, so that retx_req_ready counts the queue alone (design review, findings H28 and E3)

diff --git a/rtl/rbm.sv b/rtl/rbm.sv
index e366094..4a59980 100644
--- a/rtl/rbm.sv
+++ b/rtl/rbm.sv
@@ -254,6 +254,8 @@ module rbm
   // Enqueue
   logic [NUM_PLANES-1:0] relink_down;
   logic enq_accepted;
+  logic [FLIGHT_N-1:0][FLOW_W-1:0] flight_flow;
+  flight_t flight_valid;
 
   rbm_enqueue u_enqueue (
     .clk(core_clk),
@@ -267,6 +269,8 @@ module rbm
     .enq_flow(enq_flow),
     .enq_plane(enq_plane),
     .enq_accepted(enq_accepted),
+    .flight_flow(flight_flow),
+    .flight_valid(flight_valid),
     .alloc_valid(alloc_valid),
     .alloc_entry(alloc_entry),
     .alloc_take(alloc_take),
@@ -290,44 +294,46 @@ module rbm
 
   // Enqueues on their way to the table. An enqueue may wait for an entry
   // from the allocator without bound, so an ACK or a retransmit request
-  // carries the count of enqueues accepted before it that have not reached
-  // the table yet, counts it down as they do, and starts no walk before it
-  // is zero. Enqueues reach the table in the order they were accepted.
-  logic [WAIT_W-1:0] enq_flight;
-  logic [WAIT_W-1:0] enq_flight_next;
+  // keeps a mask of the places, in the order of the enqueues in flight, that
+  // hold enqueues of its flow accepted before it, moves it up a place at
+  // every TOP_ENQ that the table takes (rbm_pkg::flight_advance), and starts
+  // no walk before it is empty. Enqueues reach the table in acceptance
+  // order. The mask is taken at the pin: its flow is compared with the flow
+  // of each enqueue in flight.
   logic enq_sent;
+  flight_t ack_mask_next;
+  flight_t retx_req_mask_next;
 
   assign enq_sent = enq_tbl_valid && enq_tbl_ready;
-  assign enq_flight_next = enq_flight + WAIT_W'(enq_accepted) - WAIT_W'(enq_sent);
 
-  always_ff @(posedge core_clk) begin
-    if (core_rst) begin
-      enq_flight <= '0;
-    end else begin
-      enq_flight <= enq_flight_next;
+  always_comb begin
+    flight_t ack_hit;
+    flight_t retx_req_hit;
+
+    for (int i = 0; i < FLIGHT_N; i++) begin
+      ack_hit[i] = flight_valid[i] && flight_flow[i] == ack_flow;
+      retx_req_hit[i] = flight_valid[i] && flight_flow[i] == retx_req_flow;
     end
+    ack_mask_next = flight_advance(ack_hit, enq_sent);
+    retx_req_mask_next = flight_advance(retx_req_hit, enq_sent);
   end
 
-  function automatic logic [WAIT_W-1:0] wait_down(input logic [WAIT_W-1:0] count, input logic sent);
-    return (sent && count != '0) ? count - 1'b1 : count;
-  endfunction
-
   // ACK port registers
   logic ack_port_valid;
   logic [FLOW_W-1:0] ack_port_flow;
   psn_t ack_port_psn;
-  logic [WAIT_W-1:0] ack_port_wait;
+  flight_t ack_port_mask;
   logic ack_unit_valid;
   logic ack_unit_ready;
   logic [FLOW_W-1:0] ack_unit_flow;
   psn_t ack_unit_psn;
-  logic [WAIT_W-1:0] ack_unit_wait;
+  flight_t ack_unit_mask;
 
   // Retransmit request port registers
   logic retx_req_port_valid;
   logic [FLOW_W-1:0] retx_req_port_flow;
   logic [PLANE_W-1:0] retx_req_port_plane;
-  logic [WAIT_W-1:0] retx_req_port_wait;
+  flight_t retx_req_port_mask;
   logic retx_req_unit_valid;
   logic retx_req_unit_ready;
   logic [FLOW_W-1:0] retx_req_unit_flow;
@@ -362,7 +368,7 @@ module rbm
     .ack_ready(ack_unit_ready),
     .ack_flow(ack_unit_flow),
     .ack_psn(ack_unit_psn),
-    .ack_wait(ack_unit_wait),
+    .ack_mask(ack_unit_mask),
     .enq_sent(enq_sent),
     .item_valid(item_valid),
     .item_ready(item_ready),
@@ -517,14 +523,15 @@ module rbm
   );
 
   // ACK and retransmit request ports: a boundary register, then a
-  // three-entry queue, so that the registered ready keeps one transfer a
-  // cycle. Each queue is passed by while it is empty, so an item reaches its
-  // unit in the cycle after the pin took it.
+  // three-entry (ACK) or four-entry (request) queue, so that the registered
+  // ready keeps one transfer a cycle. Each queue is passed by while it is empty, so an item reaches its
+  // unit in the cycle after the pin took it. Each entry keeps its mask of
+  // enqueue positions and moves it on every cycle.
   logic ack_ready_next;
   logic [1:0] ack_count;
   logic [1:0] ack_count_next;
   logic [2:0][FLOW_W+PSN_W-1:0] ack_queue;
-  logic [2:0][WAIT_W-1:0] ack_queue_wait;
+  flight_t [2:0] ack_queue_mask;
   logic ack_bypass;
   logic ack_pop;
   logic ack_push;
@@ -541,28 +548,28 @@ module rbm
       ack_port_valid <= 1'b0;
       ack_port_flow <= '0;
       ack_port_psn <= '0;
-      ack_port_wait <= '0;
+      ack_port_mask <= '0;
       ack_count <= '0;
       ack_queue <= '0;
-      ack_queue_wait <= '0;
+      ack_queue_mask <= '0;
     end else begin
       ack_ready <= ack_ready_next;
       ack_port_valid <= ack_valid && ack_ready;
       ack_port_flow <= ack_flow;
       ack_port_psn <= ack_psn;
-      ack_port_wait <= enq_flight_next;
+      ack_port_mask <= ack_mask_next;
       for (int i = 0; i < 3; i++) begin
-        ack_queue_wait[i] <= wait_down(ack_queue_wait[i], enq_sent);
+        ack_queue_mask[i] <= flight_advance(ack_queue_mask[i], enq_sent);
       end
       if (ack_pop) begin
         ack_queue[0] <= ack_queue[1];
         ack_queue[1] <= ack_queue[2];
-        ack_queue_wait[0] <= wait_down(ack_queue_wait[1], enq_sent);
-        ack_queue_wait[1] <= wait_down(ack_queue_wait[2], enq_sent);
+        ack_queue_mask[0] <= flight_advance(ack_queue_mask[1], enq_sent);
+        ack_queue_mask[1] <= flight_advance(ack_queue_mask[2], enq_sent);
       end
       if (ack_push) begin
         ack_queue[ack_count - 2'(ack_pop)] <= {ack_port_flow, ack_port_psn};
-        ack_queue_wait[ack_count - 2'(ack_pop)] <= wait_down(ack_port_wait, enq_sent);
+        ack_queue_mask[ack_count - 2'(ack_pop)] <= flight_advance(ack_port_mask, enq_sent);
       end
       ack_count <= ack_count_next;
     end
@@ -570,25 +577,52 @@ module rbm
 
   assign ack_unit_valid = !ack_bypass || ack_port_valid;
   assign {ack_unit_flow, ack_unit_psn} = ack_bypass ? {ack_port_flow, ack_port_psn} : ack_queue[0];
-  assign ack_unit_wait = ack_bypass ? ack_port_wait : ack_queue_wait[0];
+  assign ack_unit_mask = ack_bypass ? ack_port_mask : ack_queue_mask[0];
+
+  // For a retransmit request the pass keeps the first beat within 7 cycles.
+  // The queue holds the requests that wait for enqueues of their flow, and
+  // the oldest request whose mask is empty goes to rbm_retx, from the queue
+  // or, when no queued one may go, from the boundary register. Requests of
+  // one flow never pass each other, since a later request's mask holds every
+  // bit of an earlier one of its flow.
+  // The ready counts the queue alone and keeps a fourth entry for the
+  // request taken at the pin in the same cycle, which may or may not pass.
+  // Counting that request as queued, as for the ACK, would drop the ready
+  // in every other cycle while two requests wait, and telling whether it
+  // passes would put the pin's flow compare into the ready.
+  localparam int RETX_REQ_DEPTH = 4;
 
-  // For a retransmit request the pass keeps the first beat within 7 cycles
   logic retx_req_ready_next;
-  logic [1:0] retx_req_count;
-  logic [1:0] retx_req_count_next;
-  logic [2:0][FLOW_W+PLANE_W-1:0] retx_req_queue;
-  logic [2:0][WAIT_W-1:0] retx_req_queue_wait;
-  logic retx_req_head_wait;
-  logic retx_req_bypass;
+  logic [2:0] retx_req_count;
+  logic [2:0] retx_req_count_next;
+  logic [RETX_REQ_DEPTH-1:0][FLOW_W+PLANE_W-1:0] retx_req_queue;
+  flight_t [RETX_REQ_DEPTH-1:0] retx_req_queue_mask;
+  logic [RETX_REQ_DEPTH-1:0] retx_req_queue_go;
+  logic retx_req_queue_any;
+  logic [1:0] retx_req_pick;
+  logic retx_req_port_go;
+  logic [2:0] retx_req_fill;
   logic retx_req_pop;
   logic retx_req_push;
 
-  assign retx_req_bypass = retx_req_count == 2'd0;
-  assign retx_req_head_wait = retx_req_bypass ? retx_req_port_wait != '0 : retx_req_queue_wait[0] != '0;
-  assign retx_req_pop = retx_req_unit_valid && retx_req_unit_ready && !retx_req_bypass;
-  assign retx_req_push = retx_req_port_valid && !(retx_req_bypass && retx_req_unit_ready && !retx_req_head_wait);
-  assign retx_req_count_next = retx_req_count - 2'(retx_req_pop) + 2'(retx_req_push);
-  assign retx_req_ready_next = core_ready && (3'(retx_req_count_next) + 3'(retx_req_valid && retx_req_ready) <= 3'd2);
+  always_comb begin
+    retx_req_queue_any = 1'b0;
+    retx_req_pick = 2'd0;
+    for (int i = RETX_REQ_DEPTH - 1; i >= 0; i--) begin
+      retx_req_queue_go[i] = 3'(i) < retx_req_count && retx_req_queue_mask[i] == '0;
+      if (retx_req_queue_go[i]) begin
+        retx_req_queue_any = 1'b1;
+        retx_req_pick = 2'(i);
+      end
+    end
+  end
+
+  assign retx_req_port_go = retx_req_port_valid && retx_req_port_mask == '0 && !retx_req_queue_any;
+  assign retx_req_pop = retx_req_queue_any && retx_req_unit_ready;
+  assign retx_req_push = retx_req_port_valid && !(retx_req_port_go && retx_req_unit_ready);
+  assign retx_req_fill = retx_req_count - 3'(retx_req_pop);
+  assign retx_req_count_next = retx_req_count - 3'(retx_req_pop) + 3'(retx_req_push);
+  assign retx_req_ready_next = core_ready && retx_req_count_next <= 3'd2;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -596,36 +630,35 @@ module rbm
       retx_req_port_valid <= 1'b0;
       retx_req_port_flow <= '0;
       retx_req_port_plane <= '0;
-      retx_req_port_wait <= '0;
+      retx_req_port_mask <= '0;
       retx_req_count <= '0;
       retx_req_queue <= '0;
-      retx_req_queue_wait <= '0;
+      retx_req_queue_mask <= '0;
     end else begin
       retx_req_ready <= retx_req_ready_next;
       retx_req_port_valid <= retx_req_valid && retx_req_ready;
       retx_req_port_flow <= retx_req_flow;
       retx_req_port_plane <= retx_req_plane;
-      retx_req_port_wait <= enq_flight_next;
-      for (int i = 0; i < 3; i++) begin
-        retx_req_queue_wait[i] <= wait_down(retx_req_queue_wait[i], enq_sent);
-      end
-      if (retx_req_pop) begin
-        retx_req_queue[0] <= retx_req_queue[1];
-        retx_req_queue[1] <= retx_req_queue[2];
-        retx_req_queue_wait[0] <= wait_down(retx_req_queue_wait[1], enq_sent);
-        retx_req_queue_wait[1] <= wait_down(retx_req_queue_wait[2], enq_sent);
-      end
-      if (retx_req_push) begin
-        retx_req_queue[retx_req_count - 2'(retx_req_pop)] <= {retx_req_port_flow, retx_req_port_plane};
-        retx_req_queue_wait[retx_req_count - 2'(retx_req_pop)] <= wait_down(retx_req_port_wait, enq_sent);
+      retx_req_port_mask <= retx_req_mask_next;
+      for (int i = 0; i < RETX_REQ_DEPTH; i++) begin
+        if (retx_req_pop && 2'(i) >= retx_req_pick && i < RETX_REQ_DEPTH - 1) begin
+          retx_req_queue[i] <= retx_req_queue[(i + 1) % RETX_REQ_DEPTH];
+          retx_req_queue_mask[i] <= flight_advance(retx_req_queue_mask[(i + 1) % RETX_REQ_DEPTH], enq_sent);
+        end else begin
+          retx_req_queue_mask[i] <= flight_advance(retx_req_queue_mask[i], enq_sent);
+        end
+        if (retx_req_push && retx_req_fill == 3'(i)) begin
+          retx_req_queue[i] <= {retx_req_port_flow, retx_req_port_plane};
+          retx_req_queue_mask[i] <= flight_advance(retx_req_port_mask, enq_sent);
+        end
       end
       retx_req_count <= retx_req_count_next;
     end
   end
 
-  assign retx_req_unit_valid = (!retx_req_bypass || retx_req_port_valid) && !retx_req_head_wait;
-  assign {retx_req_unit_flow, retx_req_unit_plane} = retx_req_bypass ? {retx_req_port_flow, retx_req_port_plane}
-                                                                      : retx_req_queue[0];
+  assign retx_req_unit_valid = retx_req_queue_any || retx_req_port_go;
+  assign {retx_req_unit_flow, retx_req_unit_plane} = retx_req_queue_any ? retx_req_queue[retx_req_pick]
+                                                                        : {retx_req_port_flow, retx_req_port_plane};
 
   // Free and retransmit beat ports: the port register and one spare entry.
   // The ready pin only steers these registers, and the unit sees a ready
diff --git a/rtl/rbm_ack.sv b/rtl/rbm_ack.sv
index 535a6ac..5eb75af 100644
--- a/rtl/rbm_ack.sv
+++ b/rtl/rbm_ack.sv
@@ -1,5 +1,6 @@
 // ACK intake and item queue toward rbm_free. An item leaves only once the
-// enqueues accepted before its ACK have reached the table.
+// enqueues of its flow accepted before its ACK have reached the table, and
+// an item that waits for none passes the items that still wait.
 module rbm_ack
   import rbm_pkg::*;
 #(
@@ -14,7 +15,9 @@ module rbm_ack
   output logic              ack_ready,
   input  logic [FLOW_W-1:0] ack_flow,
   input  psn_t              ack_psn,
-  input  logic [WAIT_W-1:0] ack_wait,
+  input  flight_t           ack_mask,
+
+  // The oldest enqueue in flight reaches the table (rbm_pkg::flight_advance)
   input  logic              enq_sent,
 
   // items to rbm_free
@@ -26,55 +29,68 @@ module rbm_ack
 
   localparam int INDEX_W = $clog2(DEPTH);
 
+  // Queue in arrival order, oldest in word 0. A word leaves from any place
+  // and the words behind it move up.
   logic [FLOW_W-1:0] queue_flow [DEPTH];
   psn_t queue_psn [DEPTH];
-  logic [WAIT_W-1:0] queue_wait [DEPTH];
+  flight_t queue_mask [DEPTH];
   logic [INDEX_W:0] count;
-  logic [INDEX_W-1:0] wr;
-  logic [INDEX_W-1:0] rd;
+  logic [DEPTH-1:0] queue_go;
+  logic queue_any;
+  logic [INDEX_W-1:0] pick;
   logic push;
   logic pop;
+  logic take_in;
+  logic [INDEX_W:0] fill;
 
-  // An ACK passes the empty queue in its own cycle when it waits for no
-  // enqueue
-  logic bypass;
-  logic head_wait;
-
-  function automatic logic [WAIT_W-1:0] wait_down(input logic [WAIT_W-1:0] left, input logic sent);
-    return (sent && left != '0) ? left - 1'b1 : left;
-  endfunction
+  // A word may leave once its mask is empty. The oldest such word leaves
+  // first; words of one flow never pass each other, since a later ACK's mask
+  // holds every bit of an earlier one of its flow.
+  always_comb begin
+    queue_any = 1'b0;
+    pick = '0;
+    for (int i = DEPTH - 1; i >= 0; i--) begin
+      queue_go[i] = (INDEX_W + 1)'(i) < count && queue_mask[i] == '0;
+      if (queue_go[i]) begin
+        queue_any = 1'b1;
+        pick = INDEX_W'(i);
+      end
+    end
+  end
 
-  assign bypass = count == '0;
-  assign head_wait = bypass ? ack_wait != '0 : queue_wait[rd] != '0;
+  // An ACK that waits for no enqueue of its flow passes the queue in its own
+  // cycle when no queued word may leave and the queue could take it
   assign ack_ready = core_ready && (count != (INDEX_W + 1)'(DEPTH));
-  assign item_valid = (!bypass || ack_valid) && !head_wait;
-  assign item_flow = bypass ? ack_flow : queue_flow[rd];
-  assign item_psn = bypass ? ack_psn : queue_psn[rd];
-  assign push = ack_valid && ack_ready && !(bypass && item_ready && !head_wait);
-  assign pop = !bypass && item_ready && !head_wait;
+  assign item_valid = queue_any || (ack_valid && ack_ready && ack_mask == '0);
+  assign item_flow = queue_any ? queue_flow[pick] : ack_flow;
+  assign item_psn = queue_any ? queue_psn[pick] : ack_psn;
+  assign pop = queue_any && item_ready;
+  assign take_in = !queue_any && ack_valid && ack_ready && ack_mask == '0 && item_ready;
+  assign push = ack_valid && ack_ready && !take_in;
+  assign fill = count - (INDEX_W + 1)'(pop);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       count <= '0;
-      wr <= '0;
-      rd <= '0;
       for (int i = 0; i < DEPTH; i++) begin
         queue_flow[i] <= '0;
         queue_psn[i] <= '0;
-        queue_wait[i] <= '0;
+        queue_mask[i] <= '0;
       end
     end else begin
       for (int i = 0; i < DEPTH; i++) begin
-        queue_wait[i] <= wait_down(queue_wait[i], enq_sent);
-      end
-      if (push) begin
-        queue_flow[wr] <= ack_flow;
-        queue_psn[wr] <= ack_psn;
-        queue_wait[wr] <= wait_down(ack_wait, enq_sent);
-        wr <= wr + 1'b1;
-      end
-      if (pop) begin
-        rd <= rd + 1'b1;
+        if (pop && INDEX_W'(i) >= pick && i < DEPTH - 1) begin
+          queue_flow[i] <= queue_flow[(i + 1) % DEPTH];
+          queue_psn[i] <= queue_psn[(i + 1) % DEPTH];
+          queue_mask[i] <= flight_advance(queue_mask[(i + 1) % DEPTH], enq_sent);
+        end else begin
+          queue_mask[i] <= flight_advance(queue_mask[i], enq_sent);
+        end
+        if (push && fill == (INDEX_W + 1)'(i)) begin
+          queue_flow[i] <= ack_flow;
+          queue_psn[i] <= ack_psn;
+          queue_mask[i] <= flight_advance(ack_mask, enq_sent);
+        end
       end
       count <= count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
     end
diff --git a/rtl/rbm_enqueue.sv b/rtl/rbm_enqueue.sv
index 9f3e8b1..7592c17 100644
--- a/rtl/rbm_enqueue.sv
+++ b/rtl/rbm_enqueue.sv
@@ -22,6 +22,12 @@ module rbm_enqueue
   input  logic [PLANE_W-1:0] enq_plane,
   output logic enq_accepted,
 
+  // Enqueues on their way to the table in acceptance order (rbm_pkg::
+  // flight_t): the table request register, the input queue from its head,
+  // then the acceptance register
+  output logic [FLIGHT_N-1:0][FLOW_W-1:0] flight_flow,
+  output flight_t flight_valid,
+
   // Allocator
   input  logic alloc_valid,
   input  ptr_t alloc_entry,
@@ -160,6 +166,26 @@ module rbm_enqueue
   assign in_pop = issue;
   assign alloc_take = issue;
 
+  // Enqueues in flight, oldest first. Ready keeps the input queue and the
+  // acceptance register at four together, so there are at most five.
+  always_comb begin
+    logic [2:0] total;
+    logic [2:0] place;
+
+    total = 3'(enq_tbl_valid) + in_count + 3'(enq_accepted);
+    for (int i = 0; i < FLIGHT_N; i++) begin
+      place = 3'(i) - 3'(enq_tbl_valid);
+      flight_valid[i] = 3'(i) < total;
+      if (enq_tbl_valid && i == 0) begin
+        flight_flow[i] = enq_tbl_req.flow;
+      end else if (place < in_count) begin
+        flight_flow[i] = in_item[in_head + place[1:0]][PLANE_W +: FLOW_W];
+      end else begin
+        flight_flow[i] = port_item[PLANE_W +: FLOW_W];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       enq_tbl_valid <= 1'b0;
diff --git a/rtl/rbm_pkg.sv b/rtl/rbm_pkg.sv
index 30fe03b..cfde655 100644
--- a/rtl/rbm_pkg.sv
+++ b/rtl/rbm_pkg.sv
@@ -15,11 +15,14 @@ package rbm_pkg;
   localparam int BANK_W = 4;
   localparam int PTR_W = BANK_W + ROW_W;
 
-  // Count of accepted enqueues that have not reached the table: the
-  // enqueue unit holds at most five (its four-entry queue and the table
-  // request register), and the count includes the one accepted in the
-  // cycle before
-  localparam int WAIT_W = 3;
+  // Enqueues accepted but not yet at the table, in acceptance order, which
+  // is the order in which they reach it: the table request register, the
+  // four-entry input queue and the acceptance register of the enqueue unit,
+  // at most five. An ACK or a retransmit request keeps a mask of the places
+  // in this order that hold enqueues of its flow accepted before it, and
+  // starts no walk before the mask is empty.
+  localparam int FLIGHT_N = 5;
+  typedef logic [FLIGHT_N-1:0] flight_t;
 
   // Descriptor fields
   localparam int DESC_PSN_LSB = 0;
@@ -115,6 +118,12 @@ package rbm_pkg;
     return (diff != '0) && !diff[PSN_W-1];
   endfunction
 
+  // A mask one cycle on: when the oldest enqueue reaches the table, every
+  // later one moves a place up
+  function automatic flight_t flight_advance(input flight_t mask, input logic sent);
+    return sent ? mask >> 1 : mask;
+  endfunction
+
   // Target plane of a down plane for one flow: the surviving planes are
   // counted upward from the down plane, and the flow number picks one.
   function automatic logic [PLANE_W-1:0] target_plane(input logic [FLOW_W-1:0] flow,
