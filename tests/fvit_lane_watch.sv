`timescale 1ns / 1ps

// Invariants inside one lane that no port of the top shows
module fvit_lane_watch #(
  parameter int LANE = 0
) (
  input logic clk,
  input logic reset_n,
  input logic [1:0] phase,
  input logic run_buffer,
  input logic [1:0] loaded,
  input logic loader_start,
  input logic loader_buffer,
  input logic loader_busy,
  input logic traceback_start,
  input logic [95:0] position,
  input logic survivor_write,
  input logic bases_valid,
  input logic bases_buffer,
  input logic [2:0] bases_word,
  input logic [1:0] buffer_full,
  input logic [1:0] release_buffer,
  input logic rs_valid,
  input logic [63:0] rs_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECURRENCE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] TRACEBACK = 2'd3;
  localparam int REPORT_LIMIT = 10;

  bit reset_seen = 1'b0;
  bit result_quiet = 1'b0;
  logic [1:0][6:0] words_seen = '0;
  logic [1:0] full_before = '0;
  logic buffer_before = 1'b0;
  int failures = 0;

  // Each failure is an $error, so the run exits 1 even though the bench's own
  // verdict line still reads BENCH PASS.
  function automatic void report(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("BENCH FAIL at %0.3f ns, lane %0d: %s", $realtime, LANE, message);
    end
  endfunction

  // Sampled at the falling edge, away from the design's own edge
  always @(negedge clk) begin
    if (reset_seen && reset_n === 1'b1) begin

      // Walk position one-hot
      if (phase == TRACEBACK && !traceback_start && !$onehot(position)) begin
        report($sformatf("traceback position not one-hot: %h", position));
      end

      // No busy loader in IDLE on a loaded run buffer
      if (phase == IDLE && loader_busy && loaded[run_buffer]) begin
        report($sformatf("loader busy in IDLE while buffer %0d waits to run", run_buffer));
      end

      // Survivor writes only in a recurrence
      if (survivor_write && phase != RECURRENCE && phase != DRAIN) begin
        report($sformatf("survivor write outside a recurrence, phase %0d", phase));
      end

      // Buffer input steady before a load starts
      if (loader_start && loader_buffer !== buffer_before) begin
        report($sformatf("load of buffer %0d starts in the cycle after its buffer input changed", loader_buffer));
      end

      // Raw-window buffer full only with all seven words
      for (int b = 0; b < 2; b++) begin
        if (buffer_full[b] && !full_before[b] && words_seen[b] != 7'h7F) begin
          report($sformatf("raw-window buffer %0d full with only words %b", b, words_seen[b]));
        end
      end
    end

    // Result word zero from reset to the first message
    if (result_quiet && !rs_valid && rs_data !== 64'h0) begin
      report($sformatf("rs_data %h before the first message after reset", rs_data));
    end
    if (rs_valid === 1'b1) result_quiet = 1'b0;

    // State for the next cycle
    if (reset_n === 1'b0) begin
      reset_seen = 1'b1;
      result_quiet = 1'b1;
      words_seen = '0;
    end
    for (int b = 0; b < 2; b++) begin
      if (release_buffer[b] === 1'b1) words_seen[b] = '0;
      if (bases_valid === 1'b1 && bases_buffer === 1'(b)) words_seen[b][bases_word] = 1'b1;
    end
    full_before = buffer_full;
    buffer_before = loader_buffer;
  end

  final begin
    if (failures > REPORT_LIMIT) begin
      $display("lane %0d: %0d invariant failures, the first %0d shown", LANE, failures, REPORT_LIMIT);
    end
  end

endmodule
