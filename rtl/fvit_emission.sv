// Emission cost of one event against one pore-model entry, nine register stages from input to output
module fvit_emission
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic [EVENT_W-1:0] event_value,
  input  logic [ENTRY_W-1:0] entry,
  output logic [EMISSION_W-1:0] emission
);

  localparam int SCALE_W = 11;
  localparam int PRODUCT_W = EVENT_W + SCALE_W;
  localparam int PART_W = EVENT_W + 3;
  localparam int PAIR_W = EVENT_W + 6;

  // Input registers
  logic [EVENT_W-1:0] sample_event;
  logic [ENTRY_W-1:0] sample_entry;

  always_ff @(posedge clk) begin
    sample_event <= event_value;
    sample_entry <= entry;
  end

  // Differences both ways, scale and offset
  logic [EVENT_W-1:0] scaled_mean;
  logic [EVENT_W:0] above;
  logic [EVENT_W:0] below;
  logic [SCALE_W-1:0] scale;
  logic [2:0] offset;

  assign scaled_mean = {sample_entry[15:4], 4'b0000};
  assign above = {1'b0, sample_event} - {1'b0, scaled_mean};
  assign below = {1'b0, scaled_mean} - {1'b0, sample_event};

  always_comb begin
    case (sample_entry[3:0])
      4'd0: scale = 11'd1024;
      4'd1: scale = 11'd861;
      4'd2: scale = 11'd724;
      4'd3: scale = 11'd609;
      4'd4: scale = 11'd512;
      4'd5: scale = 11'd431;
      4'd6: scale = 11'd362;
      4'd7: scale = 11'd304;
      4'd8: scale = 11'd256;
      4'd9: scale = 11'd215;
      4'd10: scale = 11'd181;
      4'd11: scale = 11'd152;
      4'd12: scale = 11'd128;
      4'd13: scale = 11'd108;
      4'd14: scale = 11'd91;
      default: scale = 11'd76;
    endcase
    case (sample_entry[3:0])
      4'd0, 4'd1: offset = 3'd0;
      4'd2, 4'd3, 4'd4: offset = 3'd1;
      4'd5, 4'd6, 4'd7: offset = 3'd2;
      4'd8, 4'd9, 4'd10: offset = 3'd3;
      4'd11, 4'd12: offset = 3'd4;
      default: offset = 3'd5;
    endcase
  end

  logic [EVENT_W:0] difference_above;
  logic [EVENT_W-1:0] difference_below;
  logic [SCALE_W-1:0] difference_scale;
  logic [2:0] difference_offset;

  always_ff @(posedge clk) begin
    difference_above <= above;
    difference_below <= below[EVENT_W-1:0];
    difference_scale <= scale;
    difference_offset <= offset;
  end

  // Distance. The event value fans out to every emission unit, so the subtract and the select take a
  // stage each.
  logic [EVENT_W-1:0] distance;
  logic [SCALE_W-1:0] distance_scale;
  logic [2:0] distance_offset;

  always_ff @(posedge clk) begin
    if (difference_above[EVENT_W]) begin
      distance <= difference_below;
    end else begin
      distance <= difference_above[EVENT_W-1:0];
    end
    distance_scale <= difference_scale;
    distance_offset <= difference_offset;
  end

  // Partial products of distance times scale, three scale bits each
  logic [PART_W-1:0] part [4];
  logic [2:0] part_offset;

  always_ff @(posedge clk) begin
    part[0] <= distance * distance_scale[2:0];
    part[1] <= distance * distance_scale[5:3];
    part[2] <= distance * distance_scale[8:6];
    part[3] <= distance * distance_scale[10:9];
    part_offset <= distance_offset;
  end

  // Pair sums
  logic [PAIR_W-1:0] pair_low;
  logic [PAIR_W-1:0] pair_high;
  logic [2:0] pair_offset;

  always_ff @(posedge clk) begin
    pair_low <= PAIR_W'(part[0]) + (PAIR_W'(part[1]) << 3);
    pair_high <= PAIR_W'(part[2]) + (PAIR_W'(part[3]) << 3);
    pair_offset <= part_offset;
  end

  // Scaled distance, clipped to 8 bits
  logic [PRODUCT_W-1:0] product;
  logic [7:0] clipped;
  logic [2:0] clipped_offset;

  assign product = PRODUCT_W'(pair_low) + (PRODUCT_W'(pair_high) << 6);

  always_ff @(posedge clk) begin
    if (product[PRODUCT_W-1:20] != '0) begin
      clipped <= 8'hff;
    end else begin
      clipped <= product[19:12];
    end
    clipped_offset <= pair_offset;
  end

  // Square, in two halves
  logic [11:0] square_low;
  logic [11:0] square_high;
  logic [2:0] square_offset;

  always_ff @(posedge clk) begin
    square_low <= clipped * clipped[3:0];
    square_high <= clipped * clipped[7:4];
    square_offset <= clipped_offset;
  end

  logic [15:0] square;
  logic [7:0] quadratic;
  logic [2:0] quadratic_offset;

  assign square = 16'(square_low) + (16'(square_high) << 4);

  always_ff @(posedge clk) begin
    quadratic <= square[15:8];
    quadratic_offset <= square_offset;
  end

  // Offset and saturation
  logic [8:0] total;

  assign total = 9'(quadratic) + 9'(quadratic_offset);

  always_ff @(posedge clk) begin
    if (total[8]) begin
      emission <= 8'hff;
    end else begin
      emission <= total[7:0];
    end
  end

endmodule
