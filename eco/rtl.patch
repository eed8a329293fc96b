--- a/rtl/cfg_link.sv
+++ b/rtl/cfg_link.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] OPCODE_READ = 8'h01;
   localparam logic [7:0] OPCODE_WRITE = 8'h02;
   localparam logic [7:0] RESPONSE_FLAG = 8'h80;
-  localparam logic [31:0] ID_VALUE = 32'h4B46_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B46_0002;
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
   localparam logic [7:0] ADDRESS_FRAMES = 8'h02;
@@ -121,6 +121,8 @@
   logic       status_malformed;
   logic       write_now;
   logic [7:0] write_hit;
+  logic       read_now;
+  logic [7:0] read_hit;
 
   assign is_read = request_opcode == OPCODE_READ;
   assign is_write = request_opcode == OPCODE_WRITE;
@@ -129,10 +131,12 @@
   assign status_unmapped = (is_read & ~mapped) | (is_write & ~writable);
   assign status_malformed = ~(is_read | is_write) | request_extra | (is_write & ~request_has_data);
   assign write_now = complete & is_write & request_has_data & writable;
+  assign read_now = complete & is_read & mapped;
 
   always_comb begin
     for (int index = 0; index < 8; index++) begin
       write_hit[index] = write_now & (request_address[2:0] == 3'(index));
+      read_hit[index] = read_now & (request_address[2:0] == 3'(index));
     end
   end
 
@@ -159,11 +163,14 @@
     end
   end
 
-  // a clearing write wins over an event in the same cycle
+  // a clearing write wins over an event in the same cycle, while a read that clears keeps that event
+  // as the first count of the new value, so that reads in a row lose nothing
   always_ff @(posedge clk) begin
     for (int index = 0; index < COUNTERS; index++) begin
       if (rst || write_hit[int'(ADDRESS_FRAMES) + index]) begin
         counter[index] <= '0;
+      end else if (read_hit[int'(ADDRESS_FRAMES) + index]) begin
+        counter[index] <= 32'(event_bits[index]);
       end else if (event_bits[index]) begin
         counter[index] <= counter[index] + 32'd1;
       end
