--- a/tb/fvit_tb.sv
+++ b/tb/fvit_tb.sv
@@ -573,6 +573,9 @@
   longint last_taken_edge = -1;
   longint res_pulse_edge = -1;
 
+  // res_valid just before each clk edge, for bit 2 of STATUS
+  logic waiting_seen [64];
+
   initial begin
     bit pending;
     logic [63:0] pending_data;
@@ -587,6 +590,7 @@
       else if (stall_percent > 0) res_ready = ($urandom_range(0, 99) >= stall_percent);
       else res_ready = 1'b1;
       #(sample_ns);
+      waiting_seen[int'((cycle + 1) % 64)] = res_valid;
 
       if (rst_n === 1'b0) begin
         main_reset_age++;
@@ -646,6 +650,12 @@
     return count;
   endfunction
 
+  // A STATUS read whose address is taken at clk edge E returns in bit 2
+  // res_valid as it was just before edge E-1
+  function automatic logic waiting_before(input longint read_edge);
+    return waiting_seen[int'((read_edge - 1) % 64)];
+  endfunction
+
   task automatic wait_result_offered(input int limit);
     longint start;
     start = cycle;
@@ -889,6 +899,7 @@
   longint write_taken_edge = 0;
   longint read_taken_edge = 0;
   longint read_taken_cycle = 0;
+  logic read_taken_waiting = 1'b0;
   int axi_reset_age = 0;
 
   initial begin
@@ -985,6 +996,7 @@
             reads_open++;
             read_taken_edge = axi_cycle + 1;
             read_taken_cycle = cycle + 1;
+            read_taken_waiting = waiting_before(cycle + 1);
           end
           if (!(write_answered && read_answered) && cycle - start > 4000) begin
             fail($sformatf("access to %h not answered", axi_queue[0].address));
@@ -1064,6 +1076,11 @@
     request = axi_queue[0];
     id = axi_done;
     if (request.counted) request.expected = 32'(results_before(request.address == MATCHES, read_taken_cycle));
+    // Every checked read of STATUS checks bit 2 too, by the read rule
+    if (request.kind == AXI_READ && request.address == STATUS) begin
+      request.expected[2] = read_taken_waiting;
+      request.mask[2] = 1'b1;
+    end
     if (request.checked && request.kind == AXI_WRITE && write_response_of[id] !== request.response) begin
       fail($sformatf("write %h to %h answered %b, expected %b", request.data, request.address, write_response_of[id],
                      request.response));
@@ -1402,6 +1419,8 @@
       "framing": test_framing();
       "directed": test_directed();
       "counters": test_counters();
+      "waiting": test_waiting();
+      "reset_status": test_reset_status();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
@@ -2350,4 +2369,290 @@
     reg_expect(ERRORS, 32'h0, 32'h1F);
   endtask
 
+  // STATUS reads placed against a take on res_* or an edge of the main reset
+  // The address is taken at clk edge E, read_latency edges after arvalid
+  // rises. Where its offset is not NO_EDGE, a result is taken at
+  // E + take_offset, rst_n falls just before edge E + fall_offset, and rst_n
+  // rises so that the main reset ends at E + end_offset. A read with no
+  // offset measures read_latency. The bench's record of res_valid must give
+  // the planned bit 2, so that each placement is seen to happen, and the read
+  // must return the planned bits.
+  localparam int NO_EDGE = 1000;
+
+  task automatic status_read_at(input int take_offset, input int fall_offset, input int end_offset,
+                                input logic [2:0] planned, input string what);
+    longint start;
+    longint read_edge;
+    longint taken;
+    bit answered;
+    bit placed;
+    logic waiting;
+    logic offered;
+    logic [31:0] data;
+    logic [1:0] response;
+
+    // The take is set up one clk_axi cycle ahead, since the driver of
+    // res_ready acts at the same falling edge as arvalid
+    @(negedge axi_clk);
+    read_edge = cycle + 2 + read_latency;
+    placed = (take_offset != NO_EDGE || fall_offset != NO_EDGE || end_offset != NO_EDGE);
+    if (take_offset != NO_EDGE) res_pulse_edge = read_edge + take_offset;
+    @(negedge axi_clk);
+    start = cycle;
+    taken = -1;
+    answered = 1'b0;
+    waiting = 1'bx;
+    data = 32'h0;
+    response = OKAY;
+    fork
+      begin
+        if (fall_offset != NO_EDGE) begin
+          while (cycle < read_edge + fall_offset - 1) @(negedge clk);
+          #(sample_ns / 2.0);
+          rst_n = 1'b0;
+          result_order.delete();
+          ev_flush();
+          win_flush();
+        end
+        if (end_offset != NO_EDGE) begin
+          while (cycle < read_edge + end_offset - 2) @(negedge clk);
+          #(sample_ns / 2.0);
+          rst_n = 1'b1;
+        end
+      end
+      begin
+        s_axi_araddr = STATUS;
+        s_axi_arvalid = 1'b1;
+        s_axi_rready = 1'b1;
+        while (!answered && cycle - start < 200) begin
+          #(axi_sample_ns);
+          if (s_axi_rvalid === 1'b1 && taken >= 0) begin
+            data = s_axi_rdata;
+            response = s_axi_rresp;
+            reads_open--;
+            answered = 1'b1;
+          end
+          if (s_axi_arvalid && s_axi_arready === 1'b1) begin
+            taken = cycle + 1;
+            waiting = waiting_before(taken);
+            reads_open++;
+          end
+          @(negedge axi_clk);
+          if (taken >= 0) s_axi_arvalid = 1'b0;
+        end
+        s_axi_arvalid = 1'b0;
+      end
+    join
+    if (!answered) begin
+      fail($sformatf("STATUS read %s not answered", what));
+      res_pulse_edge = -1;
+      return;
+    end
+
+    if (!placed) read_latency = int'(taken - start);
+    else if (taken != read_edge) fail($sformatf("STATUS read %s taken at clk edge %0d, placed at %0d", what, taken, read_edge));
+    if (take_offset != NO_EDGE) begin
+      while (cycle < res_pulse_edge) @(negedge clk);
+      if (last_taken_edge != res_pulse_edge) fail($sformatf("result not taken at clk edge %0d", res_pulse_edge));
+      res_pulse_edge = -1;
+    end
+    if (fall_offset != NO_EDGE) begin
+      offered = waiting_seen[int'((read_edge + fall_offset) % 64)];
+      if (offered !== 1'b1) fail($sformatf("no result offered at the first clk edge of the main reset (%s)", what));
+    end
+    if (waiting !== planned[2]) begin
+      fail($sformatf("res_valid before clk edge %0d was %b, STATUS read %s needs %b", taken - 1, waiting, what,
+                     planned[2]));
+    end
+    $display("STATUS read at clk edge %0d, %s: %h", taken, what, data);
+    if (response !== OKAY || data !== {29'h0, waiting, planned[1:0]}) begin
+      fail($sformatf("STATUS read %s gives %h, response %b, expected %h", what, data, response,
+                     {29'h0, waiting, planned[1:0]}));
+    end
+  endtask
+
+  // Chunks of one window each, copies of one window with the same events,
+  // which keeps the pore-model load short. Every one matches.
+  task automatic plan_copies(input int count, output int first);
+    int source;
+    int c;
+    int w;
+    threshold_value = 17'h1FFFF;
+    plan_chunk(1, 0, first);
+    source = chunk_window_list[first][0];
+    for (int i = 1; i < count; i++) begin
+      c = new_chunk();
+      w = copy_window(c, source);
+      window_last[w] = 1'b1;
+      for (int m = 0; m < 256; m++) chunk_events[c][m] = chunk_events[first][m];
+    end
+    for (c = first; c < first + count; c++) align_chunk(c);
+  endtask
+
+  // STATUS[2] while results wait with res_ready low, and around each take
+  // A take at edge t clears res_valid at t. When the next result is complete
+  // in the collector, res_valid is set again at t+1, so the bit reads 0 for
+  // exactly one read edge.
+  task automatic test_waiting();
+    int first;
+    logic [31:0] value;
+    cycle_limit = 40000;
+    new_pore_table();
+    new_genome();
+    costs_value = 24'h06_02_01;
+    plan_copies(6, first);
+    power_on(1'b1);
+    start_filter();
+
+    phase = "no result offered";
+    status_read_at(NO_EDGE, NO_EDGE, NO_EDGE, 3'b000, "before traffic");
+    $display("read address taken %0d clk edges after arvalid", read_latency);
+
+    phase = "result waiting with res_ready low";
+    res_hold = 1'b1;
+    for (int c = first; c < first + 6; c++) begin
+      queue_chunk(c, 0);
+      queue_chunk_windows(c, 0);
+    end
+    wait_result_offered(20000);
+    status_read_at(NO_EDGE, NO_EDGE, NO_EDGE, 3'b100, "with a result offered");
+    reg_expect(STATUS, 32'h0, 32'h3);
+
+    // The second result completes about 260 cycles after the first
+    phase = "takes with the next result complete";
+    repeat (600) @(negedge clk);
+    status_read_at(-2, NO_EDGE, NO_EDGE, 3'b000, "taken at E-2, next result at E-1");
+    status_read_at(-1, NO_EDGE, NO_EDGE, 3'b100, "taken at E-1, none complete");
+    wait_result_offered(20000);
+    repeat (600) @(negedge clk);
+    status_read_at(-3, NO_EDGE, NO_EDGE, 3'b100, "taken at E-3, next result at E-2");
+
+    phase = "takes with no result behind";
+    status_read_at(-2, NO_EDGE, NO_EDGE, 3'b000, "taken at E-2, none complete");
+    reg_read(STATUS, value);
+    if (value[2] !== 1'b0) fail("STATUS[2] set after the last waiting result was taken");
+    wait_result_offered(20000);
+    status_read_at(0, NO_EDGE, NO_EDGE, 3'b100, "taken at E");
+
+    phase = "results released";
+    res_hold = 1'b0;
+    wait_results(6, 20000);
+    set_run(1'b0);
+    wait_drained(5000);
+    reg_expect(STATUS, 32'h1, 32'h3);
+    reg_read(STATUS, value);
+    if (value[2:0] !== 3'b001) fail($sformatf("STATUS %h once drained", value));
+    expect_counters(6, 6, 0, 0);
+    reg_expect(ERRORS, 32'h0, 32'h1F);
+  endtask
+
+  // STATUS at each reset alone in mid-traffic with a result waiting, and an
+  // access in the first cycle after each reset ends
+  // The main reset clears res_valid at its first clk edge F. A read taken at
+  // F+1 still returns bit 2 set, and one taken at F+3 returns it clear.
+  task automatic test_reset_status();
+    int first;
+    int cut;
+    int after_first;
+    int offered;
+    int in_flight;
+    int after_second;
+    int held;
+    int running;
+    logic [31:0] value;
+    cycle_limit = 60000;
+    new_pore_table();
+    new_genome();
+    costs_value = 24'h06_02_01;
+    plan_copies(8, first);
+    cut = first + 1;
+    after_first = first + 2;
+    offered = first + 3;
+    in_flight = first + 4;
+    after_second = first + 5;
+    held = first + 6;
+    running = first + 7;
+    power_on(1'b1);
+    start_filter();
+    status_read_at(NO_EDGE, NO_EDGE, NO_EDGE, 3'b000, "before traffic");
+
+    // The cut chunk's beats are still arriving when the reset asserts
+    phase = "main reset with a result waiting, read at its second clk edge";
+    res_hold = 1'b1;
+    queue_chunk(first, 0);
+    queue_chunk_windows(first, 0);
+    queue_header(cut);
+    queue_beats(cut, 0, 63, 40);
+    queue_chunk_windows(cut, 0);
+    wait_result_offered(20000);
+    status_read_at(NO_EDGE, -1, NO_EDGE, 3'b110, "with rst_n falling before edge E-1");
+    reg_read(STATUS, value);
+    if (value[2:1] !== 2'b01) fail($sformatf("STATUS %h in the main reset, after the read at its second edge", value));
+
+    // the header and the first window beat wait on the buses through the release
+    phase = "first cycle after the main reset";
+    res_hold = 1'b0;
+    queue_chunk(after_first, 0);
+    queue_chunk_windows(after_first, 0);
+    repeat (6) @(negedge clk);
+    status_read_at(NO_EDGE, NO_EDGE, -1, 3'b000, "in the first cycle after the main reset");
+    wait_results(1, 12000);
+    expect_counters(1, 1, 0, 0);
+    reg_expect(ERRORS, 32'h0, 32'h1F);
+
+    // A chunk is halfway through its beats and its window is in a lane
+    phase = "main reset in mid-traffic with a result waiting, read at its fourth clk edge";
+    res_hold = 1'b1;
+    queue_chunk(offered, 0);
+    queue_chunk_windows(offered, 0);
+    wait_result_offered(20000);
+    queue_chunk(in_flight, 0);
+    queue_chunk_windows(in_flight, 0);
+    repeat (120) @(negedge clk);
+    status_read_at(NO_EDGE, -3, NO_EDGE, 3'b010, "with rst_n falling before edge E-3");
+
+    phase = "first cycle after the second main reset";
+    res_hold = 1'b0;
+    queue_chunk(after_second, 0);
+    queue_chunk_windows(after_second, 0);
+    repeat (6) @(negedge clk);
+    status_read_at(NO_EDGE, NO_EDGE, -1, 3'b000, "in the first cycle after the main reset");
+    wait_results(2, 12000);
+    expect_counters(1, 1, 0, 0);
+    reg_expect(ERRORS, 32'h0, 32'h1F);
+
+    phase = "AXI reset in mid-traffic with a result waiting";
+    res_hold = 1'b1;
+    queue_chunk(held, 0);
+    queue_chunk_windows(held, 0);
+    wait_result_offered(20000);
+    queue_chunk(running, 0);
+    queue_chunk_windows(running, 0);
+    repeat (120) @(negedge clk);
+    reg_expect(STATUS, 32'h0, 32'h3);
+    @(negedge axi_clk);
+    axi_rst_n = 1'b0;
+    repeat (12) @(negedge axi_clk);
+    // queued in reset, so the read goes out in the first AXI cycle after it
+    fork
+      reg_read(STATUS, value);
+      begin
+        #(axi_sample_ns);
+        axi_rst_n = 1'b1;
+      end
+    join
+    $display("first STATUS read after the AXI reset taken at clk edge %0d: %h", read_taken_cycle, value);
+    if (value[2:0] !== 3'b100) fail($sformatf("STATUS %h after the AXI reset, with a result waiting", value));
+    status_read_at(-2, NO_EDGE, NO_EDGE, 3'b000, "taken at E-2, after the AXI reset");
+
+    phase = "results after the AXI reset";
+    res_hold = 1'b0;
+    wait_results(4, 15000);
+    set_run(1'b0);
+    wait_drained(5000);
+    reg_expect(STATUS, 32'h1, 32'h3);
+    expect_counters(3, 3, 0, 0);
+    reg_expect(ERRORS, 32'h0, 32'h1F);
+  endtask
+
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,6 +35,9 @@
   either is released.
 - No AXI response comes before its request was taken, or with none
   outstanding, and a response is held unchanged until it is taken.
+- Every checked read of STATUS also checks bit 2, result waiting. A read
+  whose address is taken at ``clk`` edge E must return ``res_valid`` as the
+  bench sampled it just before edge E-1.
 - Once reset has acted, no handshake output is unknown. This only matters in
   the four-state simulator.
 - A watchdog ends a hung run with ``BENCH FAIL``.
@@ -117,6 +120,31 @@
 cases        The model's cases, one after another through the drained state,
              each with its own pore model, costs and threshold. The workload
              case is only read to check the bench's own reference.
+counters     MATCHES and CHUNKS read with a result released for one ``clk`` edge
+             at E-2, E-1 and E of the read, where E takes the read address,
+             each placement seen once for each register. Before that, the
+             main reset asserts while a result is offered with ``res_ready``
+             high at its first edge, and the result must not count. Then the
+             AXI reset asserts while MATCHES read data waits on a low
+             ``rready``, results taken during it must count, and MATCHES goes
+             past 16.
+waiting      STATUS[2] with results held by a low ``res_ready``, in six chunks
+             of one window each. STATUS reads whose address is taken at a
+             known ``clk`` edge E meet a take at E-3, E-2, E-1 and E, with the
+             next result complete, so that ``res_valid`` rises again at the
+             edge after the take, or with none behind it. Bit 2 must be set
+             while a result waits, read 0 exactly where ``res_valid`` was low
+             before E-1, and be clear once the last result has left.
+reset_status STATUS at each reset alone in mid-traffic with a result waiting
+             and a chunk cut short. ``rst_n`` falls just before the read's
+             edge E-1, so that E-1 is the main reset's first ``clk`` edge, and
+             bits [2:1] must read 11, with 01 in the next read. In a second
+             main reset it falls before E-3 and bits [2:1] read 01. Each
+             release ends the main reset at E-1 of a read, which must read
+             bits [2:0] = 000, while a header and a window wait on the buses.
+             Then ``axi_rst_n`` alone, with a result waiting and a chunk on
+             the buses. A STATUS read queued during it goes out in the first
+             AXI cycle after it and must find bit 2 set.
 ============ ======================================================================
 
 Expected values that the specification leaves open
@@ -142,9 +170,11 @@
         tb/fvit_tb.sv
     build/bench/obj/Vfvit_tb +test=workload +period_ns=0.833
 
-The build takes about 50 s on three threads. The nine runs take about 30 s
-together, of which ``cases`` takes 9 s and ``workload`` 7 s, and
-``+test=random +seed=2`` adds 2 s.
+The build takes about 50 s on three threads. The twelve runs take about
+30 s together, of which ``cases`` takes 8 s and ``workload`` 7 s, and
+``+test=random +seed=2`` adds 2 s. For release 2.1, ``make status-src``
+writes the patched RTL and bench to ``build/status/src``, and the same
+command then takes its ``rtl/`` and ``tb/`` files.
 The same file list runs in the four-state simulator, whose command is in
 ``tools/README.rst``.
 
