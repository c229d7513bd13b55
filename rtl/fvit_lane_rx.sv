// Load-bus receiver: registers the bus at the lane edge and decodes event, window and pore-model words.
// Events go to the event SRAM at their slot's written count. Window words fill two raw-window buffers
// on gated clocks, since a buffer changes only once per window. Reads of the event SRAM are granted
// only below the written count and not in a cycle that writes.
module fvit_lane_rx
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ld_valid,
  input  logic [39:0] ld_data,

  input  logic event_read,
  input  logic [7:0] event_read_address,
  output logic event_read_grant,

  output logic event_enable,
  output logic event_write,
  output logic [7:0] event_address,
  output logic [31:0] event_write_data,

  input  logic [1:0] release_buffer,
  output logic [1:0] buffer_full,
  output logic [1:0][2*BASES-1:0] buffer_bases,
  output logic [1:0][34:0] buffer_head,

  output logic model_write,
  output logic [1:0] model_sram,
  output logic [7:0] model_address,
  output logic [63:0] model_data
);

  localparam int SLOT_WORDS = EVENTS / 2;

  // Edge registers. The valid flop has no reset, because the pore model outlives every reset and a MODEL
  // word may arrive while the lane is in reset. Any other word met in reset is dropped by the reset of the
  // state it would change.
  logic word_valid;
  logic [39:0] word;

  always_ff @(posedge clk) begin
    word_valid <= ld_valid;
  end

  always_ff @(posedge clk) begin
    word <= ld_data;
  end

  // Decode
  logic [3:0] opcode;
  logic is_event;
  logic is_open;
  logic is_close;
  logic is_head;
  logic is_bases;
  logic is_model;

  assign opcode = word[39:36];
  assign is_event = word_valid && opcode == LD_EVENT;
  assign is_open = word_valid && opcode == LD_SLOT_OPEN;
  assign is_close = word_valid && opcode == LD_SLOT_CLOSE;
  assign is_head = word_valid && opcode == LD_WIN_HEAD;
  assign is_bases = word_valid && opcode == LD_WIN_BASES;
  assign is_model = word_valid && opcode == LD_MODEL;

  // Written counts
  logic [7:0] written [2];
  logic event_slot;
  logic write_event;

  assign event_slot = word[32];
  assign write_event = is_event && written[event_slot] < 8'(SLOT_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (is_open && event_slot == 1'(s)) begin
          written[s] <= '0;
        end else if (is_close && event_slot == 1'(s)) begin
          written[s] <= 8'(SLOT_WORDS);
        end else if (write_event && event_slot == 1'(s)) begin
          written[s] <= written[s] + 1'b1;
        end
      end
    end
  end

  // Event SRAM port. A write wins, and the read is asked again.
  logic read_slot;

  assign read_slot = event_read_address[7];
  assign event_read_grant = event_read && !write_event && (written[read_slot] > {1'b0, event_read_address[6:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_enable <= 1'b0;
      event_write <= 1'b0;
    end else begin
      event_enable <= write_event || event_read_grant;
      event_write <= write_event;
    end
  end

  always_ff @(posedge clk) begin
    if (write_event) begin
      event_address <= {event_slot, written[event_slot][6:0]};
      event_write_data <= word[31:0];
    end else begin
      event_address <= event_read_address;
    end
  end

  // Raw-window buffers
  logic window_buffer;
  logic [2:0] bases_word;

  assign window_buffer = word[35];
  assign bases_word = word[34:32];

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    logic head_clock;
    logic [34:0] head_word;

    fvit_clock_gate u_head_gate (
      .clk(clk),
      .enable(is_head && window_buffer == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_word <= word[34:0];
    end

    assign buffer_head[b] = head_word;

    for (genvar w = 0; w < 7; w++) begin : gen_word
      localparam int WIDTH = (w < 6) ? 32 : 2 * BASES - 192;

      logic bases_clock;
      logic [WIDTH-1:0] bases_word_value;

      fvit_clock_gate u_bases_gate (
        .clk(clk),
        .enable(is_bases && window_buffer == 1'(b) && bases_word == 3'(w)),
        .test_enable(scan_en),
        .gated_clk(bases_clock)
      );

      always_ff @(posedge bases_clock) begin
        bases_word_value <= word[WIDTH-1:0];
      end

      assign buffer_bases[b][32*w +: WIDTH] = bases_word_value;
    end

    // The last bases word completes the window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_full[b] <= 1'b0;
      end else if (release_buffer[b]) begin
        buffer_full[b] <= 1'b0;
      end else if (is_bases && window_buffer == 1'(b) && bases_word == 3'd6) begin
        buffer_full[b] <= 1'b1;
      end
    end
  end

  // Pore-model words. Entries 0 to 2 of a group wait for entry 3, and the whole word is then held for
  // the SRAM write two cycles later, so that the next group can arrive back to back.
  logic [11:0] kmer;
  logic [2:0][ENTRY_W-1:0] held_entry;
  logic model_clock;

  assign kmer = word[27:16];

  for (genvar e = 0; e < 3; e++) begin : gen_held
    logic held_clock;
    logic [ENTRY_W-1:0] held_value;

    fvit_clock_gate u_held_gate (
      .clk(clk),
      .enable(is_model && kmer[1:0] == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_value <= word[15:0];
    end

    assign held_entry[e] = held_value;
  end

  fvit_clock_gate u_model_gate (
    .clk(clk),
    .enable(is_model && kmer[1:0] == 2'd3),
    .test_enable(scan_en),
    .gated_clk(model_clock)
  );

  always_ff @(posedge model_clock) begin
    model_data <= {word[15:0], held_entry};
    model_sram <= kmer[11:10];
    model_address <= kmer[9:2];
  end

  // No reset here either, so that a group completes when a main reset falls between its entries
  always_ff @(posedge clk) begin
    model_write <= is_model && kmer[1:0] == 2'd3;
  end

endmodule
