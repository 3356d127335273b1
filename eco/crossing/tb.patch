--- a/tb/guttera_mrg_tb.sv
+++ b/tb/guttera_mrg_tb.sv
@@ -50,8 +50,24 @@
   localparam int WATCHDOG_CYCLES = 20000;
   localparam int POLL_LIMIT = 4000;
   localparam real HCLK_OFFSET_NS = 0.7071;
+  localparam real HCLK_PERIOD_NS = 2.0;
   localparam real DRIVE_SKEW_NS = 0.1;
 
+  // Fabric and core reset sweeps
+  localparam int LIST_DEADLINE_CYCLES = 6000;
+  localparam int OPEN_MIN_CYCLES = 100;            // hclk cycles; a copy and its computation take about 220
+  localparam int PHASE_LEAD_MAX = 100;
+  localparam int SWEEP_REGIONS = 4;
+  localparam int STATUS_PHASES = 16;
+  localparam int OVERLAP_DELAYS = 8;
+  localparam int RELEASE_LEADS = 12;               // rst_n released up to 2 hclk periods before hresetn rises
+  localparam int INSIDE_PHASES = 8;                // short core resets inside hresetn low, for each edge count
+  localparam int STATUS_RESETS = 2 * STATUS_PHASES + OVERLAP_DELAYS + RELEASE_LEADS + 2 * INSIDE_PHASES;
+  localparam int FIRST_READS = 4;                  // STATUS reads from the first cycle after hresetn rises
+  localparam int OPEN_RESET_OFFSETS = 40;          // hclk cycles from a COMMIT to a core reset, for each edge count
+  localparam int OPEN_RESET_PHASES = 8;
+  localparam int CLOSE_DEADLINE_CYCLES = 4000;
+
   // DUT PORTS
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -177,11 +193,19 @@
   bit commit_actions = 1'b0;
   bit loop_figure = 1'b0;
   bit late_traffic = 1'b0;
+  bit fabric_sweep = 1'b0;
+  bit core_reset_sweep = 1'b0;
+  int offset_from = 190;
+  int offset_to = 230;
+  int phase_steps = 2;
+  int fabric_edges = 1;
 
   // Drivers act on these copies of the clocks, a skew after each rising edge, so that no input changes on an edge
   logic clk_step = 1'b0;
   logic hclk_step = 1'b0;
   realtime hclk_step_time = 0.0;
+  realtime hclk_edge_ns = 0.0;
+  longint hclk_cycle = 0;
 
   // CASE CONTENTS
   logic [63:0] words [0:MAX_WORDS-1];
@@ -259,6 +283,7 @@
   logic [2:0] ahb_size [0:AHB_BATCH-1];
   logic [31:0] ahb_wdata [0:AHB_BATCH-1];
   bit ahb_expect_error [0:AHB_BATCH-1];
+  bit ahb_either [0:AHB_BATCH-1];        // OKAY and ERROR both allowed, the caller judges
   logic [31:0] ahb_rdata [0:AHB_BATCH-1];
   bit ahb_error [0:AHB_BATCH-1];
   int ahb_count = 0;
@@ -290,6 +315,20 @@
   int first_cycle_fills = 0;
   int late_ready_changes = 0;
   int late_commands = 0;
+  int sweep_points = 0;
+  int sweep_refusals = 0;
+  int sweep_refusals_read_closed = 0;
+  int sweep_open_at_reset = 0;
+  int status_resets = 0;
+  int status_misses_one = 0;
+  int status_misses_two = 0;
+  int status_misses_overlap = 0;
+  int status_misses_lead = 0;
+  int status_misses_inside = 0;
+  int wb_error_resets = 0;
+  int open_resets = 0;
+  int open_close_least = CLOSE_DEADLINE_CYCLES;
+  int open_close_most = 0;
 
   // Bursts of list beats taken on consecutive edges, the latest two kept for the power window
   realtime clk_edge_ns = 0.0;
@@ -335,6 +374,11 @@
     clk_edge_ns = $realtime;
   end
 
+  always @(posedge hclk) begin
+    hclk_cycle <= hclk_cycle + 1;
+    hclk_edge_ns = $realtime;
+  end
+
   // FAILURE AND WATCHDOG
   task automatic fail(input string message);
     if (!failed) begin
@@ -569,6 +613,7 @@
     ahb_size[ahb_count] = size;
     ahb_wdata[ahb_count] = data;
     ahb_expect_error[ahb_count] = expect_error;
+    ahb_either[ahb_count] = 1'b0;
     ahb_count++;
   endtask
 
@@ -628,7 +673,7 @@
         end else begin
           ahb_okay++;
         end
