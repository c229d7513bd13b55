// Behavioural model of the fakeram7_256x32 macro: single port, registered read, one write a cycle
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  reg [31:0] storage [0:255];

  // The macro defines rd_out only after a read, so the first edge that is not
  // a read leaves a scrambled word on it until the next read
  reg read_data_defined;

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= storage[addr_in];
      read_data_defined <= 1'b1;
    end else begin
      if (read_data_defined) begin
        rd_out <= $random;
      end
      read_data_defined <= 1'b0;
    end
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
    end
  end

endmodule
