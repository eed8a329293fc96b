--- a/tb/kosrae_fec_tb.sv
+++ b/tb/kosrae_fec_tb.sv
@@ -7,8 +7,8 @@
   localparam int BLOCK_BEATS = 912;
   localparam int CODEWORDS = 551;
   localparam int PAYLOAD_COLUMNS = 228;
-  localparam int MAX_FRAMES = 15;
-  localparam int MAX_BLOCKS = 8;
+  localparam int MAX_FRAMES = 16;
+  localparam int MAX_BLOCKS = 9;
   localparam int META_WORDS = 7;
   localparam int MAX_FAILS = 256;
   localparam int FAIL_LIMIT = 20;
@@ -177,15 +177,22 @@
 
   always @(posedge clk) begin
     if (cycle > watchdog_cycles) begin
-      $display("BENCH FAIL watchdog: the run did not end within %0d cycles", watchdog_cycles);
+      $display("BENCH FAIL watchdog: the test did not end by cycle %0d", watchdog_cycles);
       $finish;
     end
   end
 
   // random sources, one per use so that each sequence stands alone
-  int unsigned gap_state = 32'h0BAD_5EED;
-  int unsigned junk_state = 32'h1357_9BDF;
-  int unsigned ready_state = 32'h2468_ACE1;
+  int unsigned seed = 0;
+  int unsigned gap_state;
+  int unsigned junk_state;
+  int unsigned ready_state;
+
+  task automatic seed_sources();
+    gap_state = 32'h0BAD_5EED ^ seed;
+    junk_state = 32'h1357_9BDF ^ (seed << 7);
+    ready_state = 32'h2468_ACE1 ^ (seed << 3);
+  endtask
 
   function automatic int unsigned next_random(inout int unsigned state);
     state ^= state << 13;
@@ -243,22 +250,27 @@
   endfunction
 
   task automatic load_case(input int slot, input string name);
+    string folder;
     string base;
     int frames;
     int blocks;
     logic [256:0] line;
 
-    base = {"tests/cases/", name};
+    // +cases=DIR reads the files from a folder other than the checkout's own
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+    base = {folder, "/", name};
     case_name[slot] = name;
     // missing lines show as wrong frame starts
     if (slot == 0) begin
       foreach (llr_first[i]) llr_first[i] = '1;
+      foreach (pay_first[i]) pay_first[i] = '0;
       foreach (meta_first[i]) meta_first[i] = '0;
       $readmemh({base, ".meta.hex"}, meta_first);
       $readmemh({base, ".llr.hex"}, llr_first);
       $readmemh({base, ".pay.hex"}, pay_first);
     end else begin
       foreach (llr_second[i]) llr_second[i] = '1;
+      foreach (pay_second[i]) pay_second[i] = '0;
       foreach (meta_second[i]) meta_second[i] = '0;
       $readmemh({base, ".meta.hex"}, meta_second);
       $readmemh({base, ".llr.hex"}, llr_second);
@@ -1249,7 +1261,7 @@
     frames = meta_word(0, 0);
     blocks = meta_word(0, 1);
     framing_only = framing;
-    watchdog_cycles = (frames * FRAME_BEATS * (1000 + 2 * gap)) / 1000 + 4000;
+    watchdog_cycles = cycle + (frames * FRAME_BEATS * (1000 + 2 * gap)) / 1000 + 4000;
 
     initial_reset();
 
@@ -1329,7 +1341,7 @@
 
     load_case(0, "workload");
     load_case(1, "clean");
-    watchdog_cycles = 17 * FRAME_BEATS + 4000;
+    watchdog_cycles = cycle + 17 * FRAME_BEATS + 4000;
     initial_reset();
 
     // one short frame first, so that FRAME_ERRORS is not at its reset value
@@ -1402,7 +1414,7 @@
   task automatic run_frame_errors();
     load_case(0, "workload");
     load_case(1, "directed");
-    watchdog_cycles = 24 * FRAME_BEATS + 4000;
+    watchdog_cycles = cycle + 24 * FRAME_BEATS + 4000;
     initial_reset();
 
     chain_restart(0, 6, 0);
@@ -1439,7 +1451,7 @@
 
     load_case(0, "overload");
     load_case(1, "clean");
-    watchdog_cycles = 14000;
+    watchdog_cycles = cycle + 14000;
 
     // a request waiting through reset is taken in the first open cycle
     fork
