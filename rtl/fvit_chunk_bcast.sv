// Chunk intake and event broadcast.
// A header beat takes a free event slot and collector entry and is announced to
// every lane with SLOT_OPEN. Each data beat then goes out as two EVENT words, and
// event words are spaced at least two cycles apart for the lanes' event SRAM.
// A beat out of place costs a framing error, and a header in mid-chunk first
// closes the broken chunk with SLOT_CLOSE before it is taken as a new header.
// A header that the port accepted outside a chunk was accepted under the run
// bit, a free slot and a free entry, and is taken whatever the run bit does
// after that; only a header that breaks a chunk waits for all three inside.
module fvit_chunk_bcast
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic ev_valid,
  output logic ev_ready,
  input  logic ev_first,
  input  logic [63:0] ev_data,

  input  logic run,
  input  logic slot_free,
  input  logic free_slot,
  input  logic entry_free,
  input  logic [1:0] free_entry,
  input  logic bus_busy,

  output logic open_valid,
  output logic [TAG_W-1:0] open_tag,
  output logic open_slot,
  output logic [1:0] open_entry,
  output logic break_valid,
  output logic [1:0] break_entry,
  output logic framing_error,
  output logic busy,

  output logic word_valid,
  output logic [39:0] word
);

  localparam int LAST_BEAT = 63;

  logic ready;
  logic beat_valid;
  logic beat_first;
  logic [63:0] beat_data;
  logic in_chunk;
  logic discarding;
  logic [5:0] beat_count;
  logic chunk_slot;
  logic [1:0] chunk_entry;
  logic high_half;
  logic word_gap;

  logic can_send;
  logic header_ok;
  logic header_grant;
  logic header_granted;
  logic take_header;
  logic close_chunk;
  logic send_event;
  logic drop_beat;
  logic consume;
  logic accept;
  logic beat_valid_next;
  logic in_chunk_next;

  // Decisions on the held beat
  assign can_send = !word_gap && !bus_busy;
  assign header_ok = run && slot_free && entry_free;

  assign close_chunk = beat_valid && beat_first && in_chunk && can_send;
  assign take_header = beat_valid && beat_first && !in_chunk && (header_ok || header_granted) && can_send;
  assign send_event = beat_valid && !beat_first && in_chunk && can_send;
  assign drop_beat = beat_valid && !beat_first && !in_chunk;

  assign consume = take_header || drop_beat || (send_event && high_half);
  assign accept = ev_valid && ev_ready;

  // Words to the lanes
  assign word_valid = close_chunk || take_header || send_event;

  always_comb begin
    word = '0;
    if (take_header) begin
      word[39:36] = LD_SLOT_OPEN;
      word[32] = free_slot;
    end else if (close_chunk) begin
      word[39:36] = LD_SLOT_CLOSE;
      word[32] = chunk_slot;
    end else begin
      word[39:36] = LD_EVENT;
      word[32] = chunk_slot;
      word[31:0] = high_half ? beat_data[63:32] : beat_data[31:0];
    end
  end

  // Chunk table updates
  assign open_valid = take_header;
  assign open_tag = beat_data[TAG_W-1:0];
  assign open_slot = free_slot;
  assign open_entry = free_entry;
  assign break_valid = close_chunk;
  assign break_entry = chunk_entry;
  assign framing_error = close_chunk || (drop_beat && !discarding);
  assign busy = in_chunk || (beat_valid && header_granted);

  // Held beat
  assign beat_valid_next = accept || (beat_valid && !consume);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_first <= ev_first;
      beat_data <= ev_data;
    end
  end

  // A header held from a port cycle whose ready came from header_ok. Slots
  // and entries are taken by headers alone, so only the run bit can have
  // changed since.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_granted <= 1'b0;
    end else if (accept) begin
      header_granted <= ev_first && header_grant;
    end else if (take_header) begin
      header_granted <= 1'b0;
    end
  end

  // Framing
  always_comb begin
    in_chunk_next = in_chunk;
    if (take_header) begin
      in_chunk_next = 1'b1;
    end else if (close_chunk) begin
      in_chunk_next = 1'b0;
    end else if (send_event && high_half && beat_count == 6'(LAST_BEAT)) begin
      in_chunk_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_chunk <= 1'b0;
      discarding <= 1'b0;
      beat_count <= '0;
      high_half <= 1'b0;
    end else begin
      in_chunk <= in_chunk_next;
      if (take_header) begin
        discarding <= 1'b0;
        beat_count <= '0;
        high_half <= 1'b0;
      end else if (drop_beat) begin
        discarding <= 1'b1;
      end else if (send_event) begin
        high_half <= !high_half;
        if (high_half) begin
          beat_count <= beat_count + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      chunk_slot <= free_slot;
      chunk_entry <= free_entry;
    end
  end

  // Event word spacing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_gap <= 1'b0;
    end else begin
      word_gap <= word_valid;
    end
  end

  // Ready for the next beat. Outside a chunk only a header can be taken, so
  // ready also waits for the run bit, a free slot and a free entry, and it
  // records that it did.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      header_grant <= 1'b0;
    end else begin
      ready <= !beat_valid_next && (in_chunk_next || header_ok);
      header_grant <= !beat_valid_next && !in_chunk_next && header_ok;
    end
  end

  assign ev_ready = ready && reset_n;

endmodule
