// Scan shift through every chain of the stitched fvit_lane, or fvit_top with TOP_LEVEL defined
`timescale 1ns/1ps

module fvit_scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  fvit_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .ev_valid(1'b0),
    .ev_first(1'b0),
    .ev_data('0),
    .win_valid(1'b0),
    .win_first(1'b0),
    .win_data('0),
    .res_ready(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr('0),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  fvit_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .ld_valid(1'b0),
    .ld_data('0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift clock, 200 MHz
  always #2.5 clk = ~clk;

  int max_length = 8192;
  int scan_flops = -1;
  logic [PATTERN-1:0] pattern [CHAINS];
  logic flushed [CHAINS];
  logic trace [CHAINS][$];

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    foreach (pattern[chain]) begin
      for (int position = 0; position < PATTERN; position++) begin
        pattern[chain][position] = 1'($urandom_range(1));
      end
    end

    // Flush
    // Inputs change on the falling edge, away from the shift edge.
    @(negedge clk);
    repeat (max_length) @(negedge clk);
    foreach (flushed[chain]) begin
      flushed[chain] = scan_out[chain];
    end

    // Marker, pattern and zeros, with scan_out kept after every shift edge
    for (int cycle = 0; cycle <= max_length + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 0) begin
          scan_in[chain] = 1'b1;
        end else if (cycle <= PATTERN) begin
          scan_in[chain] = pattern[chain][cycle - 1];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        trace[chain].push_back(scan_out[chain]);
      end
    end

    judge();
    $finish;
  end

  // Chain lengths and patterns
  // trace[chain][k] is scan_out after k + 1 shift edges since the marker went in.
  // The first change from the flushed value gives the length L. Every SDFH
  // passes its chain on from QN, so the flushed value and the pattern come out
  // inverted when L is odd.
  task automatic judge();
    int total = 0;
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      logic inverted;
      int wrong = 0;
      if ($isunknown(flushed[chain])) begin
        $error("chain %0d: scan_out is unknown after %0d flush cycles", chain, max_length);
        failures++;
        continue;
      end
      for (int k = 0; k < trace[chain].size() && length == 0; k++) begin
        if (trace[chain][k] !== flushed[chain]) begin
          length = k + 1;
        end
      end
      if (length == 0) begin
        $error("chain %0d: the marker did not come out within %0d cycles", chain, max_length);
        failures++;
        continue;
      end
      inverted = 1'(length % 2);
      if (flushed[chain] !== inverted) begin
        $error("chain %0d: %0d flops but the flushed output is %b", chain, length, flushed[chain]);
        failures++;
      end
      for (int position = 0; position < PATTERN; position++) begin
        if (trace[chain][length + position] !== (pattern[chain][position] ^ inverted)) begin
          wrong++;
        end
      end
      if (wrong > 0) begin
        $error("chain %0d: %0d of %0d pattern bits came out wrong after %0d flops", chain, wrong, PATTERN, length);
        failures++;
      end
      $display("chain %0d: %0d flops", chain, length);
      total += length;
    end

    if (scan_flops < 0) begin
      $error("the netlist's scan flop count was not given (+scan_flops=N)");
      failures++;
    end else if (total != scan_flops) begin
      $error("%0d flops on the chains, %0d scan flops in the netlist", total, scan_flops);
      failures++;
    end
    $display("%0d flops on %0d chains, %0d scan flops in the netlist", total, CHAINS, scan_flops);
    if (failures > 0) begin
      $error("scan shift failed in %0d places", failures);
    end
  endtask

endmodule
