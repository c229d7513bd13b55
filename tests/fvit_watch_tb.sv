`timescale 1ns / 1ps

// The top-level testbench, unchanged, with the lane invariants watched at every lane
module fvit_watch_tb;

  fvit_tb u_bench ();

  `define FVIT_WATCH_LANE(k) \
  fvit_lane_watch #(.LANE(k)) u_watch``k ( \
    .clk(u_bench.clk), \
    .reset_n(u_bench.dut.u_lane``k.reset_n), \
    .phase(u_bench.dut.u_lane``k.u_ctrl.phase), \
    .run_buffer(u_bench.dut.u_lane``k.u_ctrl.run_buffer), \
    .loaded(u_bench.dut.u_lane``k.u_ctrl.loaded), \
    .loader_start(u_bench.dut.u_lane``k.loader_start), \
    .loader_buffer(u_bench.dut.u_lane``k.loader_buffer), \
    .loader_busy(u_bench.dut.u_lane``k.loader_busy), \
    .traceback_start(u_bench.dut.u_lane``k.traceback_start), \
    .position(u_bench.dut.u_lane``k.u_traceback.current), \
    .survivor_write(u_bench.dut.u_lane``k.survivor_write), \
    .bases_valid(u_bench.dut.u_lane``k.u_rx.is_bases), \
    .bases_buffer(u_bench.dut.u_lane``k.u_rx.window_buffer), \
    .bases_word(u_bench.dut.u_lane``k.u_rx.bases_word), \
    .buffer_full(u_bench.dut.u_lane``k.buffer_full), \
    .release_buffer(u_bench.dut.u_lane``k.release_buffer), \
    .rs_valid(u_bench.dut.u_lane``k.rs_valid), \
    .rs_data(u_bench.dut.u_lane``k.rs_data) \
  );

  `FVIT_WATCH_LANE(0)
  `FVIT_WATCH_LANE(1)
  `FVIT_WATCH_LANE(2)
  `FVIT_WATCH_LANE(3)
  `FVIT_WATCH_LANE(4)
  `FVIT_WATCH_LANE(5)
  `FVIT_WATCH_LANE(6)
  `FVIT_WATCH_LANE(7)

  `undef FVIT_WATCH_LANE

endmodule
