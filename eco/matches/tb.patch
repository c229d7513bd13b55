--- a/tb/fvit_tb.sv
+++ b/tb/fvit_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] DROPPED = 12'h02C;
   localparam logic [11:0] MODEL_ADDR = 12'h030;
   localparam logic [11:0] MODEL_DATA = 12'h034;
+  localparam logic [11:0] MATCHES = 12'h038;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -566,6 +567,12 @@
   bit outputs_known = 1'b0;
   int main_reset_age = 0;
 
+  // clk edges of the results taken since the main reset, all and matching
+  longint taken_edges [$];
+  longint match_edges [$];
+  longint last_taken_edge = -1;
+  longint res_pulse_edge = -1;
+
   initial begin
     bit pending;
     logic [63:0] pending_data;
@@ -574,7 +581,9 @@
     res_ready = 1'b0;
     forever begin
       @(negedge clk);
-      if (res_block || res_hold || rst_n !== 1'b1) res_ready = 1'b0;
+      if (res_block || rst_n !== 1'b1) res_ready = 1'b0;
+      else if (res_pulse_edge >= 0) res_ready = (cycle + 1 == res_pulse_edge);
+      else if (res_hold) res_ready = 1'b0;
       else if (stall_percent > 0) res_ready = ($urandom_range(0, 99) >= stall_percent);
       else res_ready = 1'b1;
       #(sample_ns);
@@ -586,6 +595,8 @@
                          ev_ready, win_ready, res_valid));
         end
         pending = 1'b0;
+        taken_edges.delete();
+        match_edges.delete();
       end else begin
         main_reset_age = 0;
         if (outputs_known && $isunknown({ev_ready, win_ready, res_valid})) begin
@@ -596,7 +607,12 @@
           fail($sformatf("result changed before it was taken: held %h, now valid %b data %h",
                          pending_data, res_valid, res_data));
         end
