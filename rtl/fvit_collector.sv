// Result collection, one entry per open chunk.
// Every lane can deliver a RESULT in every cycle. One stage picks the least
// {score, window index} key among each entry's new results and the next stage
// merges it into the entry's best, so equal scores go to the lower window index
// whatever the lane timing. Entries are used in chunk order, and an entry is
// sent once its chunk is closed and every aligned window has reported.
module fvit_collector
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic [LANES-1:0] result_valid,
  input  logic [LANES-1:0][63:0] result_data,

  input  logic open_valid,
  input  logic [TAG_W-1:0] open_tag,
  input  logic [1:0] close_valid,
  input  logic [1:0][1:0] close_entry,
  input  logic [1:0][8:0] close_count,
  input  logic [1:0] close_broken,
  input  logic [1:0] close_empty,
  input  logic break_valid,
  input  logic [1:0] break_entry,
  input  logic [SCORE_W-1:0] threshold,

  output logic res_valid,
  input  logic res_ready,
  output logic [63:0] res_data,

  output logic entry_free,
  output logic [1:0] free_entry,
  output logic idle,
  output logic result_sent,
  output logic result_matched,
  output logic [3:0] aligned
);

  localparam int ENTRIES = 4;
  localparam int KEY_W = SCORE_W + WINDOW_INDEX_W;
  localparam int BEST_W = KEY_W + POSITION_W;

  // A best is {score, window index, start position}. It starts as all ones,
  // which no real result reaches because scores stay below 2^17 - 1.
  localparam logic [BEST_W-1:0] NO_RESULT = '1;

  logic [1:0] open_pointer;
  logic [1:0] send_pointer;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] closed;
  logic [ENTRIES-1:0] broken;
  logic [ENTRIES-1:0] empty;
  logic [ENTRIES-1:0][TAG_W-1:0] tag;
  logic [ENTRIES-1:0][8:0] expected;
  logic [ENTRIES-1:0][8:0] received;
  logic [ENTRIES-1:0][BEST_W-1:0] best;

  logic [LANES-1:0][BEST_W-1:0] lane_candidate;
  logic [LANES-1:0] lane_result;
  logic [LANES-1:0][LANES-1:0] beats;
  logic [ENTRIES-1:0][LANES-1:0] for_entry;
  logic [ENTRIES-1:0][LANES-1:0] winner;
  logic [ENTRIES-1:0][3:0] entry_count;
  logic [ENTRIES-1:0][BEST_W-1:0] entry_best;
  logic [ENTRIES-1:0][BEST_W-1:0] stage_best;
  logic [ENTRIES-1:0][3:0] stage_count;
  logic [ENTRIES-1:0][BEST_W-1:0] merged;
  logic [3:0] arriving;
  logic head_complete;
  logic load_output;
  logic handshake;
  logic [1:0] head;
  logic [SCORE_W-1:0] head_score;
  logic head_aligned;

  // Stage 1: least new result per entry
  // We compare every pair of lanes once for all four entries, and each entry
  // takes the lane that beats its other results. A tie goes to the lower lane,
  // though results of one chunk never tie because their window indexes differ.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_candidate[k] = {result_data[k][16:0], result_data[k][31:24], result_data[k][23:17]};
      lane_result[k] = result_valid[k] && result_data[k][63:62] == RS_RESULT;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        beats[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        beats[i][j] = lane_candidate[i][BEST_W-1:POSITION_W] <= lane_candidate[j][BEST_W-1:POSITION_W];
        beats[j][i] = !beats[i][j];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_count[e] = '0;
      for (int k = 0; k < LANES; k++) begin
        for_entry[e][k] = lane_result[k] && result_data[k][33:32] == 2'(e);
        entry_count[e] = entry_count[e] + 4'(for_entry[e][k]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_best[e] = '0;
      for (int i = 0; i < LANES; i++) begin
        winner[e][i] = for_entry[e][i];
        for (int j = 0; j < LANES; j++) begin
          if (j != i && for_entry[e][j] && !beats[i][j]) begin
            winner[e][i] = 1'b0;
          end
        end
        if (winner[e][i]) begin
          entry_best[e] = entry_best[e] | lane_candidate[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_best <= entry_best;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_count <= '0;
    end else begin
      stage_count <= entry_count;
    end
  end

  always_comb begin
    arriving = '0;
    for (int k = 0; k < LANES; k++) begin
      arriving = arriving + 4'(lane_result[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned <= '0;
    end else begin
      aligned <= arriving;
    end
  end

  // Stage 2: merge into the entry's best
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (stage_count[e] != 4'd0 && stage_best[e][BEST_W-1:POSITION_W] < best[e][BEST_W-1:POSITION_W]) begin
        merged[e] = stage_best[e];
      end else begin
        merged[e] = best[e];
      end
    end
  end

  // Entries
  assign head = send_pointer;
  assign head_complete = busy[head] && closed[head] && received[head] == expected[head];
  assign handshake = res_valid && res_ready;
  assign load_output = !res_valid && head_complete;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_pointer <= '0;
      send_pointer <= '0;
      busy <= '0;
      closed <= '0;
    end else begin
      if (open_valid) begin
        open_pointer <= open_pointer + 2'd1;
      end
      if (handshake) begin
        send_pointer <= send_pointer + 2'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (open_valid && open_pointer == 2'(e)) begin
          busy[e] <= 1'b1;
          closed[e] <= 1'b0;
        end else if (handshake && head == 2'(e)) begin
          busy[e] <= 1'b0;
        end else begin
          for (int s = 0; s < 2; s++) begin
            if (close_valid[s] && close_entry[s] == 2'(e)) begin
              closed[e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (open_valid && open_pointer == 2'(e)) begin
        tag[e] <= open_tag;
        broken[e] <= 1'b0;
        empty[e] <= 1'b0;
        expected[e] <= '0;
        received[e] <= '0;
        best[e] <= NO_RESULT;
      end else begin
        received[e] <= received[e] + 9'(stage_count[e]);
        best[e] <= merged[e];
        if (break_valid && break_entry == 2'(e)) begin
          broken[e] <= 1'b1;
        end
        for (int s = 0; s < 2; s++) begin
          if (close_valid[s] && close_entry[s] == 2'(e)) begin
            expected[e] <= close_count[s];
            empty[e] <= close_empty[s];
            if (close_broken[s]) begin
              broken[e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign entry_free = !busy[open_pointer];
  assign free_entry = open_pointer;
  assign idle = busy == '0;
  assign result_sent = handshake;
  assign result_matched = handshake && res_data[16];

  // Result word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (handshake) begin
      res_valid <= 1'b0;
    end else if (load_output) begin
      res_valid <= 1'b1;
    end
  end

  assign head_score = best[head][BEST_W-1 -: SCORE_W];
  assign head_aligned = received[head] != 9'd0;

  always_ff @(posedge clk) begin
    if (load_output) begin
      res_data[15:0] <= tag[head];
      res_data[16] <= head_aligned && !broken[head] && head_score <= threshold;
      res_data[17] <= empty[head];
      res_data[18] <= broken[head];
      res_data[23:19] <= '0;
      res_data[40:24] <= head_score;
      res_data[47:41] <= head_aligned ? best[head][POSITION_W-1:0] : '0;
      res_data[55:48] <= head_aligned ? best[head][POSITION_W +: WINDOW_INDEX_W] : '0;
      res_data[63:56] <= received[head][8] ? 8'hFF : received[head][7:0];
    end
  end

endmodule
