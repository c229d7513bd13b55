// Traceback: walks the survivors from event 255 back to event 1 and gives the start position.
// The read address does not depend on the data, so the three survivor SRAMs are read at one address a
// cycle and the walk takes one step a cycle. The current position is kept one-hot, which keeps the
// select and shift loop short. The survivor port registers also carry the ACS array's writes.
module fvit_traceback
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [POSITION_W-1:0] end_position,
  output logic done,
  output logic [POSITION_W-1:0] start_position,

  input  logic acs_write,
  input  logic [EVENT_INDEX_W-1:0] acs_event,

  output logic survivor_enable,
  output logic survivor_write,
  output logic [EVENT_INDEX_W-1:0] survivor_address,
  input  logic [2*POSITIONS-1:0] survivor_read_data
);

  // Read addresses
  logic reading;
  logic [EVENT_INDEX_W-1:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (read_address == EVENT_INDEX_W'(1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= EVENT_INDEX_W'(EVENTS - 1);
    end else if (reading) begin
      read_address <= read_address - 1'b1;
    end
  end

  // Survivor port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_enable <= 1'b0;
      survivor_write <= 1'b0;
    end else begin
      survivor_enable <= acs_write || reading;
      survivor_write <= acs_write;
    end
  end

  always_ff @(posedge clk) begin
    if (acs_write) begin
      survivor_address <= acs_event;
    end else begin
      survivor_address <= read_address;
    end
  end

  // Read pipeline
  logic [2:0] fetch_valid;
  logic [2:0] fetch_last;
  logic [2*POSITIONS-1:0] decisions;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      fetch_last <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], reading};
      fetch_last <= {fetch_last[1:0], reading && read_address == EVENT_INDEX_W'(1)};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[1]) begin
      decisions <= survivor_read_data;
    end
  end

  // Walk
  logic [POSITIONS-1:0] current;
  logic [POSITIONS-1:0] next;
  logic [1:0] move;

  always_comb begin
    move = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      move = move | ({2{current[p]}} & decisions[2*p +: 2]);
    end
    for (int p = 0; p < POSITIONS; p++) begin
      case (move)
        MOVE_STEP: next[p] = (p + 1 < POSITIONS) ? current[(p + 1) % POSITIONS] : 1'b0;
        MOVE_SKIP: next[p] = (p + 2 < POSITIONS) ? current[(p + 2) % POSITIONS] : 1'b0;
        default: next[p] = current[p];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current <= POSITIONS'(1) << end_position;
      start_position <= end_position;
    end else if (fetch_valid[2]) begin
      current <= next;
      start_position <= start_position - POSITION_W'(move);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= fetch_valid[2] && fetch_last[2];
    end
  end

endmodule
