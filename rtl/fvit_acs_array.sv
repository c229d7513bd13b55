// ACS array: CELLS cells update one group of CELLS positions a cycle, so an event takes 96 / CELLS cycles.
// Metrics are stored before n is subtracted, and on read we add an offset k = cost - n instead, so each
// candidate is a single add. The minimum of event m sets the offsets of event m+2, which gives the
// reduction the rest of an event (at N = 12 all of it). Survivors of an event collect in a shift register
// that is written to the SRAMs after the event's last group.
module fvit_acs_array
  import fvit_pkg::*;
#(
  parameter int CELLS = ACS_CELLS
) (
  input  logic clk,
  input  logic rst_n,

  input  logic window_start,
  input  logic [COST_W-1:0] stay_cost,
  input  logic [COST_W-1:0] step_cost,
  input  logic [COST_W-1:0] skip_cost,

  input  logic issue_valid,
  input  logic [GROUP_W-1:0] issue_group,
  input  logic [POSITION_W-1:0] issue_base,
  input  logic [EVENT_INDEX_W-1:0] issue_event,

  input  logic [CELLS-1:0][EMISSION_W-1:0] emission,

  output logic survivor_write,
  output logic [EVENT_INDEX_W-1:0] survivor_event,
  output logic [2*POSITIONS-1:0] survivor_data,

  output logic result_valid,
  output logic [SCORE_W-1:0] result_score,
  output logic [POSITION_W-1:0] result_position
);

  localparam int GROUPS = POSITIONS / CELLS;
  localparam int OFFSET_W = 10;
  localparam int NORM_W = 9;
  localparam int LEAVES = 16;
  localparam int LEAF_W = 4;
  localparam logic [STORED_W-1:0] ABSENT = '1;

  // Metric store
  logic [CELLS-1:0][STORED_W-1:0] metric_store [GROUPS];

  // Offsets by event parity
  logic [OFFSET_W-1:0] stay_offset [2];
  logic [OFFSET_W-1:0] step_offset [2];
  logic [OFFSET_W-1:0] skip_offset [2];

  // Read stage
  logic read_valid;
  logic [GROUP_W-1:0] read_group;
  logic [POSITION_W-1:0] read_base;
  logic [EVENT_INDEX_W-1:0] read_event;
  logic [CELLS-1:0][STORED_W-1:0] read_metric;
  logic [STORED_W-1:0] previous_last;
  logic [STORED_W-1:0] previous_second;
  logic [OFFSET_W-1:0] read_stay_offset;
  logic [OFFSET_W-1:0] read_step_offset;
  logic [OFFSET_W-1:0] read_skip_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // Store read
  logic [CELLS-1:0][STORED_W-1:0] store_word;

  always_comb begin
    store_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      store_word = store_word | (metric_store[g] & {(CELLS * STORED_W){issue_group == GROUP_W'(g)}});
    end
  end

  // The previous group's top two metrics feed the step and skip of cells 0 and 1. Groups of one event
  // issue back to back, so these registers hold the group just below.
  always_ff @(posedge clk) begin
    read_group <= issue_group;
    read_base <= issue_base;
    read_event <= issue_event;
    read_metric <= store_word;
    previous_last <= read_metric[CELLS-1];
    previous_second <= read_metric[CELLS-2];
    read_stay_offset <= stay_offset[issue_event[0]];
    read_step_offset <= step_offset[issue_event[0]];
    read_skip_offset <= skip_offset[issue_event[0]];
  end

  // Add stage
  logic add_valid;
  logic [GROUP_W-1:0] add_group;
  logic [POSITION_W-1:0] add_base;
  logic [EVENT_INDEX_W-1:0] add_event;
  logic [CELLS-1:0][STORED_W-1:0] add_stay;
  logic [CELLS-1:0][STORED_W-1:0] add_step;
  logic [CELLS-1:0][STORED_W-1:0] add_skip;

  logic [STORED_W-1:0] stay_extended;
  logic [STORED_W-1:0] step_extended;
  logic [STORED_W-1:0] skip_extended;
  logic first_event;
  logic first_group;

  always_comb begin
    stay_extended = {{(STORED_W - OFFSET_W){read_stay_offset[OFFSET_W-1]}}, read_stay_offset};
    step_extended = {{(STORED_W - OFFSET_W){read_step_offset[OFFSET_W-1]}}, read_step_offset};
    skip_extended = {{(STORED_W - OFFSET_W){read_skip_offset[OFFSET_W-1]}}, read_skip_offset};
    first_event = (read_event == '0);
    first_group = (read_group == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_group <= read_group;
    add_base <= read_base;
    add_event <= read_event;
  end

  for (genvar j = 0; j < CELLS; j++) begin : gen_add
    logic [STORED_W-1:0] step_source;
    logic [STORED_W-1:0] skip_source;

    if (j >= 2) begin : gen_inside
      assign step_source = read_metric[j-1];
      assign skip_source = read_metric[j-2];
    end else if (j == 1) begin : gen_second
      assign step_source = read_metric[0];
      assign skip_source = previous_last;
    end else begin : gen_first
      assign step_source = previous_last;
      assign skip_source = previous_second;
    end

    // Event 0 has no predecessor, so stay wins at zero and the metric is the emission alone
    always_ff @(posedge clk) begin
      if (first_event) begin
        add_stay[j] <= '0;
      end else begin
        add_stay[j] <= read_metric[j] + stay_extended;
      end

      if (first_event || (first_group && j < 1)) begin
        add_step[j] <= ABSENT;
      end else begin
        add_step[j] <= step_source + step_extended;
      end

      if (first_event || (first_group && j < 2)) begin
        add_skip[j] <= ABSENT;
      end else begin
        add_skip[j] <= skip_source + skip_extended;
      end
    end
  end

  // Compare stage
  logic compare_valid;
  logic [GROUP_W-1:0] compare_group;
  logic [POSITION_W-1:0] compare_base;
  logic [EVENT_INDEX_W-1:0] compare_event;
  logic [CELLS-1:0][STORED_W-1:0] compare_stay;
  logic [CELLS-1:0][STORED_W-1:0] compare_step;
  logic [CELLS-1:0][STORED_W-1:0] compare_skip;
  logic [CELLS-1:0] stay_le_step;
  logic [CELLS-1:0] stay_le_skip;
  logic [CELLS-1:0] step_le_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_group <= add_group;
    compare_base <= add_base;
    compare_event <= add_event;
    compare_stay <= add_stay;
    compare_step <= add_step;
    compare_skip <= add_skip;
    for (int j = 0; j < CELLS; j++) begin
      stay_le_step[j] <= (add_stay[j] <= add_step[j]);
      stay_le_skip[j] <= (add_stay[j] <= add_skip[j]);
      step_le_skip[j] <= (add_step[j] <= add_skip[j]);
    end
  end

  // Select stage
  logic [CELLS-1:0][STORED_W-1:0] new_metric;
  logic [CELLS-1:0][1:0] new_move;

  always_comb begin
    for (int j = 0; j < CELLS; j++) begin
      if (stay_le_step[j] && stay_le_skip[j]) begin
        new_metric[j] = compare_stay[j] + STORED_W'(emission[j]);
        new_move[j] = MOVE_STAY;
      end else if (step_le_skip[j]) begin
        new_metric[j] = compare_step[j] + STORED_W'(emission[j]);
        new_move[j] = MOVE_STEP;
      end else begin
        new_metric[j] = compare_skip[j] + STORED_W'(emission[j]);
        new_move[j] = MOVE_SKIP;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (compare_valid && compare_group == GROUP_W'(g)) begin
        metric_store[g] <= new_metric;
      end
    end
  end

  // Survivor word
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      survivor_data <= {new_move, survivor_data[2*POSITIONS-1:2*CELLS]};
    end
  end

  assign survivor_write = compare_valid && (compare_group == GROUP_W'(GROUPS - 1)) && (compare_event != '0);
  assign survivor_event = compare_event;

  // Minimum, leaves
  logic minimum_valid;
  logic [GROUP_W-1:0] minimum_group;
  logic [POSITION_W-1:0] minimum_base;
  logic [EVENT_INDEX_W-1:0] minimum_event;
  logic [CELLS-1:0][STORED_W-1:0] minimum_metric;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minimum_valid <= 1'b0;
    end else begin
      minimum_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    minimum_group <= compare_group;
    minimum_base <= compare_base;
    minimum_event <= compare_event;
    minimum_metric <= new_metric;
  end

  // Minimum, first two levels. Unused leaves hold ABSENT and fold away. On equal values the left
  // (lower) position wins.
  logic [LEAVES-1:0][STORED_W-1:0] leaf_metric;
  logic [LEAVES/2-1:0][STORED_W-1:0] level1_metric;
  logic [LEAVES/2-1:0][LEAF_W-1:0] level1_index;
  logic [LEAVES/4-1:0][STORED_W-1:0] level2_metric;
  logic [LEAVES/4-1:0][LEAF_W-1:0] level2_index;

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      leaf_metric[i] = (i < CELLS) ? minimum_metric[i % CELLS] : ABSENT;
    end
    for (int i = 0; i < LEAVES / 2; i++) begin
      if (leaf_metric[2*i+1] < leaf_metric[2*i]) begin
        level1_metric[i] = leaf_metric[2*i+1];
        level1_index[i] = LEAF_W'(2*i+1);
      end else begin
        level1_metric[i] = leaf_metric[2*i];
        level1_index[i] = LEAF_W'(2*i);
      end
    end
    for (int i = 0; i < LEAVES / 4; i++) begin
      if (level1_metric[2*i+1] < level1_metric[2*i]) begin
        level2_metric[i] = level1_metric[2*i+1];
        level2_index[i] = level1_index[2*i+1];
      end else begin
        level2_metric[i] = level1_metric[2*i];
        level2_index[i] = level1_index[2*i];
      end
    end
  end

  logic quarter_valid;
  logic [GROUP_W-1:0] quarter_group;
  logic [POSITION_W-1:0] quarter_base;
  logic [EVENT_INDEX_W-1:0] quarter_event;
  logic [LEAVES/4-1:0][STORED_W-1:0] quarter_metric;
  logic [LEAVES/4-1:0][LEAF_W-1:0] quarter_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= minimum_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarter_group <= minimum_group;
    quarter_base <= minimum_base;
    quarter_event <= minimum_event;
    quarter_metric <= level2_metric;
    quarter_index <= level2_index;
  end

  // Minimum, last two levels
  logic [1:0][STORED_W-1:0] level3_metric;
  logic [1:0][LEAF_W-1:0] level3_index;
  logic [STORED_W-1:0] level4_metric;
  logic [LEAF_W-1:0] level4_index;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (quarter_metric[2*i+1] < quarter_metric[2*i]) begin
        level3_metric[i] = quarter_metric[2*i+1];
        level3_index[i] = quarter_index[2*i+1];
      end else begin
        level3_metric[i] = quarter_metric[2*i];
        level3_index[i] = quarter_index[2*i];
      end
    end
    if (level3_metric[1] < level3_metric[0]) begin
      level4_metric = level3_metric[1];
      level4_index = level3_index[1];
    end else begin
      level4_metric = level3_metric[0];
      level4_index = level3_index[0];
    end
  end

  logic group_valid;
  logic [GROUP_W-1:0] group_group;
  logic [POSITION_W-1:0] group_base;
  logic [EVENT_INDEX_W-1:0] group_event;
  logic [STORED_W-1:0] group_metric;
  logic [LEAF_W-1:0] group_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_group <= quarter_group;
    group_base <= quarter_base;
    group_event <= quarter_event;
    group_metric <= level4_metric;
    group_index <= level4_index;
  end

  // Running minimum over the groups of an event, where an earlier group wins a tie
  logic [STORED_W-1:0] best_metric;
  logic [POSITION_W-1:0] best_position;
  logic event_done;
  logic [EVENT_INDEX_W-1:0] done_event;

  always_ff @(posedge clk) begin
    if (group_valid && (group_group == '0 || group_metric < best_metric)) begin
      best_metric <= group_metric;
      best_position <= group_base + POSITION_W'(group_index);
    end
    done_event <= group_event;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_done <= 1'b0;
    end else begin
      event_done <= group_valid && (group_group == GROUP_W'(GROUPS - 1));
    end
  end

  // Normalizer and score. n is at most one transition cost plus one emission (510), so NORM_W bits hold it.
  logic [NORM_W-1:0] norm;
  logic norm_valid;
  logic [EVENT_INDEX_W-1:0] norm_event;
  logic [SCORE_W-1:0] path_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      norm_valid <= event_done && (done_event != EVENT_INDEX_W'(EVENTS - 1));
      result_valid <= event_done && (done_event == EVENT_INDEX_W'(EVENTS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      norm <= '0;
    end else if (event_done && done_event != EVENT_INDEX_W'(EVENTS - 1)) begin
      norm <= NORM_W'(best_metric - STORED_W'(norm));
    end
    norm_event <= done_event;
    result_score <= path_sum + SCORE_W'(best_metric);
    result_position <= best_position;
  end

  // Offsets for event m+2, and the sum of n[1] to n[254]
  always_ff @(posedge clk) begin
    if (window_start) begin
      stay_offset[1] <= OFFSET_W'(stay_cost);
      step_offset[1] <= OFFSET_W'(step_cost);
      skip_offset[1] <= OFFSET_W'(skip_cost);
      path_sum <= '0;
    end else if (norm_valid) begin
      stay_offset[norm_event[0]] <= OFFSET_W'(stay_cost) - OFFSET_W'(norm);
      step_offset[norm_event[0]] <= OFFSET_W'(step_cost) - OFFSET_W'(norm);
      skip_offset[norm_event[0]] <= OFFSET_W'(skip_cost) - OFFSET_W'(norm);
      if (norm_event < EVENT_INDEX_W'(EVENTS - 2)) begin
        path_sum <= path_sum + SCORE_W'(norm);
      end
    end
  end

endmodule
