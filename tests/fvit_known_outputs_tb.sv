// Four-state run: no control output of fvit_top is unknown once reset has acted
`timescale 1ns/1ps

module fvit_known_outputs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic ev_valid = 1'b0;
  logic ev_ready;
  logic ev_first = 1'b0;
  logic [63:0] ev_data = '0;
  logic win_valid = 1'b0;
  logic win_ready;
  logic win_first = 1'b0;
  logic [127:0] win_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic axi_clk;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hf;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fvit_top dut (.*);

  always #0.4165 clk = ~clk;

  // Control outputs
  wire [8:0] controls = {ev_ready, win_ready, res_valid, axi_clk, s_axi_awready, s_axi_wready, s_axi_bvalid,
                         s_axi_arready, s_axi_rvalid};
  bit checking = 1'b0;
  logic [8:0] previous = '0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 3 || !$isunknown(previous)) begin
          $display("%t: unknown control output: ev_ready=%b win_ready=%b res_valid=%b axi_clk=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                   $realtime, ev_ready, win_ready, res_valid, axi_clk, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_arready, s_axi_rvalid);
        end
      end
      previous <= controls;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Register write, with inputs changed away from the edge of axi_clk
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge axi_clk);
      if (s_axi_awready) s_axi_awvalid <= 1'b0;
      if (s_axi_wready) s_axi_wvalid <= 1'b0;
      @(negedge axi_clk);
    end
  endtask

  // The reset synchronizers take two edges and the lanes' registered reset one more
  localparam int SETTLE = 16;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    cycles(20);
    rst_n = 1'b1;
    cycles(3);
    axi_rst_n = 1'b1;
    cycles(SETTLE);
    checking = 1'b1;

    // Idle, then running with no traffic
    cycles(200);
    axi_write(12'h000, 32'h1);
    s_axi_araddr = 12'h004;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk iff s_axi_arready);
    s_axi_arvalid <= 1'b0;
    cycles(200);

    // Main reset alone
    checking = 1'b0;
    rst_n = 1'b0;
    cycles(10);
    rst_n = 1'b1;
    cycles(SETTLE);
    checking = 1'b1;
    cycles(200);

    // AXI reset alone
    checking = 1'b0;
    axi_rst_n = 1'b0;
    cycles(10);
    axi_rst_n = 1'b1;
    cycles(SETTLE);
    checking = 1'b1;
    cycles(200);

    if (unknown_cycles > 0) begin
      $error("control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, checked_cycles);
    end else begin
      $display("control outputs known in all %0d cycles after reset", checked_cycles);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
