--- a/rtl/fvit_axi_regs.sv
+++ b/rtl/fvit_axi_regs.sv
@@ -34,6 +34,7 @@
   output logic [1:0] s_axi_rresp,
 
   input  logic drained,
+  input  logic result_waiting,
   input  logic event_framing,
   input  logic window_framing,
   input  logic window_dropped,
@@ -87,6 +88,7 @@
   logic request_model_ok;
 
   logic drained_flop;
+  logic result_waiting_flop;
   logic model_ok;
   logic write_handshake;
   logic write_known;
@@ -164,7 +166,7 @@
     read_value = '0;
     case (s_axi_araddr)
       CTRL: read_value[0] = run;
-      STATUS: read_value[1:0] = {!main_reset_n, drained_flop};
+      STATUS: read_value[2:0] = {result_waiting_flop, !main_reset_n, drained_flop};
       COSTS: read_value[23:0] = costs;
       THRESHOLD: read_value[SCORE_W-1:0] = threshold;
       CONFIG: read_value[15:0] = {8'(LANES), 8'(ACS_CELLS)};
@@ -213,10 +215,17 @@
   // with power-on and releases two clk_axi edges later, blocks their value.
   assign apply = request_valid && !axi_phase && axi_reset_n;
 
+  // Status samples
+  // result_waiting_flop has no reset, like drained_flop, because the spare
+  // scan flop that implements it in the metal-only fix has none.
   always_ff @(posedge clk) begin
     drained_flop <= drained;
   end
 
+  always_ff @(posedge clk) begin
+    result_waiting_flop <= result_waiting;
+  end
+
   // Configuration
   always_ff @(posedge clk) begin
     if (!power_on_reset_n) begin
--- a/rtl/fvit_top.sv
+++ b/rtl/fvit_top.sv
@@ -168,6 +168,7 @@
     .s_axi_rdata(s_axi_rdata),
     .s_axi_rresp(s_axi_rresp),
     .drained(drained),
+    .result_waiting(res_valid),
     .event_framing(event_framing),
     .window_framing(window_framing),
     .window_dropped(window_dropped),
