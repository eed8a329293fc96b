--- a/tb/kosrae_fec_tb.sv
+++ b/tb/kosrae_fec_tb.sv
@@ -10,6 +10,7 @@
   localparam int MAX_FRAMES = 15;
   localparam int MAX_BLOCKS = 8;
   localparam int META_WORDS = 7;
+  localparam int MAX_FAILS = 256;
   localparam int FAIL_LIMIT = 20;
   localparam int DETAIL_LIMIT = 8;
   localparam int FLUSH_CYCLES = 300;
@@ -28,9 +29,33 @@
   localparam logic [7:0] REG_OUTER_FIXES = 8'h05;
   localparam logic [7:0] REG_STALE_DROPS = 8'h06;
   localparam logic [7:0] REG_SCRATCH = 8'h07;
-  localparam logic [31:0] ID_VALUE = 32'h4B46_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B46_0002;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
 
+  // counters by address less 2; the first three have event cycles at the ports
+  localparam int COUNTERS = 5;
+  localparam int FRAME_COUNTER = 0;
+  localparam int ERROR_COUNTER = 1;
+  localparam int INNER_COUNTER = 2;
+  localparam int FIX_COUNTER = 3;
+  localparam int STALE_COUNTER = 4;
+  localparam int TIMED_COUNTERS = 3;
+  localparam string COUNTER_NAME [COUNTERS] = '{"FRAMES", "FRAME_ERRORS", "INNER_FAILS", "OUTER_FIXES", "STALE_DROPS"};
+
+  // event cycles after the transfer of the beat that causes them: a frame's 1,102nd beat, the beat
+  // that shows a frame error, and a failed codeword's second beat at 8 test patterns
+  localparam int FRAME_EVENT_DELAY = 2;
+  localparam int ERROR_EVENT_DELAY = 2;
+  localparam int INNER_EVENT_DELAY = 12;
+
+  // how the stream runs read the counters
+  localparam int COUNTERS_SAMPLE = 0;
+  localparam int COUNTERS_POLL = 1;
+  localparam int COUNTERS_DIRECTED = 2;
+  localparam int POLL_GAP = 24;
+  // cycles ahead of a timed request at which the bench looks at cfg_in_ready
+  localparam int TIMED_LEAD = 24;
+
 
   localparam int DATA_ANY = 0;
   localparam int DATA_EXACT = 1;
@@ -183,6 +208,9 @@
   logic [31:0]  meta_first [META_WORDS];
   logic [31:0]  meta_second [META_WORDS];
   string        case_name [2];
+  // failed codewords by 551 times the frame plus the codeword
+  bit           failed_first [int];
+  bit           failed_second [int];
 
   function automatic logic [256:0] llr_line(int slot, int index);
     return slot == 0 ? llr_first[index] : llr_second[index];
@@ -196,6 +224,10 @@
     return slot == 0 ? meta_first[index] : meta_second[index];
   endfunction
 
+  function automatic bit codeword_failed(int slot, int index);
+    return slot == 0 ? failed_first.exists(index) : failed_second.exists(index);
+  endfunction
+
   function automatic int count_lines(input string path);
     int file;
     int count;
@@ -255,6 +287,27 @@
       fail($sformatf("case %s: payload file does not hold %0d blocks", name, blocks));
       finish_run();
     end
+
+    // the codewords behind meta word 2
+    if (slot == 0) failed_first.delete();
+    else failed_second.delete();
+    if (meta_word(slot, 2) != 0) begin
+      logic [31:0] fails [MAX_FAILS];
+      if (meta_word(slot, 2) > MAX_FAILS || count_lines({base, ".fails.hex"}) != meta_word(slot, 2)) begin
+        fail($sformatf("case %s: fails file does not hold %0d codewords", name, meta_word(slot, 2)));
+        finish_run();
+      end
+      foreach (fails[i]) fails[i] = '1;
+      $readmemh({base, ".fails.hex"}, fails);
+      for (int i = 0; i < meta_word(slot, 2); i++) begin
+        if ($isunknown(fails[i]) || fails[i] >= frames * CODEWORDS || codeword_failed(slot, fails[i])) begin
+          fail($sformatf("case %s: fails line %0d is missing, out of range or repeated", name, i));
+          finish_run();
+        end
+        if (slot == 0) failed_first[fails[i]] = 1'b1;
+        else failed_second[fails[i]] = 1'b1;
+      end
+    end
     $display("case %s: %0d frames, %0d blocks, %0d inner fails at %0d test patterns, %0d pre-FEC bit errors",
              name, frames, blocks, meta_word(slot, 2), meta_word(slot, 3), meta_word(slot, 4));
   endtask
@@ -445,34 +498,53 @@
   // llr input
   int gap_permille = 0;
 
+  // case and line of the beat on llr_data; slot -1 for junk
+  int beat_slot = -1;
+  int beat_line = 0;
+  int last_beat_cycle = 0;
+  int last_beat_line = 0;
+  int stream_hold = 0;
+
   task automatic drive_junk(input logic valid, input logic allow_sof);
     llr_valid = valid;
     llr_sof = allow_sof ? next_random(junk_state) % 2 == 1 : 1'b0;
     llr_data = junk_data();
+    beat_slot = -1;
   endtask
 
-  task automatic put_beat(input logic [256:0] line, input bit chain_frame);
+  task automatic put_beat(input int slot, input int index, input bit chain_frame);
+    logic [256:0] line;
+    line = llr_line(slot, index);
     llr_valid = 1'b1;
     llr_sof = line[256];
     llr_data = line[255:0];
