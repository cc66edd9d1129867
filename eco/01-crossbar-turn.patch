Release 1.4, crossbar: one free/retransmit turn for every descriptor and link macro, passed when its holder is granted both halves of its read, or on the other's grant while the holder has no request. A free or retransmit read held by a full buffer takes no pick at any macro, and every turn register loads one next value (design review, findings H27, E1 and E2)

diff --git a/rtl/rbm_xbar.sv b/rtl/rbm_xbar.sv
index 9cf7459..544a649 100644
--- a/rtl/rbm_xbar.sv
+++ b/rtl/rbm_xbar.sv
@@ -92,23 +92,58 @@ module rbm_xbar
     end
   end
 
-  // Free and retransmit take turns at a bank when both read it, and the turn
-  // passes only when one of them wins the descriptor macro, so that a cycle
-  // in which a full write buffer holds both back does not count. Both macros
-  // of a bank follow the same flag, because a request that won one half and
-  // lost the other would be refused at both again in the next cycle.
+  // Free and retransmit take turns. One turn serves the whole crossbar, so
+  // that every descriptor and link macro picks in the same order in a cycle,
+  // and it passes when its holder is granted, that is when it has won both
+  // halves of its read. Since no macro can order the two the other way, a
+  // request whose halves lie in different banks cannot win one half while
+  // the other requester wins the other for ever. While the holder has a
+  // request, only its own grant passes the turn, and the other one, granted
+  // beside it or ahead of it by its age, leaves the turn where it is. A
+  // holder without a request hands the turn to the other on its grant.
+  // The turn is kept in one register per bank, each driving the read picks
+  // of its bank's two macros, which keeps the flag's fanout into the pick
+  // at two macros. Every register loads the same next value, taken from
+  // register 0, so registers that differ after a scan load or an upset
+  // agree again in the next cycle.
   logic [NUM_BANKS-1:0] retx_first;
+  logic pass_turn;
+  logic turn_next;
   logic [1:0][NUM_BANKS-1:0][NUM_REQ-1:0] read_win;
 
+  assign pass_turn = retx_first[0] ? req_gnt[REQ_RETX] || (req_gnt[REQ_FREE] && !req_valid[REQ_RETX])
+                                   : req_gnt[REQ_FREE] || (req_gnt[REQ_RETX] && !req_valid[REQ_FREE]);
+  assign turn_next = pass_turn ? !retx_first[0] : retx_first[0];
+
   always_ff @(posedge clk) begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       if (rst) begin
         retx_first[b] <= 1'b0;
-      end else if (half_read[KIND_DESC][REQ_FREE] && half_read[KIND_DESC][REQ_RETX]
-                   && half_bank[KIND_DESC][REQ_FREE] == BANK_W'(b)
-                   && half_bank[KIND_DESC][REQ_RETX] == BANK_W'(b)
-                   && (read_win[KIND_DESC][b][REQ_FREE] || read_win[KIND_DESC][b][REQ_RETX])) begin
-        retx_first[b] <= !retx_first[b];
+      end else begin
+        retx_first[b] <= turn_next;
+      end
+    end
+  end
+
+  // Free or retransmit whose read a full write buffer holds back cannot be
+  // granted in this cycle, so it takes part in no read pick. Held at one
+  // macro, it would otherwise still win the other macros it reads, by the
+  // turn or by its age, and shut the other one out of a shared macro for as
+  // long as the buffer stays full. Relink and maintenance are left as they
+  // are, since the wait bound does not count the cycles in which an urgent
+  // one is held back.
+  logic [1:0][NUM_BANKS-1:0] read_hold;
+  logic [NUM_REQ-1:0] read_held;
+
+  always_comb begin
+    read_held = '0;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
+        for (int b = 0; b < NUM_BANKS; b++) begin
+          if (half_read[kind][r] && half_bank[kind][r] == BANK_W'(b) && read_hold[kind][b]) begin
+            read_held[r] = 1'b1;
+          end
+        end
       end
     end
   end
@@ -151,12 +186,13 @@ module rbm_xbar
       logic [WIDTH-1:0] ram_rdata;
 
       for (genvar r = 0; r < NUM_REQ; r++) begin : g_want
-        assign read_want[r] = half_read[kind][r] && half_bank[kind][r] == BANK_W'(bank);
+        assign read_want[r] = half_read[kind][r] && half_bank[kind][r] == BANK_W'(bank) && !read_held[r];
         assign write_want[r] = half_write[kind][r] && half_bank[kind][r] == BANK_W'(bank);
       end
 
       assign full = count == 3'(DEPTH);
       assign tail = head + count[1:0];
+      assign read_hold[kind][bank] = full && (write_want != '0);
 
       // Read pick: waiting requests first, then the fixed order. A full buffer
       // holds the read back only in a cycle with a write for this macro, which
@@ -167,7 +203,7 @@ module rbm_xbar
       always_comb begin
         logic found;
         read_win[kind][bank] = '0;
-        found = full && (write_want != '0);
+        found = read_hold[kind][bank];
         if (retx_first[bank]) begin
           for (int i = 0; i < NUM_REQ; i++) begin
             if (!found && read_want[RETX_ORDER[i]] && urgent[RETX_ORDER[i]]) begin