-        if (res_valid === 1'b1 && res_ready) check_result(res_data);
+        if (res_valid === 1'b1 && res_ready) begin
+          check_result(res_data);
+          last_taken_edge = cycle + 1;
+          taken_edges.push_back(cycle + 1);
+          if (res_data[16] === 1'b1) match_edges.push_back(cycle + 1);
+        end
         pending = (res_valid === 1'b1) && !res_ready;
         pending_data = res_data;
       end
@@ -617,6 +633,26 @@
     end
   endtask
 
+  // A counter read whose address is taken at clk edge E shows the results
+  // taken up to edge E-2
+  function automatic int results_before(input bit matched, input longint read_edge);
+    int count;
+    count = 0;
+    if (matched) begin
+      foreach (match_edges[i]) count += int'(match_edges[i] <= read_edge - 2);
+    end else begin
+      foreach (taken_edges[i]) count += int'(taken_edges[i] <= read_edge - 2);
+    end
+    return count;
+  endfunction
+
+  task automatic wait_result_offered(input int limit);
+    longint start;
+    start = cycle;
+    while (res_valid !== 1'b1 && cycle - start < limit) @(negedge clk);
+    if (res_valid !== 1'b1) fail($sformatf("no result offered after %0d cycles", limit));
+  endtask
+
   task automatic wait_results(input int count, input int limit);
     longint start;
     start = cycle;
@@ -839,6 +875,7 @@
     logic [1:0] response;
     logic [31:0] expected;
     logic [31:0] mask;
+    bit counted;
   } axi_request_t;
 
   axi_request_t axi_queue [$];
@@ -851,6 +888,7 @@
   int reads_open = 0;
   longint write_taken_edge = 0;
   longint read_taken_edge = 0;
+  longint read_taken_cycle = 0;
   int axi_reset_age = 0;
 
   initial begin
@@ -946,6 +984,7 @@
             read_taken = 1'b1;
             reads_open++;
             read_taken_edge = axi_cycle + 1;
+            read_taken_cycle = cycle + 1;
           end
           if (!(write_answered && read_answered) && cycle - start > 4000) begin
             fail($sformatf("access to %h not answered", axi_queue[0].address));
@@ -1024,6 +1063,7 @@
     int id;
     request = axi_queue[0];
     id = axi_done;
+    if (request.counted) request.expected = 32'(results_before(request.address == MATCHES, read_taken_cycle));
     if (request.checked && request.kind == AXI_WRITE && write_response_of[id] !== request.response) begin
       fail($sformatf("write %h to %h answered %b, expected %b", request.data, request.address, write_response_of[id],
                      request.response));
@@ -1045,11 +1085,18 @@
   function automatic int axi_post(input int kind, input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input bit checked, input logic [1:0] response,
                                   input logic [31:0] expected, input logic [31:0] mask);
-    axi_queue.push_back('{kind, address, data, strobe, checked, response, expected, mask});
+    axi_queue.push_back('{kind, address, data, strobe, checked, response, expected, mask, 1'b0});
     axi_issued++;
     return axi_issued - 1;
   endfunction
 
+  // CHUNKS or MATCHES read, checked against the results taken before it
+  task automatic reg_expect_count(input logic [11:0] address);
+    axi_queue.push_back('{AXI_READ, address, 32'h0, 4'h0, 1'b1, OKAY, 32'h0, 32'hFFFF_FFFF, 1'b1});
+    axi_issued++;
+    axi_wait(axi_issued - 1);
+  endtask
+
   task automatic axi_wait(input int id);
     wait (axi_done > id);
   endtask
@@ -1165,6 +1212,7 @@
 
   task automatic expect_counters(input int chunks, input int windows, input int framing, input int dropped);
     reg_expect(CHUNKS, 32'(chunks), 32'hFFFF_FFFF);
+    reg_expect_count(MATCHES);
     if (windows >= 0) reg_expect(WINDOWS, 32'(windows), 32'hFFFF_FFFF);
     if (framing >= 0) reg_expect(FRAMING, 32'(framing), 32'h0000_FFFF);
     if (dropped >= 0) reg_expect(DROPPED, 32'(dropped), 32'h0000_FFFF);
@@ -1209,6 +1257,7 @@
     reg_expect(THRESHOLD, 32'h0, 32'h0001_FFFF);
     reg_expect(MODEL_ADDR, 32'h0, 32'h0000_0FFF);
     reg_expect(STATUS, 32'h1, 32'h3);
+    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
   endtask
 
   // Common set-up: pore model for the planned windows, costs, threshold, run
@@ -1352,6 +1401,7 @@
       "ahead": test_ahead();
       "framing": test_framing();
       "directed": test_directed();
+      "counters": test_counters();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
@@ -1622,6 +1672,8 @@
     axi_write(COSTS, 32'h00AB_CDEF, 4'h3, response);
     if (response !== SLVERR) fail($sformatf("partial write answered %b", response));
     reg_expect(COSTS, 32'h0012_3456, 32'h00FF_FFFF);
+    reg_write_expect(MATCHES, 32'hFFFF_FFFF, SLVERR);
+    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
     axi_write(12'h040, 32'h1, 4'hF, response);
     if (response !== SLVERR) fail($sformatf("write to 040 answered %b", response));
     axi_read(12'h044, value, response);
@@ -1924,6 +1976,7 @@
     reg_expect(ERRORS, 32'hA, 32'h1F);
     reg_expect(DROPPED, 32'h0, 32'hFFFF);
     reg_expect(CHUNKS, 32'd7, 32'hFFFF_FFFF);
+    reg_expect_count(MATCHES);
   endtask
 
   // Slow events, costs changed between windows, equal scores, an empty chunk, an unknown tag
@@ -2064,4 +2117,237 @@
     expect_counters(8, aligned, 0, 1);
   endtask
 
+  // Counter reads against results taken around the read
+  // A result waits on res_* and is released for exactly one clk edge, placed
+  // by the latency from arvalid to the address handshake that a first read
+  // measures. The edges actually seen decide the expected value, and each
+  // placement must have happened once for each register.
+  int read_latency = 4;
+  bit offset_seen [2][3];
+
+  task automatic counter_read(input logic [11:0] address, input bit release_result, input int offset);
+    longint now;
+    longint start;
+    longint taken;
+    bit answered;
+    int seen;
+    int expected;
+    logic [31:0] data;
+    logic [1:0] response;
+    string name;
+
+    name = (address == MATCHES) ? "MATCHES" : "CHUNKS";
+    if (release_result) wait_result_offered(20000);
+    @(negedge axi_clk);
+    now = cycle;
+    if (release_result) res_pulse_edge = now + 2 + read_latency + offset;
+    @(negedge axi_clk);
+    start = cycle;
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    taken = -1;
+    answered = 1'b0;
+    data = 32'h0;
+    response = OKAY;
+    while (!answered && cycle - start < 200) begin
+      #(axi_sample_ns);
+      if (s_axi_rvalid === 1'b1 && taken >= 0) begin
+        data = s_axi_rdata;
+        response = s_axi_rresp;
+        reads_open--;
+        answered = 1'b1;
+      end
+      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
+        taken = cycle + 1;
+        reads_open++;
+      end
+      @(negedge axi_clk);
+      if (taken >= 0) s_axi_arvalid = 1'b0;
+    end
+    s_axi_arvalid = 1'b0;
+    if (!answered) begin
+      fail($sformatf("timed read of %h not answered", address));
+      res_pulse_edge = -1;
+      return;
+    end
+
+    if (!release_result) begin
+      read_latency = int'(taken - start);
+    end else begin
+      while (cycle < res_pulse_edge) @(negedge clk);
+      if (last_taken_edge != res_pulse_edge) fail($sformatf("result not taken at clk edge %0d", res_pulse_edge));
+      res_pulse_edge = -1;
+      seen = int'(last_taken_edge - taken);
+      if (seen >= -2 && seen <= 0) offset_seen[address == MATCHES][seen + 2] = 1'b1;
+      $display("%s read at clk edge %0d, result taken at %0d: %0d", name, taken, last_taken_edge, data);
+    end
+    expected = results_before(address == MATCHES, taken);
+    if (response !== OKAY || data !== 32'(expected)) begin
+      fail($sformatf("read of %h at clk edge %0d gives %h, response %b, expected %0d", address, taken, data, response,
+                     expected));
+    end
+  endtask
+
+  // MATCHES and CHUNKS around reads, the main reset with a result on res_*, and
+  // the AXI reset during a read of MATCHES
+  task automatic test_counters();
+    int first;
+    int source;
+    int before_reset [2];
+    int after_reset;
+    int timed [7];
+    int held [2];
+    int empty;
+    int later [7];
+    int c;
+    int w;
+    int results;
+    int windows;
+    string names [2] = '{"CHUNKS", "MATCHES"};
+    cycle_limit = 60000;
+    new_pore_table();
+    new_genome();
+    costs_value = 24'h06_02_01;
+
+    // Every chunk but the empty one has copies of one window and the same
+    // events, which keeps the pore-model load short, and every one matches
+    threshold_value = 17'h1FFFF;
+    plan_chunk(1, 0, first);
+    source = chunk_window_list[first][0];
+    for (int i = 1; i < 20; i++) begin
+      if (i == 12) begin
+        empty = plan_empty_chunk();
+      end else begin
+        c = new_chunk();
+        for (int j = 0; j < ((i == 2) ? 2 : 1); j++) w = copy_window(c, source);
+        window_last[w] = 1'b1;
+        for (int m = 0; m < 256; m++) chunk_events[c][m] = chunk_events[first][m];
+      end
+    end
+    before_reset = '{first, first + 1};
+    after_reset = first + 2;
+    foreach (timed[i]) timed[i] = first + 3 + i;
+    held = '{first + 10, first + 11};
+    foreach (later[i]) later[i] = first + 13 + i;
+    for (c = first; c <= later[6]; c++) align_chunk(c);
+    power_on(1'b1);
+    start_filter();
+
+    // The second result is offered with res_ready high at the first clk edge of rst_n low
+    phase = "main reset with a result on res_*";
+    res_hold = 1'b1;
+    foreach (before_reset[i]) begin
+      queue_chunk(before_reset[i], 0);
+      queue_chunk_windows(before_reset[i], 0);
+    end
+    queue_header(after_reset);
+    queue_beats(after_reset, 0, 63, 30);
+    wait_result_offered(20000);
+    @(negedge clk);
+    res_pulse_edge = cycle + 2;
+    wait (last_taken_edge == res_pulse_edge);
+    res_pulse_edge = -1;
+    reg_expect_count(MATCHES);
+    reg_expect(CHUNKS, 32'd1, 32'hFFFF_FFFF);
+    wait_result_offered(20000);
+    @(negedge clk);
+    res_pulse_edge = cycle + 2;
+    @(negedge clk);
+    #(sample_ns / 2.0);
+    rst_n = 1'b0;
+    result_order.delete();
+    ev_flush();
+    win_flush();
+    repeat (4) @(negedge clk);
+    res_pulse_edge = -1;
+    res_hold = 1'b0;
+    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
+    reg_expect(CHUNKS, 32'h0, 32'hFFFF_FFFF);
+    // the header and the first window beat wait on the buses through the release
+    queue_chunk(after_reset, 0);
+    queue_chunk_windows(after_reset, 0);
+    repeat (10) @(negedge clk);
+    rst_n = 1'b1;
+    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
+    wait_results(2, 12000);
+    expect_counters(1, 2, 0, 0);
+    reg_expect(MATCHES, 32'h1, 32'hFFFF_FFFF);
+
+    phase = "counter reads around a result";
+    res_hold = 1'b1;
+    foreach (timed[i]) begin
+      queue_chunk(timed[i], 0);
+      queue_chunk_windows(timed[i], 0);
+    end
+    counter_read(MATCHES, 1'b0, 0);
+    $display("read address taken %0d clk edges after arvalid", read_latency);
+    for (int i = 0; i < 6; i++) begin
+      counter_read((i < 3) ? MATCHES : CHUNKS, 1'b1, i % 3 - 2);
+      reg_expect_count(MATCHES);
+      reg_expect_count(CHUNKS);
+    end
+    foreach (offset_seen[r, k]) begin
+      if (!offset_seen[r][k]) fail($sformatf("no %s read with a result at edge E%0d", names[r], k - 2));
+    end
+    res_hold = 1'b0;
+    wait_results(9, 20000);
+
+    // The read's address is taken and its data waits on a low rready when the
+    // AXI reset asserts. Results taken during the reset count.
+    phase = "AXI reset during a read of MATCHES";
+    res_hold = 1'b1;
+    foreach (held[i]) begin
+      queue_chunk(held[i], 0);
+      queue_chunk_windows(held[i], 0);
+    end
+    queue_chunk(empty, 0);
+    queue_chunk_windows(empty, 0);
+    wait_result_offered(20000);
+    @(negedge axi_clk);
+    s_axi_araddr = MATCHES;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b0;
+    for (int i = 0; i < 8 && s_axi_arready !== 1'b1; i++) @(negedge axi_clk);
+    if (s_axi_arready !== 1'b1) fail("read of MATCHES before the AXI reset not taken");
+    reads_open++;
+    @(negedge axi_clk);
+    s_axi_arvalid = 1'b0;
+    for (int i = 0; i < 8 && s_axi_rvalid !== 1'b1; i++) @(negedge axi_clk);
+    if (s_axi_rvalid !== 1'b1) fail("read of MATCHES before the AXI reset not answered");
+    axi_rst_n = 1'b0;
+    reads_open--;
+    res_hold = 1'b0;
+    wait_results(12, 20000);
+    if (match_edges.size() != 10) fail($sformatf("%0d matching results, 10 expected", match_edges.size()));
+    repeat (2) @(negedge axi_clk);
+    // queued in reset, so the read goes out in the first AXI cycle after it
+    fork
+      reg_expect_count(MATCHES);
+      begin
+        #(axi_sample_ns);
+        axi_rst_n = 1'b1;
+      end
+    join
+    reg_expect(CHUNKS, 32'd11, 32'hFFFF_FFFF);
+
+    // Past 16 matches, so the count carries out of its low bits
+    phase = "MATCHES past 16";
+    foreach (later[i]) begin
+      queue_chunk(later[i], 0);
+      queue_chunk_windows(later[i], 0);
+    end
+    wait_results(19, 30000);
+    reg_write_expect(MATCHES, 32'h0, SLVERR);
+    results = 0;
+    windows = 0;
+    for (c = after_reset; c <= later[6]; c++) begin
+      results++;
+      if (c != empty) windows += chunk_window_list[c].size();
+    end
+    expect_counters(results, windows, 0, 0);
+    reg_expect(MATCHES, 32'(results - 1), 32'hFFFF_FFFF);
+    reg_expect(ERRORS, 32'h0, 32'h1F);
+  endtask
+
 endmodule