+    beat_slot = slot;
+    beat_line = index;
+    last_beat_cycle = cycle;
+    last_beat_line = index;
     if (chain_frame) begin
       frame_start_cycle[chain_frames] = cycle;
       chain_frames++;
     end
   endtask
 
-  task automatic drive_beat(input logic [256:0] line, input bit chain_frame);
+  task automatic drive_beat(input int slot, input int index, input bit chain_frame);
+    while (stream_hold > 0) begin
+      @(negedge clk);
+      drive_junk(1'b0, 1'b1);
+      stream_hold--;
+    end
     while (gap_permille > 0 && next_random(gap_state) % 1000 < gap_permille) begin
       @(negedge clk);
       drive_junk(1'b0, 1'b1);
     end
     @(negedge clk);
-    put_beat(line, chain_frame);
+    put_beat(slot, index, chain_frame);
   endtask
 
   task automatic send_beats(input int slot, input int frame, input int first, input int last);
     for (int b = first; b < last; b++) begin
-      drive_beat(llr_line(slot, frame * FRAME_BEATS + b), b == 0);
+      drive_beat(slot, frame * FRAME_BEATS + b, b == 0);
     end
   endtask
 
@@ -485,6 +557,67 @@
     drive_junk(1'b0, 1'b1);
   endtask
 
+  // counter events as the ports give them, from the beats that the design takes
+  int event_cycles [TIMED_COUNTERS][$];
+  bit inner_events_known = 1'b1;
+  bit framer_open = 1'b0;
+  int framer_beats = 0;
+
+  // whether a restart drops codewords still in the inner decoder is left open, so their fails are not
+  // counted on
+  task automatic frame_error();
+    int inner_count;
+    event_cycles[ERROR_COUNTER].push_back(cycle + ERROR_EVENT_DELAY);
+    inner_count = event_cycles[INNER_COUNTER].size();
+    if (inner_count != 0 && event_cycles[INNER_COUNTER][inner_count - 1] > cycle) inner_events_known = 1'b0;
+  endtask
+
+  task automatic count_beat(input logic sof, input int slot, input int index);
+    if (sof) begin
+      if (framer_open && framer_beats < FRAME_BEATS) frame_error();
+      framer_open = 1'b1;
+      framer_beats = 0;
+    end else if (!framer_open) begin
+      return;
+    end else if (framer_beats == FRAME_BEATS) begin
+      frame_error();
+      framer_open = 1'b0;
+      return;
+    end
+    framer_beats++;
+    if (slot < 0 || index % FRAME_BEATS != framer_beats - 1) inner_events_known = 1'b0;
+
+    // a codeword is complete with its second beat
+    if (framer_beats % 2 == 0 && slot >= 0 && codeword_failed(slot, index / FRAME_BEATS * CODEWORDS + framer_beats / 2 - 1)) begin
+      event_cycles[INNER_COUNTER].push_back(cycle + INNER_EVENT_DELAY);
+    end
+    if (framer_beats == FRAME_BEATS) event_cycles[FRAME_COUNTER].push_back(cycle + FRAME_EVENT_DELAY);
+  endtask
+
+  // cycle still holds the number of the cycle that this edge ends
+  always @(posedge clk) begin
+    if (!ports_open_expected) begin
+      for (int i = 0; i < TIMED_COUNTERS; i++) event_cycles[i].delete();
+      inner_events_known = 1'b1;
+      framer_open = 1'b0;
+    end else if (llr_valid) begin
+      count_beat(llr_sof, beat_slot, beat_line);
+    end
+  end
+
+  function automatic int count_events(int counter, int first, int last);
+    int count;
+    count = 0;
+    for (int i = 0; i < event_cycles[counter].size(); i++) begin
+      if (event_cycles[counter][i] >= first && event_cycles[counter][i] <= last) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic bit events_known(int counter);
+    return counter < TIMED_COUNTERS && (counter != INNER_COUNTER || inner_events_known);
+  endfunction
+
   // configuration link: request side
   bit request_open = 1'b0;
   bit request_pending = 1'b0;
@@ -530,6 +663,8 @@
     int          data_rule;
     logic [31:0] data;
     string       what;
+    bit          writes;
+    int          execute;
   } response_t;
 
   response_t   expected_responses [$];
@@ -546,17 +681,74 @@
     return {8'h80 | opcode, 14'd0, malformed, unmapped, address};
   endfunction
 
+  // called once the request's last word is transferred
   task automatic expect_response(input logic [31:0] header, input bit has_data, input int data_rule,
-                                 input logic [31:0] data, input string what);
+                                 input logic [31:0] data, input string what, input bit writes = 1'b0);
     response_t response;
     response.header = header;
     response.has_data = has_data;
     response.data_rule = data_rule;
     response.data = data;
     response.what = what;
+    response.writes = writes;
+    response.execute = request_end_cycle + 1;
     expected_responses.push_back(response);
   endtask
 
