// Window loader: turns the 101 bases of a raw-window buffer into 96 pore-model entries and writes them
// to the window-parameter slot of the same number. One base a cycle slides into a 6-mer register, each
// 6-mer is looked up in its pore-model SRAM, and every CELLS entries make one parameter word. The unit
// also owns the port registers of the pore-model SRAMs (model writes) and of the window-parameter SRAM
// (reads for the emission units, which do not overlap the loader's writes).
module fvit_window_loader
  import fvit_pkg::*;
#(
  parameter int CELLS = ACS_CELLS
) (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic buffer,
  input  logic [2*BASES-1:0] bases0,
  input  logic [2*BASES-1:0] bases1,
  output logic busy,
  output logic done,

  input  logic model_write,
  input  logic [1:0] model_sram,
  input  logic [7:0] model_address,

  output logic [3:0] pore_enable,
  output logic [3:0] pore_write,
  output logic [3:0][7:0] pore_address,
  input  logic [3:0][63:0] pore_read_data,

  input  logic emission_read,
  input  logic emission_slot,
  input  logic [GROUP_W-1:0] emission_group,

  output logic params_enable,
  output logic params_write,
  output logic [5:0] params_address,
  output logic [255:0] params_write_data
);

  localparam int GROUPS = POSITIONS / CELLS;
  localparam int KMER_W = 12;
  localparam int COUNT_W = $clog2(CELLS);

  // Base counter
  logic active;
  logic loading_buffer;
  logic [6:0] base_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (base_index == 7'(BASES - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_index <= '0;
      loading_buffer <= buffer;
    end else if (active) begin
      base_index <= base_index + 1'b1;
    end
  end

  // 6-mer window, b[p] in the top two bits
  logic [255:0] window_bases;
  logic [1:0] next_base;
  logic [KMER_W-1:0] kmer;
  logic kmer_valid;

  always_comb begin
    if (loading_buffer) begin
      window_bases = 256'(bases1);
    end else begin
      window_bases = 256'(bases0);
    end
    next_base = window_bases[2*base_index +: 2];
  end

  always_ff @(posedge clk) begin
    if (active) begin
      kmer <= {kmer[KMER_W-3:0], next_base};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kmer_valid <= 1'b0;
    end else begin
      kmer_valid <= active && base_index >= 7'd5;
    end
  end

  // Pore-model port, model writes first. A model write goes ahead of the reset too, because the
  // register port has already answered it.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (model_write) begin
        pore_enable[j] <= (model_sram == 2'(j));
        pore_write[j] <= (model_sram == 2'(j));
      end else if (!rst_n) begin
        pore_enable[j] <= 1'b0;
        pore_write[j] <= 1'b0;
      end else begin
        pore_enable[j] <= kmer_valid && (kmer[KMER_W-1 -: 2] == 2'(j));
        pore_write[j] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (model_write) begin
        pore_address[j] <= model_address;
      end else begin
        pore_address[j] <= kmer[9:2];
      end
    end
  end

  // Lookup pipeline
  logic [2:0] lookup_valid;
  logic [1:0] lookup_sram [3];
  logic [1:0] lookup_entry [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[1:0], kmer_valid && !model_write};
    end
  end

  always_ff @(posedge clk) begin
    lookup_sram[0] <= kmer[KMER_W-1 -: 2];
    lookup_entry[0] <= kmer[1:0];
    lookup_sram[1] <= lookup_sram[0];
    lookup_entry[1] <= lookup_entry[0];
    lookup_sram[2] <= lookup_sram[1];
    lookup_entry[2] <= lookup_entry[1];
  end

  // Read data is registered before the entry select
  logic [63:0] lookup_word;

  always_ff @(posedge clk) begin
    lookup_word <= pore_read_data[lookup_sram[1]];
  end

  // Parameter word
  logic [ENTRY_W-1:0] looked_up_entry;
  logic [CELLS*ENTRY_W-1:0] packed_entries;
  logic [COUNT_W-1:0] entry_count;
  logic [GROUP_W-1:0] write_group;
  logic word_full;

  assign looked_up_entry = lookup_word[ENTRY_W*lookup_entry[2] +: ENTRY_W];
  assign word_full = lookup_valid[2] && (entry_count == COUNT_W'(CELLS - 1));

  always_ff @(posedge clk) begin
    if (lookup_valid[2]) begin
      packed_entries <= {looked_up_entry, packed_entries[CELLS*ENTRY_W-1:ENTRY_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_count <= '0;
      write_group <= '0;
    end else if (word_full) begin
      entry_count <= '0;
      write_group <= write_group + 1'b1;
    end else if (lookup_valid[2]) begin
      entry_count <= entry_count + 1'b1;
    end
  end

  assign params_write_data = 256'(packed_entries);

  // Window-parameter port. The word is written on the edge after the last entry shifts in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_enable <= 1'b0;
      params_write <= 1'b0;
    end else begin
      params_enable <= word_full || emission_read;
      params_write <= word_full;
    end
  end

  always_ff @(posedge clk) begin
    if (word_full) begin
      params_address <= {loading_buffer, write_group};
    end else begin
      params_address <= {emission_slot, emission_group};
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= word_full && (write_group == GROUP_W'(GROUPS - 1));
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
