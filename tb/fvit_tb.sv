`timescale 1ns / 1ps

// Self-checking top-level testbench of the Viterbi read filter
module fvit_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COSTS = 12'h008;
  localparam logic [11:0] THRESHOLD = 12'h00C;
  localparam logic [11:0] CONFIG = 12'h010;
  localparam logic [11:0] ERRORS = 12'h014;
  localparam logic [11:0] CHUNKS = 12'h020;
  localparam logic [11:0] WINDOWS = 12'h024;
  localparam logic [11:0] FRAMING = 12'h028;
  localparam logic [11:0] DROPPED = 12'h02C;
  localparam logic [11:0] MODEL_ADDR = 12'h030;
  localparam logic [11:0] MODEL_DATA = 12'h034;
  localparam logic [11:0] MATCHES = 12'h038;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MAX_CHUNKS = 64;
  localparam int MAX_WINDOWS = 512;
  localparam int GENOME_BASES = 360;
  localparam logic [16:0] EMPTY_SCORE = 17'h1FFFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic ev_valid;
  logic ev_ready;
  logic ev_first;
  logic [63:0] ev_data;
  logic win_valid;
  logic win_ready;
  logic win_first;
  logic [127:0] win_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic axi_clk;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fvit_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_first(ev_first),
    .ev_data(ev_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_first(win_first),
    .win_data(win_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axi_clk(axi_clk),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock and cycle counts
  real period_ns = 0.833;
  real sample_ns = 0.2;
  real axi_sample_ns = 1.0;
  longint cycle = 0;
  longint axi_cycle = 0;
  longint cycle_limit = 200000;

  // Inputs are driven at the falling edge of clk and outputs are sampled a
  // quarter period before the rising edge, so no step races the design.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    sample_ns = period_ns / 4.0;
    axi_sample_ns = period_ns + sample_ns;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // Failures
  int errors = 0;
  int results_seen = 0;
  string phase = "power-on";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, phase, message);
    end
  endfunction

  task automatic finish_run();
    $display("%0d results checked in %0d cycles", results_seen, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      $display("BENCH FAIL watchdog after %0d cycles in %s", cycle, phase);
      $fatal(1, "watchdog");
    end
  end

  // Test data
  logic [15:0] pore [4096];
  bit group_needed [1024];
  bit group_loaded [1024];
  logic [1:0] genome [GENOME_BASES];

  int chunk_count = 0;
  logic [15:0] chunk_tag [MAX_CHUNKS];
  logic [15:0] chunk_events [MAX_CHUNKS][256];
  int chunk_window_list [MAX_CHUNKS][$];
  bit chunk_broken [MAX_CHUNKS];
  logic [63:0] chunk_expected [MAX_CHUNKS];
  logic [63:0] chunk_mask [MAX_CHUNKS];
  bit chunk_taken [MAX_CHUNKS];
  longint chunk_taken_edge [MAX_CHUNKS];

  int window_count = 0;
  logic [201:0] window_bases [MAX_WINDOWS];
  logic [15:0] window_tag [MAX_WINDOWS];
  logic [31:0] window_position [MAX_WINDOWS];
  bit window_last [MAX_WINDOWS];
  bit window_empty [MAX_WINDOWS];
  int window_chunk [MAX_WINDOWS];
  logic [23:0] window_costs [MAX_WINDOWS];
  int window_score [MAX_WINDOWS];
  int window_start [MAX_WINDOWS];
  bit window_dropped [MAX_WINDOWS];
  longint window_taken_edge [MAX_WINDOWS];

  logic [23:0] costs_value = 24'h0;
  logic [16:0] threshold_value = 17'h0;
  int acs_cells = 8;

  // Emission cost
  function automatic int spread_gain(input logic [3:0] code);
    case (code)
      4'd0: return 1024;
      4'd1: return 861;
      4'd2: return 724;
      4'd3: return 609;
      4'd4: return 512;
      4'd5: return 431;
      4'd6: return 362;
      4'd7: return 304;
      4'd8: return 256;
      4'd9: return 215;
      4'd10: return 181;
      4'd11: return 152;
      4'd12: return 128;
      4'd13: return 108;
      4'd14: return 91;
      default: return 76;
    endcase
  endfunction

  function automatic int spread_offset(input logic [3:0] code);
    case (code)
      4'd0, 4'd1: return 0;
      4'd2, 4'd3, 4'd4: return 1;
      4'd5, 4'd6, 4'd7: return 2;
      4'd8, 4'd9, 4'd10: return 3;
      4'd11: return 4;
      4'd12: return 4;
      default: return 5;
    endcase
  endfunction

  function automatic int emission(input logic [15:0] event_value, input logic [15:0] entry);
    int centre;
    int distance;
    int scaled;
    int square;
    centre = int'(entry[15:4]) * 16;
    distance = int'(event_value) - centre;
    if (distance < 0) distance = -distance;
    scaled = (distance * spread_gain(entry[3:0])) >> 12;
    if (scaled > 255) scaled = 255;
    square = (scaled * scaled) >> 8;
    square = square + spread_offset(entry[3:0]);
    return (square > 255) ? 255 : square;
  endfunction

  function automatic logic [11:0] kmer(input logic [201:0] bases, input int position);
    logic [11:0] value;
    value = 12'h0;
    for (int i = 0; i < 6; i++) begin
      value = {value[9:0], bases[2 * (position + i) +: 2]};
    end
    return value;
  endfunction

  // Reference alignment
  int metric [96];
  int next_metric [96];
  logic [15:0] entry_of [96];
  logic [1:0] decision [256][96];

  task automatic align(input int w);
    int c;
    int stay;
    int step;
    int skip;
    int minimum;
    int total;
    int best;
    int choice;
    int candidate;
    int position;
    int cost;

    c = window_chunk[w];
    stay = int'(window_costs[w][7:0]);
    step = int'(window_costs[w][15:8]);
    skip = int'(window_costs[w][23:16]);
    for (int p = 0; p < 96; p++) begin
      entry_of[p] = pore[kmer(window_bases[w], p)];
      metric[p] = emission(chunk_events[c][0], entry_of[p]);
    end

    total = 0;
    for (int m = 1; m < 256; m++) begin
      minimum = metric[0];
      for (int p = 1; p < 96; p++) begin
        if (metric[p] < minimum) minimum = metric[p];
      end
      total += minimum;
      for (int p = 0; p < 96; p++) begin
        best = metric[p] + stay;
        choice = 0;
        if (p >= 1) begin
          candidate = metric[p - 1] + step;
          if (candidate < best) begin
            best = candidate;
            choice = 1;
          end
        end
        if (p >= 2) begin
          candidate = metric[p - 2] + skip;
          if (candidate < best) begin
            best = candidate;
            choice = 2;
          end
        end
        next_metric[p] = best + emission(chunk_events[c][m], entry_of[p]) - minimum;
        decision[m][p] = 2'(choice);
      end
      for (int p = 0; p < 96; p++) metric[p] = next_metric[p];
    end

    position = 0;
    for (int p = 1; p < 96; p++) begin
      if (metric[p] < metric[position]) position = p;
    end
    cost = total + metric[position];
    for (int m = 255; m >= 1; m--) position = position - int'(decision[m][position]);
    window_score[w] = cost;
    window_start[w] = position;
  endtask

  // Expected result of a chunk
  task automatic expect_chunk(input int c);
    logic [63:0] value;
    int best;
    int count;
    int windows;
    bit empty;

    value = 64'h0;
    value[15:0] = chunk_tag[c];
    windows = chunk_window_list[c].size();
    empty = (windows == 1) && window_empty[chunk_window_list[c][0]];
    if (chunk_broken[c]) begin
      // empty when none of its windows was aligned
      value[17] = 1'b1;
      for (int i = 0; i < windows; i++) begin
        if (!window_empty[chunk_window_list[c][i]] && !window_dropped[chunk_window_list[c][i]]) value[17] = 1'b0;
      end
      value[18] = 1'b1;
      chunk_mask[c] = 64'h0000_0000_00FF_FFFF;
    end else if (empty) begin
      value[17] = 1'b1;
      value[40:24] = EMPTY_SCORE;
      chunk_mask[c] = {8'hFF, 16'h0, 40'hFF_FFFF_FFFF};
    end else begin
      best = 0;
      count = 0;
      for (int i = 0; i < windows; i++) begin
        int w;
        w = chunk_window_list[c][i];
        if (!window_empty[w]) begin
          if (window_score[w] < window_score[chunk_window_list[c][best]]) best = i;
          count++;
        end
      end
      value[16] = (window_score[chunk_window_list[c][best]] <= int'(threshold_value));
      value[40:24] = 17'(window_score[chunk_window_list[c][best]]);
      value[47:41] = 7'(window_start[chunk_window_list[c][best]]);
      value[55:48] = 8'(best);
      value[63:56] = (count > 255) ? 8'hFF : 8'(count);
      chunk_mask[c] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    chunk_expected[c] = value;
  endtask

  function automatic string describe(input logic [63:0] value);
    return $sformatf("tag %h match %b empty %b error %b score %0d start %0d index %0d windows %0d (%h)",
                     value[15:0], value[16], value[17], value[18], value[40:24], value[47:41], value[55:48],
                     value[63:56], value);
  endfunction

  // Generated traffic
  function automatic logic [15:0] random_entry();
    logic [11:0] mean;
    logic [3:0] code;
    mean = 12'($urandom_range(400, 3600));
    code = 4'($urandom_range(1, 11));
    return {mean, code};
  endfunction

  task automatic new_pore_table();
    for (int k = 0; k < 4096; k++) pore[k] = random_entry();
    for (int g = 0; g < 1024; g++) group_loaded[g] = 1'b0;
  endtask

  task automatic new_genome();
    for (int i = 0; i < GENOME_BASES; i++) genome[i] = 2'($urandom_range(0, 3));
  endtask

  function automatic logic [15:0] unused_tag();
    logic [15:0] tag;
    bit used;
    do begin
      tag = 16'($urandom);
      used = 1'b0;
      for (int j = 0; j < chunk_count; j++) used |= (chunk_tag[j] == tag);
      for (int w = 0; w < window_count; w++) used |= (window_tag[w] == tag);
    end while (used);
    return tag;
  endfunction

  function automatic int new_chunk();
    int c;
    c = chunk_count;
    chunk_tag[c] = unused_tag();
    chunk_count++;
    chunk_window_list[c].delete();
    chunk_broken[c] = 1'b0;
    chunk_taken[c] = 1'b0;
    return c;
  endfunction

  function automatic int new_window(input int c, input int offset);
    int w;
    w = window_count;
    window_count++;
    for (int i = 0; i < 101; i++) window_bases[w][2 * i +: 2] = genome[offset + i];
    window_tag[w] = chunk_tag[c];
    window_position[w] = $urandom;
    window_last[w] = 1'b0;
    window_empty[w] = 1'b0;
    window_dropped[w] = 1'b0;
    window_chunk[w] = c;
    window_costs[w] = costs_value;
    chunk_window_list[c].push_back(w);
    for (int p = 0; p < 96; p++) group_needed[kmer(window_bases[w], p) >> 2] = 1'b1;
    return w;
  endfunction

  function automatic int copy_window(input int c, input int source);
    int w;
    w = window_count;
    window_count++;
    window_bases[w] = window_bases[source];
    window_tag[w] = chunk_tag[c];
    window_position[w] = $urandom;
    window_last[w] = 1'b0;
    window_empty[w] = 1'b0;
    window_dropped[w] = 1'b0;
    window_chunk[w] = c;
    window_costs[w] = costs_value;
    chunk_window_list[c].push_back(w);
    return w;
  endfunction

  function automatic int empty_window(input int c);
    int w;
    w = window_count;
    window_count++;
    for (int i = 0; i < 101; i++) window_bases[w][2 * i +: 2] = 2'($urandom_range(0, 3));
    window_tag[w] = chunk_tag[c];
    window_position[w] = $urandom;
    window_last[w] = 1'b1;
    window_empty[w] = 1'b1;
    window_dropped[w] = 1'b0;
    window_chunk[w] = c;
    window_costs[w] = costs_value;
    chunk_window_list[c].push_back(w);
    return w;
  endfunction

  // Events walk along one window with stays and skips and spread noise
  function automatic void simulate_events(input int c, input int w);
    int position;
    int draw;
    int centre;
    int sigma;
    int value;
    logic [15:0] entry;
    position = $urandom_range(0, 12);
    for (int m = 0; m < 256; m++) begin
      entry = pore[kmer(window_bases[w], position)];
      centre = int'(entry[15:4]) * 16;
      sigma = 65536 / spread_gain(entry[3:0]);
      value = centre + $urandom_range(0, 2 * sigma) - sigma;
      if (value < 0) value = 0;
      if (value > 65535) value = 65535;
      chunk_events[c][m] = 16'(value);
      draw = $urandom_range(0, 99);
      if (draw >= 92) position += 2;
      else if (draw >= 60) position += 1;
      if (position > 95) position = 95;
    end
  endfunction

  function automatic void random_events(input int c);
    for (int m = 0; m < 256; m++) chunk_events[c][m] = 16'($urandom);
  endfunction

  // A chunk of windows cut from the genome, with events from one of them
  function automatic int make_chunk(input int windows, input int true_index);
    int c;
    int w;
    int true_window;
    c = new_chunk();
    true_window = -1;
    for (int i = 0; i < windows; i++) begin
      w = new_window(c, $urandom_range(0, GENOME_BASES - 101));
      if (i == true_index) true_window = w;
    end
    window_last[w] = 1'b1;
    if (true_window >= 0) simulate_events(c, true_window);
    else random_events(c);
    return c;
  endfunction

  function automatic int plan_empty_chunk();
    int c;
    c = new_chunk();
    random_events(c);
    void'(empty_window(c));
    return c;
  endfunction

  // Every alignment runs in this one process to keep the build small, because
  // a compiled bench inlines a task at every call
  int align_queue [$];
  bit align_busy = 1'b0;

  always begin
    wait (align_busy);
    while (align_queue.size() > 0) align(align_queue.pop_front());
    align_busy = 1'b0;
  end

  task automatic align_queued();
    align_busy = 1'b1;
    wait (!align_busy);
  endtask

  task automatic align_chunk(input int c);
    for (int i = 0; i < chunk_window_list[c].size(); i++) begin
      if (!window_empty[chunk_window_list[c][i]]) align_queue.push_back(chunk_window_list[c][i]);
    end
    align_queued();
    expect_chunk(c);
  endtask

  // Chunks are planned in one process too, which keeps the genome, event
  // and k-mer loops out of every call site
  int plan_windows;
  int plan_true_index;
  int plan_result;
  int planned;
  bit plan_busy = 1'b0;

  always begin
    wait (plan_busy);
    plan_result = make_chunk(plan_windows, plan_true_index);
    plan_busy = 1'b0;
  end

  task automatic plan_chunk(input int windows, input int true_index, output int c);
    plan_windows = windows;
    plan_true_index = true_index;
    plan_busy = 1'b1;
    wait (!plan_busy);
    c = plan_result;
  endtask

  // Threshold at the median best score, so that about half the chunks match
  task automatic pick_threshold(input int first, input int last);
    int scores [$];
    for (int c = first; c <= last; c++) begin
      if (chunk_expected[c][18:17] == 2'b00) scores.push_back(int'(chunk_expected[c][40:24]));
    end
    scores.sort();
    threshold_value = (scores.size() > 0) ? 17'(scores[scores.size() / 2]) : 17'd1000;
    for (int c = first; c <= last; c++) expect_chunk(c);
  endtask

  // Result monitor
  int result_order [$];
  longint last_result_cycle = 0;
  int stall_percent = 0;
  bit res_block = 1'b0;
  bit res_hold = 1'b0;
  bit outputs_known = 1'b0;
  int main_reset_age = 0;

  // clk edges of the results taken since the main reset, all and matching
  longint taken_edges [$];
  longint match_edges [$];
  longint last_taken_edge = -1;
  longint res_pulse_edge = -1;

  // res_valid just before each clk edge, for bit 2 of STATUS
  logic waiting_seen [64];

  initial begin
    bit pending;
    logic [63:0] pending_data;
    pending = 1'b0;
    pending_data = 64'h0;
    res_ready = 1'b0;
    forever begin
      @(negedge clk);
      if (res_block || rst_n !== 1'b1) res_ready = 1'b0;
      else if (res_pulse_edge >= 0) res_ready = (cycle + 1 == res_pulse_edge);
      else if (res_hold) res_ready = 1'b0;
      else if (stall_percent > 0) res_ready = ($urandom_range(0, 99) >= stall_percent);
      else res_ready = 1'b1;
      #(sample_ns);
      waiting_seen[int'((cycle + 1) % 64)] = res_valid;

      if (rst_n === 1'b0) begin
        main_reset_age++;
        if (main_reset_age >= 3 && (ev_ready !== 1'b0 || win_ready !== 1'b0 || res_valid !== 1'b0)) begin
          fail($sformatf("ports not closed in main reset: ev_ready %b win_ready %b res_valid %b",
                         ev_ready, win_ready, res_valid));
        end
        pending = 1'b0;
        taken_edges.delete();
        match_edges.delete();
      end else begin
        main_reset_age = 0;
        if (outputs_known && $isunknown({ev_ready, win_ready, res_valid})) begin
          fail($sformatf("unknown stream control: ev_ready %b win_ready %b res_valid %b",
                         ev_ready, win_ready, res_valid));
        end
        if (pending && (res_valid !== 1'b1 || res_data !== pending_data)) begin
          fail($sformatf("result changed before it was taken: held %h, now valid %b data %h",
                         pending_data, res_valid, res_data));
        end
        if (res_valid === 1'b1 && res_ready) begin
          check_result(res_data);
          last_taken_edge = cycle + 1;
          taken_edges.push_back(cycle + 1);
          if (res_data[16] === 1'b1) match_edges.push_back(cycle + 1);
        end
        pending = (res_valid === 1'b1) && !res_ready;
        pending_data = res_data;
      end
    end
  end

  task automatic check_result(input logic [63:0] value);
    int c;
    results_seen++;
    last_result_cycle = cycle;
    if (result_order.size() == 0) begin
      fail($sformatf("result with no chunk outstanding: %s", describe(value)));
      return;
    end
    c = result_order.pop_front();
    if ((value & chunk_mask[c]) !== (chunk_expected[c] & chunk_mask[c])) begin
      fail($sformatf("chunk %0d result: expected %s, seen %s", c, describe(chunk_expected[c]), describe(value)));
    end
  endtask

  // A counter read whose address is taken at clk edge E shows the results
  // taken up to edge E-2
  function automatic int results_before(input bit matched, input longint read_edge);
    int count;
    count = 0;
    if (matched) begin
      foreach (match_edges[i]) count += int'(match_edges[i] <= read_edge - 2);
    end else begin
      foreach (taken_edges[i]) count += int'(taken_edges[i] <= read_edge - 2);
    end
    return count;
  endfunction

  // A STATUS read whose address is taken at clk edge E returns in bit 2
  // res_valid as it was just before edge E-1
  function automatic logic waiting_before(input longint read_edge);
    return waiting_seen[int'((read_edge - 1) % 64)];
  endfunction

  task automatic wait_result_offered(input int limit);
    longint start;
    start = cycle;
    while (res_valid !== 1'b1 && cycle - start < limit) @(negedge clk);
    if (res_valid !== 1'b1) fail($sformatf("no result offered after %0d cycles", limit));
  endtask

  task automatic wait_results(input int count, input int limit);
    longint start;
    start = cycle;
    while (results_seen < count && cycle - start < limit) @(negedge clk);
    if (results_seen < count) begin
      fail($sformatf("%0d results after %0d cycles, %0d expected", results_seen, limit, count));
    end
  endtask

  // Event ingress driver
  // Each item is a header (its chunk index), a data beat, an idle cycle or a
  // marker that only counts. A beat counts as taken only with rst_n high,
  // because a handshake in the cycle that asserts it reaches logic in reset.
  localparam int DATA_BEAT = -1;
  localparam int IDLE = -2;
  localparam int MARK = -3;

  int ev_item [$];
  logic [63:0] ev_word [$];
  int ev_marks = 0;
  int ev_generation = 0;

  initial begin
    int item;
    int generation;
    ev_valid = 1'b0;
    ev_first = 1'b0;
    ev_data = 64'h0;
    forever begin
      @(negedge clk);
      while (ev_item.size() > 0 && ev_item[0] == MARK) begin
        void'(ev_item.pop_front());
        void'(ev_word.pop_front());
        ev_marks++;
      end
      if (ev_item.size() == 0 || ev_item[0] == IDLE) begin
        ev_valid = 1'b0;
        ev_first = 1'($urandom);
        ev_data = {$urandom, $urandom};
        if (ev_item.size() > 0) begin
          void'(ev_item.pop_front());
          void'(ev_word.pop_front());
        end
      end else begin
        item = ev_item[0];
        generation = ev_generation;
        ev_valid = 1'b1;
        ev_first = (item >= 0);
        ev_data = ev_word[0];
        #(sample_ns);
        if (ev_ready === 1'b1 && rst_n === 1'b1) begin
          if (item >= 0) begin
            chunk_taken[item] = 1'b1;
            chunk_taken_edge[item] = cycle + 1;
            result_order.push_back(item);
          end
          if (generation == ev_generation) begin
            void'(ev_item.pop_front());
            void'(ev_word.pop_front());
          end
        end
      end
    end
  end

  function automatic void ev_push(input int item, input logic [63:0] word);
    ev_item.push_back(item);
    ev_word.push_back(word);
  endfunction

  function automatic void ev_gap(input int gap);
    int cycles;
    cycles = (gap < 0) ? $urandom_range(0, -gap) : gap;
    for (int i = 0; i < cycles; i++) ev_push(IDLE, 64'h0);
  endfunction

  function automatic void queue_header(input int c);
    ev_push(c, {$urandom, 16'($urandom), chunk_tag[c]});
  endfunction

  function automatic void queue_beats(input int c, input int first_beat, input int last_beat, input int gap);
    for (int i = first_beat; i <= last_beat; i++) begin
      ev_gap(gap);
      ev_push(DATA_BEAT, {chunk_events[c][4 * i + 3], chunk_events[c][4 * i + 2], chunk_events[c][4 * i + 1],
                          chunk_events[c][4 * i]});
    end
  endfunction

  function automatic void queue_chunk(input int c, input int gap);
    queue_header(c);
    queue_beats(c, 0, 63, gap);
  endfunction

  function automatic void ev_flush();
    ev_item.delete();
    ev_word.delete();
    ev_generation++;
  endfunction

  task automatic wait_events_sent();
    wait (ev_item.size() == 0);
  endtask

  // Window driver, items are 2w + beat, idle cycles or markers
  int win_item [$];
  logic [127:0] win_word [$];
  int win_marks = 0;
  int win_generation = 0;
  longint first_window_cycle = -1;

  initial begin
    int item;
    int generation;
    win_valid = 1'b0;
    win_first = 1'b0;
    win_data = 128'h0;
    forever begin
      @(negedge clk);
      while (win_item.size() > 0 && win_item[0] == MARK) begin
        void'(win_item.pop_front());
        void'(win_word.pop_front());
        win_marks++;
      end
      if (win_item.size() == 0 || win_item[0] == IDLE) begin
        win_valid = 1'b0;
        win_first = 1'($urandom);
        win_data = {$urandom, $urandom, $urandom, $urandom};
        if (win_item.size() > 0) begin
          void'(win_item.pop_front());
          void'(win_word.pop_front());
        end
      end else begin
        item = win_item[0];
        generation = win_generation;
        win_valid = 1'b1;
        win_first = (item % 2 == 0);
        win_data = win_word[0];
        #(sample_ns);
        if (win_ready === 1'b1 && rst_n === 1'b1) begin
          if (item % 2 == 0 && first_window_cycle < 0) first_window_cycle = cycle;
          if (item % 2 == 1) window_taken_edge[item / 2] = cycle + 1;
          if (generation == win_generation) begin
            void'(win_item.pop_front());
            void'(win_word.pop_front());
          end
        end
      end
    end
  end

  function automatic void win_push(input int item, input logic [127:0] word);
    win_item.push_back(item);
    win_word.push_back(word);
  endfunction

  function automatic void win_gap(input int gap);
    int cycles;
    cycles = (gap < 0) ? $urandom_range(0, -gap) : gap;
    for (int i = 0; i < cycles; i++) win_push(IDLE, 128'h0);
  endfunction

  function automatic void queue_window_beat(input int w, input int beat);
    logic [127:0] value;
    if (beat == 0) begin
      value = window_bases[w][127:0];
    end else begin
      value = {$urandom, $urandom, $urandom, $urandom};
      value[73:0] = window_bases[w][201:128];
      value[89:74] = window_tag[w];
      value[121:90] = window_position[w];
      value[122] = window_last[w];
      value[123] = window_empty[w];
    end
    win_push(2 * w + beat, value);
  endfunction

  function automatic void queue_window(input int w, input int gap);
    win_gap(gap);
    queue_window_beat(w, 0);
    if (gap < 0) win_gap(gap);
    queue_window_beat(w, 1);
  endfunction

  function automatic void queue_chunk_windows(input int c, input int gap);
    for (int i = 0; i < chunk_window_list[c].size(); i++) queue_window(chunk_window_list[c][i], gap);
  endfunction

  function automatic void win_flush();
    win_item.delete();
    win_word.delete();
    win_generation++;
  endfunction

  task automatic wait_windows_sent();
    wait (win_item.size() == 0);
  endtask

  // Whole chunks on both buses, windows free to run ahead of their headers
  task automatic send_traffic(input int first, input int last, input int ev_spacing, input int win_spacing);
    for (int c = first; c <= last; c++) begin
      queue_chunk(c, ev_spacing);
      queue_chunk_windows(c, win_spacing);
    end
    wait_events_sent();
    wait_windows_sent();
  endtask

  // AXI4-Lite master, one access at a time in request order, with random
  // bready and rready. A combined access presents a write and a read of the
  // same register together.
  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_BOTH = 2;
  localparam int AXI_PAIR = 3;

  typedef struct packed {
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit checked;
    logic [1:0] response;
    logic [31:0] expected;
    logic [31:0] mask;
    bit counted;
  } axi_request_t;

  axi_request_t axi_queue [$];
  int axi_issued = 0;
  int axi_done = 0;
  logic [1:0] write_response_of [int];
  logic [1:0] read_response_of [int];
  logic [31:0] read_data_of [int];
  int writes_open = 0;
  int reads_open = 0;
  longint write_taken_edge = 0;
  longint read_taken_edge = 0;
  longint read_taken_cycle = 0;
  logic read_taken_waiting = 1'b0;
  int axi_reset_age = 0;

  initial begin
    int kind;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    bit response_held;
    bit data_held;
    logic [1:0] held_write_response;
    logic [1:0] held_read_response;
    logic [31:0] held_data;
    longint start;
    response_held = 1'b0;
    data_held = 1'b0;
    held_write_response = 2'b00;
    held_read_response = 2'b00;
    held_data = 32'h0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (axi_rst_n === 1'b1 && axi_queue.size() > 0 && axi_queue[0].kind == AXI_PAIR) begin
        write_pair(axi_queue[0].address, axi_queue[0].data);
        axi_retire();
      end else if (axi_rst_n === 1'b1 && axi_queue.size() > 0) begin
        kind = axi_queue[0].kind;
        write_answered = (kind == AXI_READ);
        read_answered = (kind == AXI_WRITE);
        address_taken = write_answered;
        data_taken = write_answered;
        read_taken = read_answered;
        s_axi_awvalid = !write_answered;
        s_axi_wvalid = !write_answered;
        s_axi_awaddr = axi_queue[0].address;
        s_axi_wdata = axi_queue[0].data;
        s_axi_wstrb = axi_queue[0].strobe;
        s_axi_arvalid = !read_answered;
        s_axi_araddr = axi_queue[0].address;
        s_axi_bready = ($urandom_range(0, 3) != 0);
        s_axi_rready = ($urandom_range(0, 3) != 0);
        start = cycle;
        while (!(write_answered && read_answered)) begin
          #(axi_sample_ns);
          if (response_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_write_response)) begin
            fail("write response dropped or changed before it was taken");
          end
          if (data_held &&
              (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_read_response || s_axi_rdata !== held_data)) begin
            fail("read data dropped or changed before it was taken");
          end
          response_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
          data_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
          if (response_held) held_write_response = s_axi_bresp;
          if (data_held) begin
            held_read_response = s_axi_rresp;
            held_data = s_axi_rdata;
          end
          if (s_axi_bvalid === 1'b1 && s_axi_bready && !write_answered) begin
            if (!(address_taken && data_taken)) begin
              fail($sformatf("write response to %h before the write was taken", axi_queue[0].address));
            end
            write_response_of[axi_done] = s_axi_bresp;
            writes_open--;
            write_answered = 1'b1;
          end
          if (s_axi_rvalid === 1'b1 && s_axi_rready && !read_answered) begin
            if (!read_taken) fail($sformatf("read data for %h before the address was taken", axi_queue[0].address));
            read_response_of[axi_done] = s_axi_rresp;
            read_data_of[axi_done] = s_axi_rdata;
            reads_open--;
            read_answered = 1'b1;
          end
          if (s_axi_awvalid && s_axi_awready === 1'b1) begin
            address_taken = 1'b1;
            writes_open++;
          end
          if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
          if ((s_axi_awvalid && s_axi_awready === 1'b1 || s_axi_wvalid && s_axi_wready === 1'b1) &&
              address_taken && data_taken) begin
            write_taken_edge = axi_cycle + 1;
          end
          if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            read_taken = 1'b1;
            reads_open++;
            read_taken_edge = axi_cycle + 1;
            read_taken_cycle = cycle + 1;
            read_taken_waiting = waiting_before(cycle + 1);
          end
          if (!(write_answered && read_answered) && cycle - start > 4000) begin
            fail($sformatf("access to %h not answered", axi_queue[0].address));
            write_answered = 1'b1;
            read_answered = 1'b1;
          end
          if (!(write_answered && read_answered)) begin
            @(negedge axi_clk);
            if (address_taken) s_axi_awvalid = 1'b0;
            if (data_taken) s_axi_wvalid = 1'b0;
            if (read_taken) s_axi_arvalid = 1'b0;
            s_axi_bready = ($urandom_range(0, 3) != 0);
            s_axi_rready = ($urandom_range(0, 3) != 0);
          end
        end
        axi_retire();
      end
    end
  end

  // Two writes to neighbouring registers, the second presented while the
  // first response waits on a low bready for four cycles
  task automatic write_pair(input logic [11:0] address, input logic [31:0] data);
    int responses;
    int waited;
    bit second;
    bit address_taken;
    bit data_taken;
    longint start;
    responses = 0;
    waited = 0;
    second = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    start = cycle;
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    while (responses < 2 && cycle - start < 4000) begin
      #(axi_sample_ns);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (s_axi_bresp !== OKAY) fail($sformatf("pipelined write answered %b", s_axi_bresp));
        responses++;
        writes_open--;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_taken = 1'b1;
        writes_open++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      @(negedge axi_clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (address_taken && data_taken && !second) begin
        second = 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = address + 12'h4;
      end
      if (second) waited++;
      s_axi_bready = (waited > 4);
    end
    if (responses < 2) fail($sformatf("%0d responses to a pipelined pair of writes", responses));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // Checks the access at the head of the queue against its expected answers
  function automatic void axi_retire();
    axi_request_t request;
    int id;
    request = axi_queue[0];
    id = axi_done;
    if (request.counted) request.expected = 32'(results_before(request.address == MATCHES, read_taken_cycle));
    // Every checked read of STATUS checks bit 2 too, by the read rule
    if (request.kind == AXI_READ && request.address == STATUS) begin
      request.expected[2] = read_taken_waiting;
      request.mask[2] = 1'b1;
    end
    if (request.checked && request.kind == AXI_WRITE && write_response_of[id] !== request.response) begin
      fail($sformatf("write %h to %h answered %b, expected %b", request.data, request.address, write_response_of[id],
                     request.response));
    end
    if (request.checked && request.kind == AXI_READ && read_response_of[id] !== request.response) begin
      fail($sformatf("read of %h answered %b", request.address, read_response_of[id]));
    end
    if (request.checked && request.kind == AXI_READ &&
        (read_data_of[id] & request.mask) !== (request.expected & request.mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", request.address, read_data_of[id],
                     request.expected, request.mask));
    end
    void'(axi_queue.pop_front());
    axi_done++;
  endfunction

  // Register accesses are queued by a function and checked by the master, so
  // that a call site inlines no more than the queue writes and one wait
  function automatic int axi_post(input int kind, input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input bit checked, input logic [1:0] response,
                                  input logic [31:0] expected, input logic [31:0] mask);
    axi_queue.push_back('{kind, address, data, strobe, checked, response, expected, mask, 1'b0});
    axi_issued++;
    return axi_issued - 1;
  endfunction

  // CHUNKS or MATCHES read, checked against the results taken before it
  task automatic reg_expect_count(input logic [11:0] address);
    axi_queue.push_back('{AXI_READ, address, 32'h0, 4'h0, 1'b1, OKAY, 32'h0, 32'hFFFF_FFFF, 1'b1});
    axi_issued++;
    axi_wait(axi_issued - 1);
  endtask

  task automatic axi_wait(input int id);
    wait (axi_done > id);
  endtask

  task automatic axi_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output int id);
    id = axi_post(kind, address, data, strobe, 1'b0, OKAY, 32'h0, 32'h0);
    axi_wait(id);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int id;
    id = axi_post(AXI_WRITE, address, data, strobe, 1'b0, OKAY, 32'h0, 32'h0);
    axi_wait(id);
    response = write_response_of[id];
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    id = axi_post(AXI_READ, address, 32'h0, 4'h0, 1'b0, OKAY, 32'h0, 32'h0);
    axi_wait(id);
    data = read_data_of[id];
    response = read_response_of[id];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    axi_wait(axi_post(AXI_WRITE, address, data, 4'hF, 1'b1, OKAY, 32'h0, 32'h0));
  endtask

  task automatic reg_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    axi_wait(axi_post(AXI_WRITE, address, data, 4'hF, 1'b1, expected, 32'h0, 32'h0));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    id = axi_post(AXI_READ, address, 32'h0, 4'h0, 1'b1, OKAY, 32'h0, 32'h0);
    axi_wait(id);
    data = read_data_of[id];
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    axi_wait(axi_post(AXI_READ, address, 32'h0, 4'h0, 1'b1, OKAY, expected, mask));
  endtask

  // Spurious responses and the AXI reset
  initial begin
    forever begin
      @(negedge axi_clk);
      if (axi_rst_n === 1'b1 && outputs_known) begin
        if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("write response with no write outstanding");
        if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("read data with no read outstanding");
      end
      #(axi_sample_ns);
      if (axi_rst_n === 1'b0) begin
        axi_reset_age++;
        if (axi_reset_age >= 2 &&
            {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0) begin
          fail($sformatf("AXI not closed in its reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        end
      end else begin
        axi_reset_age = 0;
        if (outputs_known &&
            $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
          fail("unknown AXI control output");
        end
      end
    end
  end

  // Pore model load, one group of four entries at a time in ascending order
  task automatic load_pore_model();
    int next_address;
    int loaded;
    next_address = -1;
    loaded = 0;
    for (int g = 0; g < 1024; g++) begin
      if (group_needed[g] && !group_loaded[g]) begin
        if (next_address != 4 * g) reg_write(MODEL_ADDR, 32'(4 * g));
        for (int i = 0; i < 4; i++) reg_write(MODEL_DATA, {16'h0, pore[4 * g + i]});
        group_loaded[g] = 1'b1;
        next_address = 4 * g + 4;
        loaded++;
      end
    end
    if (next_address >= 0) reg_expect(MODEL_ADDR, 32'(next_address % 4096), 32'h0000_0FFF);
    $display("pore model: %0d groups written by %0d ns", loaded, int'($realtime));
  endtask

  task automatic wait_drained(input int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = 32'h0;
    while (status[0] !== 1'b1 && cycle - start < limit) reg_read(STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("not drained after %0d cycles", limit));
  endtask

  task automatic set_costs(input logic [23:0] value);
    reg_write(COSTS, {8'h0, value});
    costs_value = value;
  endtask

  task automatic set_run(input bit run);
    reg_write(CTRL, {31'h0, run});
  endtask

  task automatic clear_errors();
    reg_write(ERRORS, 32'h1F);
    reg_expect(ERRORS, 32'h0, 32'h1F);
  endtask

  task automatic expect_counters(input int chunks, input int windows, input int framing, input int dropped);
    reg_expect(CHUNKS, 32'(chunks), 32'hFFFF_FFFF);
    reg_expect_count(MATCHES);
    if (windows >= 0) reg_expect(WINDOWS, 32'(windows), 32'hFFFF_FFFF);
    if (framing >= 0) reg_expect(FRAMING, 32'(framing), 32'h0000_FFFF);
    if (dropped >= 0) reg_expect(DROPPED, 32'(dropped), 32'h0000_FFFF);
  endtask

  // Resets
  task automatic power_on(input bit main_first);
    longint edges;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    outputs_known = 1'b0;
    repeat (12) @(negedge clk);
    edges = axi_cycle;
    repeat (8) @(negedge clk);
    if (axi_cycle != edges) fail("axi_clk runs while both resets are asserted");
    if (main_first) rst_n = 1'b1;
    else axi_rst_n = 1'b1;
    edges = axi_cycle;
    repeat (6) @(negedge clk);
    if (axi_cycle - edges < 2) fail("axi_clk does not start after one reset is released");
    if (main_first) axi_rst_n = 1'b1;
    else rst_n = 1'b1;
    repeat (8) @(negedge clk);
    outputs_known = 1'b1;
  endtask

  task automatic assert_main_reset();
    res_block = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    result_order.delete();
  endtask

  task automatic release_main_reset();
    rst_n = 1'b1;
    res_block = 1'b0;
  endtask

  // A write whose address and data are taken together at clk_axi edge E,
  // with bready low, and axi_rst_n falling in the low phase of clk after E.
  // With power_on set, rst_n falls with it. The pins are driven here, with
  // the master idle, and the reset is left asserted.
  task automatic write_before_reset(input logic [11:0] address, input logic [31:0] data, input bit power_on);
    longint taken;
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = -1;
    // awready rises at a clk_axi edge, and the next one takes the write
    for (int i = 0; i < 16 && taken < 0; i++) begin
      @(negedge clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) taken = cycle + 2;
    end
    if (taken < 0) fail($sformatf("write to %h not taken", address));
    writes_open++;
    while (cycle < taken) @(negedge clk);
    #(sample_ns / 2.0);
    axi_rst_n = 1'b0;
    if (power_on) rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    writes_open--;
  endtask

  // A MODEL_DATA write whose address and data are taken at clk edge E, with
  // rst_n falling just before edge E + fall_offset and rising three cycles
  // later. The response must be the planned one. An OKAY write must have
  // advanced MODEL_ADDR, and a refused one must not, and it is then written
  // again as a host would.
  task automatic model_write_at_reset(input logic [15:0] entry, input int fall_offset, input logic [1:0] planned);
    longint taken;
    logic [1:0] response;
    logic [31:0] address_before;
    logic [31:0] address_after;
    reg_read(MODEL_ADDR, address_before);
    @(negedge axi_clk);
    s_axi_bready = 1'b1;
    s_axi_awaddr = MODEL_DATA;
    s_axi_wdata = {16'h0, entry};
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = -1;
    for (int i = 0; i < 16 && taken < 0; i++) begin
      @(negedge clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) taken = cycle + 2;
    end
    if (taken < 0) fail("MODEL_DATA write not taken");
    writes_open++;
    response = 2'bxx;
    fork
      begin
        while (cycle < taken + fall_offset - 1) @(negedge clk);
        #(sample_ns / 2.0);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        // The response is offered from E and taken at the next clk_axi edge
        while (cycle < taken) @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        #(axi_sample_ns);
        if (s_axi_bvalid === 1'b1) response = s_axi_bresp;
        @(negedge axi_clk);
        writes_open--;
      end
    join
    repeat (12) @(negedge clk);
    reg_read(MODEL_ADDR, address_after);
    $display("MODEL_DATA write taken at clk edge %0d, rst_n falling before edge %0d: %b, MODEL_ADDR %h to %h",
             taken, taken + fall_offset, response, address_before[11:0], address_after[11:0]);
    if (response !== planned) begin
      fail($sformatf("MODEL_DATA write with rst_n falling before edge E%s%0d answered %b, expected %b",
                     (fall_offset < 0) ? "-" : "+", (fall_offset < 0) ? -fall_offset : fall_offset, response, planned));
    end
    if (address_after[11:0] !== address_before[11:0] + ((response === OKAY) ? 12'd1 : 12'd0)) begin
      fail($sformatf("MODEL_DATA write answered %b moved MODEL_ADDR from %h to %h", response, address_before[11:0],
                     address_after[11:0]));
    end
    if (response !== OKAY) reg_write(MODEL_DATA, {16'h0, entry});
  endtask

  // A write of 0 to CTRL taken at clk edge E, and a header taken at E+offset
  // with its data beats behind it. The header was offered while the run bit
  // was still set, so its chunk must go in whole and finish with the run bit
  // clear, and STATUS must not read drained until its result has left.
  task automatic run_clear_at_header(input int c, input int offset);
    longint taken;
    longint start;
    logic [1:0] response;
    logic [31:0] status;
    @(negedge axi_clk);
    s_axi_bready = 1'b1;
    s_axi_awaddr = CTRL;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    taken = -1;
    for (int i = 0; i < 16 && taken < 0; i++) begin
      @(negedge clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) taken = cycle + 2;
    end
    if (taken < 0) fail("CTRL write not taken");
    writes_open++;
    // The event driver has passed this falling edge, and offers the header at
    // the falling edge before E+offset
    #(sample_ns);
    ev_gap(offset);
    queue_chunk(c, 0);
    response = 2'bxx;
    while (cycle < taken) @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    #(axi_sample_ns);
    if (s_axi_bvalid === 1'b1) response = s_axi_bresp;
    @(negedge axi_clk);
    writes_open--;
    if (response !== OKAY) fail($sformatf("CTRL write answered %b", response));
    start = cycle;
    while (ev_item.size() > 0 && cycle - start < 300) @(negedge clk);
    $display("CTRL cleared at clk edge %0d, header taken at %0d, beats in by %0d", taken, chunk_taken_edge[c], cycle);
    if (!chunk_taken[c] || chunk_taken_edge[c] != taken + offset) begin
      fail($sformatf("header not taken at clk edge E+%0d of the CTRL write", offset));
    end
    if (ev_item.size() > 0) fail($sformatf("%0d beats of the chunk not taken with the run bit clear", ev_item.size()));
    reg_read(STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS reads drained with a chunk open");
    queue_chunk_windows(c, 0);
  endtask

  task automatic expect_power_on_values();
    reg_expect(CTRL, 32'h0, 32'h1);
    reg_expect(COSTS, 32'h0, 32'h00FF_FFFF);
    reg_expect(THRESHOLD, 32'h0, 32'h0001_FFFF);
    reg_expect(MODEL_ADDR, 32'h0, 32'h0000_0FFF);
    reg_expect(STATUS, 32'h1, 32'h3);
    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Common set-up: pore model for the planned windows, costs, threshold, run
  task automatic start_filter();
    load_pore_model();
    reg_write(COSTS, {8'h0, costs_value});
    reg_write(THRESHOLD, {15'h0, threshold_value});
    set_run(1'b1);
  endtask

  task automatic read_configuration();
    logic [31:0] value;
    reg_read(CONFIG, value);
    acs_cells = int'(value[7:0]);
    if (!(acs_cells inside {4, 6, 8, 12})) fail($sformatf("CONFIG reports %0d ACS cells", acs_cells));
    if (value[15:8] !== 8'd8) fail($sformatf("CONFIG reports %0d lanes", value[15:8]));
  endtask

  // Reference model cases
  logic [15:0] case_pore [4096];
  logic [31:0] case_config [2];
  logic [31:0] case_counts [2];
  logic [63:0] case_events [MAX_CHUNKS * 65];
  logic [127:0] case_windows [MAX_WINDOWS * 2];
  logic [31:0] case_window_results [MAX_WINDOWS];
  logic [63:0] case_results [MAX_CHUNKS];

  // Reads one case into the plan and checks the bench's own reference against it
  task automatic read_case(input string name, output int first, output int last);
    string folder;
    int chunks;
    int windows;
    int c;
    int w;
    folder = {"tests/cases/", name, "/"};
    case_counts[0] = 32'hx;
    case_counts[1] = 32'hx;
    $readmemh({folder, "pore_model.hex"}, case_pore);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "counts.hex"}, case_counts);
    chunks = int'(case_counts[0]);
    windows = int'(case_counts[1]);
    first = chunk_count;
    last = chunk_count - 1;
    if ($isunknown(case_counts[0]) || chunks < 1 || chunk_count + chunks > MAX_CHUNKS ||
        window_count + windows > MAX_WINDOWS) begin
      fail($sformatf("case %s unreadable or too large", name));
      return;
    end
    $readmemh({folder, "events.hex"}, case_events, 0, chunks * 65 - 1);
    $readmemh({folder, "windows.hex"}, case_windows, 0, windows * 2 - 1);
    $readmemh({folder, "window_results.hex"}, case_window_results, 0, windows - 1);
    $readmemh({folder, "results.hex"}, case_results, 0, chunks - 1);

    for (int k = 0; k < 4096; k++) pore[k] = case_pore[k];
    for (int g = 0; g < 1024; g++) begin
      group_loaded[g] = 1'b0;
      group_needed[g] = 1'b0;
    end
    costs_value = case_config[0][23:0];
    threshold_value = case_config[1][16:0];

    for (int i = 0; i < chunks; i++) begin
      c = new_chunk();
      chunk_tag[c] = case_events[65 * i][15:0];
      for (int beat = 0; beat < 64; beat++) begin
        for (int j = 0; j < 4; j++) chunk_events[c][4 * beat + j] = case_events[65 * i + 1 + beat][16 * j +: 16];
      end
    end
    last = chunk_count - 1;

    c = first;
    for (int i = 0; i < windows; i++) begin
      w = window_count;
      window_count++;
      window_bases[w] = {case_windows[2 * i + 1][73:0], case_windows[2 * i]};
      window_tag[w] = case_windows[2 * i + 1][89:74];
      window_position[w] = case_windows[2 * i + 1][121:90];
      window_last[w] = case_windows[2 * i + 1][122];
      window_empty[w] = case_windows[2 * i + 1][123];
      window_dropped[w] = 1'b0;
      window_costs[w] = costs_value;
      if (c > last || window_tag[w] !== chunk_tag[c]) fail($sformatf("case %s window %0d has no chunk", name, i));
      window_chunk[w] = c;
      chunk_window_list[c].push_back(w);
      if (!window_empty[w]) begin
        for (int p = 0; p < 96; p++) group_needed[kmer(window_bases[w], p) >> 2] = 1'b1;
        align_queue.push_back(w);
      end
      if (window_last[w]) c++;
    end

    align_queued();
    for (int i = 0; i < windows; i++) begin
      w = window_count - windows + i;
      if (!window_empty[w] && (window_score[w] != int'(case_window_results[i][16:0]) ||
                               window_start[w] != int'(case_window_results[i][23:17]))) begin
        fail($sformatf("case %s window %0d: bench reference gives score %0d start %0d, model %0d %0d", name, i,
                       window_score[w], window_start[w], case_window_results[i][16:0], case_window_results[i][23:17]));
      end
    end

    for (c = first; c <= last; c++) begin
      expect_chunk(c);
      if (chunk_expected[c] !== case_results[c - first]) begin
        fail($sformatf("case %s chunk %0d: bench reference gives %s, model %s", name, c - first,
                       describe(chunk_expected[c]), describe(case_results[c - first])));
      end
      chunk_expected[c] = case_results[c - first];
      chunk_mask[c] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $display("case %s: %0d chunks, %0d windows", name, chunks, windows);
  endtask

  // Runs
  string test_name;
  int seed = 1;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    for (int g = 0; g < 1024; g++) begin
      group_needed[g] = 1'b0;
      group_loaded[g] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "random": test_random();
      "resets": test_resets();
      "power_on": test_power_on();
      "reload": test_reload();
      "ahead": test_ahead();
      "framing": test_framing();
      "directed": test_directed();
      "counters": test_counters();
      "waiting": test_waiting();
      "reset_status": test_reset_status();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // Sustained traffic, eight chunks of eight windows. A multiple of eight
  // windows gives every lane the same share, so the figure is not inflated by
  // lanes that idle at the end.
  task automatic test_workload();
    int first;
    int last;
    int alignments;
    real per_alignment;
    cycle_limit = 200000;
    new_pore_table();
    new_genome();
    costs_value = 24'h07_03_01;
    first = chunk_count;
    for (int i = 0; i < 8; i++) plan_chunk(8, $urandom_range(0, 8), planned);
    last = chunk_count - 1;
    for (int c = first; c <= last; c++) align_chunk(c);
    pick_threshold(first, last);
    power_on(1'b1);
    read_configuration();
    $display("FIGURE acs_cells %0d", acs_cells);
    start_filter();

    phase = "workload traffic";
    alignments = 64;
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    send_traffic(first, last, 0, 0);
    wait_results(last - first + 1, 100000);
    $display("FIGURE traffic_end_ns %0d", int'($realtime));

    per_alignment = real'(last_result_cycle - first_window_cycle) * 8.0 / real'(alignments);
    $display("FIGURE alignment_cycles %0d", int'(per_alignment + 0.5));
    $display("%0d alignments in %0d cycles", alignments, last_result_cycle - first_window_cycle);
    if (per_alignment > 24576.0 / real'(acs_cells) + 328.0) begin
      fail($sformatf("%0.1f cycles per alignment, over the budget of %0d", per_alignment, 24576 / acs_cells + 328));
    end
    expect_counters(last - first + 1, alignments, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);

    // The window count of a result has eight bits and reads 255 for 256 windows
    phase = "chunk of 256 windows";
    plan_chunk(256, 200, planned);
    align_chunk(planned);
    set_run(1'b0);
    wait_drained(5000);
    load_pore_model();
    set_run(1'b1);
    queue_chunk(planned, 0);
    queue_chunk_windows(planned, 0);
    wait_results(last - first + 2, 90000);
    expect_counters(last - first + 2, alignments + 256, 0, 0);
  endtask

  // The model's workload case is only read, to hold the bench's own
  // reference to the model, because its 83 windows take a quarter of the time
  // budget on the ports. Every other case runs, one after another through the
  // drained state.
  string case_names [$] = '{"equal_scores", "empty_chunk", "large_score", "large_metric", "random_0", "random_1",
                            "random_2", "random_3"};

  task automatic test_cases();
    int first;
    int last;
    int expected_results;
    cycle_limit = 260000;
    read_case("workload", first, last);
    power_on(1'b1);
    read_configuration();
    foreach (case_names[i]) begin
      phase = {"case ", case_names[i]};
      set_run(1'b0);
      wait_drained(20000);
      read_case(case_names[i], first, last);
      if (last >= first) begin
        start_filter();
        expected_results = results_seen + last - first + 1;
        send_traffic(first, last, 0, 0);
        wait_results(expected_results, 12000 * (last - first + 1) + 20000);
      end
    end
    phase = "cases end";
    reg_expect(ERRORS, 32'h0, 32'h1F);
    expect_counters(results_seen, -1, 0, 0);
  endtask

  // Random traffic with gaps on both buses and result backpressure
  task automatic test_random();
    int first;
    int last;
    int kind;
    int windows;
    int aligned;
    int w;
    cycle_limit = 120000;
    new_pore_table();
    new_genome();
    costs_value = {8'($urandom_range(0, 40)), 8'($urandom_range(0, 12)), 8'($urandom_range(0, 12))};
    first = chunk_count;
    aligned = 0;
    for (int i = 0; i < 12; i++) begin
      kind = $urandom_range(0, 9);
      if (kind == 0) begin
        void'(plan_empty_chunk());
      end else begin
        windows = $urandom_range(1, 5);
        plan_chunk(windows, $urandom_range(0, windows), last);
        aligned += windows;
        if (kind >= 7) begin
          // the same bases twice, the copy placed last
          window_last[chunk_window_list[last][windows - 1]] = 1'b0;
          w = copy_window(last, chunk_window_list[last][$urandom_range(0, windows - 1)]);
          window_last[w] = 1'b1;
          aligned++;
        end
      end
    end
    last = chunk_count - 1;
    for (int c = first; c <= last; c++) align_chunk(c);
    pick_threshold(first, last);

    power_on(1'b1);
    start_filter();
    phase = "random traffic";
    stall_percent = 40;
    fork
      send_traffic(first, last, -5, -7);
      begin
        repeat (4000) @(negedge clk);
        res_hold = 1'b1;
        repeat (3000) @(negedge clk);
        res_hold = 1'b0;
      end
    join
    wait_results(last - first + 1, 60000);
    stall_percent = 0;
    expect_counters(last - first + 1, aligned, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    int first;
    int last;
    int chunk_after;
    int id;
    cycle_limit = 90000;
    new_pore_table();
    new_genome();
    costs_value = 24'h06_02_01;
    first = chunk_count;
    for (int i = 0; i < 3; i++) plan_chunk(3, 1, planned);
    last = chunk_count - 1;
    for (int c = first; c <= last; c++) align_chunk(c);
    pick_threshold(first, last);

    // aligned with the costs written during rst_n
    costs_value = 24'h09_03_02;
    plan_chunk(4, 2, chunk_after);
    align_chunk(chunk_after);
    costs_value = 24'h06_02_01;

    power_on(1'b1);
    start_filter();

    phase = "main reset in mid-traffic";
    for (int c = first; c <= last; c++) begin
      queue_chunk(c, 0);
      queue_chunk_windows(c, 0);
    end
    repeat (1800) @(negedge clk);
    assert_main_reset();
    ev_flush();
    win_flush();
    repeat (4) @(negedge clk);
    reg_expect(STATUS, 32'h2, 32'h2);
    set_costs(24'h09_03_02);
    reg_expect(COSTS, 32'h0009_0302, 32'h00FF_FFFF);
    // the header and the first window beat wait on the buses through the release
    queue_chunk(chunk_after, 0);
    queue_chunk_windows(chunk_after, 0);
    repeat (10) @(negedge clk);
    release_main_reset();
    wait_results(1, 12000);
    reg_expect(STATUS, 32'h0, 32'h2);
    expect_counters(1, 4, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);

    phase = "AXI reset in mid-traffic";
    first = chunk_count;
    for (int i = 0; i < 2; i++) plan_chunk(3, 0, planned);
    last = chunk_count - 1;
    for (int c = first; c <= last; c++) align_chunk(c);
    set_run(1'b0);
    wait_drained(20000);
    load_pore_model();
    set_run(1'b1);
    for (int c = first; c <= last; c++) begin
      queue_chunk(c, 0);
      queue_chunk_windows(c, 0);
    end
    repeat (600) @(negedge clk);

    // The reset lands on a write response held by a low bready, and a read
    // address is offered all through it. The pins are driven here, with the
    // master idle.
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    s_axi_awaddr = THRESHOLD;
    s_axi_wdata = {15'h0, threshold_value};
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    writes_open++;
    for (int i = 0; i < 8 && s_axi_bvalid !== 1'b1; i++) @(negedge axi_clk);
    if (s_axi_bvalid !== 1'b1) fail("write before the AXI reset not answered");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (2) @(negedge axi_clk);
    axi_rst_n = 1'b0;
    writes_open--;
    s_axi_araddr = COSTS;
    s_axi_arvalid = 1'b1;
    repeat (12) @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    // queued in reset, so the read goes out in the first AXI cycle after it
    fork
      axi_access(AXI_READ, COSTS, 32'h0, 4'h0, id);
      begin
        #(axi_sample_ns);
        axi_rst_n = 1'b1;
      end
    join
    if (read_response_of[id] !== OKAY || read_data_of[id][23:0] !== 24'h09_03_02) begin
      fail($sformatf("first read after the AXI reset gives %h, response %b", read_data_of[id], read_response_of[id]));
    end
    reg_expect(THRESHOLD, {15'h0, threshold_value}, 32'h0001_FFFF);
    reg_expect(CTRL, 32'h1, 32'h1);
    wait_results(3, 15000);
    expect_counters(3, 10, 0, 0);

    // Each register that a write reaches, with the AXI reset asserting in
    // the clk cycle after the write is taken. ERRORS[4] is set first, by a
    // refused model write, and the write to MODEL_DATA must advance MODEL_ADDR.
    phase = "AXI reset just after a write is taken";
    set_run(1'b0);
    wait_drained(20000);
    reg_write(MODEL_ADDR, 32'h0000_0A00);
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] mask;
      case (i)
        0: {address, data, expected, mask} = {COSTS, 32'h0012_3457, 32'h0012_3457, 32'h00FF_FFFF};
        1: {address, data, expected, mask} = {THRESHOLD, 32'h0000_4567, 32'h0000_4567, 32'h0001_FFFF};
        2: {address, data, expected, mask} = {MODEL_DATA, 32'h0000_5678, 32'h0000_0A01, 32'h0000_0FFF};
        3: {address, data, expected, mask} = {MODEL_ADDR, 32'h0000_0ABC, 32'h0000_0ABC, 32'h0000_0FFF};
        4: {address, data, expected, mask} = {CTRL, 32'h0000_0001, 32'h0000_0001, 32'h0000_0001};
        default: {address, data, expected, mask} = {ERRORS, 32'h0000_0010, 32'h0000_0000, 32'h0000_001F};
      endcase
      if (address == ERRORS) begin
        reg_write_expect(MODEL_DATA, 32'h0000_1111, SLVERR);
        reg_expect(ERRORS, 32'h10, 32'h1F);
      end
      write_before_reset(address, data, 1'b0);
      repeat (6) @(negedge axi_clk);
      axi_rst_n = 1'b1;
      reg_expect((address == MODEL_DATA) ? MODEL_ADDR : address, expected, mask);
    end
    set_run(1'b0);
    wait_drained(5000);
  endtask

  // Power-on in both release orders, configuration and model writes in rst_n, registers
  task automatic test_power_on();
    logic [31:0] value;
    logic [1:0] response;
    int c;
    int id;
    longint edges;
    cycle_limit = 60000;

    phase = "power-on, rst_n released first";
    power_on(1'b1);
    expect_power_on_values();
    read_configuration();

    phase = "register access";
    reg_write(COSTS, 32'hFFFF_FFFF);
    reg_expect(COSTS, 32'h00FF_FFFF, 32'hFFFF_FFFF);
    reg_write(THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(THRESHOLD, 32'h0001_FFFF, 32'hFFFF_FFFF);
    reg_write(MODEL_ADDR, 32'hFFFF_F123);
    reg_expect(MODEL_ADDR, 32'h0000_0123, 32'hFFFF_FFFF);
    reg_write(COSTS, 32'h0012_3456);
    axi_write(COSTS, 32'h00AB_CDEF, 4'h3, response);
    if (response !== SLVERR) fail($sformatf("partial write answered %b", response));
    reg_expect(COSTS, 32'h0012_3456, 32'h00FF_FFFF);
    reg_write_expect(MATCHES, 32'hFFFF_FFFF, SLVERR);
    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
    axi_write(12'h040, 32'h1, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("write to 040 answered %b", response));
    axi_read(12'h044, value, response);
    if (response !== SLVERR || value !== 32'h0) fail($sformatf("read of 044 gives %h, response %b", value, response));
    axi_read(12'hFFC, value, response);
    if (response !== SLVERR) fail($sformatf("read of FFC answered %b", response));

    // a read and a write of one register together
    reg_write(THRESHOLD, 32'h0000_0111);
    axi_access(AXI_BOTH, THRESHOLD, 32'h0000_0222, 4'hF, id);
    $display("read taken at AXI edge %0d, write at %0d", read_taken_edge, write_taken_edge);
    if (write_response_of[id] !== OKAY || read_response_of[id] !== OKAY) fail("combined access not answered OKAY");
    if (read_taken_edge <= write_taken_edge && read_data_of[id][16:0] !== 17'h111) begin
      fail($sformatf("read with or ahead of the write gives %h, expected the old value 111", read_data_of[id]));
    end
    reg_expect(THRESHOLD, 32'h0000_0222, 32'h0001_FFFF);
    axi_access(AXI_PAIR, COSTS, 32'h0001_2345, 4'hF, id);
    reg_expect(COSTS, 32'h0001_2345, 32'h00FF_FFFF);
    reg_expect(THRESHOLD, 32'h0001_2345, 32'h0001_FFFF);

    // a refused model write and the sticky error flag
    set_run(1'b1);
    reg_expect(STATUS, 32'h0, 32'h1);
    reg_write(MODEL_ADDR, 32'h0000_0040);
    reg_write_expect(MODEL_DATA, 32'h0000_1234, SLVERR);
    reg_expect(MODEL_ADDR, 32'h0000_0040, 32'h0000_0FFF);
    reg_expect(ERRORS, 32'h10, 32'h1F);
    reg_write(ERRORS, 32'h0);
    reg_expect(ERRORS, 32'h10, 32'h1F);
    reg_write(ERRORS, 32'h10);
    reg_expect(ERRORS, 32'h0, 32'h1F);
    set_run(1'b0);
    reg_expect(STATUS, 32'h1, 32'h3);

    // Addresses are of 32-bit words, so bits 1:0 of awaddr and araddr are ignored
    phase = "address bits 1:0";
    for (int offset = 1; offset < 4; offset++) begin
      logic [11:0] low;
      low = 12'(offset);
      reg_expect(CONFIG | low, {16'h0, 8'd8, 8'(acs_cells)}, 32'hFFFF_FFFF);
      reg_write(THRESHOLD | low, 32'h0000_1230 + 32'(offset));
      reg_expect(THRESHOLD, 32'h0000_1230 + 32'(offset), 32'h0001_FFFF);
      reg_write(COSTS | (12'h3 ^ low), 32'h0045_6700 + 32'(offset));
      reg_expect(COSTS | low, 32'h0045_6700 + 32'(offset), 32'h00FF_FFFF);
      reg_write(MODEL_ADDR | low, 32'h0000_0900 + 32'(offset));
      reg_expect(MODEL_ADDR | low, 32'h0000_0900 + 32'(offset), 32'h0000_0FFF);
      reg_write(CTRL | low, 32'h1);
      reg_expect(CTRL | (12'h3 ^ low), 32'h1, 32'h1);
      reg_expect(STATUS | low, 32'h0, 32'h3);
      reg_write_expect(MODEL_DATA | low, 32'h0000_2222, SLVERR);
      reg_expect(MODEL_ADDR, 32'h0000_0900 + 32'(offset), 32'h0000_0FFF);
      reg_expect(ERRORS | low, 32'h10, 32'h1F);
      reg_write(ERRORS | (12'h3 ^ low), 32'h10);
      reg_expect(ERRORS, 32'h0, 32'h1F);
      reg_write(CTRL | low, 32'h0);
      reg_expect(STATUS | low, 32'h1, 32'h3);
      reg_write(MODEL_DATA | low, 32'h0000_3333);
      reg_expect(MODEL_ADDR, 32'h0000_0901 + 32'(offset), 32'h0000_0FFF);
      reg_expect(MODEL_DATA | low, 32'h0, 32'hFFFF_FFFF);
      reg_expect(CHUNKS | low, 32'h0, 32'hFFFF_FFFF);
      reg_expect(WINDOWS | low, 32'h0, 32'hFFFF_FFFF);
      reg_expect(FRAMING | low, 32'h0, 32'h0000_FFFF);
      reg_expect(DROPPED | low, 32'h0, 32'h0000_FFFF);
      reg_expect(MATCHES | low, 32'h0, 32'hFFFF_FFFF);
      reg_write_expect(CONFIG | low, 32'h0, SLVERR);
      reg_write_expect(MATCHES | low, 32'h0, SLVERR);
      reg_write_expect(12'h040 | low, 32'h1, SLVERR);
      axi_read(12'h018 | low, value, response);
      if (response !== SLVERR || value !== 32'h0) begin
        fail($sformatf("read of %h gives %h, response %b", 12'h018 | low, value, response));
      end
    end

    phase = "configuration during rst_n";
    reg_write(MODEL_ADDR, 32'h0000_0080);
    assert_main_reset();
    repeat (4) @(negedge clk);
    reg_expect(STATUS, 32'h2, 32'h2);
    reg_write(THRESHOLD, 32'h0000_4321);
    set_costs(24'h05_04_03);
    reg_write(CTRL, 32'h1);
    reg_write_expect(MODEL_DATA, 32'h0000_5678, SLVERR);
    reg_expect(MODEL_ADDR, 32'h0000_0080, 32'h0000_0FFF);
    repeat (6) @(negedge clk);
    release_main_reset();
    repeat (4) @(negedge clk);
    reg_expect(STATUS, 32'h0, 32'h2);
    reg_expect(THRESHOLD, 32'h0000_4321, 32'h0001_FFFF);
    reg_expect(COSTS, 32'h0005_0403, 32'h00FF_FFFF);
    reg_expect(CTRL, 32'h1, 32'h1);
    expect_counters(0, 0, 0, 0);

    phase = "power-on, axi_rst_n released first";
    reg_write(MODEL_ADDR, 32'h0000_0ABC);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    power_on(1'b0);
    expect_power_on_values();
    reg_expect(CONFIG, {16'h0, 8'd8, 8'(acs_cells)}, 32'h0000_FFFF);

    phase = "traffic after power-on";
    new_pore_table();
    new_genome();
    costs_value = 24'h07_03_01;
    plan_chunk(2, 0, c);
    align_chunk(c);
    threshold_value = 17'(window_score[chunk_window_list[c][0]]);
    expect_chunk(c);
    start_filter();
    send_traffic(c, c, 0, 0);
    wait_results(1, 12000);
    expect_counters(1, 2, 0, 0);

    // The divider gate is held open, so axi_clk follows every clk edge
    phase = "test mode";
    @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    edges = axi_cycle;
    repeat (8) @(negedge clk);
    if (axi_cycle - edges != 8) fail($sformatf("%0d axi_clk edges in 8 cycles of test mode", axi_cycle - edges));
    test_mode = 1'b0;

    // clk_axi stops with the write still in the request flops, which must not
    // apply it once power-on ends
    phase = "power-on right after a write is taken";
    reg_write(THRESHOLD, 32'h0000_0765);
    write_before_reset(COSTS, 32'h0012_3457, 1'b1);
    power_on(1'b1);
    expect_power_on_values();
    reg_expect(THRESHOLD, 32'h0, 32'h0001_FFFF);
  endtask

  // AAAAAA, CCCCCC, GGGGGG and TTTTTT, entries 0 to 3 of their groups
  logic [11:0] homopolymer [4] = '{12'h000, 12'h555, 12'hAAA, 12'hFFF};

  // Pore-model reload through the drained state, run bit cleared inside a chunk
  task automatic test_reload();
    int first;
    int second;
    int later;
    int single;
    int c;
    int w;
    cycle_limit = 90000;
    new_pore_table();
    new_genome();
    costs_value = 24'h08_02_01;
    plan_chunk(4, 1, first);
    plan_chunk(4, 1, second);
    align_chunk(first);
    align_chunk(second);
    pick_threshold(first, second);
    plan_chunk(3, 0, later);

    // Eight chunks of one window of k-mer CCCCCC (12'h555) alone, which go to eight lanes
    single = chunk_count;
    for (int i = 0; i < 8; i++) begin
      c = new_chunk();
      w = copy_window(c, chunk_window_list[later][0]);
      window_bases[w] = {101{2'b01}};
      window_last[w] = 1'b1;
      for (int m = 0; m < 256; m++) chunk_events[c][m] = 16'd24000;
    end
    group_needed[12'h155] = 1'b1;
    power_on(1'b1);
    load_pore_model();

    // The new table is drawn now. Its group 12'h155 is written in two halves,
    // entries 0 and 1 here and entries 2 and 3 after the first traffic, which
    // the rule of ascending groups of four allows.
    for (int k = 0; k < 4096; k++) pore[k] = random_entry();
    for (int g = 0; g < 1024; g++) group_loaded[g] = 1'b0;
    pore[12'h555] = {12'd1500, 4'd1};
    reg_write(MODEL_ADDR, 32'h554);
    reg_write(MODEL_DATA, {16'h0, pore[12'h554]});
    reg_write(MODEL_DATA, {16'h0, pore[12'h555]});
    reg_write(COSTS, {8'h0, costs_value});
    reg_write(THRESHOLD, {15'h0, threshold_value});
    set_run(1'b1);

    // Both chunks are open with no window sent yet, so every credit is home
    phase = "run bit cleared in mid-chunk";
    queue_chunk(first, 0);
    queue_header(second);
    queue_beats(second, 0, 19, 0);
    wait_events_sent();
    set_run(1'b0);
    reg_expect(STATUS, 32'h0, 32'h1);
    reg_write_expect(MODEL_DATA, 32'h0000_1111, SLVERR);
    reg_expect(ERRORS, 32'h10, 32'h1F);
    queue_beats(second, 20, 63, 0);
    queue_chunk_windows(first, 0);
    queue_chunk_windows(second, 0);

    // a new header waits while the run bit is clear
    queue_header(later);
    wait_drained(30000);
    phase = "reload";
    reg_write(MODEL_ADDR, 32'h556);
    reg_write(MODEL_DATA, {16'h0, pore[12'h556]});
    reg_write(MODEL_DATA, {16'h0, pore[12'h557]});
    group_loaded[12'h155] = 1'b1;
    load_pore_model();
    if (chunk_taken[later]) fail("header taken while the run bit was clear");
    clear_errors();
    set_run(1'b1);
    wait_results(2, 20000);

    phase = "traffic after reload";
    align_chunk(later);
    queue_beats(later, 0, 63, 0);
    queue_chunk_windows(later, 0);
    wait_results(3, 12000);

    phase = "group written in two halves";
    for (c = single; c < single + 8; c++) begin
      align_chunk(c);
      queue_chunk(c, 0);
    end
    for (c = single; c < single + 8; c++) queue_chunk_windows(c, 0);
    wait_results(11, 20000);
    expect_counters(11, 19, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);

    // Eight copies of one window, one per lane: 25 bases each of A, C and G,
    // then T. The events stay 64 at a time on the means of AAAAAA, CCCCCC,
    // GGGGGG and TTTTTT, which are entries 0 to 3 of their groups, so the
    // score depends on each of them. The groups hold other values first.
    phase = "model writes met by the main reset";
    set_run(1'b0);
    wait_drained(20000);
    c = new_chunk();
    for (int i = 0; i < 8; i++) begin
      w = copy_window(c, chunk_window_list[later][0]);
      for (int b = 0; b < 101; b++) window_bases[w][2 * b +: 2] = (b < 75) ? 2'(b / 25) : 2'd3;
      for (int p = 0; p < 96; p++) group_needed[kmer(window_bases[w], p) >> 2] = 1'b1;
    end
    window_last[w] = 1'b1;
    for (int e = 0; e < 4; e++) begin
      group_loaded[homopolymer[e] >> 2] = 1'b0;
      pore[homopolymer[e]] = {12'd1600 + 12'(700 * e), 4'd2};
      for (int m = 64 * e; m < 64 * e + 64; m++) chunk_events[c][m] = {12'd1000 + 12'(700 * e), 4'h0};
    end
    load_pore_model();

    // In group e the reset meets entry e, falling before edge E+e+1, so
    // before each of the four edges after the one that takes the write. Two
    // more writes have it fall before E and before E-1, which the registered
    // view of the reset answers OKAY and SLVERR.
    for (int e = 0; e < 4; e++) begin
      int first_entry;
      first_entry = int'(homopolymer[e]) & 12'hFFC;
      for (int i = 0; i < 4; i++) pore[first_entry + i] = random_entry();
      pore[homopolymer[e]] = {12'd1000 + 12'(700 * e), 4'd1};
      reg_write(MODEL_ADDR, 32'(first_entry));
      for (int i = 0; i < 4; i++) begin
        if (i == e) model_write_at_reset(pore[first_entry + i], e + 1, OKAY);
        else if (e < 2 && i == 3) model_write_at_reset(pore[first_entry + i], -e, (e == 0) ? OKAY : SLVERR);
        else reg_write(MODEL_DATA, {16'h0, pore[first_entry + i]});
      end
      group_loaded[first_entry >> 2] = 1'b1;
    end
    align_chunk(c);
    set_run(1'b1);
    queue_chunk(c, 0);
    queue_chunk_windows(c, 0);
    wait_results(12, 20000);
    expect_counters(1, 8, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);

    // The run bit cleared one and two clk edges before a header is taken
    phase = "run bit cleared as a header is taken";
    // Each chunk holds copies of two windows of a chunk aligned earlier, whose
    // pore-model groups are loaded
    for (int offset = 1; offset <= 2; offset++) begin
      c = new_chunk();
      for (int i = 0; i < 2; i++) w = copy_window(c, chunk_window_list[later][i]);
      window_last[w] = 1'b1;
      chunk_events[c] = chunk_events[later];
      align_chunk(c);
      run_clear_at_header(c, offset);
      wait_results(12 + offset, 20000);
      wait_drained(20000);
      set_run(1'b1);
    end
    expect_counters(3, 12, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);
  endtask

  // Windows into idle lanes, windows ahead of their headers, and a header followed by a pause
  task automatic test_ahead();
    int burst;
    int first;
    int last;
    int w;
    logic [15:0] entry;
    cycle_limit = 70000;
    new_pore_table();
    new_genome();
    costs_value = 24'h07_02_01;

    // The events follow window 2, which lane 2 aligns while its second window
    // loads, and a load must not take the parameter port from the recurrence.
    // The path skips at every event from position 0 to 94 and then stays, so
    // it passes through each of the early groups.
    plan_chunk(16, 2, burst);
    w = chunk_window_list[burst][2];
    for (int m = 0; m < 256; m++) begin
      entry = pore[kmer(window_bases[w], (m < 48) ? 2 * m : 94)];
      chunk_events[burst][m] = {entry[15:4], 4'h0};
    end
    first = chunk_count;
    for (int i = 0; i < 3; i++) plan_chunk(2, 1, planned);
    last = chunk_count - 1;
    for (int c = burst; c <= last; c++) align_chunk(c);
    pick_threshold(burst, last);
    power_on(1'b1);
    start_filter();

    // The events go first, so that the windows follow one another closely and
    // every lane takes its second window while the first one is loading
    phase = "burst of windows into idle lanes";
    queue_chunk(burst, 0);
    wait_events_sent();
    queue_chunk_windows(burst, 0);
    wait_results(1, 15000);

    phase = "windows ahead with both event slots full";
    queue_chunk(first, 0);
    queue_chunk(first + 1, 0);
    queue_header(last);
    ev_gap(200);
    queue_beats(last, 0, 63, 0);
    for (int c = first; c <= last; c++) queue_chunk_windows(c, 0);
    wait_results(4, 15000);
    expect_counters(4, 22, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);
  endtask

  // Framing: resets inside a chunk and a window, a truncated chunk, lost last windows
  task automatic test_framing();
    logic [31:0] value;
    int c;
    int w;
    cycle_limit = 110000;
    new_pore_table();
    new_genome();
    costs_value = 24'h06_02_01;
    threshold_value = 17'd3000;
    for (int i = 0; i < 8; i++) plan_chunk(2, 0, planned);

    // Chunks 8 and 10 have no window, and each is closed by the window of the chunk after it
    for (int i = 0; i < 4; i++) begin
      c = new_chunk();
      random_events(c);
      if (i % 2 == 1) begin
        w = copy_window(c, chunk_window_list[i][0]);
        window_last[w] = 1'b1;
      end
    end
    for (c = 0; c < 12; c++) align_chunk(c);
    chunk_broken[2] = 1'b1;
    chunk_broken[4] = 1'b1;
    chunk_broken[6] = 1'b1;
    chunk_broken[8] = 1'b1;
    chunk_broken[10] = 1'b1;
    for (c = 0; c < 12; c++) expect_chunk(c);
    power_on(1'b1);
    start_filter();

    // The sources go on with the cut chunk and window through the reset
    phase = "rst_n inside a chunk and inside a window";
    queue_header(0);
    queue_beats(0, 0, 29, 0);
    ev_push(MARK, 64'h0);
    queue_beats(0, 30, 63, 0);
    queue_chunk(1, 0);
    queue_window(chunk_window_list[0][0], 0);
    queue_window_beat(chunk_window_list[0][1], 0);
    win_push(MARK, 128'h0);
    wait (ev_marks == 1 && win_marks == 1);
    assert_main_reset();
    queue_window_beat(chunk_window_list[0][1], 1);
    queue_chunk_windows(1, 0);
    repeat (16) @(negedge clk);
    release_main_reset();
    wait_results(1, 12000);
    reg_read(ERRORS, value);
    if (value[1:0] !== 2'b11) begin
      fail($sformatf("ERRORS %h after the cut chunk and window, framing flags expected", value));
    end
    reg_read(FRAMING, value);
    $display("FRAMING counts %0d after the reset", value[15:0]);
    if (value[15:0] < 2 || value[15:0] > 35) fail($sformatf("FRAMING counts %0d", value[15:0]));
    reg_expect(DROPPED, 32'h0, 32'hFFFF);
    clear_errors();

    phase = "truncated chunk";
    queue_header(2);
    queue_beats(2, 0, 29, 0);
    queue_chunk(3, 0);
    queue_chunk_windows(2, 0);
    queue_chunk_windows(3, 0);
    wait_results(3, 15000);
    reg_expect(ERRORS, 32'h9, 32'h1F);
    clear_errors();

    phase = "lost last window, next header first";
    queue_chunk(4, 0);
    queue_chunk(5, 0);
    queue_window(chunk_window_list[4][0], 0);
    queue_window_beat(chunk_window_list[4][1], 1);
    wait (chunk_taken[5]);
    queue_chunk_windows(5, 0);
    wait_results(5, 15000);
    reg_expect(ERRORS, 32'hA, 32'h1F);
    clear_errors();

    phase = "lost last window, next windows first";
    queue_chunk(6, 0);
    ev_gap(400);
    queue_chunk(7, 0);
    queue_window(chunk_window_list[6][0], 0);
    queue_window_beat(chunk_window_list[6][1], 1);
    queue_chunk_windows(7, 0);
    wait_results(7, 15000);
    reg_expect(ERRORS, 32'hA, 32'h1F);
    reg_expect(DROPPED, 32'h0, 32'hFFFF);
    reg_expect(CHUNKS, 32'd7, 32'hFFFF_FFFF);
    reg_expect_count(MATCHES);
    clear_errors();

    // The error result of a chunk with nothing aligned must also be empty
    phase = "chunk with no window, closed by the next chunk's window";
    queue_chunk(8, 0);
    queue_chunk(9, 0);
    queue_chunk_windows(9, 0);
    wait_results(9, 15000);
    reg_expect(ERRORS, 32'h8, 32'h1F);
    clear_errors();

    phase = "cut chunk with no window, closed by the next chunk's window";
    queue_header(10);
    queue_beats(10, 0, 29, 0);
    queue_chunk(11, 0);
    wait (chunk_taken[11]);
    queue_chunk_windows(11, 0);
    wait_results(11, 15000);
    reg_expect(ERRORS, 32'h9, 32'h1F);
    reg_expect(DROPPED, 32'h0, 32'hFFFF);
    reg_expect(CHUNKS, 32'd11, 32'hFFFF_FFFF);
    reg_expect_count(MATCHES);
  endtask

  // Slow events, costs changed between windows, equal scores, an empty chunk, unknown tags
  task automatic test_directed();
    int slow;
    int costly;
    int twins;
    int empty;
    int plain;
    int final_chunk;
    int w;
    int stranger;
    int aligned;
    int skipper;
    int uniform;
    int cascade;
    int header_first;
    int after_header_first;
    int window_first;
    int two_waiting;
    int stray;
    int stray_two;
    int stray_after;
    int stray_before;
    int later_aligned;
    int three_strays;
    int five_strays;
    int lost_header;
    int stray_three [3];
    int stray_five [5];
    int lost_windows [3];
    logic [15:0] lost_tag;
    logic [15:0] entry_before;
    logic [15:0] entry_after;
    cycle_limit = 120000;
    new_pore_table();
    new_genome();

    // An event 4,058 above a mean with spread code 9 scales to 22 above a multiple of 4,096,
    // so a product that comes out short by more than 22 changes the emission
    pore[0] = {12'd2000, 4'd9};

    // The best path stays at 21 and skips to 23 halfway
    costs_value = 24'h01_14_01;
    skipper = new_chunk();
    w = new_window(skipper, 40);
    window_last[w] = 1'b1;
    entry_before = pore[kmer(window_bases[w], 21)];
    entry_after = pore[kmer(window_bases[w], 23)];
    for (int m = 0; m < 256; m++) begin
      chunk_events[skipper][m] = (m < 128) ? {entry_before[15:4], 4'h0} : {entry_after[15:4], 4'h0};
    end

    // Eight windows of k-mer 0 alone, one per lane, under the same read tag as the chunk before
    uniform = new_chunk();
    chunk_tag[uniform] = chunk_tag[skipper];
    for (int i = 0; i < 8; i++) begin
      w = copy_window(uniform, chunk_window_list[skipper][0]);
      window_bases[w] = '0;
    end
    window_last[w] = 1'b1;
    group_needed[0] = 1'b1;
    for (int m = 0; m < 256; m++) chunk_events[uniform][m] = 16'd36058;

    costs_value = 24'h06_02_01;
    plan_chunk(3, 0, slow);

    costs_value = 24'h28_28_28;
    plan_chunk(1, 0, costly);
    costs_value = 24'h06_02_01;
    w = copy_window(costly, chunk_window_list[costly][0]);
    window_last[chunk_window_list[costly][0]] = 1'b0;
    window_last[w] = 1'b1;

    plan_chunk(3, 1, twins);
    window_last[chunk_window_list[twins][2]] = 1'b0;
    w = copy_window(twins, chunk_window_list[twins][1]);
    window_last[w] = 1'b1;

    empty = plan_empty_chunk();
    plan_chunk(2, 0, plain);
    stranger = new_window(plain, 10);
    void'(chunk_window_list[plain].pop_back());
    window_last[stranger] = 1'b1;
    window_tag[stranger] = unused_tag();
    plan_chunk(2, 1, final_chunk);

    // Six chunks of two windows for a stray window in front of the second
    // one's windows. The second chunk ends with an error and its windows are
    // dropped, and the others must be untouched.
    plan_chunk(2, 0, cascade);
    for (int i = 1; i < 6; i++) plan_chunk(2, 1, planned);
    chunk_broken[cascade + 1] = 1'b1;
    foreach (chunk_window_list[cascade + 1][i]) window_dropped[chunk_window_list[cascade + 1][i]] = 1'b1;

    // A stray window against a header, one clk edge on either side. Taken
    // first, the header's chunk is open when the window is matched, so it is
    // closed with an error and its window dropped.
    plan_chunk(1, 0, header_first);
    plan_chunk(1, 0, after_header_first);
    plan_chunk(1, 0, window_first);
    chunk_broken[header_first] = 1'b1;
    window_dropped[chunk_window_list[header_first][0]] = 1'b1;

    // A stray while two chunks wait, both of which it closes, and a third
    // chunk that must be untouched
    plan_chunk(1, 0, two_waiting);
    plan_chunk(1, 0, planned);
    plan_chunk(1, 0, planned);
    for (int c = two_waiting; c < two_waiting + 2; c++) begin
      chunk_broken[c] = 1'b1;
      window_dropped[chunk_window_list[c][0]] = 1'b1;
    end

    // Ten chunks of two windows, the headers a chunk ahead of the windows,
    // and three stray windows once the second chunk is open. Each stray
    // closes the one chunk waiting when it comes and is held until the next
    // header, so the second to fourth chunks end with errors and their
    // windows are dropped. The windows of those chunks must close nothing
    // after them.
    plan_chunk(2, 1, three_strays);
    for (int i = 1; i < 10; i++) plan_chunk(2, 1, planned);
    for (int c = three_strays + 1; c < three_strays + 4; c++) begin
      chunk_broken[c] = 1'b1;
      foreach (chunk_window_list[c][i]) window_dropped[chunk_window_list[c][i]] = 1'b1;
    end

    // Ten chunks again and five strays. The first four fill the kept list,
    // one chunk each, and the fifth finds the fifth chunk waiting with no
    // room left, so it is dropped and closes nothing.
    plan_chunk(2, 1, five_strays);
    for (int i = 1; i < 10; i++) plan_chunk(2, 1, planned);
    for (int c = five_strays + 1; c < five_strays + 5; c++) begin
      chunk_broken[c] = 1'b1;
      foreach (chunk_window_list[c][i]) window_dropped[chunk_window_list[c][i]] = 1'b1;
    end

    // Ten chunks again, with 65 data beats and no header between the first
    // and the second, as a chunk whose header was lost. Its three windows,
    // under one tag, follow the first chunk's. The first comes with no chunk
    // waiting and is held for the second header, and the next two each close
    // the one chunk waiting when they come.
    plan_chunk(2, 1, lost_header);
    for (int i = 1; i < 10; i++) plan_chunk(2, 1, planned);
    for (int c = lost_header + 1; c < lost_header + 3; c++) begin
      chunk_broken[c] = 1'b1;
      foreach (chunk_window_list[c][i]) window_dropped[chunk_window_list[c][i]] = 1'b1;
    end

    stray = copy_window(plain, chunk_window_list[plain][0]);
    stray_after = copy_window(plain, chunk_window_list[plain][0]);
    stray_before = copy_window(plain, chunk_window_list[plain][0]);
    stray_two = copy_window(plain, chunk_window_list[plain][0]);
    for (int i = 0; i < 3; i++) stray_three[i] = copy_window(plain, chunk_window_list[plain][0]);
    for (int i = 0; i < 3; i++) lost_windows[i] = copy_window(plain, chunk_window_list[plain][0]);
    for (int i = 0; i < 5; i++) stray_five[i] = copy_window(plain, chunk_window_list[plain][0]);
    repeat (15) void'(chunk_window_list[plain].pop_back());
    for (int i = 0; i < 5; i++) begin
      window_last[stray_five[i]] = 1'b1;
      window_tag[stray_five[i]] = unused_tag();
    end
    for (int i = 0; i < 3; i++) begin
      window_last[stray_three[i]] = 1'b1;
      window_tag[stray_three[i]] = unused_tag();
    end
    lost_tag = unused_tag();
    foreach (lost_windows[i]) window_tag[lost_windows[i]] = lost_tag;
    window_last[lost_windows[2]] = 1'b1;
    window_last[stray] = 1'b1;
    window_last[stray_after] = 1'b1;
    window_tag[stray] = unused_tag();
    window_tag[stray_after] = unused_tag();
    window_tag[stray_before] = unused_tag();
    window_tag[stray_two] = unused_tag();

    aligned = 0;
    for (int c = skipper; c < lost_header + 10; c++) begin
      align_chunk(c);
      if (c <= final_chunk && chunk_expected[c][17] == 1'b0) aligned += chunk_window_list[c].size();
    end
    if (window_start[chunk_window_list[skipper][0]] != 21) fail("skip case does not start at position 21");
    pick_threshold(skipper, lost_header + 9);
    power_on(1'b1);
    read_configuration();
    costs_value = 24'h01_14_01;
    start_filter();

    // The windows wait until both headers are taken, so the skip window matches
    // both open chunks and must go to the older one. Being the first window
    // after reset, it goes to lane 0.
    phase = "skip in the best path, uniform windows, one tag twice";
    queue_chunk(skipper, 0);
    queue_chunk(uniform, 0);
    wait (chunk_taken[uniform]);
    queue_chunk_windows(skipper, 0);
    queue_chunk_windows(uniform, 0);
    wait_results(2, 15000);
    set_costs(24'h06_02_01);

    // Beats come at half the rate at which the recurrence reads them, then
    // at about that rate with a few cycles of jitter, so that a word arrives
    // now and then in the cycle in which the recurrence is done with the last
    phase = "wide event gaps";
    queue_header(slow);
    queue_beats(slow, 0, 31, 8 * 96 / acs_cells);
    for (int i = 32; i < 64; i++) begin
      ev_gap(4 * 96 / acs_cells - 4);
      queue_beats(slow, i, i, -6);
    end
    wait (chunk_taken[slow]);
    queue_chunk_windows(slow, 0);
    wait_results(3, 20000);

    // Window 0 goes into an idle lane before the costs change
    phase = "costs changed between windows";
    set_costs(window_costs[chunk_window_list[costly][0]]);
    queue_chunk(costly, 0);
    queue_window(chunk_window_list[costly][0], 0);
    win_gap(200);
    wait_windows_sent();
    set_costs(window_costs[chunk_window_list[costly][1]]);
    queue_window(chunk_window_list[costly][1], 0);
    wait_results(4, 12000);
    if (window_score[chunk_window_list[costly][0]] <= window_score[chunk_window_list[costly][1]]) begin
      fail("cost change case does not separate the windows");
    end

    phase = "equal scores, empty chunk, unknown tag";
    queue_chunk(twins, 0);
    queue_chunk(empty, 0);
    queue_chunk(plain, 0);
    ev_gap(300);
    queue_chunk(final_chunk, 0);
    queue_chunk_windows(twins, 0);
    queue_chunk_windows(empty, 0);
    queue_chunk_windows(plain, 0);
    queue_window(stranger, 0);
    queue_chunk_windows(final_chunk, 0);
    wait_results(8, 15000);
    if (window_score[chunk_window_list[twins][1]] != window_score[chunk_window_list[twins][3]]) begin
      fail("equal-score windows differ");
    end
    reg_expect(ERRORS, 32'h4, 32'h1F);
    expect_counters(8, aligned, 0, 1);
    clear_errors();

    // Headers run a chunk ahead of the windows, and the stray comes once the
    // second chunk is open
    phase = "stray window in front of a waiting chunk's windows";
    for (int c = cascade; c < cascade + 6; c++) queue_chunk(c, 0);
    queue_chunk_windows(cascade, 0);
    wait (chunk_taken[cascade + 1]);
    queue_window(stray, 0);
    for (int c = cascade + 1; c < cascade + 6; c++) queue_chunk_windows(c, 0);
    wait_results(14, 30000);
    reg_expect(ERRORS, 32'hC, 32'h1F);
    later_aligned = 10;
    expect_counters(14, aligned + later_aligned, 0, 4);
    clear_errors();

    // Both buses are idle and ready, so the queues start at the same falling
    // edge. The header is taken with the stray's first beat, one edge before
    // its second. The stray then waits for the next header.
    phase = "stray window against a header, header first";
    @(posedge clk);
    queue_chunk(header_first, 0);
    queue_chunk(after_header_first, 0);
    queue_window(stray_after, 0);
    queue_chunk_windows(header_first, 0);
    queue_chunk_windows(after_header_first, 0);
    wait_results(16, 20000);
    if (chunk_taken_edge[header_first] != window_taken_edge[stray_after] - 1) begin
      fail($sformatf("header taken at clk edge %0d, stray's second beat at %0d", chunk_taken_edge[header_first],
                     window_taken_edge[stray_after]));
    end
    reg_expect(ERRORS, 32'hC, 32'h1F);
    later_aligned += 1;
    expect_counters(16, aligned + later_aligned, 0, 6);
    clear_errors();

    // The header is taken with the stray's second beat, so the stray is
    // matched against it, found in no chunk and dropped
    phase = "stray window against a header, window first";
    @(posedge clk);
    ev_gap(1);
    queue_chunk(window_first, 0);
    queue_window(stray_before, 0);
    queue_chunk_windows(window_first, 0);
    wait_results(17, 15000);
    if (chunk_taken_edge[window_first] != window_taken_edge[stray_before]) begin
      fail($sformatf("header taken at clk edge %0d, stray's second beat at %0d", chunk_taken_edge[window_first],
                     window_taken_edge[stray_before]));
    end
    reg_expect(ERRORS, 32'h4, 32'h1F);
    later_aligned += 1;
    expect_counters(17, aligned + later_aligned, 0, 7);
    clear_errors();

    // Both headers are taken before any of their windows, so both chunks wait
    // when the stray comes, and the kept tags must cover the windows of both
    phase = "stray window with two chunks waiting";
    for (int c = two_waiting; c < two_waiting + 3; c++) queue_chunk(c, 0);
    wait (chunk_taken[two_waiting + 1]);
    queue_window(stray_two, 0);
    for (int c = two_waiting; c < two_waiting + 3; c++) queue_chunk_windows(c, 0);
    wait_results(20, 20000);
    reg_expect(ERRORS, 32'hC, 32'h1F);
    later_aligned += 1;
    expect_counters(20, aligned + later_aligned, 0, 10);
    clear_errors();

    phase = "three stray windows in front of waiting chunks' windows";
    for (int c = three_strays; c < three_strays + 10; c++) queue_chunk(c, 0);
    queue_chunk_windows(three_strays, 0);
    wait (chunk_taken[three_strays + 1]);
    foreach (stray_three[i]) queue_window(stray_three[i], 0);
    for (int c = three_strays + 1; c < three_strays + 10; c++) queue_chunk_windows(c, 0);
    wait_results(30, 40000);
    reg_expect(ERRORS, 32'hC, 32'h1F);
    later_aligned += 14;
    expect_counters(30, aligned + later_aligned, 0, 19);
    clear_errors();

    phase = "five stray windows, the last with the kept list full";
    for (int c = five_strays; c < five_strays + 10; c++) queue_chunk(c, 0);
    queue_chunk_windows(five_strays, 0);
    wait (chunk_taken[five_strays + 1]);
    foreach (stray_five[i]) queue_window(stray_five[i], 0);
    for (int c = five_strays + 1; c < five_strays + 10; c++) queue_chunk_windows(c, 0);
    wait_results(40, 40000);
    reg_expect(ERRORS, 32'hC, 32'h1F);
    later_aligned += 12;
    expect_counters(40, aligned + later_aligned, 0, 32);
    clear_errors();

    phase = "windows of a chunk whose header was lost";
    queue_chunk(lost_header, 0);
    queue_beats(plain, 0, 63, 0);
    queue_beats(plain, 0, 0, 0);
    for (int c = lost_header + 1; c < lost_header + 10; c++) queue_chunk(c, 0);
    queue_chunk_windows(lost_header, 0);
    foreach (lost_windows[i]) queue_window(lost_windows[i], 0);
    for (int c = lost_header + 1; c < lost_header + 10; c++) queue_chunk_windows(c, 0);
    wait_results(50, 40000);
    reg_expect(ERRORS, 32'hD, 32'h1F);
    later_aligned += 16;
    expect_counters(50, aligned + later_aligned, 1, 39);
  endtask

  // Counter reads against results taken around the read
  // A result waits on res_* and is released for exactly one clk edge, placed
  // by the latency from arvalid to the address handshake that a first read
  // measures. The edges actually seen decide the expected value, and each
  // placement must have happened once for each register.
  int read_latency = 4;
  bit offset_seen [2][3];

  task automatic counter_read(input logic [11:0] address, input bit release_result, input int offset);
    longint now;
    longint start;
    longint taken;
    bit answered;
    int seen;
    int expected;
    logic [31:0] data;
    logic [1:0] response;
    string name;

    name = (address == MATCHES) ? "MATCHES" : "CHUNKS";
    if (release_result) wait_result_offered(20000);
    @(negedge axi_clk);
    now = cycle;
    if (release_result) res_pulse_edge = now + 2 + read_latency + offset;
    @(negedge axi_clk);
    start = cycle;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    taken = -1;
    answered = 1'b0;
    data = 32'h0;
    response = OKAY;
    while (!answered && cycle - start < 200) begin
      #(axi_sample_ns);
      if (s_axi_rvalid === 1'b1 && taken >= 0) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        reads_open--;
        answered = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        taken = cycle + 1;
        reads_open++;
      end
      @(negedge axi_clk);
      if (taken >= 0) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    if (!answered) begin
      fail($sformatf("timed read of %h not answered", address));
      res_pulse_edge = -1;
      return;
    end

    if (!release_result) begin
      read_latency = int'(taken - start);
    end else begin
      while (cycle < res_pulse_edge) @(negedge clk);
      if (last_taken_edge != res_pulse_edge) fail($sformatf("result not taken at clk edge %0d", res_pulse_edge));
      res_pulse_edge = -1;
      seen = int'(last_taken_edge - taken);
      if (seen >= -2 && seen <= 0) offset_seen[address == MATCHES][seen + 2] = 1'b1;
      $display("%s read at clk edge %0d, result taken at %0d: %0d", name, taken, last_taken_edge, data);
    end
    expected = results_before(address == MATCHES, taken);
    if (response !== OKAY || data !== 32'(expected)) begin
      fail($sformatf("read of %h at clk edge %0d gives %h, response %b, expected %0d", address, taken, data, response,
                     expected));
    end
  endtask

  // MATCHES and CHUNKS around reads, the main reset with a result on res_*, and
  // the AXI reset during a read of MATCHES
  task automatic test_counters();
    int first;
    int source;
    int before_reset [2];
    int after_reset;
    int timed [7];
    int held [2];
    int empty;
    int later [7];
    int c;
    int w;
    int results;
    int windows;
    string names [2] = '{"CHUNKS", "MATCHES"};
    cycle_limit = 60000;
    new_pore_table();
    new_genome();
    costs_value = 24'h06_02_01;

    // Every chunk but the empty one has copies of one window and the same
    // events, which keeps the pore-model load short, and every one matches
    threshold_value = 17'h1FFFF;
    plan_chunk(1, 0, first);
    source = chunk_window_list[first][0];
    for (int i = 1; i < 20; i++) begin
      if (i == 12) begin
        empty = plan_empty_chunk();
      end else begin
        c = new_chunk();
        for (int j = 0; j < ((i == 2) ? 2 : 1); j++) w = copy_window(c, source);
        window_last[w] = 1'b1;
        for (int m = 0; m < 256; m++) chunk_events[c][m] = chunk_events[first][m];
      end
    end
    before_reset = '{first, first + 1};
    after_reset = first + 2;
    foreach (timed[i]) timed[i] = first + 3 + i;
    held = '{first + 10, first + 11};
    foreach (later[i]) later[i] = first + 13 + i;
    for (c = first; c <= later[6]; c++) align_chunk(c);
    power_on(1'b1);
    start_filter();

    // The second result is offered with res_ready high at the first clk edge of rst_n low
    phase = "main reset with a result on res_*";
    res_hold = 1'b1;
    foreach (before_reset[i]) begin
      queue_chunk(before_reset[i], 0);
      queue_chunk_windows(before_reset[i], 0);
    end
    queue_header(after_reset);
    queue_beats(after_reset, 0, 63, 30);
    wait_result_offered(20000);
    @(negedge clk);
    res_pulse_edge = cycle + 2;
    wait (last_taken_edge == res_pulse_edge);
    res_pulse_edge = -1;
    reg_expect_count(MATCHES);
    reg_expect(CHUNKS, 32'd1, 32'hFFFF_FFFF);
    wait_result_offered(20000);
    @(negedge clk);
    res_pulse_edge = cycle + 2;
    @(negedge clk);
    #(sample_ns / 2.0);
    rst_n = 1'b0;
    result_order.delete();
    ev_flush();
    win_flush();
    repeat (4) @(negedge clk);
    res_pulse_edge = -1;
    res_hold = 1'b0;
    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
    reg_expect(CHUNKS, 32'h0, 32'hFFFF_FFFF);
    // the header and the first window beat wait on the buses through the release
    queue_chunk(after_reset, 0);
    queue_chunk_windows(after_reset, 0);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_expect(MATCHES, 32'h0, 32'hFFFF_FFFF);
    wait_results(2, 12000);
    expect_counters(1, 2, 0, 0);
    reg_expect(MATCHES, 32'h1, 32'hFFFF_FFFF);

    phase = "counter reads around a result";
    res_hold = 1'b1;
    foreach (timed[i]) begin
      queue_chunk(timed[i], 0);
      queue_chunk_windows(timed[i], 0);
    end
    counter_read(MATCHES, 1'b0, 0);
    $display("read address taken %0d clk edges after arvalid", read_latency);
    for (int i = 0; i < 6; i++) begin
      counter_read((i < 3) ? MATCHES : CHUNKS, 1'b1, i % 3 - 2);
      reg_expect_count(MATCHES);
      reg_expect_count(CHUNKS);
    end
    foreach (offset_seen[r, k]) begin
      if (!offset_seen[r][k]) fail($sformatf("no %s read with a result at edge E%0d", names[r], k - 2));
    end
    res_hold = 1'b0;
    wait_results(9, 20000);

    // The read's address is taken and its data waits on a low rready when the
    // AXI reset asserts. Results taken during the reset count.
    phase = "AXI reset during a read of MATCHES";
    res_hold = 1'b1;
    foreach (held[i]) begin
      queue_chunk(held[i], 0);
      queue_chunk_windows(held[i], 0);
    end
    queue_chunk(empty, 0);
    queue_chunk_windows(empty, 0);
    wait_result_offered(20000);
    @(negedge axi_clk);
    s_axi_araddr = MATCHES;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    for (int i = 0; i < 8 && s_axi_arready !== 1'b1; i++) @(negedge axi_clk);
    if (s_axi_arready !== 1'b1) fail("read of MATCHES before the AXI reset not taken");
    reads_open++;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    for (int i = 0; i < 8 && s_axi_rvalid !== 1'b1; i++) @(negedge axi_clk);
    if (s_axi_rvalid !== 1'b1) fail("read of MATCHES before the AXI reset not answered");
    axi_rst_n = 1'b0;
    reads_open--;
    res_hold = 1'b0;
    wait_results(12, 20000);
    if (match_edges.size() != 10) fail($sformatf("%0d matching results, 10 expected", match_edges.size()));
    repeat (2) @(negedge axi_clk);
    // queued in reset, so the read goes out in the first AXI cycle after it
    fork
      reg_expect_count(MATCHES);
      begin
        #(axi_sample_ns);
        axi_rst_n = 1'b1;
      end
    join
    reg_expect(CHUNKS, 32'd11, 32'hFFFF_FFFF);

    // Past 16 matches, so the count carries out of its low bits
    phase = "MATCHES past 16";
    foreach (later[i]) begin
      queue_chunk(later[i], 0);
      queue_chunk_windows(later[i], 0);
    end
    wait_results(19, 30000);
    reg_write_expect(MATCHES, 32'h0, SLVERR);
    results = 0;
    windows = 0;
    for (c = after_reset; c <= later[6]; c++) begin
      results++;
      if (c != empty) windows += chunk_window_list[c].size();
    end
    expect_counters(results, windows, 0, 0);
    reg_expect(MATCHES, 32'(results - 1), 32'hFFFF_FFFF);
    reg_expect(ERRORS, 32'h0, 32'h1F);
  endtask

  // STATUS reads placed against a take on res_* or an edge of the main reset
  // The address is taken at clk edge E, read_latency edges after arvalid
  // rises. Where its offset is not NO_EDGE, a result is taken at
  // E + take_offset, rst_n falls just before edge E + fall_offset, and rst_n
  // rises so that the main reset ends at E + end_offset. A read with no
  // offset measures read_latency. The bench's record of res_valid must give
  // the planned bit 2, so that each placement is seen to happen, and the read
  // must return the planned bits.
  localparam int NO_EDGE = 1000;

  task automatic status_read_at(input int take_offset, input int fall_offset, input int end_offset,
                                input logic [2:0] planned, input string what);
    longint start;
    longint read_edge;
    longint taken;
    bit answered;
    bit placed;
    logic waiting;
    logic offered;
    logic [31:0] data;
    logic [1:0] response;

    // The take is set up one clk_axi cycle ahead, since the driver of
    // res_ready acts at the same falling edge as arvalid
    @(negedge axi_clk);
    read_edge = cycle + 2 + read_latency;
    placed = (take_offset != NO_EDGE || fall_offset != NO_EDGE || end_offset != NO_EDGE);
    if (take_offset != NO_EDGE) res_pulse_edge = read_edge + take_offset;
    @(negedge axi_clk);
    start = cycle;
    taken = -1;
    answered = 1'b0;
    waiting = 1'bx;
    data = 32'h0;
    response = OKAY;
    fork
      begin
        if (fall_offset != NO_EDGE) begin
          while (cycle < read_edge + fall_offset - 1) @(negedge clk);
          #(sample_ns / 2.0);
          rst_n = 1'b0;
          result_order.delete();
          ev_flush();
          win_flush();
        end
        if (end_offset != NO_EDGE) begin
          while (cycle < read_edge + end_offset - 2) @(negedge clk);
          #(sample_ns / 2.0);
          rst_n = 1'b1;
        end
      end
      begin
        s_axi_araddr = STATUS;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        while (!answered && cycle - start < 200) begin
          #(axi_sample_ns);
          if (s_axi_rvalid === 1'b1 && taken >= 0) begin
            data = s_axi_rdata;
            response = s_axi_rresp;
            reads_open--;
            answered = 1'b1;
          end
          if (s_axi_arvalid && s_axi_arready === 1'b1) begin
            taken = cycle + 1;
            waiting = waiting_before(taken);
            reads_open++;
          end
          @(negedge axi_clk);
          if (taken >= 0) s_axi_arvalid = 1'b0;
        end
        s_axi_arvalid = 1'b0;
      end
    join
    if (!answered) begin
      fail($sformatf("STATUS read %s not answered", what));
      res_pulse_edge = -1;
      return;
    end

    if (!placed) read_latency = int'(taken - start);
    else if (taken != read_edge) fail($sformatf("STATUS read %s taken at clk edge %0d, placed at %0d", what, taken, read_edge));
    if (take_offset != NO_EDGE) begin
      while (cycle < res_pulse_edge) @(negedge clk);
      if (last_taken_edge != res_pulse_edge) fail($sformatf("result not taken at clk edge %0d", res_pulse_edge));
      res_pulse_edge = -1;
    end
    if (fall_offset != NO_EDGE) begin
      offered = waiting_seen[int'((read_edge + fall_offset) % 64)];
      if (offered !== 1'b1) fail($sformatf("no result offered at the first clk edge of the main reset (%s)", what));
    end
    if (waiting !== planned[2]) begin
      fail($sformatf("res_valid before clk edge %0d was %b, STATUS read %s needs %b", taken - 1, waiting, what,
                     planned[2]));
    end
    $display("STATUS read at clk edge %0d, %s: %h", taken, what, data);
    if (response !== OKAY || data !== {29'h0, waiting, planned[1:0]}) begin
      fail($sformatf("STATUS read %s gives %h, response %b, expected %h", what, data, response,
                     {29'h0, waiting, planned[1:0]}));
    end
  endtask

  // Chunks of one window each, copies of one window with the same events,
  // which keeps the pore-model load short. Every one matches.
  task automatic plan_copies(input int count, output int first);
    int source;
    int c;
    int w;
    threshold_value = 17'h1FFFF;
    plan_chunk(1, 0, first);
    source = chunk_window_list[first][0];
    for (int i = 1; i < count; i++) begin
      c = new_chunk();
      w = copy_window(c, source);
      window_last[w] = 1'b1;
      for (int m = 0; m < 256; m++) chunk_events[c][m] = chunk_events[first][m];
    end
    for (c = first; c < first + count; c++) align_chunk(c);
  endtask

  // STATUS[2] while results wait with res_ready low, and around each take
  // A take at edge t clears res_valid at t. When the next result is complete
  // in the collector, res_valid is set again at t+1, so the bit reads 0 for
  // exactly one read edge.
  task automatic test_waiting();
    int first;
    logic [31:0] value;
    cycle_limit = 40000;
    new_pore_table();
    new_genome();
    costs_value = 24'h06_02_01;
    plan_copies(6, first);
    power_on(1'b1);
    start_filter();

    phase = "no result offered";
    status_read_at(NO_EDGE, NO_EDGE, NO_EDGE, 3'b000, "before traffic");
    $display("read address taken %0d clk edges after arvalid", read_latency);

    phase = "result waiting with res_ready low";
    res_hold = 1'b1;
    for (int c = first; c < first + 6; c++) begin
      queue_chunk(c, 0);
      queue_chunk_windows(c, 0);
    end
    wait_result_offered(20000);
    status_read_at(NO_EDGE, NO_EDGE, NO_EDGE, 3'b100, "with a result offered");
    reg_expect(STATUS, 32'h0, 32'h3);

    // The second result completes about 260 cycles after the first
    phase = "takes with the next result complete";
    repeat (600) @(negedge clk);
    status_read_at(-2, NO_EDGE, NO_EDGE, 3'b000, "taken at E-2, next result at E-1");
    status_read_at(-1, NO_EDGE, NO_EDGE, 3'b100, "taken at E-1, none complete");
    wait_result_offered(20000);
    repeat (600) @(negedge clk);
    status_read_at(-3, NO_EDGE, NO_EDGE, 3'b100, "taken at E-3, next result at E-2");

    phase = "takes with no result behind";
    status_read_at(-2, NO_EDGE, NO_EDGE, 3'b000, "taken at E-2, none complete");
    reg_read(STATUS, value);
    if (value[2] !== 1'b0) fail("STATUS[2] set after the last waiting result was taken");
    wait_result_offered(20000);
    status_read_at(0, NO_EDGE, NO_EDGE, 3'b100, "taken at E");

    phase = "results released";
    res_hold = 1'b0;
    wait_results(6, 20000);
    set_run(1'b0);
    wait_drained(5000);
    reg_expect(STATUS, 32'h1, 32'h3);
    reg_read(STATUS, value);
    if (value[2:0] !== 3'b001) fail($sformatf("STATUS %h once drained", value));
    expect_counters(6, 6, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);
  endtask

  // STATUS at each reset alone in mid-traffic with a result waiting, and an
  // access in the first cycle after each reset ends
  // The main reset clears res_valid at its first clk edge F. A read taken at
  // F+1 still returns bit 2 set, and one taken at F+3 returns it clear.
  task automatic test_reset_status();
    int first;
    int cut;
    int after_first;
    int offered;
    int in_flight;
    int after_second;
    int held;
    int running;
    logic [31:0] value;
    cycle_limit = 60000;
    new_pore_table();
    new_genome();
    costs_value = 24'h06_02_01;
    plan_copies(8, first);
    cut = first + 1;
    after_first = first + 2;
    offered = first + 3;
    in_flight = first + 4;
    after_second = first + 5;
    held = first + 6;
    running = first + 7;
    power_on(1'b1);
    start_filter();
    status_read_at(NO_EDGE, NO_EDGE, NO_EDGE, 3'b000, "before traffic");

    // The cut chunk's beats are still arriving when the reset asserts
    phase = "main reset with a result waiting, read at its second clk edge";
    res_hold = 1'b1;
    queue_chunk(first, 0);
    queue_chunk_windows(first, 0);
    queue_header(cut);
    queue_beats(cut, 0, 63, 40);
    queue_chunk_windows(cut, 0);
    wait_result_offered(20000);
    status_read_at(NO_EDGE, -1, NO_EDGE, 3'b110, "with rst_n falling before edge E-1");
    reg_read(STATUS, value);
    if (value[2:1] !== 2'b01) fail($sformatf("STATUS %h in the main reset, after the read at its second edge", value));

    // the header and the first window beat wait on the buses through the release
    phase = "first cycle after the main reset";
    res_hold = 1'b0;
    queue_chunk(after_first, 0);
    queue_chunk_windows(after_first, 0);
    repeat (6) @(negedge clk);
    status_read_at(NO_EDGE, NO_EDGE, -1, 3'b000, "in the first cycle after the main reset");
    wait_results(1, 12000);
    expect_counters(1, 1, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);

    // A chunk is halfway through its beats and its window is in a lane
    phase = "main reset in mid-traffic with a result waiting, read at its fourth clk edge";
    res_hold = 1'b1;
    queue_chunk(offered, 0);
    queue_chunk_windows(offered, 0);
    wait_result_offered(20000);
    queue_chunk(in_flight, 0);
    queue_chunk_windows(in_flight, 0);
    repeat (120) @(negedge clk);
    status_read_at(NO_EDGE, -3, NO_EDGE, 3'b010, "with rst_n falling before edge E-3");

    phase = "first cycle after the second main reset";
    res_hold = 1'b0;
    queue_chunk(after_second, 0);
    queue_chunk_windows(after_second, 0);
    repeat (6) @(negedge clk);
    status_read_at(NO_EDGE, NO_EDGE, -1, 3'b000, "in the first cycle after the main reset");
    wait_results(2, 12000);
    expect_counters(1, 1, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);

    phase = "AXI reset in mid-traffic with a result waiting";
    res_hold = 1'b1;
    queue_chunk(held, 0);
    queue_chunk_windows(held, 0);
    wait_result_offered(20000);
    queue_chunk(running, 0);
    queue_chunk_windows(running, 0);
    repeat (120) @(negedge clk);
    reg_expect(STATUS, 32'h0, 32'h3);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (12) @(negedge axi_clk);
    // queued in reset, so the read goes out in the first AXI cycle after it
    fork
      reg_read(STATUS, value);
      begin
        #(axi_sample_ns);
        axi_rst_n = 1'b1;
      end
    join
    $display("first STATUS read after the AXI reset taken at clk edge %0d: %h", read_taken_cycle, value);
    if (value[2:0] !== 3'b100) fail($sformatf("STATUS %h after the AXI reset, with a result waiting", value));
    status_read_at(-2, NO_EDGE, NO_EDGE, 3'b000, "taken at E-2, after the AXI reset");

    phase = "results after the AXI reset";
    res_hold = 1'b0;
    wait_results(4, 15000);
    set_run(1'b0);
    wait_drained(5000);
    reg_expect(STATUS, 32'h1, 32'h3);
    expect_counters(3, 3, 0, 0);
    reg_expect(ERRORS, 32'h0, 32'h1F);
  endtask

endmodule
