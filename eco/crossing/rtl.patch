diff -ru a/rtl/guttera_mrg.sv b/rtl/guttera_mrg.sv
--- a/rtl/guttera_mrg.sv
+++ b/rtl/guttera_mrg.sv
@@ -63,7 +63,10 @@
   mrg_pkg::cfg_t    cfg_active;
   logic             commit_req;
   logic             commit_ack;
+  logic             commit_tag;
+  logic             commit_ack_tag;
   logic             core_in_reset;
+  logic             core_reset_noted;
   logic             wb_error;
   logic             next_busy;
   logic             slice_hold;
@@ -85,8 +88,11 @@
     .hrdata        (hrdata),
     .shadow        (shadow),
     .commit_req    (commit_req),
+    .commit_tag    (commit_tag),
     .commit_ack    (commit_ack),
+    .commit_ack_tag (commit_ack_tag),
     .core_in_reset (core_in_reset),
+    .core_reset_noted (core_reset_noted),
     .wb_error      (wb_error),
     .lanes         (8'(LANES))
   );
@@ -97,13 +103,16 @@
     .scan_en       (scan_en),
     .shadow        (shadow),
     .commit_req    (commit_req),
+    .commit_tag    (commit_tag),
     .commit_ack    (commit_ack),
+    .commit_ack_tag (commit_ack_tag),
     .slice_hold    (slice_hold),
     .switch_set    (switch_set),
     .next_busy     (next_busy),
     .cfg_next      (cfg_next),
     .cfg_active    (cfg_active),
-    .core_in_reset (core_in_reset)
+    .core_in_reset (core_in_reset),
+    .core_reset_noted (core_reset_noted)
   );
 
   // SEQUENCER
diff -ru a/rtl/mrg_config.sv b/rtl/mrg_config.sv
--- a/rtl/mrg_config.sv
+++ b/rtl/mrg_config.sv
@@ -5,16 +5,22 @@
   input  logic             scan_en,
   input  mrg_pkg::shadow_t shadow,
   input  logic             commit_req,
+  input  logic             commit_tag,
   output logic             commit_ack,
+  output logic             commit_ack_tag,
   input  logic             slice_hold,
   input  logic             switch_set,
   output logic             next_busy,
   output mrg_pkg::cfg_t    cfg_next,
   output mrg_pkg::cfg_t    cfg_active,
-  output logic             core_in_reset
+  output logic             core_in_reset,
+  input  logic             core_reset_noted
 );
 
   logic               request;             // synchronized commit request
+  logic               request_tag;
+  logic               live;                // the copied request still stands
+  logic               reset_noted;         // CORE_RESET seen set
   logic               arm;                 // copy pending, next already busy
   logic               compute;
   logic               dropped;             // request fell during the computation
@@ -123,15 +129,29 @@
     .q     (request)
   );
 
+  mrg_sync #(
+    .WIDTH (2)
+  ) u_sync_fabric (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     ({core_reset_noted, commit_tag}),
+    .q     ({reset_noted, request_tag})
+  );
+
+  // The reset indication to the register port is held until the fabric shows CORE_RESET set, because hclk
+  // cannot sample a reset of one or two clk edges.
   always_ff @(posedge clk) begin
-    core_in_reset <= !rst_n;
+    core_in_reset <= !rst_n | (core_in_reset & !reset_noted);
   end
 
   // HANDSHAKE
   // A copy is announced one cycle ahead through next_busy, so next never changes under a slice start
   // that saw it idle. The copy is dropped if slice_hold rose meanwhile.
