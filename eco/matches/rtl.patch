--- a/rtl/fvit_axi_regs.sv
+++ b/rtl/fvit_axi_regs.sv
@@ -39,6 +39,7 @@
   input  logic window_dropped,
   input  logic [1:0] chunk_broken,
   input  logic result_sent,
+  input  logic result_matched,
   input  logic [3:0] aligned,
 
   output logic run,
@@ -61,6 +62,7 @@
   localparam logic [11:0] DROPPED = 12'h02C;
   localparam logic [11:0] MODEL_ADDR = 12'h030;
   localparam logic [11:0] MODEL_DATA = 12'h034;
+  localparam logic [11:0] MATCHES = 12'h038;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -95,6 +97,7 @@
   logic [4:0] errors;
   logic [4:0] error_events;
   logic [31:0] chunks;
+  logic [31:0] match_count;
   logic [31:0] windows;
   logic [15:0] framing;
   logic [15:0] dropped;
@@ -103,9 +106,11 @@
   logic seen_window_dropped;
   logic seen_chunk_broken;
   logic seen_result_sent;
+  logic seen_result_matched;
   logic [3:0] seen_aligned;
   logic [4:0] windows_low;
   logic [4:0] chunks_low;
+  logic [4:0] match_count_low;
   logic [16:0] framing_sum;
 
   // Write channel
@@ -170,6 +175,7 @@
       DROPPED: read_value[15:0] = dropped;
       MODEL_ADDR: read_value[11:0] = model_address;
       MODEL_DATA: read_value = '0;
+      MATCHES: read_value = match_count;
       default: read_known = 1'b0;
     endcase
   end
@@ -247,6 +253,7 @@
       seen_window_dropped <= 1'b0;
       seen_chunk_broken <= 1'b0;
       seen_result_sent <= 1'b0;
+      seen_result_matched <= 1'b0;
       seen_aligned <= '0;
     end else begin
       seen_event_framing <= event_framing;
@@ -254,6 +261,7 @@
       seen_window_dropped <= window_dropped;
       seen_chunk_broken <= chunk_broken != 2'b00;
       seen_result_sent <= result_sent;
+      seen_result_matched <= result_matched;
       seen_aligned <= aligned;
     end
   end
@@ -284,11 +292,13 @@
   // and keeps the long carry chain off the critical path.
   assign windows_low = {1'b0, windows[3:0]} + 5'(seen_aligned);
   assign chunks_low = {1'b0, chunks[3:0]} + 5'(seen_result_sent);
+  assign match_count_low = {1'b0, match_count[3:0]} + 5'(seen_result_matched);
   assign framing_sum = {1'b0, framing} + 17'(seen_event_framing) + 17'(seen_window_framing);
 
   always_ff @(posedge clk) begin
     if (!main_reset_n) begin
       chunks <= '0;
+      match_count <= '0;
       windows <= '0;
       framing <= '0;
       dropped <= '0;
@@ -297,6 +307,10 @@
       if (chunks_low[4]) begin
         chunks[31:4] <= chunks[31:4] + 28'd1;
       end
+      match_count[3:0] <= match_count_low[3:0];
+      if (match_count_low[4]) begin
+        match_count[31:4] <= match_count[31:4] + 28'd1;
+      end
       windows[3:0] <= windows_low[3:0];
       if (windows_low[4]) begin
         windows[31:4] <= windows[31:4] + 28'd1;
--- a/rtl/fvit_collector.sv
+++ b/rtl/fvit_collector.sv
@@ -32,6 +32,7 @@
   output logic [1:0] free_entry,
   output logic idle,
   output logic result_sent,
+  output logic result_matched,
   output logic [3:0] aligned
 );
 
@@ -230,6 +231,7 @@
   assign free_entry = open_pointer;
   assign idle = busy == '0;
   assign result_sent = handshake;
+  assign result_matched = handshake && res_data[16];
 
   // Result word
   always_ff @(posedge clk) begin
--- a/rtl/fvit_top.sv
+++ b/rtl/fvit_top.sv
@@ -84,6 +84,7 @@
   logic dispatch_idle;
   logic collector_idle;
   logic result_sent;
+  logic result_matched;
   logic [3:0] aligned;
 
   logic model_word_valid;
@@ -172,6 +173,7 @@
     .window_dropped(window_dropped),
     .chunk_broken({lost_last, break_valid}),
     .result_sent(result_sent),
+    .result_matched(result_matched),
     .aligned(aligned),
     .run(run),
     .costs(costs),
@@ -270,6 +272,7 @@
     .free_entry(free_entry),
     .idle(collector_idle),
     .result_sent(result_sent),
+    .result_matched(result_matched),
     .aligned(aligned)
   );
 
