// Window intake, chunk matching and dispatch to the lanes.
// We match each window by read tag against the open chunks still waiting for
// their last window, then send it to a lane with credit as WIN_HEAD and seven
// WIN_BASES words. A matched window closes any older chunk still waiting as
// broken. A window that matches nothing closes every waiting chunk as broken
// if the kept list has room for their tags, and keeps them there, so that
// their later windows are dropped. With no room it closes nothing and is
// dropped while a chunk waits. With no chunk waiting it is held until the
// next header is taken, and dropped if it still matches nothing. A matched
// window empties the kept list, because windows arrive in chunk order.
module fvit_dispatch
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic win_valid,
  output logic win_ready,
  input  logic win_first,
  input  logic [127:0] win_data,

  input  logic open_valid,
  input  logic [TAG_W-1:0] open_tag,
  input  logic open_slot,
  input  logic [1:0] open_entry,
  output logic slot_free,
  output logic free_slot,

  input  logic [LANES-1:0] result_valid,
  input  logic [LANES-1:0][63:0] result_data,
  input  logic [LANES-1:0] credit,
  input  logic [3*COST_W-1:0] costs,
  input  logic bus_busy,

  output logic [LANES-1:0] word_valid,
  output logic [39:0] word,

  output logic [1:0] close_valid,
  output logic [1:0][1:0] close_entry,
  output logic [1:0][8:0] close_count,
  output logic [1:0] close_broken,
  output logic [1:0] close_empty,

  output logic framing_error,
  output logic window_dropped,
  output logic chunk_broken,
  output logic idle
);

  // Entries of the kept list: two closures of both event slots
  localparam int KEPT = 4;

  typedef enum logic [2:0] {
    EXPECT_FIRST,
    EXPECT_SECOND,
    MATCH,
    DECIDE,
    HELD,
    WAIT_LANE,
    SEND
  } state_t;

  state_t state;
  state_t state_next;
  logic ready;
  logic discarding;
  logic held_once;

  logic [127:0] bases_low;
  logic [73:0] bases_high;
  logic [TAG_W-1:0] window_tag;
  logic window_last;
  logic window_empty;

  logic [1:0] slot_open;
  logic [1:0][TAG_W-1:0] slot_tag;
  logic [1:0][1:0] slot_entry;
  logic [1:0] slot_seen_last;
  logic [1:0] slot_announced;
  logic [1:0] slot_broken;
  logic [1:0][8:0] slot_windows;
  logic [1:0][8:0] slot_outstanding;
  logic older_slot;
  logic [KEPT-1:0] kept_valid;
  logic [KEPT-1:0][TAG_W-1:0] kept_tag;

  logic send_slot;
  logic [1:0] send_entry;
  logic [WINDOW_INDEX_W-1:0] send_index;
  logic [2:0] send_lane;
  logic send_buffer;
  logic [2:0] word_index;

  logic [LANES-1:0][1:0] credits;
  logic [LANES-1:0] next_buffer;
  logic [2:0] last_lane;
  logic pick_valid;
  logic [2:0] pick_lane;
  logic [LANES-1:0] has_two;
  logic [LANES-1:0] has_one;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] two_after;
  logic [LANES-1:0] one_after;
  logic found_two;
  logic found_one;
  logic [2:0] lane_two;
  logic [2:0] lane_one;

  logic accept;
  logic [1:0] hit;
  logic [1:0] waiting;
  logic [1:0] waited;
  logic matched;
  logic match_slot;
  logic [KEPT-1:0] kept_hit;
  logic kept;
  logic keep_closed;
  logic keep_room;
  logic still_waiting;
  logic hold_window;
  logic window_full;
  logic [1:0] close_lost;
  logic assign_window;
  logic drop_window;
  logic set_last;
  logic [1:0][3:0] done_arriving;
  logic [1:0][3:0] done_count;
  logic [1:0] slot_release;
  logic reserve_lane;
  logic send_word;
  logic [223:0] bases_padded;
  logic [7:0][31:0] bases_slice;
  logic [2:0] bases_word;

  function automatic logic [2:0] lowest_lane(input logic [LANES-1:0] lanes);
    lowest_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (lanes[k]) begin
        lowest_lane = 3'(k);
      end
    end
  endfunction

  // Window intake
  assign accept = win_valid && win_ready;

  always_ff @(posedge clk) begin
    if (accept && win_first) begin
      bases_low <= win_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !win_first && state == EXPECT_SECOND) begin
      bases_high <= win_data[73:0];
      window_tag <= win_data[89:74];
      window_last <= win_data[122];
      window_empty <= win_data[123];
    end
  end

  // Tag match, registered before the decision
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      waiting[s] = slot_open[s] && !slot_seen_last[s];
      hit[s] = waiting[s] && slot_tag[s] == window_tag;
    end
  end

  // Kept tags of chunks closed by an unmatched window
  always_comb begin
    for (int k = 0; k < KEPT; k++) begin
      kept_hit[k] = kept_valid[k] && kept_tag[k] == window_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      waited <= waiting;
      matched <= hit != 2'b00;
      match_slot <= (hit == 2'b11) ? older_slot : hit[1];
      kept <= kept_hit != '0;
    end
  end

  // An unmatched window may close the chunks that waited at the match and
  // still wait, if the kept list has room for all their tags. The list fills
  // from entry 0, so it has room for one tag while its last entry is free and
  // for two while the one before is free. A chunk opened since the match was
  // not waiting then, so it is never closed here.
  assign still_waiting = (waited & waiting) != 2'b00;
  assign keep_room = (waited & waiting) == 2'b11 ? !kept_valid[KEPT-2] : !kept_valid[KEPT-1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      close_lost[s] = 1'b0;
      if (state == DECIDE && waited[s] && waiting[s]) begin
        if (matched) begin
          close_lost[s] = match_slot != s[0] && older_slot == s[0];
        end else begin
          close_lost[s] = !held_once && !kept && keep_room;
        end
      end
    end
  end

  // An unmatched window is held for the next header unless it had its second
  // chance already, carries a kept tag, or finds chunks waiting that the full
  // list cannot take
  assign hold_window = !matched && !held_once && !kept && (!still_waiting || keep_room);

  assign window_full = slot_windows[match_slot][8];
  assign assign_window = state == DECIDE && matched && !window_empty && !window_full;
  assign set_last = state == DECIDE && matched && (window_last || window_empty);
  assign drop_window = state == DECIDE && ((matched && !window_empty && window_full) || (!matched && !hold_window));
  assign keep_closed = state == DECIDE && !matched && close_lost != 2'b00;

  // Tags of the chunks that unmatched windows closed, filled from entry 0
  // and never overwritten. A window that matches an open chunk comes after
  // all their windows, so it empties the list.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kept_valid <= '0;
    end else if (state == DECIDE && matched) begin
      kept_valid <= '0;
    end else if (keep_closed) begin
      if (close_lost == 2'b11) begin
        kept_valid <= {kept_valid[KEPT-3:0], 2'b11};
      end else begin
        kept_valid <= {kept_valid[KEPT-2:0], 1'b1};
      end
    end
  end

  // New tags go in at entry 0 and the others move up by as many
  always_ff @(posedge clk) begin
    if (keep_closed) begin
      if (close_lost == 2'b11) begin
        kept_tag <= {kept_tag[KEPT-3:0], slot_tag[1], slot_tag[0]};
      end else begin
        kept_tag <= {kept_tag[KEPT-2:0], close_lost[0] ? slot_tag[0] : slot_tag[1]};
      end
    end
  end

  // State
  always_comb begin
    state_next = state;
    case (state)
      EXPECT_FIRST: begin
        if (accept && win_first) begin
          state_next = EXPECT_SECOND;
        end
      end
      EXPECT_SECOND: begin
        if (accept && !win_first) begin
          state_next = MATCH;
        end
      end
      MATCH: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        if (assign_window) begin
          state_next = WAIT_LANE;
        end else if (hold_window) begin
          state_next = HELD;
        end else begin
          state_next = EXPECT_FIRST;
        end
      end
      HELD: begin
        if (waiting != 2'b00) begin
          state_next = MATCH;
        end
      end
      WAIT_LANE: begin
        if (pick_valid) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (send_word && word_index == 3'd7) begin
          state_next = EXPECT_FIRST;
        end
      end
      default: begin
        state_next = EXPECT_FIRST;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= EXPECT_FIRST;
      ready <= 1'b0;
      discarding <= 1'b0;
      held_once <= 1'b0;
    end else begin
      state <= state_next;
      ready <= state_next == EXPECT_FIRST || state_next == EXPECT_SECOND;
      if (accept && win_first) begin
        discarding <= 1'b0;
      end else if (accept && state == EXPECT_FIRST) begin
        discarding <= 1'b1;
      end
      if (state == HELD) begin
        held_once <= 1'b1;
      end else if (state == EXPECT_SECOND) begin
        held_once <= 1'b0;
      end
    end
  end

  assign win_ready = ready && reset_n;

  // Beat out of place: data where a first beat was expected, or a first
  // beat where the second was expected
  assign framing_error = accept && ((state == EXPECT_FIRST && !win_first && !discarding) || (state == EXPECT_SECOND && win_first));
  assign window_dropped = drop_window;
  assign chunk_broken = close_lost != 2'b00;

  // Finished recurrences per event slot, counted a cycle late
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      done_arriving[s] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (result_valid[k] && result_data[k][63:62] == RS_DONE && result_data[k][34] == s[0]) begin
          done_arriving[s] = done_arriving[s] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_count <= '0;
    end else begin
      done_count <= done_arriving;
    end
  end

  // Chunk table
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_release[s] = slot_open[s] && slot_seen_last[s] && slot_announced[s] && slot_outstanding[s] == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_open <= '0;
      slot_seen_last <= '0;
      slot_announced <= '0;
      slot_broken <= '0;
      older_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (open_valid && open_slot == s[0]) begin
          slot_open[s] <= 1'b1;
          slot_seen_last[s] <= 1'b0;
          slot_announced[s] <= 1'b0;
          slot_broken[s] <= 1'b0;
        end else begin
          if (slot_release[s]) begin
            slot_open[s] <= 1'b0;
          end
          if (close_lost[s]) begin
            slot_seen_last[s] <= 1'b1;
            slot_broken[s] <= 1'b1;
          end
          if (set_last && match_slot == s[0]) begin
            slot_seen_last[s] <= 1'b1;
          end
          if (close_valid[s]) begin
            slot_announced[s] <= 1'b1;
          end
        end
      end
      if (open_valid) begin
        older_slot <= slot_open[!open_slot] ? !open_slot : open_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (open_valid && open_slot == s[0]) begin
        slot_tag[s] <= open_tag;
        slot_entry[s] <= open_entry;
        slot_windows[s] <= '0;
        slot_outstanding[s] <= '0;
      end else begin
        if (assign_window && match_slot == s[0]) begin
          slot_windows[s] <= slot_windows[s] + 9'd1;
        end
        slot_outstanding[s] <= slot_outstanding[s] + 9'(assign_window && match_slot == s[0]) - 9'(done_count[s]);
      end
    end
  end

  assign slot_free = !slot_open[0] || !slot_open[1];
  assign free_slot = slot_open[0];

  // Chunk closes toward the collector
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      close_valid[s] = slot_open[s] && slot_seen_last[s] && !slot_announced[s];
      close_entry[s] = slot_entry[s];
      close_count[s] = slot_windows[s];
      close_broken[s] = slot_broken[s];
      close_empty[s] = slot_windows[s] == 9'd0;
    end
  end

  // Window assignment
  always_ff @(posedge clk) begin
    if (assign_window) begin
      send_slot <= match_slot;
      send_entry <= slot_entry[match_slot];
      send_index <= slot_windows[match_slot][WINDOW_INDEX_W-1:0];
    end
  end

  // Lane choice: a lane with two credits first, else one with a credit,
  // each searched round from the lane after the last one used
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      has_two[k] = credits[k] == 2'd2;
      has_one[k] = credits[k] != 2'd0;
      after_last[k] = k[2:0] > last_lane;
    end
  end

  assign two_after = has_two & after_last;
  assign one_after = has_one & after_last;
  assign found_two = has_two != '0;
  assign found_one = has_one != '0;
  assign lane_two = lowest_lane(two_after != '0 ? two_after : has_two);
  assign lane_one = lowest_lane(one_after != '0 ? one_after : has_one);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= found_one;
    end
  end

  always_ff @(posedge clk) begin
    pick_lane <= found_two ? lane_two : lane_one;
  end

  assign reserve_lane = state == WAIT_LANE && pick_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < LANES; k++) begin
        credits[k] <= 2'd2;
      end
      next_buffer <= '0;
      last_lane <= 3'd7;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (reserve_lane && pick_lane == k[2:0]) begin
          credits[k] <= credits[k] - 2'd1 + {1'b0, credit[k]};
          next_buffer[k] <= !next_buffer[k];
        end else begin
          credits[k] <= credits[k] + {1'b0, credit[k]};
        end
      end
      if (reserve_lane) begin
        last_lane <= pick_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_lane) begin
      send_lane <= pick_lane;
      send_buffer <= next_buffer[pick_lane];
    end
  end

  // Window words
  assign send_word = state == SEND && !bus_busy;
  assign bases_padded = {22'd0, bases_high, bases_low};

  always_comb begin
    for (int w = 0; w < 7; w++) begin
      bases_slice[w] = bases_padded[32 * w +: 32];
    end
    bases_slice[7] = '0;
  end

  assign bases_word = word_index - 3'd1;

  always_ff @(posedge clk) begin
    if (state != SEND) begin
      word_index <= '0;
    end else if (send_word) begin
      word_index <= word_index + 3'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      word_valid[k] = send_word && send_lane == k[2:0];
    end
  end

  always_comb begin
    word = '0;
    if (word_index == 3'd0) begin
      word[39:36] = LD_WIN_HEAD;
      word[35] = send_buffer;
      word[34] = send_slot;
      word[33:32] = send_entry;
      word[31:24] = send_index;
      word[23:0] = costs;
    end else begin
      word[39:36] = LD_WIN_BASES;
      word[35] = send_buffer;
      word[34:32] = bases_word;
      word[31:0] = bases_slice[bases_word];
    end
  end

  // Drained view
  always_comb begin
    idle = slot_open == 2'b00 && state != WAIT_LANE && state != SEND;
    for (int k = 0; k < LANES; k++) begin
      if (credits[k] != 2'd2) begin
        idle = 1'b0;
      end
    end
  end

endmodule
