// Register port.
// The AXI4-Lite slave runs on clk_axi and keeps only interface state, under the
// AXI reset. The registers it reaches live on clk: configuration under the
// power-on reset, so that it survives either reset alone, and errors and
// counters under the main reset. A write is applied on the first clk edge after
// the clk_axi edge that took it, so a read in the same clk_axi cycle still
// returns the old value.
module fvit_axi_regs
  import fvit_pkg::*;
(
  input  logic clk,
  input  logic clk_axi,
  input  logic power_on_reset_n,
  input  logic main_reset_n,
  input  logic axi_reset_n,
  input  logic axi_phase,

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

  input  logic drained,
  input  logic result_waiting,
  input  logic event_framing,
  input  logic window_framing,
  input  logic window_dropped,
  input  logic [1:0] chunk_broken,
  input  logic result_sent,
  input  logic result_matched,
  input  logic [3:0] aligned,

  output logic run,
  output logic [3*COST_W-1:0] costs,
  output logic [SCORE_W-1:0] threshold,
  output logic model_write,
  output logic [11:0] model_address,
  output logic [ENTRY_W-1:0] model_entry
);

  // Word addresses, byte offset over four
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] COSTS = 10'h002;
  localparam logic [9:0] THRESHOLD = 10'h003;
  localparam logic [9:0] CONFIG = 10'h004;
  localparam logic [9:0] ERRORS = 10'h005;
  localparam logic [9:0] CHUNKS = 10'h008;
  localparam logic [9:0] WINDOWS = 10'h009;
  localparam logic [9:0] FRAMING = 10'h00A;
  localparam logic [9:0] DROPPED = 10'h00B;
  localparam logic [9:0] MODEL_ADDR = 10'h00C;
  localparam logic [9:0] MODEL_DATA = 10'h00D;
  localparam logic [9:0] MATCHES = 10'h00E;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ERROR_EVENT_FRAMING = 0;
  localparam int ERROR_WINDOW_FRAMING = 1;
  localparam int ERROR_WINDOW_DROPPED = 2;
  localparam int ERROR_CHUNK_BROKEN = 3;
  localparam int ERROR_MODEL_REFUSED = 4;

  logic write_ready;
  logic write_valid;
  logic [1:0] write_response;
  logic read_ready;
  logic read_valid;
  logic [1:0] read_response;
  logic [31:0] read_data;

  logic request_valid;
  logic [9:0] request_address;
  logic [31:0] request_data;
  logic request_model_ok;

  logic drained_flop;
  logic result_waiting_flop;
  logic main_released_flop;
  logic requests_cleared;
  logic model_ok;
  logic write_handshake;
  logic write_known;
  logic read_handshake;
  logic read_known;
  logic [31:0] read_value;
  logic apply;
  logic [4:0] errors;
  logic [4:0] error_events;
  logic [31:0] chunks;
  logic [31:0] match_count;
  logic [31:0] windows;
  logic [15:0] framing;
  logic [15:0] dropped;
  logic seen_event_framing;
  logic seen_window_framing;
  logic seen_window_dropped;
  logic seen_chunk_broken;
  logic seen_result_sent;
  logic seen_result_matched;
  logic [3:0] seen_aligned;
  logic [4:0] windows_low;
  logic [4:0] chunks_low;
  logic [4:0] match_count_low;
  logic [16:0] framing_sum;

  // Write channel
  assign write_handshake = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign model_ok = drained_flop && main_released_flop;

  always_comb begin
    case (s_axi_awaddr[11:2])
      CTRL, COSTS, THRESHOLD, ERRORS, MODEL_ADDR: write_known = 1'b1;
      MODEL_DATA: write_known = model_ok;
      default: write_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      write_valid <= 1'b0;
      write_response <= OKAY;
      request_valid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_valid && s_axi_awvalid && s_axi_wvalid;
      request_valid <= write_handshake && s_axi_wstrb == 4'hF;
      if (write_handshake) begin
        write_valid <= 1'b1;
        write_response <= (write_known && s_axi_wstrb == 4'hF) ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_handshake) begin
      request_address <= s_axi_awaddr[11:2];
      request_data <= s_axi_wdata;
      request_model_ok <= model_ok;
    end
  end

  assign s_axi_awready = write_ready && axi_reset_n;
  assign s_axi_wready = write_ready && axi_reset_n;
  assign s_axi_bvalid = write_valid && axi_reset_n;
  assign s_axi_bresp = write_response;

  // Read channel
  assign read_handshake = read_ready && s_axi_arvalid;

  always_comb begin
    read_known = 1'b1;
    read_value = '0;
    case (s_axi_araddr[11:2])
      CTRL: read_value[0] = run;
      STATUS: read_value[2:0] = {result_waiting_flop, !main_reset_n, drained_flop};
      COSTS: read_value[23:0] = costs;
      THRESHOLD: read_value[SCORE_W-1:0] = threshold;
      CONFIG: read_value[15:0] = {8'(LANES), 8'(ACS_CELLS)};
      ERRORS: read_value[4:0] = errors;
      CHUNKS: read_value = chunks;
      WINDOWS: read_value = windows;
      FRAMING: read_value[15:0] = framing;
      DROPPED: read_value[15:0] = dropped;
      MODEL_ADDR: read_value[11:0] = model_address;
      MODEL_DATA: read_value = '0;
      MATCHES: read_value = match_count;
      default: read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_reset_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
      read_response <= OKAY;
    end else begin
      read_ready <= !read_ready && !read_valid && s_axi_arvalid;
      if (read_handshake) begin
        read_valid <= 1'b1;
        read_response <= read_known ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_handshake) begin
      read_data <= read_value;
    end
  end

  assign s_axi_arready = read_ready && axi_reset_n;
  assign s_axi_rvalid = read_valid && axi_reset_n;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = read_response;

  // Apply on clk. request_valid holds for two clk cycles, and axi_phase is low
  // in the first of them only. While clk_axi is stopped in the power-on reset
  // the request flops keep whatever they held, so requests are applied only
  // from the first clk_axi edge after it, at which the AXI reset still clears
  // them. The AXI reset itself never reaches a clk flop, so a write taken
  // before it asserts is applied whole.
  always_ff @(posedge clk) begin
    if (!power_on_reset_n) begin
      requests_cleared <= 1'b0;
    end else if (axi_phase) begin
      requests_cleared <= 1'b1;
    end
  end

  assign apply = request_valid && !axi_phase && requests_cleared;

  // Status samples
  always_ff @(posedge clk) begin
    drained_flop <= drained;
  end

  always_ff @(posedge clk) begin
    result_waiting_flop <= result_waiting;
  end

  // One flop gives both the response and the MODEL_ADDR increment their view
  // of the main reset, so the two agree however close rst_n falls to the edge
  // that takes the write. An accepted MODEL word reaches every lane through a
  // later main reset.
  always_ff @(posedge clk) begin
    main_released_flop <= main_reset_n;
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!power_on_reset_n) begin
      run <= 1'b0;
      costs <= '0;
      threshold <= '0;
      model_address <= '0;
    end else if (apply) begin
      case (request_address)
        CTRL: run <= request_data[0];
        COSTS: costs <= request_data[23:0];
        THRESHOLD: threshold <= request_data[SCORE_W-1:0];
        MODEL_ADDR: model_address <= request_data[11:0];
        MODEL_DATA: begin
          if (request_model_ok) begin
            model_address <= model_address + 12'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Pore-model write
  assign model_write = apply && request_address == MODEL_DATA && request_model_ok;
  assign model_entry = request_data[ENTRY_W-1:0];

  // Error and count events, registered at the block boundary
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      seen_event_framing <= 1'b0;
      seen_window_framing <= 1'b0;
      seen_window_dropped <= 1'b0;
      seen_chunk_broken <= 1'b0;
      seen_result_sent <= 1'b0;
      seen_result_matched <= 1'b0;
      seen_aligned <= '0;
    end else begin
      seen_event_framing <= event_framing;
      seen_window_framing <= window_framing;
      seen_window_dropped <= window_dropped;
      seen_chunk_broken <= chunk_broken != 2'b00;
      seen_result_sent <= result_sent;
      seen_result_matched <= result_matched;
      seen_aligned <= aligned;
    end
  end

  // Errors
  always_comb begin
    error_events = '0;
    error_events[ERROR_EVENT_FRAMING] = seen_event_framing;
    error_events[ERROR_WINDOW_FRAMING] = seen_window_framing;
    error_events[ERROR_WINDOW_DROPPED] = seen_window_dropped;
    error_events[ERROR_CHUNK_BROKEN] = seen_chunk_broken;
    error_events[ERROR_MODEL_REFUSED] = apply && request_address == MODEL_DATA && !request_model_ok;
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      errors <= '0;
    end else if (apply && request_address == ERRORS) begin
      errors <= (errors & ~request_data[4:0]) | error_events;
    end else begin
      errors <= errors | error_events;
    end
  end

  // Counters
  // Only the low four bits of the 32-bit counts go through an adder. Their
  // carry enables an increment of the upper bits, which is formed in parallel
  // and keeps the long carry chain off the critical path.
  assign windows_low = {1'b0, windows[3:0]} + 5'(seen_aligned);
  assign chunks_low = {1'b0, chunks[3:0]} + 5'(seen_result_sent);
  assign match_count_low = {1'b0, match_count[3:0]} + 5'(seen_result_matched);
  assign framing_sum = {1'b0, framing} + 17'(seen_event_framing) + 17'(seen_window_framing);

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      chunks <= '0;
      match_count <= '0;
      windows <= '0;
      framing <= '0;
      dropped <= '0;
    end else begin
      chunks[3:0] <= chunks_low[3:0];
      if (chunks_low[4]) begin
        chunks[31:4] <= chunks[31:4] + 28'd1;
      end
      match_count[3:0] <= match_count_low[3:0];
      if (match_count_low[4]) begin
        match_count[31:4] <= match_count[31:4] + 28'd1;
      end
      windows[3:0] <= windows_low[3:0];
      if (windows_low[4]) begin
        windows[31:4] <= windows[31:4] + 28'd1;
      end
      framing <= framing_sum[16] ? 16'hFFFF : framing_sum[15:0];
      if (seen_window_dropped && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
