// Result-bus sender: DONE and RESULT words straight from flops, with the credit beside RESULT
module fvit_result_tx
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic done_send,
  input  logic result_send,
  input  logic slot,
  input  logic [1:0] entry,
  input  logic [WINDOW_INDEX_W-1:0] window_index,
  input  logic [SCORE_W-1:0] score,
  input  logic [POSITION_W-1:0] start_position,

  output logic rs_valid,
  output logic [63:0] rs_data,
  output logic ld_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      ld_credit <= 1'b0;
    end else begin
      rs_valid <= done_send || result_send;
      ld_credit <= result_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_data <= '0;
    end else if (result_send) begin
      rs_data <= {RS_RESULT, 28'd0, entry, window_index, start_position, score};
    end else if (done_send) begin
      rs_data <= {RS_DONE, 27'd0, slot, entry, 32'd0};
    end
  end

endmodule
