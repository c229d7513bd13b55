// Lane sequencer: takes the windows in arrival order through load, recurrence and traceback, and sends
// DONE after each recurrence and RESULT after each traceback. During a recurrence it issues one group a
// cycle and waits only before group 0 of an event whose event word has not been read yet. Event words
// are read ahead into a two-word queue, and the issue tags are delayed to meet the parameter read, the
// emission units and the ACS array at their own stages.
module fvit_lane_ctrl
  import fvit_pkg::*;
#(
  parameter int CELLS = ACS_CELLS
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] buffer_full,
  input  logic [1:0][34:0] buffer_head,
  output logic [1:0] release_buffer,

  output logic loader_start,
  output logic loader_buffer,
  input  logic loader_busy,
  input  logic loader_done,

  output logic event_read,
  output logic [7:0] event_read_address,
  input  logic event_read_grant,
  input  logic [31:0] event_read_data,

  output logic emission_read,
  output logic emission_slot,
  output logic [GROUP_W-1:0] emission_group,
  output logic [EVENT_W-1:0] emission_event,

  output logic acs_start,
  output logic [COST_W-1:0] stay_cost,
  output logic [COST_W-1:0] step_cost,
  output logic [COST_W-1:0] skip_cost,
  output logic acs_issue_valid,
  output logic [GROUP_W-1:0] acs_issue_group,
  output logic [POSITION_W-1:0] acs_issue_base,
  output logic [EVENT_INDEX_W-1:0] acs_issue_event,
  input  logic acs_result_valid,
  input  logic [SCORE_W-1:0] acs_result_score,
  input  logic [POSITION_W-1:0] acs_result_position,

  output logic traceback_start,
  output logic [POSITION_W-1:0] traceback_position,
  input  logic traceback_done,
  input  logic [POSITION_W-1:0] traceback_origin,

  output logic done_send,
  output logic result_send,
  output logic result_slot,
  output logic [1:0] result_entry,
  output logic [WINDOW_INDEX_W-1:0] result_index,
  output logic [SCORE_W-1:0] result_score,
  output logic [POSITION_W-1:0] result_position
);

  localparam int GROUPS = POSITIONS / CELLS;
  localparam int SLOT_WORDS = EVENTS / 2;

  // The ACS select stage (read stage + 3) must meet the emission output (issue + 2 + 9), so this
  // follows the emission latency.
  localparam int ACS_DELAY = 8;

  typedef enum logic [1:0] {
    IDLE,
    RECURRENCE,
    DRAIN,
    TRACEBACK
  } phase_t;

  phase_t phase;

  // Window in process
  logic run_buffer;
  logic load_buffer;
  logic [1:0] loaded;
  logic [34:0] head;
  logic event_slot;

  assign head = buffer_head[run_buffer];
  assign stay_cost = head[7:0];
  assign step_cost = head[15:8];
  assign skip_cost = head[23:16];
  assign result_index = head[31:24];
  assign result_entry = head[33:32];
  assign result_slot = head[34];

  // A load waits for the recurrence, and a loaded window goes before the next load
  logic begin_recurrence;

  assign begin_recurrence = phase == IDLE && loaded[run_buffer] && !loader_busy;
  assign loader_start = !loader_busy && buffer_full[load_buffer] && !loaded[load_buffer]
                        && (phase == IDLE || phase == TRACEBACK) && !(phase == IDLE && loaded[run_buffer]);
  assign loader_buffer = load_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_buffer <= 1'b0;
      loaded <= '0;
    end else begin
      if (loader_done) begin
        load_buffer <= !load_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (loader_done && load_buffer == 1'(b)) begin
          loaded[b] <= 1'b1;
        end else if (release_buffer[b]) begin
          loaded[b] <= 1'b0;
        end
      end
    end
  end

  // Issue counters
  logic issue_fire;
  logic last_group;
  logic last_issue;
  logic [GROUP_W-1:0] issue_group;
  logic [POSITION_W-1:0] issue_base;
  logic [EVENT_INDEX_W-1:0] issue_event;
  logic [1:0] queue_count;

  assign last_group = issue_group == GROUP_W'(GROUPS - 1);
  assign last_issue = last_group && issue_event == EVENT_INDEX_W'(EVENTS - 1);
  assign issue_fire = phase == RECURRENCE && (issue_group != '0 || queue_count != '0);

  always_ff @(posedge clk) begin
    if (begin_recurrence) begin
      issue_group <= '0;
      issue_base <= '0;
      issue_event <= '0;
    end else if (issue_fire) begin
      if (last_group) begin
        issue_group <= '0;
        issue_base <= '0;
        issue_event <= issue_event + 1'b1;
      end else begin
        issue_group <= issue_group + 1'b1;
        issue_base <= issue_base + POSITION_W'(CELLS);
      end
    end
  end

  // Phases
  logic [SCORE_W-1:0] score;
  logic [POSITION_W-1:0] end_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      run_buffer <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (begin_recurrence) begin
            phase <= RECURRENCE;
          end
        end
        RECURRENCE: begin
          if (issue_fire && last_issue) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (acs_result_valid) begin
            phase <= TRACEBACK;
          end
        end
        default: begin
          if (traceback_done) begin
            phase <= IDLE;
            run_buffer <= !run_buffer;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DRAIN && acs_result_valid) begin
      score <= acs_result_score;
      end_position <= acs_result_position;
    end
  end

  assign release_buffer[0] = phase == TRACEBACK && traceback_done && !run_buffer;
  assign release_buffer[1] = phase == TRACEBACK && traceback_done && run_buffer;

  // Pulses to the ACS array and traceback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acs_start <= 1'b0;
      traceback_start <= 1'b0;
    end else begin
      acs_start <= begin_recurrence;
      traceback_start <= phase == DRAIN && acs_result_valid;
    end
  end

  assign traceback_position = end_position;

  // Messages, registered by the result sender while the head is still this window's
  assign done_send = phase == DRAIN && acs_result_valid;
  assign result_send = phase == TRACEBACK && traceback_done;
  assign result_score = score;
  assign result_position = traceback_origin;

  // Event word reads, at most one in flight
  logic [7:0] fetch_word;
  logic fetch_pending;
  logic [1:0] fetch_arrival;
  logic queue_push;
  logic queue_pop;
  logic [31:0] queue_head;
  logic [31:0] queue_tail;

  assign event_read = phase == RECURRENCE && fetch_word < 8'(SLOT_WORDS) && !fetch_pending && queue_count != 2'd2;
  assign event_read_address = {event_slot, fetch_word[6:0]};
  assign queue_push = fetch_arrival[1];
  assign queue_pop = issue_fire && last_group && issue_event[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_arrival <= '0;
    end else begin
      fetch_arrival <= {fetch_arrival[0], event_read_grant};
      if (event_read_grant) begin
        fetch_pending <= 1'b1;
      end else if (queue_push) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_recurrence) begin
      event_slot <= head[34];
    end
  end

  always_ff @(posedge clk) begin
    if (begin_recurrence) begin
      fetch_word <= '0;
    end else if (event_read_grant) begin
      fetch_word <= fetch_word + 1'b1;
    end
  end

  // Two-word event queue
  always_ff @(posedge clk) begin
    if (!rst_n || begin_recurrence) begin
      queue_count <= '0;
    end else if (queue_push && !queue_pop) begin
      queue_count <= queue_count + 1'b1;
    end else if (queue_pop && !queue_push) begin
      queue_count <= queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_push && queue_count == 2'd1) begin
        queue_head <= event_read_data;
      end else begin
        queue_head <= queue_tail;
      end
      if (queue_push && queue_count == 2'd2) begin
        queue_tail <= event_read_data;
      end
    end else if (queue_push) begin
      if (queue_count == 2'd0) begin
        queue_head <= event_read_data;
      end else begin
        queue_tail <= event_read_data;
      end
    end
  end

  // Window-parameter read for the issued group
  assign emission_read = issue_fire;
  assign emission_slot = run_buffer;
  assign emission_group = issue_group;

  // Event value, two cycles to the emission input registers
  logic [EVENT_W-1:0] issue_value;
  logic [EVENT_W-1:0] value_delay;

  assign issue_value = issue_event[0] ? queue_head[31:16] : queue_head[15:0];

  always_ff @(posedge clk) begin
    value_delay <= issue_value;
    emission_event <= value_delay;
  end

  // Issue tags, eight cycles to the ACS read stage
  logic [ACS_DELAY-1:0] tag_valid;
  logic [GROUP_W-1:0] tag_group [ACS_DELAY];
  logic [POSITION_W-1:0] tag_base [ACS_DELAY];
  logic [EVENT_INDEX_W-1:0] tag_event [ACS_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[ACS_DELAY-2:0], issue_fire};
    end
  end

  always_ff @(posedge clk) begin
    tag_group[0] <= issue_group;
    tag_base[0] <= issue_base;
    tag_event[0] <= issue_event;
    for (int i = 1; i < ACS_DELAY; i++) begin
      tag_group[i] <= tag_group[i-1];
      tag_base[i] <= tag_base[i-1];
      tag_event[i] <= tag_event[i-1];
    end
  end

  assign acs_issue_valid = tag_valid[ACS_DELAY-1];
  assign acs_issue_group = tag_group[ACS_DELAY-1];
  assign acs_issue_base = tag_base[ACS_DELAY-1];
  assign acs_issue_event = tag_event[ACS_DELAY-1];

endmodule
