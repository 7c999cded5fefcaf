--- a/rtl/txe_txq.v
+++ b/rtl/txe_txq.v
@@ -84,11 +84,19 @@
       reg [1:0] write_pointer;
       reg [1:0] read_pointer;
 
-      wire put  = push & (push_queue == queue);
-      wire sent = send & (send_queue == queue);
+      wire       put   = push & (push_queue == queue);
+      wire       sent  = send & (send_queue == queue);
+      wire [2:0] start = tx_credit_start[3*queue +: 3];
 
-      // A credit that came back in the previous cycle can be spent at once
-      assign ready[queue] = held & ((credit != 4'd0) | returned[queue]);
+      // The counter is clamped at the credit start value. A credit that finds
+      // it there, or that comes in the mapping copy's cycle, is dropped.
+      wire accepted = returned[queue] & ~map_load & (credit != {1'b0, start});
+
+      // A credit that came back in the previous cycle can be spent at once.
+      // That term counts only while the counter is 0, where the clamp's
+      // compare reduces to a start value other than 0, which keeps the compare
+      // off the send path.
+      assign ready[queue] = held & ((credit != 4'd0) | (returned[queue] & ~map_load & (start != 3'd0)));
 
       wire [2:0] count_next = count + {2'b00, put} - {2'b00, sent};
 
@@ -105,7 +113,7 @@
             channel <= tx_channel[5*queue +: 5];
             credit  <= {1'b0, tx_credit_start[3*queue +: 3]};
           end else begin
-            credit <= credit + {3'd0, returned[queue]} - {3'd0, sent};
+            credit <= credit + {3'd0, accepted} - {3'd0, sent};
           end
           count         <= count_next;
           held          <= (count_next != 3'd0);
