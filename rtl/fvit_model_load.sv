// Pore-model writes from the register port, one MODEL word each
module fvit_model_load
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic model_write,
  input  logic [11:0] model_address,
  input  logic [ENTRY_W-1:0] model_entry,
  output logic word_valid,
  output logic [39:0] word
);

  // MODEL words take the broadcast bus in the next cycle, ahead of events and windows.
  // reset_n is the power-on reset, so a write that has been answered OKAY still
  // leaves for the lanes when the main reset asserts behind it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= model_write;
    end
  end

  always_ff @(posedge clk) begin
    if (model_write) begin
      word <= {LD_MODEL, 8'd0, model_address, model_entry};
    end
  end

endmodule
