// Port registers of the lane: every functional port passes one flop at the boundary

module lane_io
  import wfst_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_bist_mode,

  // lane ports
  input  logic                            cmd_valid,
  output logic                            cmd_ready,
  input  logic [6:0]                      cmd_stream,
  input  logic                            cmd_fresh,

  output logic                            done_valid,
  output logic [6:0]                      done_stream,
  output logic [COUNT_W-1:0]              done_survivors,
  output logic                            done_empty,
  output logic                            done_hit,
  output logic [17:0]                     done_arcs,
  output logic [31:0]                     done_decode_cycles,
  output logic [31:0]                     done_frame_cycles,
  output logic [16:0]                     done_misses,
  output logic [COUNT_W-1:0]              done_evictions,
  output logic [3:0]                      done_errors,

  input  logic                            score_valid,
  output logic                            score_ready,
  input  logic [DATA_W-1:0]               score_data,
  input  logic [6:0]                      score_stream,
  input  logic                            score_last,

  output logic                            rd_ar_valid,
  input  logic                            rd_ar_ready,
  output logic [ADDR_W-1:0]               rd_ar_addr,
  output logic [LEN_W-1:0]                rd_ar_len,
  output logic                            rd_ar_class,
  input  logic                            rd_r_valid,
  input  logic [DATA_W-1:0]               rd_r_data,
  input  logic                            rd_r_class,
  input  logic [1:0]                      rd_r_resp,
  input  logic                            rd_r_last,

  output logic                            wr_aw_valid,
  input  logic                            wr_aw_ready,
  output logic [ADDR_W-1:0]               wr_aw_addr,
  output logic [LEN_W-1:0]                wr_aw_len,
  output logic                            wr_aw_class,
  output logic                            wr_w_valid,
  input  logic                            wr_w_ready,
  output logic [DATA_W-1:0]               wr_w_data,
  output logic                            wr_w_last,
  input  logic                            wr_b_valid,
  input  logic                            wr_b_class,
  input  logic [1:0]                      wr_b_resp,

  input  logic [2:0]                      cfg_lane,
  input  logic                            cfg_flush,
  input  logic [ADDR_W-1:GRAPH_BASE_LSB]  cfg_graph_base,
  input  logic [ADDR_W-1:SURV_BASE_LSB]   cfg_surv_base,
  input  logic [ADDR_W-1:TRACE_BASE_LSB]  cfg_trace_base,
  input  logic [STATE_W-1:0]              cfg_start_state,
  input  logic [STATE_W-1:0]              cfg_region1,
  input  logic [STATE_W-1:0]              cfg_region2,
  input  logic [STATE_W-1:0]              cfg_region3,
  input  logic [STATE_W-1:0]              cfg_region4,
  input  logic [BEAM_W-1:0]               cfg_beam_init,
  input  logic [BEAM_W-1:0]               cfg_beam_min,
  input  logic [BEAM_W-1:0]               cfg_beam_max,
  input  logic [COUNT_W-1:0]              cfg_token_target,
  input  logic [3:0]                      cfg_bin_shift,

  input  logic                            bist_start,
  output logic                            bist_done,
  output logic                            bist_fail,

  // inside
  input  logic                            cmd_open,
  output logic                            take_valid,
  output logic [6:0]                      take_stream,
  output logic                            take_fresh,

  input  logic                            beat_open,
  output logic                            beat_valid,
  output logic [DATA_W-1:0]               beat_data,
  output logic [6:0]                      beat_stream,
  output logic                            beat_last,

  input  logic                            ar_valid,
  output logic                            ar_ready,
  input  logic [ADDR_W-1:0]               ar_addr,
  input  logic [LEN_W-1:0]                ar_len,
  input  logic                            ar_class,
  output logic                            r_valid,
  output logic [DATA_W-1:0]               r_data,
  output logic                            r_class,
  output logic [1:0]                      r_resp,

  input  logic                            aw_valid,
  output logic                            aw_ready,
  output logic                            aw_sent,
  input  logic [ADDR_W-1:0]               aw_addr,
  input  logic [LEN_W-1:0]                aw_len,
  input  logic                            aw_class,
  input  logic                            w_valid,
  output logic                            w_ready,
  input  logic [DATA_W-1:0]               w_data,
  input  logic                            w_last,
  output logic                            b_valid,
  output logic                            b_class,
  output logic [1:0]                      b_resp,

  input  logic                            report_valid,
  input  logic [6:0]                      report_stream,
  input  logic [COUNT_W-1:0]              report_survivors,
  input  logic                            report_empty,
  input  logic                            report_hit,
  input  logic [17:0]                     report_arcs,
  input  logic [31:0]                     report_decode_cycles,
  input  logic [31:0]                     report_frame_cycles,
  input  logic [16:0]                     report_misses,
  input  logic [COUNT_W-1:0]              report_collisions,
  input  logic [3:0]                      report_errors,

  output logic [2:0]                      lane,
  output logic                            flush,
  output logic [ADDR_W-1:GRAPH_BASE_LSB]  graph_base,
  output logic [ADDR_W-1:SURV_BASE_LSB]   surv_base,
  output logic [ADDR_W-1:TRACE_BASE_LSB]  trace_base,
  output logic [STATE_W-1:0]              start_state,
  output logic [STATE_W-1:0]              region1,
  output logic [STATE_W-1:0]              region2,
  output logic [STATE_W-1:0]              region3,
  output logic [STATE_W-1:0]              region4,
  output logic [BEAM_W-1:0]               beam_init,
  output logic [BEAM_W-1:0]               beam_min,
  output logic [BEAM_W-1:0]               beam_max,
  output logic [COUNT_W-1:0]              token_target,
  output logic [3:0]                      bin_shift,

  output logic                            mem_bist_start,
  input  logic                            mem_bist_done,
  input  logic                            mem_bist_fail
);

  // Commands and score beats. The command ready is high for single cycles
  // only, so a transfer seen a cycle late can never be followed by a second
  // one. The score ready stays high until a beat is taken, so a beat is taken
  // in the cycle it arrives, and drops for one cycle after it, because the
  // beat register holds the beat for both row writes.
  logic cmd_ready_q;
  logic score_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
      score_ready_q <= 1'b0;
      take_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      cmd_ready_q <= cmd_open && !cmd_ready_q && !take_valid && !test_bist_mode;
      score_ready_q <= beat_open && !(score_ready_q && score_valid) && !test_bist_mode;
      take_valid <= cmd_valid && cmd_ready_q;
      beat_valid <= score_valid && score_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    take_stream <= cmd_stream;
    take_fresh <= cmd_fresh;
  end

  assign cmd_ready = cmd_ready_q;
  assign score_ready = score_ready_q;

  // the beat stays in its register for both replica writes
  logic beat_gated_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (score_ready_q),
    .test_enable (scan_en),
    .gated_clk   (beat_gated_clk)
  );

  always_ff @(posedge beat_gated_clk) begin
    beat_data <= score_data;
    beat_stream <= score_stream;
    beat_last <= score_last;
  end

  // read requests and data
  lane_skid #(
    .WIDTH (ADDR_W + LEN_W + 1)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   ({ar_addr, ar_len, ar_class}),
    .out_valid (rd_ar_valid),
    .out_ready (rd_ar_ready),
    .out_data  ({rd_ar_addr, rd_ar_len, rd_ar_class})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= rd_r_valid;
    end
  end

  // rlast is implied by the lane's own beat counts
  always_ff @(posedge clk) begin
    r_data <= rd_r_data;
    r_class <= rd_r_class;
    r_resp <= rd_r_resp;
  end

  // write requests, data and responses
  lane_skid #(
    .WIDTH (ADDR_W + LEN_W + 1)
  ) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_valid),
    .in_ready  (aw_ready),
    .in_data   ({aw_addr, aw_len, aw_class}),
    .out_valid (wr_aw_valid),
    .out_ready (wr_aw_ready),
    .out_data  ({wr_aw_addr, wr_aw_len, wr_aw_class})
  );

  // W beats wait until their address has left the lane
  assign aw_sent = !wr_aw_valid && aw_ready;

  lane_skid #(
    .WIDTH (DATA_W + 1)
  ) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_data, w_last}),
    .out_valid (wr_w_valid),
    .out_ready (wr_w_ready),
    .out_data  ({wr_w_data, wr_w_last})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= wr_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_class <= wr_b_class;
    b_resp <= wr_b_resp;
  end

  // stream-frame reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      done_stream <= report_stream;
      done_survivors <= report_survivors;
      done_empty <= report_empty;
      done_hit <= report_hit;
      done_arcs <= report_arcs;
      done_decode_cycles <= report_decode_cycles;
      done_frame_cycles <= report_frame_cycles;
      done_misses <= report_misses;
      done_evictions <= report_collisions;
      done_errors <= report_errors;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= cfg_flush;
    end
  end

  always_ff @(posedge clk) begin
    lane <= cfg_lane;
    graph_base <= cfg_graph_base;
    surv_base <= cfg_surv_base;
    trace_base <= cfg_trace_base;
    start_state <= cfg_start_state;
    region1 <= cfg_region1;
    region2 <= cfg_region2;
    region3 <= cfg_region3;
    region4 <= cfg_region4;
    beam_init <= cfg_beam_init;
    beam_min <= cfg_beam_min;
    beam_max <= cfg_beam_max;
    token_target <= cfg_token_target;
    bin_shift <= cfg_bin_shift;
  end

  // memory test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bist_start <= 1'b0;
    end else begin
      mem_bist_start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= mem_bist_done;
      bist_fail <= mem_bist_fail;
    end
  end

endmodule
