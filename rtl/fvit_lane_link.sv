// Top end of one lane link: load bus, result bus, credit and lane reset flops
module fvit_lane_link (
  input  logic clk,
  input  logic reset_n,
  input  logic power_on_reset_n,
  input  logic load_valid,
  input  logic [39:0] load_word,
  output logic result_valid,
  output logic [63:0] result_data,
  output logic credit,
  output logic lane_rst_n,
  output logic ld_valid,
  output logic [39:0] ld_data,
  input  logic ld_credit,
  input  logic rs_valid,
  input  logic [63:0] rs_data
);

  // Lane reset
  always_ff @(posedge clk) begin
    lane_rst_n <= reset_n;
  end

  // Load word stage
  // The launch flops below may be placed far toward their lane, so the
  // dispatch and broadcast logic ends in this stage beside the top and the
  // launch flop takes it over a plain wire.
  // Both valid flops take only the power-on reset, so a MODEL word already on
  // its way reaches the lane through a main reset. Any other word that passes
  // arrives while the lane is in reset, which drops it.
  logic staged_valid;
  logic [39:0] staged_word;

  always_ff @(posedge clk) begin
    if (!power_on_reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      staged_word <= load_word;
    end
  end

  // Load bus launch
  always_ff @(posedge clk) begin
    if (!power_on_reset_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      ld_data <= staged_word;
    end
  end

  // Result bus and credit capture
  // These flops take the lane outputs with no gate in front, so they have no
  // reset. A lane in reset drives zeros into them anyway.
  always_ff @(posedge clk) begin
    result_valid <= rs_valid;
    result_data <= rs_data;
    credit <= ld_credit;
  end

endmodule
