// Two-flop reset synchronizer: asserts at once, releases after two edges
module fvit_sync (
  input  logic clk,
  input  logic reset_n,
  output logic synced_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      synced_n <= first_stage;
    end
  end

endmodule
