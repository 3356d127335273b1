--- a/tb/guttera_mrg_tb.sv
+++ b/tb/guttera_mrg_tb.sv
@@ -67,6 +67,8 @@
   localparam int OPEN_RESET_OFFSETS = 40;          // hclk cycles from a COMMIT to a core reset, for each edge count
   localparam int OPEN_RESET_PHASES = 8;
   localparam int CLOSE_DEADLINE_CYCLES = 4000;
+  localparam int RESTART_BEATS_MAX = 14;           // beats of the cut fill; two more still go into its slot
+  localparam int RESTART_VARIANTS = 3;
 
   // DUT PORTS
   logic clk = 1'b0;
@@ -199,6 +201,10 @@
   int offset_to = 230;
   int phase_steps = 2;
   int fabric_edges = 1;
+  bit fill_restarts = 1'b0;
+  int beats_from = 1;
+  int beats_to = RESTART_BEATS_MAX;
+  int restart_variant = -1;              // -1 for all three
 
   // Drivers act on these copies of the clocks, a skew after each rising edge, so that no input changes on an edge
   logic clk_step = 1'b0;
@@ -260,6 +266,12 @@
   // DMA state
   int dma_next = 0;
   int dma_limit = MAX_FILLS;             // the DMA holds before this fill until a reset lifts it
+  int restart_cut_fill = -1;             // the DMA stops this fill for a core reset, after restart_cut_beats
+  int restart_cut_beats = 0;
+  int restart_offer_delay = 0;           // edges after k+1 before the restarted fill is offered
+  bit restart_cut_reached = 1'b0;
+  bit restart_watch = 1'b0;
+  int restart_beats_taken = 0;           // beats of the restarted fill taken at edges k+1 and k+2
 
   // Register model
   logic [31:0] shadow_value [0:31];
@@ -329,6 +341,8 @@
   int open_resets = 0;
   int open_close_least = CLOSE_DEADLINE_CYCLES;
   int open_close_most = 0;
+  int restart_points = 0;
+  int restart_beats_total = 0;
 
   // Bursts of list beats taken on consecutive edges, the latest two kept for the power window
   realtime clk_edge_ns = 0.0;
@@ -1571,7 +1585,9 @@
     drive_list_ready((random_traffic && md_random(2) == 0) ? 1'b0 : 1'b1);
     wb_valid <= 1'b0;
     @(posedge clk_step);
