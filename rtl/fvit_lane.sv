// Lane partition: one Viterbi lane with its nine SRAMs
module fvit_lane
  import fvit_pkg::*;
#(
  parameter int CELLS = ACS_CELLS
) (
  input  logic clk,
  input  logic rst_n,

  input  logic ld_valid,
  input  logic [39:0] ld_data,
  output logic ld_credit,

  output logic rs_valid,
  output logic [63:0] rs_data,

  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset arrives from a top flop and is registered here before its fan-out
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Receiver
  logic event_read;
  logic [7:0] event_read_address;
  logic event_read_grant;
  logic event_enable;
  logic event_write;
  logic [7:0] event_address;
  logic [31:0] event_write_data;
  logic [31:0] event_read_data;
  logic [1:0] release_buffer;
  logic [1:0] buffer_full;
  logic [1:0][2*BASES-1:0] buffer_bases;
  logic [1:0][34:0] buffer_head;
  logic model_write;
  logic [1:0] model_sram;
  logic [7:0] model_address;
  logic [63:0] model_data;

  fvit_lane_rx u_rx (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .event_read(event_read),
    .event_read_address(event_read_address),
    .event_read_grant(event_read_grant),
    .event_enable(event_enable),
    .event_write(event_write),
    .event_address(event_address),
    .event_write_data(event_write_data),
    .release_buffer(release_buffer),
    .buffer_full(buffer_full),
    .buffer_bases(buffer_bases),
    .buffer_head(buffer_head),
    .model_write(model_write),
    .model_sram(model_sram),
    .model_address(model_address),
    .model_data(model_data)
  );

  fvit_sram_256x32 u_events (
    .clk(clk),
    .enable(event_enable),
    .write(event_write),
    .address(event_address),
    .write_data(event_write_data),
    .read_data(event_read_data)
  );

  // Window loader and its SRAMs
  logic loader_start;
  logic loader_buffer;
  logic loader_busy;
  logic loader_done;
  logic [3:0] pore_enable;
  logic [3:0] pore_write;
  logic [3:0][7:0] pore_address;
  logic [3:0][63:0] pore_read_data;
  logic emission_read;
  logic emission_slot;
  logic [GROUP_W-1:0] emission_group;
  logic params_enable;
  logic params_write;
  logic [5:0] params_address;
  logic [255:0] params_write_data;
  logic [255:0] params_read_data;

  fvit_window_loader #(
    .CELLS(CELLS)
  ) u_loader (
    .clk(clk),
    .rst_n(reset_n),
    .start(loader_start),
    .buffer(loader_buffer),
    .bases0(buffer_bases[0]),
    .bases1(buffer_bases[1]),
    .busy(loader_busy),
    .done(loader_done),
    .model_write(model_write),
    .model_sram(model_sram),
    .model_address(model_address),
    .pore_enable(pore_enable),
    .pore_write(pore_write),
    .pore_address(pore_address),
    .pore_read_data(pore_read_data),
    .emission_read(emission_read),
    .emission_slot(emission_slot),
    .emission_group(emission_group),
    .params_enable(params_enable),
    .params_write(params_write),
    .params_address(params_address),
    .params_write_data(params_write_data)
  );

  fvit_sram_256x64 u_pore_model0 (
    .clk(clk),
    .enable(pore_enable[0]),
    .write(pore_write[0]),
    .address(pore_address[0]),
    .write_data(model_data),
    .read_data(pore_read_data[0])
  );

  fvit_sram_256x64 u_pore_model1 (
    .clk(clk),
    .enable(pore_enable[1]),
    .write(pore_write[1]),
    .address(pore_address[1]),
    .write_data(model_data),
    .read_data(pore_read_data[1])
  );

  fvit_sram_256x64 u_pore_model2 (
    .clk(clk),
    .enable(pore_enable[2]),
    .write(pore_write[2]),
    .address(pore_address[2]),
    .write_data(model_data),
    .read_data(pore_read_data[2])
  );

  fvit_sram_256x64 u_pore_model3 (
    .clk(clk),
    .enable(pore_enable[3]),
    .write(pore_write[3]),
    .address(pore_address[3]),
    .write_data(model_data),
    .read_data(pore_read_data[3])
  );

  fvit_sram_64x256 u_window_params (
    .clk(clk),
    .enable(params_enable),
    .write(params_write),
    .address(params_address),
    .write_data(params_write_data),
    .read_data(params_read_data)
  );

  // Sequencer
  logic [EVENT_W-1:0] emission_event;
  logic acs_start;
  logic [COST_W-1:0] stay_cost;
  logic [COST_W-1:0] step_cost;
  logic [COST_W-1:0] skip_cost;
  logic acs_issue_valid;
  logic [GROUP_W-1:0] acs_issue_group;
  logic [POSITION_W-1:0] acs_issue_base;
  logic [EVENT_INDEX_W-1:0] acs_issue_event;
  logic acs_result_valid;
  logic [SCORE_W-1:0] acs_result_score;
  logic [POSITION_W-1:0] acs_result_position;
  logic traceback_start;
  logic [POSITION_W-1:0] traceback_position;
  logic traceback_done;
  logic [POSITION_W-1:0] traceback_origin;
  logic done_send;
  logic result_send;
  logic result_slot;
  logic [1:0] result_entry;
  logic [WINDOW_INDEX_W-1:0] result_index;
  logic [SCORE_W-1:0] result_score;
  logic [POSITION_W-1:0] result_position;

  fvit_lane_ctrl #(
    .CELLS(CELLS)
  ) u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .buffer_full(buffer_full),
    .buffer_head(buffer_head),
    .release_buffer(release_buffer),
    .loader_start(loader_start),
    .loader_buffer(loader_buffer),
    .loader_busy(loader_busy),
    .loader_done(loader_done),
    .event_read(event_read),
    .event_read_address(event_read_address),
    .event_read_grant(event_read_grant),
    .event_read_data(event_read_data),
    .emission_read(emission_read),
    .emission_slot(emission_slot),
    .emission_group(emission_group),
    .emission_event(emission_event),
    .acs_start(acs_start),
    .stay_cost(stay_cost),
    .step_cost(step_cost),
    .skip_cost(skip_cost),
    .acs_issue_valid(acs_issue_valid),
    .acs_issue_group(acs_issue_group),
    .acs_issue_base(acs_issue_base),
    .acs_issue_event(acs_issue_event),
    .acs_result_valid(acs_result_valid),
    .acs_result_score(acs_result_score),
    .acs_result_position(acs_result_position),
    .traceback_start(traceback_start),
    .traceback_position(traceback_position),
    .traceback_done(traceback_done),
    .traceback_origin(traceback_origin),
    .done_send(done_send),
    .result_send(result_send),
    .result_slot(result_slot),
    .result_entry(result_entry),
    .result_index(result_index),
    .result_score(result_score),
    .result_position(result_position)
  );

  // Emission units, one per ACS cell
  logic [CELLS-1:0][EMISSION_W-1:0] emission;

  for (genvar j = 0; j < CELLS; j++) begin : gen_emission
    fvit_emission u_emission (
      .clk(clk),
      .event_value(emission_event),
      .entry(params_read_data[ENTRY_W*j +: ENTRY_W]),
      .emission(emission[j])
    );
  end

  // ACS array
  logic survivor_acs_write;
  logic [EVENT_INDEX_W-1:0] survivor_event;
  logic [2*POSITIONS-1:0] survivor_data;

  fvit_acs_array #(
    .CELLS(CELLS)
  ) u_acs (
    .clk(clk),
    .rst_n(reset_n),
    .window_start(acs_start),
    .stay_cost(stay_cost),
    .step_cost(step_cost),
    .skip_cost(skip_cost),
    .issue_valid(acs_issue_valid),
    .issue_group(acs_issue_group),
    .issue_base(acs_issue_base),
    .issue_event(acs_issue_event),
    .emission(emission),
    .survivor_write(survivor_acs_write),
    .survivor_event(survivor_event),
    .survivor_data(survivor_data),
    .result_valid(acs_result_valid),
    .result_score(acs_result_score),
    .result_position(acs_result_position)
  );

  // Traceback and survivor SRAMs
  logic survivor_enable;
  logic survivor_write;
  logic [EVENT_INDEX_W-1:0] survivor_address;
  logic [2*POSITIONS-1:0] survivor_read_data;

  fvit_traceback u_traceback (
    .clk(clk),
    .rst_n(reset_n),
    .start(traceback_start),
    .end_position(traceback_position),
    .done(traceback_done),
    .start_position(traceback_origin),
    .acs_write(survivor_acs_write),
    .acs_event(survivor_event),
    .survivor_enable(survivor_enable),
    .survivor_write(survivor_write),
    .survivor_address(survivor_address),
    .survivor_read_data(survivor_read_data)
  );

  fvit_sram_256x64 u_survivor0 (
    .clk(clk),
    .enable(survivor_enable),
    .write(survivor_write),
    .address(survivor_address),
    .write_data(survivor_data[63:0]),
    .read_data(survivor_read_data[63:0])
  );

  fvit_sram_256x64 u_survivor1 (
    .clk(clk),
    .enable(survivor_enable),
    .write(survivor_write),
    .address(survivor_address),
    .write_data(survivor_data[127:64]),
    .read_data(survivor_read_data[127:64])
  );

  fvit_sram_256x64 u_survivor2 (
    .clk(clk),
    .enable(survivor_enable),
    .write(survivor_write),
    .address(survivor_address),
    .write_data(survivor_data[191:128]),
    .read_data(survivor_read_data[191:128])
  );

  // Result bus
  fvit_result_tx u_result_tx (
    .clk(clk),
    .rst_n(reset_n),
    .done_send(done_send),
    .result_send(result_send),
    .slot(result_slot),
    .entry(result_entry),
    .window_index(result_index),
    .score(result_score),
    .start_position(result_position),
    .rs_valid(rs_valid),
    .rs_data(rs_data),
    .ld_credit(ld_credit)
  );

endmodule
