// clk_axi: every other edge of clk, through a clock gate
module fvit_clock_div (
  input  logic clk,
  input  logic power_on_reset_n,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_clk,
  output logic axi_phase
);

  // The gate passes the clk edge that ends a cycle with the phase high,
  // so axi_phase high means the next clk edge is also a clk_axi edge.
  always_ff @(posedge clk) begin
    if (!power_on_reset_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  fvit_clock_gate u_gate (
    .clk(clk),
    .enable(axi_phase),
    .test_enable(test_mode),
    .gated_clk(clk_axi)
  );

  assign axi_clk = clk_axi;

endmodule
