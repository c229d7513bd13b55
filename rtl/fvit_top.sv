// Ferrierite-VIT top level: register port, clocks and resets, chunk broadcast,
// window dispatch, result collection and the eight lanes
module fvit_top
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  input  logic ev_valid,
  output logic ev_ready,
  input  logic ev_first,
  input  logic [63:0] ev_data,

  input  logic win_valid,
  output logic win_ready,
  input  logic win_first,
  input  logic [127:0] win_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [63:0] res_data,

  output logic axi_clk,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic clk_axi;
  logic axi_phase;
  logic power_on_reset_n;
  logic main_reset_n;
  logic axi_reset_n;

  logic run;
  logic [3*COST_W-1:0] costs;
  logic [SCORE_W-1:0] threshold;
  logic model_write;
  logic [11:0] model_address;
  logic [ENTRY_W-1:0] model_entry;
  logic drained;

  logic open_valid;
  logic [TAG_W-1:0] open_tag;
  logic open_slot;
  logic [1:0] open_entry;
  logic break_valid;
  logic [1:0] break_entry;
  logic slot_free;
  logic free_slot;
  logic entry_free;
  logic [1:0] free_entry;
  logic [1:0] close_valid;
  logic [1:0][1:0] close_entry;
  logic [1:0][8:0] close_count;
  logic [1:0] close_broken;
  logic [1:0] close_empty;

  logic event_framing;
  logic window_framing;
  logic window_dropped;
  logic lost_last;
  logic broadcast_busy;
  logic dispatch_idle;
  logic collector_idle;
  logic result_sent;
  logic result_matched;
  logic [3:0] aligned;

  logic model_word_valid;
  logic [39:0] model_word;
  logic event_word_valid;
  logic [39:0] event_word;
  logic [LANES-1:0] window_word_valid;
  logic [39:0] window_word;
  logic broadcast_valid;
  logic [39:0] broadcast_word;
  logic [39:0] load_word;

  logic [LANES-1:0] result_valid;
  logic [LANES-1:0][63:0] result_data;
  logic [LANES-1:0] credit;

  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] ld_valid;
  logic [LANES-1:0][39:0] ld_data;
  logic [LANES-1:0] ld_credit;
  logic [LANES-1:0] rs_valid;
  logic [LANES-1:0][63:0] rs_data;
  logic [LANES-1:0][1:0] lane_scan_out;

  // Clocks and resets
  fvit_reset_sync u_power_on_reset (
    .clk(clk),
    .reset_n(rst_n | axi_rst_n),
    .test_mode(test_mode),
    .synced_n(power_on_reset_n)
  );

  fvit_reset_sync u_main_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .synced_n(main_reset_n)
  );

  fvit_clock_div u_clock_div (
    .clk(clk),
    .power_on_reset_n(power_on_reset_n),
    .test_mode(test_mode),
    .clk_axi(clk_axi),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase)
  );

  fvit_reset_sync u_axi_reset (
    .clk(clk_axi),
    .reset_n(axi_rst_n),
    .test_mode(test_mode),
    .synced_n(axi_reset_n)
  );

  // Register port
  assign drained = !run && !broadcast_busy && dispatch_idle && collector_idle;

  fvit_axi_regs u_axi_regs (
    .clk(clk),
    .clk_axi(clk_axi),
    .power_on_reset_n(power_on_reset_n),
    .main_reset_n(main_reset_n),
    .axi_reset_n(axi_reset_n),
    .axi_phase(axi_phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .drained(drained),
    .result_waiting(res_valid),
    .event_framing(event_framing),
    .window_framing(window_framing),
    .window_dropped(window_dropped),
    .chunk_broken({lost_last, break_valid}),
    .result_sent(result_sent),
    .result_matched(result_matched),
    .aligned(aligned),
    .run(run),
    .costs(costs),
    .threshold(threshold),
    .model_write(model_write),
    .model_address(model_address),
    .model_entry(model_entry)
  );

  fvit_model_load u_model_load (
    .clk(clk),
    .reset_n(power_on_reset_n),
    .model_write(model_write),
    .model_address(model_address),
    .model_entry(model_entry),
    .word_valid(model_word_valid),
    .word(model_word)
  );

  // Chunks and windows
  fvit_chunk_bcast u_chunk_bcast (
    .clk(clk),
    .reset_n(main_reset_n),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_first(ev_first),
    .ev_data(ev_data),
    .run(run),
    .slot_free(slot_free),
    .free_slot(free_slot),
    .entry_free(entry_free),
    .free_entry(free_entry),
    .bus_busy(model_word_valid),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .open_slot(open_slot),
    .open_entry(open_entry),
    .break_valid(break_valid),
    .break_entry(break_entry),
    .framing_error(event_framing),
    .busy(broadcast_busy),
    .word_valid(event_word_valid),
    .word(event_word)
  );

  fvit_dispatch u_dispatch (
    .clk(clk),
    .reset_n(main_reset_n),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_first(win_first),
    .win_data(win_data),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .open_slot(open_slot),
    .open_entry(open_entry),
    .slot_free(slot_free),
    .free_slot(free_slot),
    .result_valid(result_valid),
    .result_data(result_data),
    .credit(credit),
    .costs(costs),
    .bus_busy(broadcast_valid),
    .word_valid(window_word_valid),
    .word(window_word),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .close_count(close_count),
    .close_broken(close_broken),
    .close_empty(close_empty),
    .framing_error(window_framing),
    .window_dropped(window_dropped),
    .chunk_broken(lost_last),
    .idle(dispatch_idle)
  );

  fvit_collector u_collector (
    .clk(clk),
    .reset_n(main_reset_n),
    .result_valid(result_valid),
    .result_data(result_data),
    .open_valid(open_valid),
    .open_tag(open_tag),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .close_count(close_count),
    .close_broken(close_broken),
    .close_empty(close_empty),
    .break_valid(break_valid),
    .break_entry(break_entry),
    .threshold(threshold),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .entry_free(entry_free),
    .free_entry(free_entry),
    .idle(collector_idle),
    .result_sent(result_sent),
    .result_matched(result_matched),
    .aligned(aligned)
  );

  // Load bus: model words first, then event words, then window words
  assign broadcast_valid = model_word_valid || event_word_valid;
  assign broadcast_word = model_word_valid ? model_word : event_word;
  assign load_word = broadcast_valid ? broadcast_word : window_word;

  // Lane links
  for (genvar k = 0; k < LANES; k++) begin : g_link
    fvit_lane_link u_link (
      .clk(clk),
      .reset_n(main_reset_n),
      .power_on_reset_n(power_on_reset_n),
      .load_valid(broadcast_valid || window_word_valid[k]),
      .load_word(load_word),
      .result_valid(result_valid[k]),
      .result_data(result_data[k]),
      .credit(credit[k]),
      .lane_rst_n(lane_rst_n[k]),
      .ld_valid(ld_valid[k]),
      .ld_data(ld_data[k]),
      .ld_credit(ld_credit[k]),
      .rs_valid(rs_valid[k]),
      .rs_data(rs_data[k])
    );
  end

  // Lanes
  fvit_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .ld_valid(ld_valid[0]),
    .ld_data(ld_data[0]),
    .ld_credit(ld_credit[0]),
    .rs_valid(rs_valid[0]),
    .rs_data(rs_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(lane_scan_out[0])
  );

  fvit_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .ld_valid(ld_valid[1]),
    .ld_data(ld_data[1]),
    .ld_credit(ld_credit[1]),
    .rs_valid(rs_valid[1]),
    .rs_data(rs_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(lane_scan_out[1])
  );

  fvit_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .ld_valid(ld_valid[2]),
    .ld_data(ld_data[2]),
    .ld_credit(ld_credit[2]),
    .rs_valid(rs_valid[2]),
    .rs_data(rs_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(lane_scan_out[2])
  );

  fvit_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .ld_valid(ld_valid[3]),
    .ld_data(ld_data[3]),
    .ld_credit(ld_credit[3]),
    .rs_valid(rs_valid[3]),
    .rs_data(rs_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(lane_scan_out[3])
  );

  fvit_lane u_lane4 (
    .clk(clk),
    .rst_n(lane_rst_n[4]),
    .ld_valid(ld_valid[4]),
    .ld_data(ld_data[4]),
    .ld_credit(ld_credit[4]),
    .rs_valid(rs_valid[4]),
    .rs_data(rs_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(lane_scan_out[4])
  );

  fvit_lane u_lane5 (
    .clk(clk),
    .rst_n(lane_rst_n[5]),
    .ld_valid(ld_valid[5]),
    .ld_data(ld_data[5]),
    .ld_credit(ld_credit[5]),
    .rs_valid(rs_valid[5]),
    .rs_data(rs_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(lane_scan_out[5])
  );

  fvit_lane u_lane6 (
    .clk(clk),
    .rst_n(lane_rst_n[6]),
    .ld_valid(ld_valid[6]),
    .ld_data(ld_data[6]),
    .ld_credit(ld_credit[6]),
    .rs_valid(rs_valid[6]),
    .rs_data(rs_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(lane_scan_out[6])
  );

  fvit_lane u_lane7 (
    .clk(clk),
    .rst_n(lane_rst_n[7]),
    .ld_valid(ld_valid[7]),
    .ld_data(ld_data[7]),
    .ld_credit(ld_credit[7]),
    .rs_valid(rs_valid[7]),
    .rs_data(rs_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(lane_scan_out[7])
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
