// Shared sizes and word formats of the filter
package fvit_pkg;

  // ACS cells per lane (N); 96 / N cycles per event
  localparam int ACS_CELLS = 12;

  localparam int LANES = 8;
  localparam int POSITIONS = 96;
  localparam int EVENTS = 256;
  localparam int BASES = 101;

  // Widths
  localparam int EVENT_W = 16;
  localparam int ENTRY_W = 16;
  localparam int EMISSION_W = 8;
  localparam int COST_W = 8;
  localparam int METRIC_W = 17;
  localparam int STORED_W = 18;
  localparam int SCORE_W = 17;
  localparam int POSITION_W = 7;
  localparam int WINDOW_INDEX_W = 8;
  localparam int TAG_W = 16;
  localparam int GROUP_W = 5;
  localparam int EVENT_INDEX_W = 8;

  // Load bus opcodes, ld_data[39:36]
  localparam logic [3:0] LD_EVENT = 4'h1;
  localparam logic [3:0] LD_SLOT_OPEN = 4'h2;
  localparam logic [3:0] LD_SLOT_CLOSE = 4'h3;
  localparam logic [3:0] LD_WIN_HEAD = 4'h4;
  localparam logic [3:0] LD_WIN_BASES = 4'h5;
  localparam logic [3:0] LD_MODEL = 4'h6;

  // Result bus kinds, rs_data[63:62]
  localparam logic [1:0] RS_DONE = 2'b01;
  localparam logic [1:0] RS_RESULT = 2'b10;

  // Survivor decisions
  localparam logic [1:0] MOVE_STAY = 2'd0;
  localparam logic [1:0] MOVE_STEP = 2'd1;
  localparam logic [1:0] MOVE_SKIP = 2'd2;

endpackage