-        if (error_cycle != ahb_expect_error[data_index]) begin
+        if (!ahb_either[data_index] && error_cycle != ahb_expect_error[data_index]) begin
           fail($sformatf("AHB %s 0x%03h: expected %s, got %s", ahb_write[data_index] ? "write" : "read",
                          ahb_addr[data_index], ahb_expect_error[data_index] ? "ERROR" : "OKAY",
                          error_cycle ? "ERROR" : "OKAY"));
@@ -1594,6 +1639,628 @@
     end
   end
 
+  // FABRIC RESET ACROSS THE END OF A COMMIT
+  function automatic string plural(input int count);
+    if (count == 1) return "";
+    return "s";
+  endfunction
+
+  // Time from the latest rising edge of a clock to a later time
+  function automatic real clock_lag(input realtime when, input realtime edge_ns, input real clock_period_ns);
+    real since;
+    since = when - edge_ns;
+    return since - clock_period_ns * $floor(since / clock_period_ns);
+  endfunction
+
+  function automatic real phase_distance(input real lag, input real wanted, input real clock_period_ns);
+    real distance;
+    distance = (lag > wanted) ? lag - wanted : wanted - lag;
+    return (distance > clock_period_ns / 2.0) ? clock_period_ns - distance : distance;
+  endfunction
+
+  // Idle hclk cycles that bring the hclk edge a given number of cycles behind them nearest a wanted lag after clk
+  function automatic int phase_lead(input int cycles_after, input real wanted);
+    int best;
+    real best_distance;
+    real distance;
+    best = 0;
+    best_distance = period_ns;
+    for (int n = 0; n < PHASE_LEAD_MAX; n++) begin
+      distance = phase_distance(clock_lag(hclk_edge_ns + HCLK_PERIOD_NS * (n + cycles_after), clk_edge_ns, period_ns),
+                                wanted, period_ns);
+      if (distance < best_distance) begin
+        best = n;
+        best_distance = distance;
+      end
+    end
+    return best;
+  endfunction
+
+  // Reads STATUS back to back until COMMIT_OPEN is 0, and gives the hclk cycles from an edge to the address phase of
+  // that read, and how many reads before it showed COMMIT_OPEN 1
+  task automatic commit_open_cycles(input longint from, input string what, output int cycles, output int open_reads);
+    longint first_address;
+    int polls;
+    bit open;
+    polls = 0;
+    open = 1'b1;
+    cycles = -1;
+    open_reads = 0;
+    while (open) begin
+      first_address = hclk_cycle + 1;
+      ahb_count = 0;
+      repeat (4) ahb_add(ADDR_STATUS, 1'b0, HSIZE_WORD, 32'h0, 1'b0);
+      ahb_go();
+      for (int i = 0; i < 4 && open; i++) begin
+        if (ahb_rdata[i][COMMIT_OPEN] === 1'b0) begin
+          open = 1'b0;
+          cycles = int'(first_address + i - from);
+        end else begin
+          open_reads++;
+        end
+      end
+      polls += 4;
+      if (open && polls > POLL_LIMIT) begin
+        fail($sformatf("COMMIT_OPEN still high after %0d STATUS reads (%s)", polls, what));
+        return;
+      end
+    end
+    commit_wait_needed = 1'b0;
+  endtask
+
+  // A COMMIT with a STATUS read as the next transfer. Served, the COMMIT counts as open from its data phase on, so
+  // the read must show COMMIT_OPEN 1. Refused, it met COMMIT_OPEN high, but the two-cycle ERROR puts the read two
+  // cycles after the COMMIT, when the acknowledge of a cut commit may have fallen, so a read of 0 is only counted.
+  task automatic commit_either(input string point, output bit refused, output bit read_open);
+    ahb_count = 0;
+    ahb_add(ADDR_COMMIT, 1'b1, HSIZE_WORD, 32'h1, 1'b0);
+    ahb_either[0] = 1'b1;
+    ahb_add(ADDR_STATUS, 1'b0, HSIZE_WORD, 32'h0, 1'b0);
+    ahb_go();
+    refused = ahb_error[0];
+    read_open = (ahb_rdata[1][COMMIT_OPEN] === 1'b1);
+    commits++;
+    if (!refused && !read_open) begin
+      fail({"COMMIT served, and the STATUS read directly behind it shows COMMIT_OPEN 0 (", point, ")"});
+    end
+  endtask
+
+  task automatic shadow_write_closed(input logic [11:0] address, input logic [31:0] data, input string point);
+    ahb_count = 0;
+    ahb_add(address, 1'b1, HSIZE_WORD, data, 1'b0);
+    ahb_either[0] = 1'b1;
+    ahb_go();
+    if (ahb_error[0]) begin
+      fail($sformatf("shadow write to 0x%03h got ERROR after COMMIT_OPEN read 0 (%s)", address, point));
+      return;
+    end
+    shadow_note(address, data);
+  endtask
+
+  // A command and its first list beat, each within LIST_DEADLINE_CYCLES of the offer
+  task automatic send_region_bounded(input int record, input string point);
+    int at;
+    int ordinal;
+    longint offered;
+    logic [63:0] header;
+    at = record_at[record];
+    header = words[at];
+    ordinal = accepted_total;
+
+    @(posedge clk_step);
+    cmd_ctu_x <= header[5:0];
+    cmd_ctu_y <= header[13:8];
+    cmd_region <= header[17:16];
+    cmd_avail <= header[23:20];
+    cmd_slice_start <= header[24];
+    cmd_valid <= 1'b1;
+    offered = cycle;
+    forever begin
+      @(posedge clk_step);
+      if (s_cmd_ready === 1'b1) break;
+      if (cycle - offered >= LIST_DEADLINE_CYCLES) begin
+        fail($sformatf("command for word %0d not taken within %0d clk cycles, cmd_ready low (%s)", at,
+                       LIST_DEADLINE_CYCLES, point));
+        return;
+      end
+    end
+    accepted_at[ordinal] = at;
+    accepted_epoch[ordinal] = core_epoch;
+    accepted_cycle[ordinal] = cycle;
+    first_wb_cycle[ordinal] = 0;
+    last_wb_cycle[ordinal] = 0;
+    accepted_total = ordinal + 1;
+    accepted_since_reset++;
+    cmd_valid <= 1'b0;
+    progress();
+
+    while (md_next <= ordinal && !(md_ordinal == ordinal && md_step > 0)) begin
+      if (cycle - offered >= LIST_DEADLINE_CYCLES) begin
+        fail($sformatf("%s: no list beat within %0d clk cycles of its command, cmd_ready %b (%s)", region_name(ordinal),
+                       LIST_DEADLINE_CYCLES, s_cmd_ready, point));
+        return;
+      end
+      @(posedge clk_step);
+    end
+  endtask
+
+  // Other values go into the shadow without a commit, so that a region listed from anything but a whole copy of the
+  // committed set shows in its lists
+  task automatic shadow_decoys(input string point);
+    logic [31:0] slice;
+    logic [31:0] decoy;
+    bit decoy_b;
+    slice = shadow_value[ADDR_SLICE[6:2]];
+    decoy_b = !slice[0];
+    decoy = {slice[31:14], decoy_b ? !slice[13] : 1'b1, slice[12:4], (slice[3:1] == 3'd1) ? 3'd5 : 3'd1, decoy_b};
+    shadow_write_closed(ADDR_SLICE, decoy, point);
+    shadow_write_closed(ADDR_POC, shadow_value[ADDR_POC[6:2]] ^ 32'h0003_0005, point);
+    for (int w = 8; w < 24 && !failed; w++) begin
+      shadow_write_closed(12'(w << 2), shadow_value[w] ^ 32'h0001_0003, point);
+    end
+  endtask
+
+  // The regions behind the CONFIG, each listed and written back within LIST_DEADLINE_CYCLES
+  task automatic committed_regions(input int config_record, input int region_count, input string point);
+    int waited;
+    for (int r = config_record + 1; r < record_total && region_count > 0 && !failed; r++) begin
+      if (kind_of(r) == KIND_REGION) begin
+        send_region_bounded(r, point);
+        region_count--;
+      end
+    end
+    waited = 0;
+    while (!failed && md_next < accepted_total) begin
+      if (waited >= LIST_DEADLINE_CYCLES) begin
+        fail($sformatf("%s: not listed and written back within %0d clk cycles (%s)", region_name(md_next),
+                       LIST_DEADLINE_CYCLES, point));
+      end
+      @(posedge clk_step);
+      waited++;
+    end
+  endtask
+
+  // A commit never read open, or open too short for a copy, fails a point only once its lists have shown what the
+  // core holds
+  task automatic served_commit_check(input int open_cycles, input int open_reads, input string point);
+    if (open_reads == 0) begin
+      fail($sformatf("COMMIT_OPEN read 0 at the first poll behind the served COMMIT (%s)", point));
+      return;
+    end
+    if (open_cycles < OPEN_MIN_CYCLES) begin
+      fail($sformatf("COMMIT_OPEN read 0 %0d hclk cycles after the served COMMIT, too soon for a copy of the set (%s)",
+                     open_cycles, point));
+    end
+  endtask
+
+  // One point of the sweep. The case's set is committed, hresetn is low at `edges` hclk edges from `offset` cycles
+  // after the COMMIT write, and a COMMIT is the first transfer behind it.
+  task automatic hresetn_commit_point(input int config_record, input int region_count, input int offset,
+                                      input real wanted, input int edges);
+    int open_cycles;
+    int open_reads;
+    longint commit_edge;
+    real phase;
+    bit refused;
+    bit read_open;
+    logic [31:0] status;
+    string point;
+    string open_before;
+    string outcome;
+
+    write_config_shadows(record_at[config_record]);
+    status_expect("with the set of a fabric reset point written");
+
+    // COMMIT timed for the wanted phase at the first edge with hresetn low
+    repeat (phase_lead(2 + offset, wanted)) @(posedge hclk_step);
+    commit_request();
+    repeat (offset - 4) @(posedge hclk_step);
+    ahb_read_word(ADDR_STATUS, status);
+    fabric_reset_begin();
+    phase = clock_lag(hclk_edge_ns + HCLK_PERIOD_NS, clk_edge_ns, period_ns);
+    open_before = "commit closed 3 cycles before";
+    if (status[COMMIT_OPEN] === 1'b1) begin
+      open_before = "commit open 3 cycles before";
+      sweep_open_at_reset++;
+    end
+    point = $sformatf("hresetn low at %0d hclk edge%s from %0d cycles after COMMIT, %0.3f ns after a clk edge, %s",
+                      edges, plural(edges), offset, phase, open_before);
+    repeat (edges - 1) @(posedge hclk_step);
+    fabric_reset_end();
+
+    // first transfer behind the reset
+    commit_either(point, refused, read_open);
+    if (failed) return;
+    outcome = "served";
+    if (refused) begin
+      outcome = "refused, then served";
+      sweep_refusals++;
+      if (!read_open) begin
+        outcome = "refused with COMMIT_OPEN read 0 directly behind, then served";
+        sweep_refusals_read_closed++;
+      end
+      commit_open_cycles(hclk_cycle, {"cut handshake behind a refused COMMIT, ", point}, open_cycles, open_reads);
+      if (failed) return;
+      commit_either(point, refused, read_open);
+      if (failed) return;
+      if (refused) begin
+        fail({"COMMIT refused with ERROR after COMMIT_OPEN read 0, ", point});
+        return;
+      end
+    end
+    commit_wait_needed = 1'b1;
+    commit_edge = hclk_cycle;
+    commit_open_cycles(commit_edge, {"COMMIT behind hresetn, ", point}, open_cycles, open_reads);
+    if (failed) return;
+    $display("point %0d: %s; COMMIT %s, COMMIT_OPEN read 0 after %0d hclk cycles", sweep_points, point, outcome,
+             open_cycles);
+
+    shadow_decoys(point);
+    if (failed) return;
+    status_expect({"after shadow writes behind a closed commit, ", point});
+    committed_regions(config_record, region_count, point);
+    if (failed) return;
+    served_commit_check(open_cycles, open_reads, point);
+    if (failed) return;
+    sweep_points++;
+  endtask
+
+  // The first CONFIG of the case and the regions behind it up to the next CONFIG or mark, the first starting a slice,
+  // with the fill that follows the last of them
+  task automatic first_slice(output int config_record, output int region_count, output int fill_limit);
+    int last_region;
+    region_count = 0;
+    fill_limit = 0;
+    config_record = next_record_of_kind(-1, KIND_CONFIG);
+    if (config_record < 0) begin
+      fail("the case has no CONFIG record");
+      return;
+    end
+    last_region = -1;
+    for (int r = config_record + 1; r < record_total && region_count < SWEEP_REGIONS; r++) begin
+      if (kind_of(r) == KIND_CONFIG || kind_of(r) == KIND_MARK || kind_of(r) == KIND_END) break;
+      if (kind_of(r) == KIND_REGION) begin
+        if (region_count == 0 && !words[record_at[r]][24]) begin
+          fail("the first region behind the case's first CONFIG does not start a slice");
+          return;
+        end
+        region_count++;
+        last_region = r;
+      end
+    end
+    if (region_count == 0) begin
+      fail("the case has no region behind its first CONFIG");
+      return;
+    end
+    fill_limit = first_fill_after(record_at[last_region]);
+  endtask
+
+  // A 16-edge core reset, which clears the commit tag, with the DMA restarted at the CONFIG
+  task automatic core_reset_between(input int config_record, input int fill_limit, input string what);
+    core_reset_note(config_record);
+    dma_limit = fill_limit;
+    repeat (16) @(posedge clk_step);
+    core_reset_end();
+    clear_core_reset(what);
+  endtask
+
+  // The first slice of the case, from a core reset before each point
+  task automatic hresetn_commit_sweep();
+    int config_record;
+    int region_count;
+    int fill_limit;
+    real fraction;
+    first_slice(config_record, region_count, fill_limit);
+    if (failed) return;
+    if (offset_from < 8 || offset_to < offset_from || phase_steps < 1 || fabric_edges < 1) begin
+      fail($sformatf("no sweep: offsets %0d to %0d, %0d phases, %0d edges", offset_from, offset_to, phase_steps,
+                     fabric_edges));
+      return;
+    end
+    dma_limit = fill_limit;
+
+    // the seed places the phase grid inside a clk period
+    fraction = 0.618034 * seed;
+    fraction = fraction - $floor(fraction);
+    for (int offset = offset_from; offset <= offset_to && !failed; offset++) begin
+      for (int step = 0; step < phase_steps && !failed; step++) begin
+        hresetn_commit_point(config_record, region_count, offset, period_ns * (step + fraction) / phase_steps,
+                             fabric_edges);
+        if (failed) return;
+        core_reset_between(config_record, fill_limit, "after a fabric reset point");
+      end
+    end
+  endtask
+
+  // CORE RESET STATUS
+  // rst_n low at `edges` clk edges, the first of them behind an hclk edge by about a wanted lag
+  task automatic core_reset_short(input int edges, input real wanted, output real phase);
+    int waited;
+    waited = 0;
+    while (waited < 4000 && phase_distance(clock_lag(clk_edge_ns + 2.0 * period_ns, hclk_edge_ns, HCLK_PERIOD_NS),
+                                           wanted, HCLK_PERIOD_NS) > HCLK_PERIOD_NS / (2.0 * STATUS_PHASES)) begin
+      @(posedge clk_step);
+      waited++;
+    end
+    phase = clock_lag(clk_edge_ns + 2.0 * period_ns, hclk_edge_ns, HCLK_PERIOD_NS);
+    core_reset_note(0);
+    repeat (edges) @(posedge clk_step);
+    rst_n = 1'b1;
+    core_in_reset = 1'b0;
+    status_resets++;
+  endtask
+
+  // STATUS 8 hclk cycles after a core reset, then CORE_RESET written with 1 and read as 0
+  task automatic core_reset_seen(input string what, output bit seen);
+    logic [31:0] status;
+    repeat (8) @(posedge hclk_step);
+    ahb_read_word(ADDR_STATUS, status);
+    seen = (status[CORE_RESET] === 1'b1);
+    $display("%s: STATUS 0x%08h 8 hclk cycles later", what, status);
+    ahb_write_word(ADDR_STATUS, 32'h1 << CORE_RESET);
+    exp_core_reset = 1'b0;
+    status_expect({"CORE_RESET written with 1 after ", what});
+  endtask
+
+  // rst_n low from the start of a fabric reset and released a lead before hresetn rises
+  task automatic core_reset_before_fabric(input real lead, output string what);
+    realtime rise_ns;
+    real release_lag;
+    fabric_reset_begin();
+    core_reset_note(0);
+    repeat (4) @(posedge hclk_step);
+    rise_ns = hclk_step_time + 3.0 * HCLK_PERIOD_NS;
+    #(rise_ns - lead - $realtime);
+    rst_n = 1'b1;
+    core_in_reset = 1'b0;
+    status_resets++;
+    release_lag = clock_lag($realtime, clk_edge_ns, period_ns);
+
+    // hresetn rises at the hclk step of rise_ns
+    while (rise_ns - hclk_step_time > 1.5 * HCLK_PERIOD_NS) @(posedge hclk_step);
+    fabric_reset_end();
+    what = $sformatf("core reset %0d, rst_n released %0.3f ns before hresetn rises, %0.3f ns after a clk edge",
+                     status_resets, lead, release_lag);
+  endtask
+
+  task automatic core_reset_status_sweep();
+    real fraction;
+    real phase;
+    real release_ns;
+    bit seen;
+    string what;
+    string misses;
+    int missed;
+    dma_limit = 0;
+    fraction = 0.618034 * seed;
+    fraction = fraction - $floor(fraction);
+
+    // hresetn clears CORE_RESET and BAD_VALUE
+    core_reset_note(0);
+    repeat (16) @(posedge clk_step);
+    core_reset_end();
+    repeat (8) @(posedge hclk_step);
+    status_expect("after a 16-cycle core reset");
+    ahb_write_word(ADDR_PICTURE, {4'h0, 12'd64, 4'h0, 12'd120});
+    exp_bad_value = 1'b1;
+    status_expect("after a PICTURE write out of range");
+    fabric_reset_begin();
+    fabric_reset_end();
+    status_expect("in the first cycle after hresetn alone");
+
+    // one and two clk edges with rst_n low, spread over an hclk period
+    for (int edges = 1; edges <= 2 && !failed; edges++) begin
+      for (int step = 0; step < STATUS_PHASES && !failed; step++) begin
+        status_expect("before a short core reset");
+        core_reset_short(edges, HCLK_PERIOD_NS * (step + fraction) / STATUS_PHASES, phase);
+        what = $sformatf("core reset %0d, rst_n low at %0d clk edge%s, the first %0.3f ns after an hclk edge",
+                         status_resets, edges, plural(edges), phase);
+        core_reset_seen(what, seen);
+        if (!seen && edges == 1) status_misses_one++;
+        if (!seen && edges == 2) status_misses_two++;
+      end
+    end
+
+    // rst_n released less than an hclk period after hresetn rises
+    for (int step = 0; step < OVERLAP_DELAYS && !failed; step++) begin
+      release_ns = HCLK_PERIOD_NS * (step + fraction) / OVERLAP_DELAYS;
+      fabric_reset_begin();
+      core_reset_note(0);
+      repeat (8) @(posedge hclk_step);
+      fabric_reset_end();
+      #(release_ns);
+      rst_n = 1'b1;
+      core_in_reset = 1'b0;
+      status_resets++;
+      what = $sformatf("core reset %0d, rst_n released %0.3f ns after hresetn rises", status_resets, release_ns);
+      core_reset_seen(what, seen);
+      if (!seen) status_misses_overlap++;
+    end
+
+    // rst_n released up to 2 hclk periods before hresetn rises
+    for (int step = 0; step < RELEASE_LEADS && !failed; step++) begin
+      core_reset_before_fabric(2.0 * HCLK_PERIOD_NS * (step + fraction) / RELEASE_LEADS, what);
+      core_reset_seen(what, seen);
+      if (!seen) status_misses_lead++;
+    end
+
+    // one and two clk edges with rst_n low, inside hresetn low
+    for (int edges = 1; edges <= 2 && !failed; edges++) begin
+      for (int step = 0; step < INSIDE_PHASES && !failed; step++) begin
+        fabric_reset_begin();
+        repeat (2) @(posedge hclk_step);
+        core_reset_short(edges, HCLK_PERIOD_NS * (step + fraction) / INSIDE_PHASES, phase);
+        repeat (4) @(posedge hclk_step);
+        fabric_reset_end();
+        what = $sformatf("core reset %0d, rst_n low at %0d clk edge%s inside hresetn low, the first %0.3f ns %s",
+                         status_resets, edges, plural(edges), phase, "after an hclk edge");
+        core_reset_seen(what, seen);
+        if (!seen) status_misses_inside++;
+      end
+    end
+    if (failed) return;
+
+    misses = $sformatf("%0d of %0d one-edge core resets, %0d of %0d two-edge, %0d of %0d released %s, %s",
+                       status_misses_one, STATUS_PHASES, status_misses_two, STATUS_PHASES, status_misses_overlap,
+                       OVERLAP_DELAYS, "less than an hclk period after hresetn rises",
+                       $sformatf("%0d of %0d released before it, %0d of %0d inside hresetn low", status_misses_lead,
+                                 RELEASE_LEADS, status_misses_inside, 2 * INSIDE_PHASES));
+    $display("directed: CORE_RESET missed after %s", misses);
+    missed = status_misses_one + status_misses_two + status_misses_overlap + status_misses_lead + status_misses_inside;
+    if (missed > 0) begin
+      fail({"CORE_RESET read 0 after ", misses});
+    end
+  endtask
+
+  // WB_ERROR ACROSS A FABRIC RESET
+  // A write-back with a wrong wb_last sets WB_ERROR, and STATUS reads it back to back from the first cycle after
+  // hresetn rises, for hresetn low at one and at two hclk edges
+  task automatic wb_error_fabric_reset(input int config_record);
+    int waited;
+    logic [31:0] status;
+    write_config_shadows(record_at[config_record]);
+    commit_request();
+    wait_commit_closed("commit before a wrong wb_last");
+    md_fault_ordinal = accepted_total;
+    md_fault_done = 1'b0;
+    exp_wb_error = 1'b1;
+    wb_faults++;
+    send_region_bounded(next_record_of_kind(config_record, KIND_REGION), "write-back with a wrong wb_last");
+    waited = 0;
+    while (!failed && (!md_fault_done || md_next < accepted_total)) begin
+      if (waited >= LIST_DEADLINE_CYCLES) begin
+        fail($sformatf("%s: write-back with a wrong wb_last not ended within %0d clk cycles", region_name(md_next),
+                       LIST_DEADLINE_CYCLES));
+      end
+      @(posedge clk_step);
+      waited++;
+    end
+    repeat (64) @(posedge clk_step);
+    status_expect("after a write-back with a wrong wb_last");
+
+    for (int edges = 1; edges <= 2 && !failed; edges++) begin
+      fabric_reset_begin();
+      repeat (edges - 1) @(posedge hclk_step);
+      fabric_reset_end();
+      ahb_count = 0;
+      repeat (FIRST_READS) ahb_add(ADDR_STATUS, 1'b0, HSIZE_WORD, 32'h0, 1'b0);
+      ahb_go();
+      for (int i = 0; i < FIRST_READS && !failed; i++) begin
+        status = ahb_rdata[i];
+        if (status[3:0] !== 4'(1 << WB_ERROR)) begin
+          fail($sformatf("STATUS 0x%08h in hclk cycle %0d after hresetn low at %0d hclk edge%s, %s", status, i + 1,
+                         edges, plural(edges), "expected WB_ERROR alone"));
+        end
+      end
+      wb_error_resets++;
+    end
+  endtask
+
+  // CORE RESET ACROSS AN OPEN COMMIT
+  // rst_n is low at `edges` clk edges, the first of them a wanted lag after the hclk edge `offset` cycles behind the
+  // COMMIT write. The fabric clears its commit tag when it sees the core reset, which may be after the core has
+  // copied the request again with the old tag; the core must leave that copy unacknowledged and copy once more. The
+  // request carries decoys, and the case's set is committed again behind it, as software must after a core reset.
+  task automatic open_commit_reset_point(input int config_record, input int region_count, input int fill_limit,
+                                         input int offset, input real wanted, input int edges);
+    int open_cycles;
+    int open_reads;
+    int reached;
+    longint commit_edge;
+    realtime commit_ns;
+    realtime target_ns;
+    realtime low_ns;
+    real phase;
+    string point;
+
+    write_config_shadows(record_at[config_record]);
+    shadow_decoys("decoys of a core reset point");
+    if (failed) return;
+    status_expect("with the decoys of a core reset point written");
+
+    // COMMIT timed so that a clk edge falls the wanted lag after the hclk edge of the offset
+    repeat (phase_lead(2 + offset, period_ns * $ceil(wanted / period_ns) - wanted)) @(posedge hclk_step);
+    commit_request();
+    commit_edge = hclk_cycle;
+    commit_ns = hclk_edge_ns;
+    target_ns = commit_ns + HCLK_PERIOD_NS * offset + wanted;
+    @(posedge clk_step);
+    while (clk_edge_ns + 2.0 * period_ns < target_ns - period_ns / 2.0) @(posedge clk_step);
+    low_ns = clk_edge_ns + 2.0 * period_ns;
+    core_reset_note(config_record);
+    dma_limit = fill_limit;
+    repeat (edges) @(posedge clk_step);
+    rst_n = 1'b1;
+    core_in_reset = 1'b0;
+    reached = int'($floor((low_ns - commit_ns) / HCLK_PERIOD_NS));
+    phase = clock_lag(low_ns, commit_ns, HCLK_PERIOD_NS);
+    point = $sformatf("rst_n low at %0d clk edge%s from %0d hclk cycles after COMMIT, %0.3f ns after an hclk edge",
+                      edges, plural(edges), reached, phase);
+
+    // the request open across the reset
+    commit_open_cycles(commit_edge, {"COMMIT across a core reset, ", point}, open_cycles, open_reads);
+    if (failed) return;
+    if (open_cycles > CLOSE_DEADLINE_CYCLES) begin
+      fail($sformatf("COMMIT_OPEN read 0 only %0d hclk cycles after a COMMIT across a core reset (%s)", open_cycles,
+                     point));
+      return;
+    end
+    if (open_cycles < open_close_least) open_close_least = open_cycles;
+    if (open_cycles > open_close_most) open_close_most = open_cycles;
+    status_expect({"after a COMMIT across a core reset, ", point});
+    clear_core_reset({"behind a COMMIT across a core reset, ", point});
+    if (failed) return;
+
+    // the case's set, committed again
+    write_config_shadows(record_at[config_record]);
+    commit_request();
+    commit_edge = hclk_cycle;
+    commit_open_cycles(commit_edge, {"COMMIT behind a core reset, ", point}, open_cycles, open_reads);
+    if (failed) return;
+    $display("point %0d: %s; COMMIT across it closed, COMMIT behind it read 0 after %0d hclk cycles", open_resets,
+             point, open_cycles);
+
+    shadow_decoys(point);
+    if (failed) return;
+    status_expect({"after shadow writes behind a closed commit, ", point});
+    committed_regions(config_record, region_count, point);
+    if (failed) return;
+    served_commit_check(open_cycles, open_reads, point);
+    if (failed) return;
+    open_resets++;
+  endtask
+
+  // With a case, the status sweep goes on with the first slice of the case
+  task automatic core_reset_case_sweep();
+    int config_record;
+    int region_count;
+    int fill_limit;
+    int step;
+    real fraction;
+    load_case();
+    if (failed) return;
+    first_slice(config_record, region_count, fill_limit);
+    if (failed) return;
+    core_reset_between(config_record, fill_limit, "before the first slice");
+    wb_error_fabric_reset(config_record);
+    if (failed) return;
+    core_reset_between(config_record, fill_limit, "after WB_ERROR across a fabric reset");
+
+    // the seed places the phase grid inside an hclk period; each offset moves three phases on, and two-edge resets
+    // start half the grid away
+    fraction = 0.618034 * seed;
+    fraction = fraction - $floor(fraction);
+    for (int edges = 1; edges <= 2 && !failed; edges++) begin
+      for (int offset = 1; offset <= OPEN_RESET_OFFSETS && !failed; offset++) begin
+        step = (3 * offset + OPEN_RESET_PHASES / 2 * edges) % OPEN_RESET_PHASES;
+        open_commit_reset_point(config_record, region_count, fill_limit, offset,
+                                HCLK_PERIOD_NS * (step + fraction) / OPEN_RESET_PHASES, edges);
+        if (failed) return;
+        core_reset_between(config_record, fill_limit, "after a core reset point");
+      end
+    end
+  endtask
+
   // END OF RUN
   task automatic drain();
     while (md_next < accepted_total || dma_next < fill_total) begin
@@ -1655,6 +2322,25 @@
         fail("a directed reset sequence did not take place");
       end
     end
+    if (fabric_sweep) begin
+      $display("directed: %0d fabric reset points, %0d with the commit open 3 cycles before, %0d COMMITs refused, %s",
+               sweep_points, sweep_open_at_reset, sweep_refusals,
+               $sformatf("%0d of them with COMMIT_OPEN read 0 directly behind", sweep_refusals_read_closed));
+      if (sweep_points == 0 || sweep_open_at_reset == 0) begin
+        fail("no fabric reset point met an open commit");
+      end
+    end
+    if (core_reset_sweep && status_resets != STATUS_RESETS) begin
+      fail($sformatf("%0d short core resets, expected %0d", status_resets, STATUS_RESETS));
+    end
+    if (core_reset_sweep && case_name != "") begin
+      $display("directed: WB_ERROR read through %0d fabric resets, %0d core resets across an open commit, %s",
+               wb_error_resets, open_resets,
+               $sformatf("which closed %0d to %0d hclk cycles after its COMMIT", open_close_least, open_close_most));
+      if (wb_error_resets != 2 || open_resets != 2 * OPEN_RESET_OFFSETS) begin
+        fail("a core reset point or a fabric reset with WB_ERROR set did not take place");
+      end
+    end
   endtask
 
   task automatic loop_report();
@@ -1705,6 +2391,10 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("offset_from=%d", offset_from));
+    void'($value$plusargs("offset_to=%d", offset_to));
+    void'($value$plusargs("phase_steps=%d", phase_steps));
+    void'($value$plusargs("fabric_edges=%d", fabric_edges));
     for (int i = 0; i < 32; i++) begin
       shadow_value[i] = '0;
       shadow_known[i] = 1'b0;
@@ -1728,29 +2418,49 @@
       commit_actions = 1'b1;
     end else if (test_name == "workload") begin
       loop_figure = 1'b1;
+    end else if (test_name == "hresetn_commit") begin
+      fabric_sweep = 1'b1;
+    end else if (test_name == "core_reset_status") begin
+      core_reset_sweep = 1'b1;
     end else begin
       fail({"unknown test ", test_name});
     end
-    if (case_name == "") begin
+    if (case_name == "" && !core_reset_sweep) begin
       fail("no +case given");
     end
     $display("test %s, case %s, seed %0d, clk %0.3f ns, hclk 2.000 ns", test_name, case_name, seed, period_ns);
-    if (!failed) begin
+    // the status sweep runs without fills, so its case is loaded behind it
+    if (!failed && case_name != "" && !core_reset_sweep) begin
       load_case();
     end
     if (failed) begin
       $finish;
     end else begin
       cycle_limit = 200000 + 4000 * longint'(region_total);
+      if (fabric_sweep) begin
+        cycle_limit += 8000 * longint'((offset_to - offset_from + 1) * phase_steps);
+      end
+      if (core_reset_sweep && case_name != "") begin
+        cycle_limit += 8000 * longint'(2 * OPEN_RESET_OFFSETS);
+      end
       if (reset_actions) begin
         dma_limit = single_edge_fill_limit();
       end
       power_up();
       bench_started = 1'b1;
       progress();
-      walk();
-      md_hold_ordinal = -1;
-      drain();
+      if (fabric_sweep) begin
+        hresetn_commit_sweep();
+      end else if (core_reset_sweep) begin
+        core_reset_status_sweep();
+        if (!failed && case_name != "") begin
+          core_reset_case_sweep();
+        end
+      end else begin
+        walk();
+        md_hold_ordinal = -1;
+        drain();
+      end
       if (commit_actions && wb_faults > 0) begin
         wb_error_clear_check();
       end
