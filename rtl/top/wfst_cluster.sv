// Greenfield-WFST decoder cluster: eight lanes, scheduler, AXI merge, register port and TAP

module wfst_cluster
  import wfst_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // AXI4 read
  output logic [ADDR_W-1:0]     axi_araddr,
  output logic [ID_W-1:0]       axi_arid,
  output logic [LEN_W-1:0]      axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [DATA_W-1:0]     axi_rdata,
  input  logic [ID_W-1:0]       axi_rid,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // AXI4 write
  output logic [ADDR_W-1:0]     axi_awaddr,
  output logic [ID_W-1:0]       axi_awid,
  output logic [LEN_W-1:0]      axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [DATA_W-1:0]     axi_wdata,
  output logic [DATA_W/8-1:0]   axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [ID_W-1:0]       axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,

  // score stream
  input  logic                  score_valid,
  output logic                  score_ready,
  input  logic [DATA_W-1:0]     score_data,
  input  logic [9:0]            score_stream,
  input  logic                  score_last,

  // register port
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_we,
  input  logic [11:2]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  // test access port
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  trst_n,

  // scan
  input  logic                  scan_en,
  input  logic [63:0]           scan_in,
  output logic [63:0]           scan_out
);

  // resets and test control
  logic             core_reset_n;
  logic             reg_reset_n;
  logic             regs_reset_n;
  logic             score_reset_n;
  logic             sched_reset_n;
  logic             rd_reset_n;
  logic             wr_reset_n;
  logic             bist_mode;
  logic             bist_mode_core;
  logic [1:0]       test_control;
  logic [16:0]      bist_status;
  logic             tap_reset;
  logic             scan_setup_update;
  logic             bist_update;
  logic [1:0]       update_bits;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_bist_start;
  logic [LANES-1:0] lane_bist_done;
  logic [LANES-1:0] lane_bist_fail;

  cluster_test u_test (
    .tck               (tck),
    .trst_n            (trst_n),
    .tap_reset         (tap_reset),
    .scan_setup_update (scan_setup_update),
    .bist_update       (bist_update),
    .update_bits       (update_bits),
    .test_control      (test_control),
    .bist_status       (bist_status),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .core_rst_sync_n   (core_reset_n),
    .reg_rst_sync_n    (reg_reset_n),
    .bist_mode         (bist_mode),
    .bist_mode_core    (bist_mode_core),
    .lane_rst_n        (lane_rst_n),
    .lane_bist_start   (lane_bist_start),
    .lane_bist_done    (lane_bist_done),
    .lane_bist_fail    (lane_bist_fail)
  );

  // One reset register for each unit of the strip, so that no single net
  // carries the synchronous reset across the whole strip in one cycle.
  always_ff @(posedge core_clk) begin
    regs_reset_n <= core_reset_n;
    score_reset_n <= core_reset_n;
    sched_reset_n <= core_reset_n;
    rd_reset_n <= core_reset_n;
    wr_reset_n <= core_reset_n;
  end

  cluster_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_control      (test_control),
    .bist_status       (bist_status),
    .tap_reset         (tap_reset),
    .scan_setup_update (scan_setup_update),
    .bist_update       (bist_update),
    .update_bits       (update_bits)
  );

  // registers
  logic [LANES-1:0] lane_busy;
  logic [3:0]       add_frames;
  logic [3:0]       add_empty;
  logic [20:0]      add_arcs;
  logic [20:0]      add_hit_arcs;
  logic [31:0]      add_hit_cycles;
  logic [31:0]      add_frame_cycles;
  logic [19:0]      add_misses;
  logic [12:0]      add_evictions;
  logic [3:0]       add_errors;
  logic             enable;
  logic             stream_reset;
  logic [9:0]       stream_reset_stream;

  logic [COLUMNS-1:0]                         column_flush;
  logic [COLUMNS-1:0][ADDR_W-1:GRAPH_BASE_LSB] column_graph_base;
  logic [COLUMNS-1:0][ADDR_W-1:SURV_BASE_LSB]  column_surv_base;
  logic [COLUMNS-1:0][ADDR_W-1:TRACE_BASE_LSB] column_trace_base;
  logic [COLUMNS-1:0][STATE_W-1:0]            column_start_state;
  logic [COLUMNS-1:0][STATE_W-1:0]            column_region1;
  logic [COLUMNS-1:0][STATE_W-1:0]            column_region2;
  logic [COLUMNS-1:0][STATE_W-1:0]            column_region3;
  logic [COLUMNS-1:0][STATE_W-1:0]            column_region4;
  logic [COLUMNS-1:0][BEAM_W-1:0]             column_beam_init;
  logic [COLUMNS-1:0][BEAM_W-1:0]             column_beam_min;
  logic [COLUMNS-1:0][BEAM_W-1:0]             column_beam_max;
  logic [COLUMNS-1:0][COUNT_W-1:0]            column_token_target;
  logic [COLUMNS-1:0][3:0]                    column_bin_shift;

  cluster_regs u_regs (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_reset_n),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .core_clk            (core_clk),
    .core_rst_n          (regs_reset_n),
    .scan_en             (scan_en),
    .lane_busy           (lane_busy),
    .bist_mode           (bist_mode_core),
    .add_frames          (add_frames),
    .add_empty           (add_empty),
    .add_arcs            (add_arcs),
    .add_hit_arcs        (add_hit_arcs),
    .add_hit_cycles      (add_hit_cycles),
    .add_frame_cycles    (add_frame_cycles),
    .add_misses          (add_misses),
    .add_evictions       (add_evictions),
    .add_errors          (add_errors),
    .enable              (enable),
    .stream_reset        (stream_reset),
    .stream_reset_stream (stream_reset_stream),
    .column_flush        (column_flush),
    .column_graph_base   (column_graph_base),
    .column_surv_base    (column_surv_base),
    .column_trace_base   (column_trace_base),
    .column_start_state  (column_start_state),
    .column_region1      (column_region1),
    .column_region2      (column_region2),
    .column_region3      (column_region3),
    .column_region4      (column_region4),
    .column_beam_init    (column_beam_init),
    .column_beam_min     (column_beam_min),
    .column_beam_max     (column_beam_max),
    .column_token_target (column_token_target),
    .column_bin_shift    (column_bin_shift)
  );

  // scores and dispatch
  logic                         head_valid;
  logic [9:0]                   head_stream;
  logic                         head_last;
  logic [LANES-1:0]             lane_credit;
  logic                         issue;

  logic [LANES-1:0]             cmd_valid;
  logic [LANES-1:0]             cmd_ready;
  logic [LANES-1:0][6:0]        cmd_stream;
  logic [LANES-1:0]             cmd_fresh;
  logic [LANES-1:0]             done_valid;
  logic [LANES-1:0]             done_empty;
  logic [LANES-1:0]             done_hit;
  logic [LANES-1:0][17:0]       done_arcs;
  logic [LANES-1:0][31:0]       done_decode_cycles;
  logic [LANES-1:0][31:0]       done_frame_cycles;
  logic [LANES-1:0][16:0]       done_misses;
  logic [LANES-1:0][COUNT_W-1:0] done_evictions;
  logic [LANES-1:0][3:0]        done_errors;

  logic [LANES-1:0]             lane_score_valid;
  logic [LANES-1:0]             lane_score_ready;
  logic [LANES-1:0][DATA_W-1:0] lane_score_data;
  logic [LANES-1:0][6:0]        lane_score_stream;
  logic [LANES-1:0]             lane_score_last;

  cluster_score u_score (
    .core_clk          (core_clk),
    .core_rst_n        (score_reset_n),
    .scan_en           (scan_en),
    .bist_mode         (bist_mode_core),
    .score_valid       (score_valid),
    .score_ready       (score_ready),
    .score_data        (score_data),
    .score_stream      (score_stream),
    .score_last        (score_last),
    .head_valid        (head_valid),
    .head_stream       (head_stream),
    .head_last         (head_last),
    .lane_credit       (lane_credit),
    .issue             (issue),
    .lane_score_valid  (lane_score_valid),
    .lane_score_ready  (lane_score_ready),
    .lane_score_data   (lane_score_data),
    .lane_score_stream (lane_score_stream),
    .lane_score_last   (lane_score_last)
  );

  cluster_sched u_sched (
    .core_clk            (core_clk),
    .core_rst_n          (sched_reset_n),
    .enable              (enable),
    .bist_mode           (bist_mode_core),
    .head_valid          (head_valid),
    .head_stream         (head_stream),
    .head_last           (head_last),
    .lane_credit         (lane_credit),
    .issue               (issue),
    .stream_reset        (stream_reset),
    .stream_reset_stream (stream_reset_stream),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_stream          (cmd_stream),
    .cmd_fresh           (cmd_fresh),
    .done_valid          (done_valid),
    .done_empty          (done_empty),
    .done_hit            (done_hit),
    .done_arcs           (done_arcs),
    .done_decode_cycles  (done_decode_cycles),
    .done_frame_cycles   (done_frame_cycles),
    .done_misses         (done_misses),
    .done_evictions      (done_evictions),
    .done_errors         (done_errors),
    .lane_busy           (lane_busy),
    .add_frames          (add_frames),
    .add_empty           (add_empty),
    .add_arcs            (add_arcs),
    .add_hit_arcs        (add_hit_arcs),
    .add_hit_cycles      (add_hit_cycles),
    .add_frame_cycles    (add_frame_cycles),
    .add_misses          (add_misses),
    .add_evictions       (add_evictions),
    .add_errors          (add_errors)
  );

  // AXI
  logic [LANES-1:0]             lane_ar_valid;
  logic [LANES-1:0]             lane_ar_ready;
  logic [LANES-1:0][ADDR_W-1:0] lane_ar_addr;
  logic [LANES-1:0][LEN_W-1:0]  lane_ar_len;
  logic [LANES-1:0]             lane_ar_class;
  logic [LANES-1:0]             lane_r_valid;
  logic [LANES-1:0][DATA_W-1:0] lane_r_data;
  logic [LANES-1:0]             lane_r_class;
  logic [LANES-1:0][1:0]        lane_r_resp;
  logic [LANES-1:0]             lane_r_last;

  logic [LANES-1:0]             lane_aw_valid;
  logic [LANES-1:0]             lane_aw_ready;
  logic [LANES-1:0][ADDR_W-1:0] lane_aw_addr;
  logic [LANES-1:0][LEN_W-1:0]  lane_aw_len;
  logic [LANES-1:0]             lane_aw_class;
  logic [LANES-1:0]             lane_w_valid;
  logic [LANES-1:0]             lane_w_ready;
  logic [LANES-1:0][DATA_W-1:0] lane_w_data;
  logic [LANES-1:0]             lane_w_last;
  logic [LANES-1:0]             lane_b_valid;
  logic [LANES-1:0]             lane_b_class;
  logic [LANES-1:0][1:0]        lane_b_resp;

  cluster_axi_rd u_rd (
    .core_clk      (core_clk),
    .core_rst_n    (rd_reset_n),
    .scan_en       (scan_en),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .lane_ar_valid (lane_ar_valid),
    .lane_ar_ready (lane_ar_ready),
    .lane_ar_addr  (lane_ar_addr),
    .lane_ar_len   (lane_ar_len),
    .lane_ar_class (lane_ar_class),
    .lane_r_valid  (lane_r_valid),
    .lane_r_data   (lane_r_data),
    .lane_r_class  (lane_r_class),
    .lane_r_resp   (lane_r_resp),
    .lane_r_last   (lane_r_last)
  );

  cluster_axi_wr u_wr (
    .core_clk      (core_clk),
    .core_rst_n    (wr_reset_n),
    .scan_en       (scan_en),
    .axi_awaddr    (axi_awaddr),
    .axi_awid      (axi_awid),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .lane_aw_valid (lane_aw_valid),
    .lane_aw_ready (lane_aw_ready),
    .lane_aw_addr  (lane_aw_addr),
    .lane_aw_len   (lane_aw_len),
    .lane_aw_class (lane_aw_class),
    .lane_w_valid  (lane_w_valid),
    .lane_w_ready  (lane_w_ready),
    .lane_w_data   (lane_w_data),
    .lane_w_last   (lane_w_last),
    .lane_b_valid  (lane_b_valid),
    .lane_b_class  (lane_b_class),
    .lane_b_resp   (lane_b_resp)
  );

  // lanes, column k holding lane k below and lane k + 4 above
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COLUMN = lane % COLUMNS;

    /* verilator lint_off PINCONNECTEMPTY */
    wfst_lane u_lane (
      .core_clk           (core_clk),
      .core_rst_n         (lane_rst_n[lane]),
      .cmd_valid          (cmd_valid[lane]),
      .cmd_ready          (cmd_ready[lane]),
      .cmd_stream         (cmd_stream[lane]),
      .cmd_fresh          (cmd_fresh[lane]),
      .done_valid         (done_valid[lane]),
      .done_stream        (),
      .done_survivors     (),
      .done_empty         (done_empty[lane]),
      .done_hit           (done_hit[lane]),
      .done_arcs          (done_arcs[lane]),
      .done_decode_cycles (done_decode_cycles[lane]),
      .done_frame_cycles  (done_frame_cycles[lane]),
      .done_misses        (done_misses[lane]),
      .done_evictions     (done_evictions[lane]),
      .done_errors        (done_errors[lane]),
      .score_valid        (lane_score_valid[lane]),
      .score_ready        (lane_score_ready[lane]),
      .score_data         (lane_score_data[lane]),
      .score_stream       (lane_score_stream[lane]),
      .score_last         (lane_score_last[lane]),
      .rd_ar_valid        (lane_ar_valid[lane]),
      .rd_ar_ready        (lane_ar_ready[lane]),
      .rd_ar_addr         (lane_ar_addr[lane]),
      .rd_ar_len          (lane_ar_len[lane]),
      .rd_ar_class        (lane_ar_class[lane]),
      .rd_r_valid         (lane_r_valid[lane]),
      .rd_r_data          (lane_r_data[lane]),
      .rd_r_class         (lane_r_class[lane]),
      .rd_r_resp          (lane_r_resp[lane]),
      .rd_r_last          (lane_r_last[lane]),
      .wr_aw_valid        (lane_aw_valid[lane]),
      .wr_aw_ready        (lane_aw_ready[lane]),
      .wr_aw_addr         (lane_aw_addr[lane]),
      .wr_aw_len          (lane_aw_len[lane]),
      .wr_aw_class        (lane_aw_class[lane]),
      .wr_w_valid         (lane_w_valid[lane]),
      .wr_w_ready         (lane_w_ready[lane]),
      .wr_w_data          (lane_w_data[lane]),
      .wr_w_last          (lane_w_last[lane]),
      .wr_b_valid         (lane_b_valid[lane]),
      .wr_b_class         (lane_b_class[lane]),
      .wr_b_resp          (lane_b_resp[lane]),
      .cfg_lane           (3'(lane)),
      .cfg_flush          (column_flush[COLUMN]),
      .cfg_graph_base     (column_graph_base[COLUMN]),
      .cfg_surv_base      (column_surv_base[COLUMN]),
      .cfg_trace_base     (column_trace_base[COLUMN]),
      .cfg_start_state    (column_start_state[COLUMN]),
      .cfg_region1        (column_region1[COLUMN]),
      .cfg_region2        (column_region2[COLUMN]),
      .cfg_region3        (column_region3[COLUMN]),
      .cfg_region4        (column_region4[COLUMN]),
      .cfg_beam_init      (column_beam_init[COLUMN]),
      .cfg_beam_min       (column_beam_min[COLUMN]),
      .cfg_beam_max       (column_beam_max[COLUMN]),
      .cfg_token_target   (column_token_target[COLUMN]),
      .cfg_bin_shift      (column_bin_shift[COLUMN]),
      .bist_start         (lane_bist_start[lane]),
      .bist_done          (lane_bist_done[lane]),
      .bist_fail          (lane_bist_fail[lane]),
      .test_bist_mode     (bist_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[8 * lane +: 8]),
      .scan_out           (scan_out[8 * lane +: 8])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