+  // Counters since the last reset: the sum of the values read, the events lost to clearing writes,
+  // and the first event cycle that the present value holds. A read returns the events up to the
+  // cycle before it executes and leaves the event of its own cycle in the counter, while a clearing
+  // write drops that event.
+  logic [31:0] read_total [COUNTERS];
+  int          lost_events [COUNTERS];
+  bit          total_known [COUNTERS];
+  int          value_since [COUNTERS];
+  int          counter_reads [COUNTERS];
+  int          read_hits [COUNTERS];
+  int          write_hits [COUNTERS];
+
+  task automatic clear_accounts();
+    for (int i = 0; i < COUNTERS; i++) begin
+      read_total[i] = '0;
+      lost_events[i] = 0;
+      total_known[i] = 1'b1;
+      value_since[i] = 0;
+    end
+  endtask
+
+  task automatic counter_read(input int counter, input logic [31:0] value, input int execute, input string what);
+    int expected;
+    if (events_known(counter)) begin
+      expected = count_events(counter, value_since[counter], execute - 1);
+      if (value != expected) begin
+        fail($sformatf("%s: %s read %0d in cycle %0d, but %0d events fell in cycles %0d to %0d", what,
+                       COUNTER_NAME[counter], value, execute, expected, value_since[counter], execute - 1));
+      end
+      if (count_events(counter, execute, execute) != 0) read_hits[counter]++;
+    end else if (value > 2 * (execute - value_since[counter])) begin
+      // the two component decoders give at most two results a cycle
+      fail($sformatf("%s: %s read %0d in cycle %0d, only %0d cycles after the previous read executed", what,
+                     COUNTER_NAME[counter], value, execute, execute - value_since[counter]));
+    end
+    value_since[counter] = execute;
+    read_total[counter] += value;
+    counter_reads[counter]++;
+  endtask
+
+  task automatic counter_cleared(input int counter, input int execute);
+    if (events_known(counter)) begin
+      lost_events[counter] += count_events(counter, value_since[counter], execute);
+      if (count_events(counter, execute, execute) != 0) write_hits[counter]++;
+    end else begin
+      total_known[counter] = 1'b0;
+    end
+    value_since[counter] = execute + 1;
+  endtask
+
+  function automatic int counter_total(int counter);
+    return int'(read_total[counter]) + lost_events[counter];
+  endfunction
+
   task automatic check_packet();
     response_t response;
     if (expected_responses.size() == 0) begin
@@ -579,6 +771,14 @@
         fail($sformatf("%s: read data %08h, expected %08h or 0", response.what, packet_words[1], response.data));
       end
     end
