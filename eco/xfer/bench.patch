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
@@ -243,12 +243,15 @@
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
@@ -1695,6 +1698,7 @@
       "patches": run_stream("patches", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
       "queued": run_stream("queued", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b0, 9);
       "resume": run_stream("resume", 0, 1'b0, OUTER_BUSY, 1'b0, 7, 1'b1);
+      "dense": run_stream("dense", 0, 1'b0, OUTER_BUSY, 1'b0, OUTER_ON);
       "reset": run_reset();
       "frame_errors": run_frame_errors();
       "config": run_config();
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=chase",
       "+test=patches",
       "+test=queued",
-      "+test=resume"
+      "+test=resume",
+      "+test=dense"
     ]
   },
   "spec": "doc/plan.rst",