@@ -1670,38 +1682,139 @@
     check_register(REG_FRAMES, 32'd0, "FRAMES after beats without a frame start");
   endtask
 
-  // test selection
+  // Clears what a test leaves in the bench before the next test of the run, all but the cycle count, the
+  // failures and the armed assertions. The next test resets the design as a run does at its start, so it
+  // drives and checks what it does in a run of its own.
+  task automatic restart_bench();
+    @(negedge clk);
+
+    // ports
+    llr_valid = 1'b0;
+    llr_sof = 1'b0;
+    llr_data = '0;
+    cfg_in_valid = 1'b0;
+    cfg_in_sop = 1'b0;
+    cfg_in_last = 1'b0;
+    cfg_in_data = '0;
+    ready_mode = READY_ALWAYS;
+    ready_budget = 0;
+
+    // cases
+    foreach (llr_first[i]) llr_first[i] = '1;
+    foreach (llr_second[i]) llr_second[i] = '1;
+    foreach (pay_first[i]) pay_first[i] = '0;
+    foreach (pay_second[i]) pay_second[i] = '0;
+    foreach (meta_first[i]) meta_first[i] = '0;
+    foreach (meta_second[i]) meta_second[i] = '0;
+    failed_first.delete();
+    failed_second.delete();
+    case_name[0] = "";
+    case_name[1] = "";
+
+    // chain and payload tracking
+    chain_slot = 0;
+    chain_frames = 0;
+    chain_blocks = 0;
+    foreach (frame_start_cycle[i]) frame_start_cycle[i] = 0;
+    next_block = 1;
+    blocks_done = 0;
+    foreach (block_sof_cycle[i]) block_sof_cycle[i] = 0;
+    foreach (block_end_cycle[i]) block_end_cycle[i] = 0;
+    framing_only = 1'b0;
+    block_open = 1'b0;
+    block_expected = 1'b0;
+    block_slot = 0;
+    block_number = 0;
+    block_beat = 0;
+    block_bit_errors = 0;
+    cut_pending = 1'b0;
+    cut_deadline = 0;
+    payload_bit_errors = 0;
+    detail_count = 0;
+    stray_beats = 0;
+
+    // llr input and counter events
+    gap_permille = 0;
+    beat_slot = -1;
+    beat_line = 0;
+    last_beat_cycle = 0;
+    last_beat_line = 0;
+    stream_hold = 0;
+    for (int i = 0; i < TIMED_COUNTERS; i++) event_cycles[i].delete();
+    inner_events_known = 1'b1;
+    framer_open = 1'b0;
+    framer_beats = 0;
+
+    // configuration link and counter accounts
+    request_open = 1'b0;
+    request_pending = 1'b0;
+    awaiting_offer = 1'b0;
+    request_end_cycle = 0;
+    last_transfer_cycle = 0;
+    expected_responses.delete();
+    packet_words.delete();
+    packet_open = 1'b0;
+    response_data = '0;
+    response_done_cycle = -10;
+    ready_returned = 1'b1;
+    clear_accounts();
+    for (int i = 0; i < COUNTERS; i++) begin
+      counter_reads[i] = 0;
+      read_hits[i] = 0;
+      write_hits[i] = 0;
+    end
+    sampled_inner_fails = '0;
+    sampled_fixes = '0;
+    sampled_stale = '0;
+    final_fixes = '0;
+    final_stale = '0;
+    sampled = 1'b0;
+    input_done = 1'b0;
+    first_open_cycle = 0;
+  endtask
+
+  // test selection: +test=NAME, or names with commas between them for tests run in turn
   initial begin
-    string test;
+    string list;
+    string tests [$];
+    int start;
+
+    if (!$value$plusargs("test=%s", list)) list = "workload";
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    void'($value$plusargs("seed=%d", seed));
+
+    foreach (tests[t]) begin
+      if (t > 0) restart_bench();
+      seed_sources();
+      $display("test %s, clock period %0.3f ns", tests[t], period_ns);
+
+      case (tests[t])
+        "workload": run_stream("workload", 0, 1'b0, OUTER_PEAK, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_POLL);
+        "clean": run_stream("clean", 0, 1'b0, OUTER_IDLE, 1'b0, OUTER_ON);
+        "gaps": run_stream("workload", 250, 1'b0, OUTER_PEAK, 1'b0, OUTER_ON);
+        "overload": run_stream("overload", 0, 1'b1, OUTER_OPEN, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
+        "directed": run_stream("directed", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
+        "chase": run_stream("chase", 0, 1'b0, OUTER_OPEN, 1'b0, OUTER_NEVER, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
+        "patches": run_stream("patches", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
+        "queued": run_stream("queued", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b0, 9);
+        "resume": run_stream("resume", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b1);
+        "dense": run_stream("dense", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
+        "reset": run_reset();
+        "frame_errors": run_frame_errors();
+        "config": run_config();
+        default: fail($sformatf("unknown test %s", tests[t]));
+      endcase
 
-    if (!$value$plusargs("test=%s", test)) test = "workload";
-    begin
-      int unsigned seed;
-      if ($value$plusargs("seed=%d", seed)) begin
-        gap_state ^= seed;
-        junk_state ^= seed << 7;
-        ready_state ^= seed << 3;
-      end
-    end
-    $display("test %s, clock period %0.3f ns", test, period_ns);
-
-    case (test)
-      "workload": run_stream("workload", 0, 1'b0, OUTER_PEAK, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_POLL);
-      "clean": run_stream("clean", 0, 1'b0, OUTER_IDLE, 1'b0, OUTER_ON);
-      "gaps": run_stream("workload", 250, 1'b0, OUTER_PEAK, 1'b0, OUTER_ON);
-      "overload": run_stream("overload", 0, 1'b1, OUTER_OPEN, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
-      "directed": run_stream("directed", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
-      "chase": run_stream("chase", 0, 1'b0, OUTER_OPEN, 1'b0, OUTER_NEVER, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
-      "patches": run_stream("patches", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
-      "queued": run_stream("queued", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b0, 9);
-      "resume": run_stream("resume", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b1);
-      "reset": run_reset();
-      "frame_errors": run_frame_errors();
-      "config": run_config();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+      if (expected_responses.size() != 0) fail($sformatf("%s: configuration responses still expected at the end", tests[t]));
+      $display("test %s ends in cycle %0d, %0d failures so far", tests[t], cycle, failures);
+    end
 
-    if (expected_responses.size() != 0) fail("configuration responses still expected at the end");
     finish_run();
   end
 
--- a/design.json
+++ b/design.json
@@ -52,7 +52,7 @@
     "seconds": 10,
     "plusargs": [
       "+test=workload",
-      "+test=clean",
+      "+test=dense,clean",
       "+test=gaps +seed=1",
       "+test=reset",
       "+test=frame_errors",
