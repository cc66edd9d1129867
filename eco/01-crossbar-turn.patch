Release 1.4, crossbar: one free/retransmit turn for every descriptor and link macro, passed when its holder is granted both halves of its read (design review, finding H27)

diff --git a/rtl/rbm_xbar.sv b/rtl/rbm_xbar.sv
index 9cf7459..62e7d51 100644
--- a/rtl/rbm_xbar.sv
+++ b/rtl/rbm_xbar.sv
@@ -92,22 +92,30 @@ module rbm_xbar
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
+  // halves of its read. A cycle in which a full write buffer holds the
+  // holder back therefore does not count, and since no macro can order the
+  // two the other way, a request whose halves lie in different banks cannot
+  // win one half while the other requester wins the other for ever. Only the
+  // holder's grant passes the turn: the other one, granted alone or ahead of
+  // the holder by its age, leaves the turn where it is.
+  // The turn is kept in one register per bank, all reset alike and all
+  // passing on the same grant, so they always agree; each drives the read
+  // picks of one bank's two macros, which keeps the flag's fanout into the
+  // pick at two macros, as with the turn per bank of release 1.2.
   logic [NUM_BANKS-1:0] retx_first;
+  logic pass_turn;
   logic [1:0][NUM_BANKS-1:0][NUM_REQ-1:0] read_win;
 
+  assign pass_turn = retx_first[0] ? req_gnt[REQ_RETX] : req_gnt[REQ_FREE];
+
   always_ff @(posedge clk) begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       if (rst) begin
         retx_first[b] <= 1'b0;
-      end else if (half_read[KIND_DESC][REQ_FREE] && half_read[KIND_DESC][REQ_RETX]
-                   && half_bank[KIND_DESC][REQ_FREE] == BANK_W'(b)
-                   && half_bank[KIND_DESC][REQ_RETX] == BANK_W'(b)
-                   && (read_win[KIND_DESC][b][REQ_FREE] || read_win[KIND_DESC][b][REQ_RETX])) begin
+      end else if (pass_turn) begin
         retx_first[b] <= !retx_first[b];
       end
     end