-    if (core_epoch != epoch || core_in_reset) return;
+    // A region cut by a reset of one edge may still offer beats at k+1 and k+2, after rst_n has risen. The reset
+    // monitors judge the ports until the core opens at edge m+3.
+    if (core_epoch != epoch || core_in_reset || core_closed) return;
     if (s_list_valid !== 1'b0) begin
       fail($sformatf("list_valid %b with no outstanding command", s_list_valid));
     end
@@ -1594,6 +1610,16 @@
   end
 
   // COLLOCATED DMA
+  // The DMA stops in mid-fill, lets the core reset go down, and starts its fill again a set number of edges after
+  // edge k, whether or not rst_n has risen by then
+  task automatic dma_cut_for_restart(input int epoch);
+    restart_cut_fill = -1;
+    restart_cut_reached = 1'b1;
+    col_valid <= 1'b0;
+    while (core_epoch == epoch) @(posedge clk_step);
+    repeat (restart_offer_delay) @(posedge clk_step);
+  endtask
+
   task automatic dma_send_fill(input int index);
     int at;
     int epoch;
@@ -1603,6 +1629,11 @@
     epoch = core_epoch;
     beat = 0;
     while (beat < 16) begin
+      if (index == restart_cut_fill && beat == restart_cut_beats && !core_closed) begin
+        dma_cut_for_restart(epoch);
+        return;
+      end
+
       // A fill restarted in a core reset is offered without gaps, so that its first beat meets edge m+3
       if (random_traffic && !core_closed && dma_random(4) == 0) begin
         col_valid <= 1'b0;
@@ -1616,6 +1647,10 @@
       col_ctu_y <= words[at][13:8];
       @(posedge clk_step);
       if (core_epoch != epoch) return;
+      if (restart_watch && core_closed && s_col_ready === 1'b1 &&
+          (cycle == reset_fall_edge + 1 || cycle == reset_fall_edge + 2)) begin
+        restart_beats_taken++;
+      end
       if (s_col_ready === 1'b1 && !core_closed) begin
         beat++;
         fill_beats++;
@@ -2261,6 +2296,126 @@
     end
   endtask
 
+  // FILL RESTART AT A SHORT CORE RESET
+  // The slice start is listed while the DMA fills the CTU to its right. The DMA stops after `beats` beats of that
+  // fill and offers nothing at the next two edges, the second of them edge k, the first of `edges` clk edges with
+  // rst_n low. From edge k+1 + `offer_delay` the DMA offers the first beat of the slice's own CTU and the MD its
+  // slice-start command, so that the window, not yet in reset, takes that beat at k+1 and k+2 into the slot of the
+  // cut fill. After the reset the slice is committed again, its fills sent again and its regions listed.
+  task automatic fill_restart_point(input int config_record, input int region_count, input int fill_limit,
+                                    input int cut_fill, input int beats, input int edges, input int offer_delay);
+    int expected_beats;
+    string point;
+
+    point = $sformatf("fill %0d (CTU %0d,%0d) cut after %0d beat%s, rst_n low at %0d clk edge%s, %s k+%0d",
+                      cut_fill, words[fill_at[cut_fill]][5:0], words[fill_at[cut_fill]][13:8], beats, plural(beats),
+                      edges, plural(edges), "restart offered from edge", 1 + offer_delay);
+
+    // slice start, listed while the fill on its right runs
+    write_config_shadows(record_at[config_record]);
+    commit_request();
+    wait_commit_closed({"commit before a fill restart point, ", point});
+    if (failed) return;
+    status_expect({"before a fill restart point, ", point});
+    dma_limit = cut_fill;
+    restart_cut_fill = cut_fill;
+    restart_cut_beats = beats;
+    restart_offer_delay = offer_delay;
+    restart_cut_reached = 1'b0;
+    send_region_bounded(next_record_of_kind(config_record, KIND_REGION), point);
+    if (failed) return;
+    dma_limit = cut_fill + 1;
+    wait (restart_cut_reached || failed);
+    if (failed) return;
+
+    // core reset, with the offers of the restart at k+1 or k+2
+    core_reset_note(config_record);
+    dma_limit = fill_limit;
+    restart_beats_taken = 0;
+    restart_watch = 1'b1;
+    $display("fill restart point %0d: %s, MD at region #%0d step %0d, edge k = %0d", restart_points, point,
+             md_ordinal, md_step, cycle + 1);
+    for (int edge_after = 1; edge_after <= 2; edge_after++) begin
+      @(posedge clk_step);
+      if (edges == edge_after) begin
+        rst_n = 1'b1;
+        core_in_reset = 1'b0;
+      end
+      if (offer_delay == edge_after - 1) begin
+        next_command_offer(config_record);
+      end
+    end
+    @(posedge clk_step);
+    cmd_valid = 1'b0;
+    wait (!core_closed || failed);
+    if (failed) return;
+    restart_watch = 1'b0;
+    expected_beats = 2 - offer_delay;
+    if (restart_beats_taken != expected_beats) begin
+      fail($sformatf("%0d beats of the restarted fill taken at edges k+1 and k+2, expected %0d (%s)",
+                     restart_beats_taken, expected_beats, point));
+      return;
+    end
+    restart_beats_total += restart_beats_taken;
+
+    // the slice again from a new commit
+    clear_core_reset({"after a fill restart point, ", point});
+    write_config_shadows(record_at[config_record]);
+    commit_request();
+    wait_commit_closed({"COMMIT behind a fill restart, ", point});
+    if (failed) return;
+    shadow_decoys(point);
+    if (failed) return;
+    status_expect({"after shadow writes behind a closed commit, ", point});
+    committed_regions(config_record, region_count, point);
+    if (failed) return;
+    restart_points++;
+  endtask
+
+  task automatic fill_restart_sweep();
+    int config_record;
+    int region_count;
+    int fill_limit;
+    int cut_fill;
+    int restart_fill;
+    logic [63:0] restart_header;
+    logic [63:0] cut_header;
+    logic [63:0] start_header;
+    first_slice(config_record, region_count, fill_limit);
+    if (failed) return;
+    restart_fill = first_fill_after(record_at[config_record]);
+    cut_fill = fill_limit - 1;
+    if (cut_fill <= restart_fill) begin
+      fail("the first slice of the case has a single fill");
+      return;
+    end
+    restart_header = words[fill_at[restart_fill]];
+    cut_header = words[fill_at[cut_fill]];
+    start_header = words[record_at[next_record_of_kind(config_record, KIND_REGION)]];
+    if ({restart_header[13:8], restart_header[5:0]} != {start_header[13:8], start_header[5:0]} ||
+        {cut_header[13:8], cut_header[5:0]} == {restart_header[13:8], restart_header[5:0]}) begin
+      fail("the first slice of the case does not fill its own CTU first and then another");
+      return;
+    end
+
+    if (beats_from < 1 || beats_to > RESTART_BEATS_MAX || beats_to < beats_from || restart_variant >= RESTART_VARIANTS)
+    begin
+      fail($sformatf("no sweep: beats %0d to %0d, variant %0d", beats_from, beats_to, restart_variant));
+      return;
+    end
+
+    // one edge, two edges with the restart offered at once, two edges with it offered as rst_n rises
+    for (int beats = beats_from; beats <= beats_to && !failed; beats++) begin
+      for (int variant = 0; variant < RESTART_VARIANTS && !failed; variant++) begin
+        if (restart_variant >= 0 && variant != restart_variant) continue;
+        fill_restart_point(config_record, region_count, fill_limit, cut_fill, beats, (variant == 0) ? 1 : 2,
+                           (variant == 2) ? 1 : 0);
+        if (failed) return;
+        core_reset_between(config_record, 0, "after a fill restart point");
+      end
+    end
+  endtask
+
   // END OF RUN
   task automatic drain();
     while (md_next < accepted_total || dma_next < fill_total) begin
@@ -2330,6 +2485,14 @@
         fail("no fabric reset point met an open commit");
       end
     end
+    if (fill_restarts) begin
+      $display("directed: %0d fill restart points, %0d beats of the restarted fill taken at edges k+1 and k+2",
+               restart_points, restart_beats_total);
+      if (restart_points != (beats_to - beats_from + 1) * ((restart_variant < 0) ? RESTART_VARIANTS : 1)) begin
+        fail($sformatf("%0d fill restart points, beats %0d to %0d, variant %0d", restart_points, beats_from, beats_to,
+                       restart_variant));
+      end
+    end
     if (core_reset_sweep && status_resets != STATUS_RESETS) begin
       fail($sformatf("%0d short core resets, expected %0d", status_resets, STATUS_RESETS));
     end
@@ -2395,6 +2558,9 @@
     void'($value$plusargs("offset_to=%d", offset_to));
     void'($value$plusargs("phase_steps=%d", phase_steps));
     void'($value$plusargs("fabric_edges=%d", fabric_edges));
+    void'($value$plusargs("beats_from=%d", beats_from));
+    void'($value$plusargs("beats_to=%d", beats_to));
+    void'($value$plusargs("restart_variant=%d", restart_variant));
     for (int i = 0; i < 32; i++) begin
       shadow_value[i] = '0;
       shadow_known[i] = 1'b0;
@@ -2422,6 +2588,9 @@
       fabric_sweep = 1'b1;
     end else if (test_name == "core_reset_status") begin
       core_reset_sweep = 1'b1;
+    end else if (test_name == "fill_restart") begin
+      random_traffic = 1'b1;
+      fill_restarts = 1'b1;
     end else begin
       fail({"unknown test ", test_name});
     end
@@ -2446,11 +2615,16 @@
       if (reset_actions) begin
         dma_limit = single_edge_fill_limit();
       end
+      if (fill_restarts) begin
+        dma_limit = 0;
+      end
       power_up();
       bench_started = 1'b1;
       progress();
       if (fabric_sweep) begin
         hresetn_commit_sweep();
+      end else if (fill_restarts) begin
+        fill_restart_sweep();
       end else if (core_reset_sweep) begin
         core_reset_status_sweep();
         if (!failed && case_name != "") begin
