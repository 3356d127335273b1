diff -ru a/rtl/mrg_col_window.sv b/rtl/mrg_col_window.sv
--- a/rtl/mrg_col_window.sv
+++ b/rtl/mrg_col_window.sv
@@ -247,8 +247,11 @@
   // No fill into the slot being read
   assert property (@(posedge clk) disable iff (!rst_n) (store_enable & window_read_enable) |-> (store_address[6:4] != read_address[6:4]));
 
-  // Sixteen beats of one CTU per slot
-  assert property (@(posedge clk) disable iff (!rst_n) (take & filling) |-> (store_first ? ((col_ctu_x == store_ctu_x) & (col_ctu_y == store_ctu_y)) : ((col_ctu_x == tag_x[fill_slot]) & (col_ctu_y == tag_y[fill_slot]))));
+  // Sixteen beats of one CTU per slot. A beat of another CTU is taken only in the two edges before a core reset
+  // lands, which clears the slot: the DMA may restart its fill as soon as rst_n rises, and the port takes beats
+  // until the reset reaches the window. Two edges after such a beat the window is in reset, or was at the edge
+  // before.
+  assert property (@(posedge clk) $past(rst_n & take & filling & !(store_first ? ((col_ctu_x == store_ctu_x) & (col_ctu_y == store_ctu_y)) : ((col_ctu_x == tag_x[fill_slot]) & (col_ctu_y == tag_y[fill_slot]))), 2) |-> (!rst_n | !$past(rst_n)));
 
   // Ring bound
   assert property (@(posedge clk) disable iff (!rst_n) used <= 4'd8);