+  // A computation whose request fell, or came back with a new tag, before the acknowledge is not acknowledged.
+  // The acknowledge returns the tag of the request that was copied.
   assign copy = arm & request & !slice_hold;
   assign last_step = write_step & (entry == 4'd15);
+  assign live = request & (request_tag == commit_ack_tag);
   assign next_busy = arm | compute;
 
   always_ff @(posedge clk) begin
@@ -140,11 +160,15 @@
       compute <= 1'b0;
       dropped <= 1'b0;
       commit_ack <= 1'b0;
+      commit_ack_tag <= 1'b0;
     end else begin
       arm <= !arm & !compute & !commit_ack & request & !slice_hold;
       compute <= copy | (compute & !last_step);
-      dropped <= compute & (dropped | !request);
-      commit_ack <= (last_step & request & !dropped) | (commit_ack & request);
+      dropped <= compute & (dropped | !live);
+      commit_ack <= (last_step & live & !dropped) | (commit_ack & live);
+      if (copy) begin
+        commit_ack_tag <= request_tag;
+      end
     end
   end
 
diff -ru a/rtl/mrg_regs.sv b/rtl/mrg_regs.sv
--- a/rtl/mrg_regs.sv
+++ b/rtl/mrg_regs.sv
@@ -15,8 +15,11 @@
   output logic [31:0]      hrdata,
   output mrg_pkg::shadow_t shadow,
   output logic             commit_req,
+  output logic             commit_tag,
   input  logic             commit_ack,
+  input  logic             commit_ack_tag,
   input  logic             core_in_reset,
+  output logic             core_reset_noted,
   input  logic             wb_error,
   input  logic [7:0]       lanes
 );
@@ -31,6 +34,8 @@
   localparam logic [4:0] WORD_POC = 5'd6;
 
   logic             ack_seen;
+  logic             ack_tag_seen;
+  logic             ack_matched;
   logic             core_reset_seen;
   logic             wb_error_seen;
   logic             data_write;          // write in its data phase, to be performed
@@ -75,15 +80,31 @@
   logic             poc_clock;
 
   // CORE SIGNALS
+  // The synchronizer is not reset by hresetn, so that a fabric reset neither hides the core's state nor loses
+  // an acknowledge that is still on its way.
   mrg_sync #(
-    .WIDTH (3)
+    .WIDTH (4)
   ) u_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
-    .d     ({wb_error, core_in_reset, commit_ack}),
-    .q     ({wb_error_seen, core_reset_seen, ack_seen})
+    .rst_n (1'b1),
+    .d     ({commit_ack_tag, wb_error, core_in_reset, commit_ack}),
+    .q     ({ack_tag_seen, wb_error_seen, core_reset_seen, ack_seen})
   );
 
+  // COMMIT TAG
+  // Each COMMIT toggles the tag, and only an acknowledge that returns it closes the request. hresetn keeps the
+  // tag, so the acknowledge of a request that it cut never closes a later one. A core reset clears it as it
+  // clears the core's copy of it.
+  always_ff @(posedge hclk) begin
+    if (core_reset_seen) begin
+      commit_tag <= 1'b0;
+    end else if (write_commit) begin
+      commit_tag <= !commit_tag;
+    end
+  end
+
+  assign ack_matched = ack_seen & (ack_tag_seen == commit_tag);
+
   // ADDRESS PHASE
   assign transfer = hsel & htrans[1] & hready;
   assign address_mapped = (haddr[11:7] == 5'd0);
@@ -119,7 +140,7 @@
   // NEXT STATUS
   assign core_reset_next = core_reset_seen | (core_reset_flag & !(write_status & hwdata[1]));
   assign bad_value_next = bad_value_set | (bad_value_flag & !(write_status & hwdata[3]));
-  assign commit_req_next = write_commit | (commit_req & !ack_seen);
+  assign commit_req_next = write_commit | (commit_req & !ack_matched);
   assign status_next = {28'd0, bad_value_next, wb_error_seen, core_reset_next, commit_req_next | ack_seen};
 
   // READ SELECT
@@ -171,6 +192,8 @@
     end
   end
 
+  assign core_reset_noted = core_reset_flag;
+
   // SHADOW REGISTERS
   mrg_clock_gate u_gate_slice (
     .clk       (hclk),