+
+    // a read of a mapped counter returns its value and clears it, extra words or not
+    if (response.header[7:0] >= REG_FRAMES && response.header[7:0] <= REG_STALE_DROPS) begin
+      if (response.header[31:24] == (8'h80 | OP_READ) && !response.header[8] && packet_words.size() == 2) begin
+        counter_read(response.header[7:0] - REG_FRAMES, packet_words[1], response.execute, response.what);
+      end
+      if (response.writes) counter_cleared(response.header[7:0] - REG_FRAMES, response.execute);
+    end
   endtask
 
   task automatic take_response_word();
@@ -617,6 +817,7 @@
       request_pending = 1'b0;
       awaiting_offer = 1'b0;
       ready_returned = 1'b1;
+      clear_accounts();
     end else if (checks_on) begin
       if (request_pending && cycle > request_end_cycle && cfg_in_ready) begin
         fail($sformatf("cfg_in_ready is 1 in cycle T+%0d while the response is pending",
@@ -677,7 +878,7 @@
     cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, address});
     cfg_word(1'b0, 1'b1, value);
     expect_response(response_header(OP_WRITE, 1'b0, address == REG_ID || address > REG_SCRATCH, address),
-                    1'b0, DATA_ANY, '0, what);
+                    1'b0, DATA_ANY, '0, what, address != REG_ID && address <= REG_SCRATCH);
   endtask
 
   task automatic write_register(input logic [7:0] address, input logic [31:0] value);
@@ -686,6 +887,98 @@
     wait_responses();
   endtask
 
+  task automatic read_counter(input logic [7:0] address, input string what);
+    queue_read(address, DATA_ANY, '0, what);
+    cfg_release();
+    wait_responses();
+  endtask
+
+  // reads a counter and checks the events since reset: the values read and those that clearing writes dropped
+  task automatic check_total(input logic [7:0] address, input int total, input string what);
+    int counter;
+    counter = address - REG_FRAMES;
+    read_counter(address, what);
+    if (!total_known[counter]) begin
+      fail($sformatf("%s: a clearing write dropped an unknown count", what));
+    end else if (counter_total(counter) != total) begin
+      fail($sformatf("%s: reads since reset sum to %0d and clearing writes dropped %0d, expected %0d in all", what,
+                     read_total[counter], lost_events[counter], total));
+    end
+  endtask
+
+  // event cycles ahead, for a stream of slot 0 sent on without gaps from its last beat
+  function automatic int beat_cycle(int line);
+    return last_beat_cycle + line - last_beat_line;
+  endfunction
+
+  function automatic int next_event(int counter, int first_cycle, int frames);
+    int line;
+    if (counter == FRAME_COUNTER) begin
+      for (int f = 0; f < frames; f++) begin
+        line = f * FRAME_BEATS + FRAME_BEATS - 1;
+        if (line > last_beat_line && beat_cycle(line) + FRAME_EVENT_DELAY >= first_cycle) return beat_cycle(line) + FRAME_EVENT_DELAY;
+      end
+    end else begin
+      foreach (failed_first[index]) begin
+        line = index / CODEWORDS * FRAME_BEATS + 2 * (index % CODEWORDS) + 1;
+        if (line > last_beat_line && beat_cycle(line) + INNER_EVENT_DELAY >= first_cycle) return beat_cycle(line) + INNER_EVENT_DELAY;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Finds the next event of a counter and waits until shortly before it. The design raises
+  // cfg_in_ready every other cycle while the link is idle, and requests keep that pattern, so where
+  // it leaves ready at 0 in the cycle before the event, the LLR stream is held for one cycle, which
+  // moves the event instead. A request that still misses its cycle is checked all the same.
+  task automatic wait_event(input int counter, input int frames, output int execute);
+    bit previous;
+    bit ready_then;
+    execute = next_event(counter, cycle + TIMED_LEAD + 4, frames);
+    if (execute < 0) return;
+    while (cycle < execute - 1 - TIMED_LEAD) @(negedge clk);
+    previous = cfg_in_ready;
+    @(negedge clk);
+    ready_then = previous == cfg_in_ready ? cfg_in_ready : cfg_in_ready ^ ((execute - 1 - cycle) % 2 == 1);
+    if (!ready_then) begin
+      stream_hold = 1;
+      while (stream_hold != 0) @(negedge clk);
+      execute = next_event(counter, execute, frames);
+    end
+  endtask
+
+  task automatic timed_read(input logic [7:0] address, input int frames, input string what);
+    int execute;
+    wait_event(address - REG_FRAMES, frames, execute);
+    if (execute < 0) begin
+      fail($sformatf("%s: no event ahead", what));
+      return;
+    end
+    while (cycle < execute - 2) @(negedge clk);
+    queue_read(address, DATA_ANY, '0, what);
+    cfg_release();
+    wait_responses();
+  endtask
+
+  // the header goes two cycles ahead of the data word, in the previous ready cycle
+  task automatic timed_write(input logic [7:0] address, input logic [31:0] value, input int frames,
+                             input string what);
+    int execute;
+    wait_event(address - REG_FRAMES, frames, execute);
+    if (execute < 0) begin
+      fail($sformatf("%s: no event ahead", what));
+      return;
+    end
+    while (cycle < execute - 4) @(negedge clk);
+    cfg_word(1'b1, 1'b0, {OP_WRITE, 16'h0000, address});
+    @(negedge clk);
+    cfg_in_valid = 1'b0;
+    cfg_word(1'b0, 1'b1, value);
+    expect_response(response_header(OP_WRITE, 1'b0, 1'b0, address), 1'b0, DATA_ANY, '0, what, 1'b1);
+    cfg_release();
+    wait_responses();
+  endtask
+
   // resets
   int first_open_cycle = 0;
 
@@ -747,57 +1040,153 @@
   logic [31:0] final_stale;
   bit          sampled = 1'b0;
 
-  // exact counts come from the case where its construction fixes them; the rules cover the rest
+  // Exact counts come from the case where its construction fixes them; the rules cover the rest.
+  // Reads clear the counters, so each count is the sum of the values read since reset.
   task automatic check_counters(input int frames, input int frame_errors, input int inner_fails,
                                 input int outer_rule, input logic [31:0] fixes, input logic [31:0] stale);
-    logic [31:0] value;
-    check_register(REG_FRAMES, frames, "FRAMES");
-    check_register(REG_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
-    if (inner_fails >= 0) check_register(REG_INNER_FAILS, inner_fails, "INNER_FAILS");
-    read_register(REG_OUTER_FIXES, value);
-    $display("OUTER_FIXES %0d", value);
-    final_fixes = value;
-    if (fixes != ANY_COUNT && value != fixes) fail($sformatf("OUTER_FIXES is %0d, the case fixes %0d", value, fixes));
-    if (outer_rule == OUTER_IDLE && value != 0) fail($sformatf("OUTER_FIXES is %0d on an error-free stream", value));
-    if (outer_rule >= OUTER_BUSY && value == 0) fail("OUTER_FIXES is 0 on a stream whose errors need the outer code");
-    read_register(REG_STALE_DROPS, value);
-    $display("STALE_DROPS %0d", value);
-    final_stale = value;
-    if (stale != ANY_COUNT && value != stale) fail($sformatf("STALE_DROPS is %0d, the case allows %0d", value, stale));
-    if (outer_rule == OUTER_IDLE && value != 0) fail($sformatf("STALE_DROPS is %0d on an error-free stream", value));
+    check_total(REG_FRAMES, frames, "FRAMES");
+    check_total(REG_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
+    if (inner_fails >= 0) check_total(REG_INNER_FAILS, inner_fails, "INNER_FAILS");
+    read_counter(REG_OUTER_FIXES, "OUTER_FIXES");
+    read_counter(REG_STALE_DROPS, "STALE_DROPS");
+
+    // Each final read cleared its counter. The first three get no event after the flush, and the
+    // outer decoders may still find a fix, so the other two only hold what came since their reads.
+    for (int i = 0; i < COUNTERS; i++) read_counter(8'(REG_FRAMES + i), {COUNTER_NAME[i], " read again at the end"});
+    final_fixes = counter_total(FIX_COUNTER);
+    $display("OUTER_FIXES %0d in %0d reads", final_fixes, counter_reads[FIX_COUNTER]);
+    if (!total_known[FIX_COUNTER]) fail("OUTER_FIXES: a clearing write dropped an unknown count");
+    if (fixes != ANY_COUNT && final_fixes != fixes) fail($sformatf("OUTER_FIXES is %0d, the case fixes %0d", final_fixes, fixes));
+    if (outer_rule == OUTER_IDLE && final_fixes != 0) fail($sformatf("OUTER_FIXES is %0d on an error-free stream", final_fixes));
+    if (outer_rule >= OUTER_BUSY && final_fixes == 0) fail("OUTER_FIXES is 0 on a stream whose errors need the outer code");
+    final_stale = counter_total(STALE_COUNTER);
+    $display("STALE_DROPS %0d in %0d reads", final_stale, counter_reads[STALE_COUNTER]);
+    if (!total_known[STALE_COUNTER]) fail("STALE_DROPS: a clearing write dropped an unknown count");
+    if (stale != ANY_COUNT && final_stale != stale) fail($sformatf("STALE_DROPS is %0d, the case allows %0d", final_stale, stale));
+    if (outer_rule == OUTER_IDLE && final_stale != 0) fail($sformatf("STALE_DROPS is %0d on an error-free stream", final_stale));
 
     // at the peak rate the two decoders' results meet on shared bits many times a period, so a
     // sustained run without a single stale drop means that marking or its counter is broken
-    if (outer_rule == OUTER_PEAK && value == 0) fail("STALE_DROPS is 0 after a sustained run at the peak rate");
+    if (outer_rule == OUTER_PEAK && final_stale == 0) fail("STALE_DROPS is 0 after a sustained run at the peak rate");
   endtask
 
-  // counters read in mid-stream must not exceed the final ones; OUTER_FIXES goes last, so that its
-  // address stays on the link while later events count
-  task automatic sample_counters(input int frame_number);
+  // OUTER_FIXES goes last, so that its address stays on the link while later events count
+  task automatic sample_counters(input int frame_number, input int frame_errors);
     wait (chain_frames == frame_number + 1);
     repeat (200) @(negedge clk);
-    check_register(REG_FRAMES, frame_number, $sformatf("FRAMES during frame %0d", frame_number));
-    check_register(REG_FRAME_ERRORS, 32'd0, "FRAME_ERRORS in mid-stream");
-    read_register(REG_INNER_FAILS, sampled_inner_fails);
-    read_register(REG_STALE_DROPS, sampled_stale);
-    read_register(REG_OUTER_FIXES, sampled_fixes);
-    $display("during frame %0d: INNER_FAILS %0d, STALE_DROPS %0d, OUTER_FIXES %0d", frame_number,
+    check_total(REG_FRAMES, frame_number, $sformatf("FRAMES during frame %0d", frame_number));
+    check_total(REG_FRAME_ERRORS, frame_errors, "FRAME_ERRORS in mid-stream");
+    read_counter(REG_INNER_FAILS, "INNER_FAILS in mid-stream");
+    read_counter(REG_STALE_DROPS, "STALE_DROPS in mid-stream");
+    read_counter(REG_OUTER_FIXES, "OUTER_FIXES in mid-stream");
+    sampled_inner_fails = counter_total(INNER_COUNTER);
+    sampled_stale = counter_total(STALE_COUNTER);
+    sampled_fixes = counter_total(FIX_COUNTER);
+    $display("up to frame %0d: INNER_FAILS %0d, STALE_DROPS %0d, OUTER_FIXES %0d", frame_number,
              sampled_inner_fails, sampled_stale, sampled_fixes);
     sampled = 1'b1;
   endtask
 
-  task automatic check_samples(input logic [31:0] inner_fails);
-    if (!sampled) fail("counters were not sampled in mid-stream");
-    else begin
-      if (sampled_inner_fails > inner_fails) fail($sformatf("INNER_FAILS went from %0d down to %0d",
-                                                           sampled_inner_fails, inner_fails));
-      if (sampled_stale > final_stale) fail($sformatf("STALE_DROPS went from %0d down to %0d", sampled_stale,
-                                                     final_stale));
-      if (sampled_fixes > final_fixes) fail($sformatf("OUTER_FIXES went from %0d down to %0d", sampled_fixes,
-                                                     final_fixes));
+  // reads the counters in turn until the stream has been sent; every value of the first three is
+  // checked against the events, and the stream's end checks the sums
+  bit input_done = 1'b0;
+
+  task automatic poll_counters();
+    int counter;
+    counter = 0;
+    while (!input_done) begin
+      read_counter(8'(REG_FRAMES + counter), $sformatf("%s poll", COUNTER_NAME[counter]));
+      counter = (counter + 1) % COUNTERS;
+      repeat (POLL_GAP) @(negedge clk);
     end
   endtask
 
+  // Requests that execute but neither read nor write: unknown opcodes, among them the read opcode with
+  // each one of bits 2 to 7 set, one with a data word, and a write header with last. None of them
+  // clears, so the next read of the counter must return every event that it holds.
+  task automatic requests_without_clear(input int counter);
+    logic [7:0] unknown_opcodes [8] = '{8'h00, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81, 8'hFF};
+    logic [7:0] address;
+
+    address = 8'(REG_FRAMES + counter);
+    if (events_known(counter) && count_events(counter, value_since[counter], cycle - 1) == 0) begin
+      fail($sformatf("%s holds no event before the requests that must not clear it", COUNTER_NAME[counter]));
+    end
+    foreach (unknown_opcodes[j]) begin
+      cfg_word(1'b1, 1'b1, {unknown_opcodes[j], 16'h0000, address});
+      expect_response(response_header(unknown_opcodes[j], 1'b1, 1'b0, address), 1'b0, DATA_ANY, '0,
+                      $sformatf("unknown opcode %02h to %s", unknown_opcodes[j], COUNTER_NAME[counter]));
+    end
+    cfg_word(1'b1, 1'b0, {8'h03, 16'h0000, address});
+    cfg_word(1'b0, 1'b1, 32'hFFFF_FFFF);
+    expect_response(response_header(8'h03, 1'b1, 1'b0, address), 1'b0, DATA_ANY, '0,
+                    $sformatf("unknown opcode 03 with a data word to %s", COUNTER_NAME[counter]));
+    cfg_word(1'b1, 1'b1, {OP_WRITE, 16'h0000, address});
+    expect_response(response_header(OP_WRITE, 1'b1, 1'b0, address), 1'b0, DATA_ANY, '0,
+                    {COUNTER_NAME[counter], " write header with last"});
+    cfg_release();
+    wait_responses();
+  endtask
+
+  // Every counter read twice in mid-stream, with reads and clearing writes in event cycles, a read
+  // with an extra word, a read cut by a new packet and requests that neither read nor write. The reads
+  // check FRAMES, FRAME_ERRORS and INNER_FAILS value by value, and the stream's end checks every sum.
+  task automatic directed_counter_reads(input int frames, input logic [31:0] control);
+    int target;
+
+    wait (chain_frames == 2);
+    repeat (20) @(negedge clk);
+    check_register(REG_ID, ID_VALUE, "ID in mid-stream");
+
+    // FRAME_ERRORS holds the error of the short frame; FRAMES and INNER_FAILS get theirs after the
+    // reads in event cycles, which leave them at 1
+    requests_without_clear(ERROR_COUNTER);
+    requests_without_clear(FIX_COUNTER);
+    requests_without_clear(STALE_COUNTER);
+    for (int i = 0; i < COUNTERS; i++) read_counter(8'(REG_FRAMES + i), {"first ", COUNTER_NAME[i], " read in mid-stream"});
+
+    // INNER_FAILS cleared and read in the cycles of failed codewords
+    timed_write(REG_INNER_FAILS, 32'hFFFF_FFFF, frames, "INNER_FAILS cleared in the cycle of a failed codeword");
+    read_counter(REG_INNER_FAILS, "INNER_FAILS after its clearing write");
+    timed_read(REG_INNER_FAILS, frames, "INNER_FAILS read in the cycle of a failed codeword");
+    requests_without_clear(INNER_COUNTER);
+    read_counter(REG_INNER_FAILS, "INNER_FAILS after a read in an event cycle");
+
+    // FRAMES read and cleared in the cycles of frame ends
+    timed_read(REG_FRAMES, frames, "FRAMES read in the cycle of a frame end");
+    requests_without_clear(FRAME_COUNTER);
+    read_counter(REG_FRAMES, "FRAMES after a read in an event cycle");
+    timed_write(REG_FRAMES, 32'h0000_0000, frames, "FRAMES cleared in the cycle of a frame end");
+    read_counter(REG_FRAMES, "FRAMES after its clearing write");
+
+    // Reads that must not clear, once a frame end has set FRAMES to 1: reads cut by a new packet,
+    // reads of the other registers, and unmapped addresses whose low bits are those of FRAMES and
+    // INNER_FAILS. Reads with an extra word then clear FRAMES and INNER_FAILS.
+    target = next_event(FRAME_COUNTER, cycle, frames);
+    while (cycle <= target) @(negedge clk);
+    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_FRAMES});
+    queue_read(REG_SCRATCH, DATA_EXACT, 32'h0, "SCRATCH read that cuts a FRAMES read");
+    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_INNER_FAILS});
+    queue_read(REG_CONTROL, DATA_EXACT, control, "CONTROL read that cuts an INNER_FAILS read");
+    queue_read(REG_ID, DATA_EXACT, ID_VALUE, "ID between counter reads");
+    queue_read(8'h0A, DATA_EXACT, 32'd0, "unmapped 0A between counter reads");
+    queue_read(8'hFC, DATA_EXACT, 32'd0, "unmapped FC between counter reads");
+    cfg_release();
+    wait_responses();
+    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_FRAMES});
+    cfg_word(1'b0, 1'b1, 32'hDEAD_0006);
+    expect_response(response_header(OP_READ, 1'b1, 1'b0, REG_FRAMES), 1'b1, DATA_ANY, '0,
+                    "FRAMES read with an extra word");
+    cfg_word(1'b1, 1'b0, {OP_READ, 16'h0000, REG_INNER_FAILS});
+    cfg_word(1'b0, 1'b1, 32'hDEAD_0005);
+    expect_response(response_header(OP_READ, 1'b1, 1'b0, REG_INNER_FAILS), 1'b1, DATA_ANY, '0,
+                    "INNER_FAILS read with an extra word");
+    cfg_release();
+    wait_responses();
+
+    for (int i = 0; i < COUNTERS; i++) read_counter(8'(REG_FRAMES + i), {"second ", COUNTER_NAME[i], " read in mid-stream"});
+  endtask
+
   task automatic wait_blocks(input int count);
     int limit;
     limit = cycle + 2 * FRAME_BEATS;
@@ -825,12 +1214,35 @@
              cycle - frame_start_cycle[frame_number], frame_number);
   endtask
 
+  // reads in mid-stream, and those that executed in the cycle of an event
+  task automatic check_samples(input int counter_mode);
+    $display("counter reads: %0d FRAMES, %0d FRAME_ERRORS, %0d INNER_FAILS, %0d OUTER_FIXES, %0d STALE_DROPS",
+             counter_reads[0], counter_reads[1], counter_reads[2], counter_reads[3], counter_reads[4]);
+    $display("in an event cycle: reads of FRAMES %0d, FRAME_ERRORS %0d, INNER_FAILS %0d; clearing writes of FRAMES %0d, INNER_FAILS %0d",
+             read_hits[FRAME_COUNTER], read_hits[ERROR_COUNTER], read_hits[INNER_COUNTER], write_hits[FRAME_COUNTER],
+             write_hits[INNER_COUNTER]);
+    if (counter_mode == COUNTERS_POLL) begin
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (counter_reads[i] < 4) fail($sformatf("%s was read %0d times in the polled stream", COUNTER_NAME[i], counter_reads[i]));
+      end
+    end else if (!sampled) begin
+      fail("counters were not sampled in mid-stream");
+    end
+    if (counter_mode == COUNTERS_DIRECTED) begin
+      if (read_hits[FRAME_COUNTER] == 0) fail("no FRAMES read executed in the cycle of a frame end");
+      if (read_hits[INNER_COUNTER] == 0) fail("no INNER_FAILS read executed in the cycle of a failed codeword");
+      if (write_hits[FRAME_COUNTER] == 0) fail("no clearing write of FRAMES executed in the cycle of a frame end");
+      if (write_hits[INNER_COUNTER] == 0) fail("no clearing write of INNER_FAILS executed in the cycle of a failed codeword");
+    end
+  endtask
+
   // whole streams; with outer decoding off the payload is the inner decoder's output
   task automatic run_stream(input string name, input int gap, input bit framing, input int outer_rule,
                             input bit figure, input int enable_frame, input bit settled = 1'b0,
-                            input int resume_frame = OUTER_NEVER);
+                            input int resume_frame = OUTER_NEVER, input int counter_mode = COUNTERS_SAMPLE);
     int frames;
     int blocks;
+    int frame_errors;
     real cycles_per_codeword;
 
     load_case(0, name);
@@ -840,19 +1252,44 @@
     watchdog_cycles = (frames * FRAME_BEATS * (1000 + 2 * gap)) / 1000 + 4000;
 
     initial_reset();
+
+    // a counter read in the first open cycle executes in the next
+    if (counter_mode == COUNTERS_DIRECTED) begin
+      cfg_word_now(1'b1, 1'b1, {OP_READ, 16'h0000, REG_FRAMES});
+      if (last_transfer_cycle != first_open_cycle) fail("FRAMES read not taken in the first open cycle");
+      expect_response(response_header(OP_READ, 1'b0, 1'b0, REG_FRAMES), 1'b1, DATA_EXACT, 32'd0,
+                      "FRAMES in the first open cycle");
+      cfg_release();
+      wait_responses();
+    end
     if (enable_frame != OUTER_ON) begin
       write_register(REG_CONTROL, 32'h0);
       check_register(REG_CONTROL, 32'h0, "CONTROL with outer decoding off");
     end
     chain_restart(0, blocks, 0);
     gap_permille = gap;
+
+    // the directed counter reads start with a short frame, so that FRAME_ERRORS has an event
+    frame_errors = 0;
+    if (counter_mode == COUNTERS_DIRECTED) begin
+      for (int b = 0; b < 3; b++) drive_beat(0, b, 1'b0);
+      frame_errors = 1;
+    end
+
     // the mid-stream sample follows the switch, so that the two never share the link
     if (enable_frame != OUTER_NEVER && enable_frame > frames / 2) fail("outer decoding switched on after the sample");
+    input_done = 1'b0;
     fork
-      send_frames(0, 0, frames);
+      begin
+        send_frames(0, 0, frames);
+        stop_input();
+        input_done = 1'b1;
+      end
       begin
         if (enable_frame != OUTER_ON && enable_frame != OUTER_NEVER) switch_on(enable_frame);
-        sample_counters(frames / 2);
+        if (counter_mode == COUNTERS_DIRECTED) directed_counter_reads(frames, enable_frame == OUTER_ON);
+        if (counter_mode == COUNTERS_POLL) poll_counters();
+        else sample_counters(frames / 2, frame_errors);
 
         // a pause in the period of the switch, after the sample, and outer decoding on again later
         if (resume_frame != OUTER_NEVER) begin
@@ -867,8 +1304,8 @@
     check_chain_done(name);
 
     // every frame has reached the counters once the input and the inner decoder are empty
-    check_counters(frames, 0, meta_word(0, 2), outer_rule, meta_word(0, 5), meta_word(0, 6));
-    check_samples(meta_word(0, 2));
+    check_counters(frames, frame_errors, meta_word(0, 2), outer_rule, meta_word(0, 5), meta_word(0, 6));
+    check_samples(counter_mode);
 
     // Every fix of a settled case lies in the first words that the decoders read once outer decoding
     // is switched on during the transfer, and the sample is taken well before the column pass ends.
@@ -896,7 +1333,7 @@
     initial_reset();
 
     // one short frame first, so that FRAME_ERRORS is not at its reset value
-    for (int b = 0; b < 3; b++) drive_beat(llr_line(1, b), 1'b0);
+    for (int b = 0; b < 3; b++) drive_beat(1, b, 1'b0);
     chain_restart(0, 1, 0);
 
     fork
@@ -911,8 +1348,8 @@
         write_register(REG_SCRATCH, 32'h5A5A_C3C3);
         check_register(REG_CONTROL, 32'h0, "CONTROL before reset");
         check_register(REG_SCRATCH, 32'h5A5A_C3C3, "SCRATCH before reset");
-        check_register(REG_FRAMES, 32'd7, "FRAMES in period 7");
-        check_register(REG_FRAME_ERRORS, 32'd1, "FRAME_ERRORS after a short frame");
+        check_total(REG_FRAMES, 7, "FRAMES in period 7");
+        check_total(REG_FRAME_ERRORS, 1, "FRAME_ERRORS after a short frame");
         read_register(REG_INNER_FAILS, value);
         $display("before reset: INNER_FAILS %0d", value);
         read_register(REG_OUTER_FIXES, value);
@@ -929,7 +1366,7 @@
       begin
         chain_restart(1, 1, 1);
         pulse_reset(4, 1'b1);
-        put_beat(llr_line(1, 0), 1'b1);
+        put_beat(1, 0, 1'b1);
         send_beats(1, 0, 1, FRAME_BEATS);
         send_frames(1, 1, 7);
         stop_input();
@@ -991,8 +1428,8 @@
     check_chain_done("chain after the long frame");
 
     // frames that reached 1,102 beats: 7, then 8 with the long one, then 8
-    check_register(REG_FRAMES, 32'd23, "FRAMES");
-    check_register(REG_FRAME_ERRORS, 32'd2, "FRAME_ERRORS");
+    check_total(REG_FRAMES, 23, "FRAMES");
+    check_total(REG_FRAME_ERRORS, 2, "FRAME_ERRORS");
   endtask
 
   // configuration traffic
@@ -1124,7 +1561,7 @@
     join
     stop_input();
     repeat (FLUSH_CYCLES) @(negedge clk);
-    check_register(REG_FRAMES, 32'd4, "FRAMES after four frames");
+    check_total(REG_FRAMES, 4, "FRAMES after four frames");
     read_register(REG_INNER_FAILS, value);
     $display("INNER_FAILS after frames 0 to 3 of overload: %0d", value);
     if (value == 0) fail("INNER_FAILS is 0 after frames beyond correction");
@@ -1134,23 +1571,25 @@
     // outer decoding on again for one frame, then two frame errors from short frames
     write_register(REG_CONTROL, 32'h1);
     send_frames(0, 4, 1);
-    drive_beat(llr_line(1, 0), 1'b0);
-    for (int b = 1; b < 4; b++) drive_beat(llr_line(1, b), 1'b0);
-    drive_beat(llr_line(1, 0), 1'b0);
-    for (int b = 1; b < 4; b++) drive_beat(llr_line(1, b), 1'b0);
-    drive_beat(llr_line(1, 0), 1'b0);
+    drive_beat(1, 0, 1'b0);
+    for (int b = 1; b < 4; b++) drive_beat(1, b, 1'b0);
+    drive_beat(1, 0, 1'b0);
+    for (int b = 1; b < 4; b++) drive_beat(1, b, 1'b0);
+    drive_beat(1, 0, 1'b0);
     stop_input();
     repeat (FLUSH_CYCLES) @(negedge clk);
-    check_register(REG_FRAMES, 32'd5, "FRAMES after five frames");
-    check_register(REG_FRAME_ERRORS, 32'd2, "FRAME_ERRORS after two short frames");
-    read_register(REG_OUTER_FIXES, value);
-    $display("OUTER_FIXES after one frame with OUTER_EN 1: %0d", value);
-    if (value == 0) fail("OUTER_FIXES is 0 after a period of outer decoding on frames with errors");
+    // the writes clear what the reads have left, and the totals count what they dropped; OUTER_FIXES
+    // is read first, so its clearing write meets a counter that the read has cleared already
     queue_write(REG_FRAMES, 32'hFFFF_FFFF, "FRAMES clear");
     queue_write(REG_FRAME_ERRORS, 32'h0, "FRAME_ERRORS clear");
     queue_write(REG_INNER_FAILS, 32'h1234_5678, "INNER_FAILS clear");
-    queue_write(REG_OUTER_FIXES, 32'h1, "OUTER_FIXES clear");
     queue_write(REG_STALE_DROPS, 32'h1, "STALE_DROPS clear");
+    cfg_release();
+    wait_responses();
+    read_register(REG_OUTER_FIXES, value);
+    $display("OUTER_FIXES after one frame with OUTER_EN 1: %0d", value);
+    if (value == 0) fail("OUTER_FIXES is 0 after a period of outer decoding on frames with errors");
+    queue_write(REG_OUTER_FIXES, 32'h1, "OUTER_FIXES clear");
     queue_read(REG_FRAMES, DATA_EXACT, 0, "FRAMES cleared");
     queue_read(REG_FRAME_ERRORS, DATA_EXACT, 0, "FRAME_ERRORS cleared");
     queue_read(REG_INNER_FAILS, DATA_EXACT, 0, "INNER_FAILS cleared");
@@ -1158,6 +1597,12 @@
     queue_read(REG_STALE_DROPS, DATA_EXACT, 0, "STALE_DROPS cleared");
     cfg_release();
     wait_responses();
+    check_total(REG_FRAMES, 5, "FRAMES after five frames");
+    check_total(REG_FRAME_ERRORS, 2, "FRAME_ERRORS after two short frames");
+    if (lost_events[FRAME_COUNTER] != 1 || lost_events[ERROR_COUNTER] != 2) begin
+      fail($sformatf("the clearing writes dropped %0d frames and %0d frame errors, expected 1 and 2",
+                     lost_events[FRAME_COUNTER], lost_events[ERROR_COUNTER]));
+    end
 
     // a request cut by reset: its data word after reset must be dropped
     ready_mode = READY_ALWAYS;
@@ -1207,7 +1652,7 @@
     fork
       begin
         pulse_reset(5, 1'b0);
-        for (int b = 1; b < 40; b++) drive_beat(llr_line(1, b), 1'b0);
+        for (int b = 1; b < 40; b++) drive_beat(1, b, 1'b0);
         stop_input();
       end
       begin
@@ -1241,12 +1686,12 @@
     $display("test %s, clock period %0.3f ns", test, period_ns);
 
     case (test)
-      "workload": run_stream("workload", 0, 1'b0, OUTER_PEAK, 1'b1, OUTER_ON);
+      "workload": run_stream("workload", 0, 1'b0, OUTER_PEAK, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_POLL);
       "clean": run_stream("clean", 0, 1'b0, OUTER_IDLE, 1'b0, OUTER_ON);
       "gaps": run_stream("workload", 250, 1'b0, OUTER_PEAK, 1'b0, OUTER_ON);
-      "overload": run_stream("overload", 0, 1'b1, OUTER_OPEN, 1'b1, OUTER_ON);
+      "overload": run_stream("overload", 0, 1'b1, OUTER_OPEN, 1'b1, OUTER_ON, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
       "directed": run_stream("directed", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
-      "chase": run_stream("chase", 0, 1'b0, OUTER_OPEN, 1'b0, OUTER_NEVER);
+      "chase": run_stream("chase", 0, 1'b0, OUTER_OPEN, 1'b0, OUTER_NEVER, 1'b0, OUTER_NEVER, COUNTERS_DIRECTED);
       "patches": run_stream("patches", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
       "queued": run_stream("queued", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b0, 9);
       "resume": run_stream("resume", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b1);
