// Lane partition: decodes one stream-frame at a time for its 128 streams

module wfst_lane
  import wfst_pkg::*;
#(
  parameter int ARC_LANES = wfst_pkg::ARC_LANES
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // commands from the scheduler
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [6:0]            cmd_stream,
  input  logic                  cmd_fresh,

  // stream-frame reports
  output logic                  done_valid,
  output logic [6:0]            done_stream,
  output logic [COUNT_W-1:0]    done_survivors,
  output logic                  done_empty,
  output logic                  done_hit,
  output logic [17:0]           done_arcs,
  output logic [31:0]           done_decode_cycles,
  output logic [31:0]           done_frame_cycles,
  output logic [16:0]           done_misses,
  output logic [COUNT_W-1:0]    done_evictions,
  output logic [3:0]            done_errors,

  // score beats
  input  logic                  score_valid,
  output logic                  score_ready,
  input  logic [DATA_W-1:0]     score_data,
  input  logic [6:0]            score_stream,
  input  logic                  score_last,

  // read requests and data
  output logic                  rd_ar_valid,
  input  logic                  rd_ar_ready,
  output logic [ADDR_W-1:0]     rd_ar_addr,
  output logic [LEN_W-1:0]      rd_ar_len,
  output logic                  rd_ar_class,
  input  logic                  rd_r_valid,
  input  logic [DATA_W-1:0]     rd_r_data,
  input  logic                  rd_r_class,
  input  logic [1:0]            rd_r_resp,
  input  logic                  rd_r_last,

  // write requests, data and responses
  output logic                  wr_aw_valid,
  input  logic                  wr_aw_ready,
  output logic [ADDR_W-1:0]     wr_aw_addr,
  output logic [LEN_W-1:0]      wr_aw_len,
  output logic                  wr_aw_class,
  output logic                  wr_w_valid,
  input  logic                  wr_w_ready,
  output logic [DATA_W-1:0]     wr_w_data,
  output logic                  wr_w_last,
  input  logic                  wr_b_valid,
  input  logic                  wr_b_class,
  input  logic [1:0]            wr_b_resp,

  // configuration, static while the lane is busy
  input  logic [2:0]            cfg_lane,
  input  logic                  cfg_flush,
  input  logic [ADDR_W-1:GRAPH_BASE_LSB] cfg_graph_base,
  input  logic [ADDR_W-1:SURV_BASE_LSB]  cfg_surv_base,
  input  logic [ADDR_W-1:TRACE_BASE_LSB] cfg_trace_base,
  input  logic [STATE_W-1:0]    cfg_start_state,
  input  logic [STATE_W-1:0]    cfg_region1,
  input  logic [STATE_W-1:0]    cfg_region2,
  input  logic [STATE_W-1:0]    cfg_region3,
  input  logic [STATE_W-1:0]    cfg_region4,
  input  logic [BEAM_W-1:0]     cfg_beam_init,
  input  logic [BEAM_W-1:0]     cfg_beam_min,
  input  logic [BEAM_W-1:0]     cfg_beam_max,
  input  logic [COUNT_W-1:0]    cfg_token_target,
  input  logic [3:0]            cfg_bin_shift,

  // memory test
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic                  bist_fail,

  // static test controls, never registered in the lane
  input  logic                  test_bist_mode,

  // scan, stitched after synthesis
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int UNITS = (ARC_LANES < ARCS_PER_LINE) ? ARC_LANES : ARCS_PER_LINE;
  localparam int BANK_W = $clog2(ARC_LANES);
  localparam int CREDIT_W = $clog2((TOKEN_QUEUE_DEPTH + UNITS - 1) / UNITS * UNITS + 1);
  localparam int META_W = COST_W + INDEX_W + 3 + 6;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // The reset enters through one register at the pin, so that its tree
  // inside the lane has a whole cycle instead of the port's share of it.
  logic                            lane_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= core_rst_n;
  end

  // port registers
  logic                            cmd_open;
  logic                            take_valid;
  logic [6:0]                      take_stream;
  logic                            take_fresh;
  logic                            beat_open;
  logic                            beat_valid;
  logic [DATA_W-1:0]               beat_data;
  logic [6:0]                      beat_stream;
  logic                            beat_last;
  logic                            ar_valid;
  logic                            ar_ready;
  logic [ADDR_W-1:0]               ar_addr;
  logic [LEN_W-1:0]                ar_len;
  logic                            ar_class;
  logic                            r_valid;
  logic [DATA_W-1:0]               r_data;
  logic                            r_class;
  logic [1:0]                      r_resp;
  logic                            aw_valid;
  logic                            aw_ready;
  logic [ADDR_W-1:0]               aw_addr;
  logic [LEN_W-1:0]                aw_len;
  logic                            aw_class;
  logic                            aw_sent;
  logic                            w_valid;
  logic                            w_ready;
  logic [DATA_W-1:0]               w_data;
  logic                            w_last;
  logic                            b_valid;
  logic                            b_class;
  logic [1:0]                      b_resp;
  logic                            report_valid;
  logic [6:0]                      report_stream;
  logic [COUNT_W-1:0]              report_survivors;
  logic                            report_empty;
  logic                            report_hit;
  logic [17:0]                     report_arcs;
  logic [31:0]                     report_decode_cycles;
  logic [31:0]                     report_frame_cycles;
  logic [16:0]                     report_misses;
  logic [COUNT_W-1:0]              report_collisions;
  logic [3:0]                      report_errors;
  logic [2:0]                      lane;
  logic                            flush;
  logic [ADDR_W-1:GRAPH_BASE_LSB]  graph_base;
  logic [ADDR_W-1:SURV_BASE_LSB]   surv_base;
  logic [ADDR_W-1:TRACE_BASE_LSB]  trace_base;
  logic [STATE_W-1:0]              start_state;
  logic [STATE_W-1:0]              region1;
  logic [STATE_W-1:0]              region2;
  logic [STATE_W-1:0]              region3;
  logic [STATE_W-1:0]              region4;
  logic [BEAM_W-1:0]               beam_init;
  logic [BEAM_W-1:0]               beam_min;
  logic [BEAM_W-1:0]               beam_max;
  logic [COUNT_W-1:0]              token_target;
  logic [3:0]                      bin_shift;
  logic                            mem_bist_start;
  logic                            mem_bist_done;
  logic                            mem_bist_fail;

  lane_io u_io (
    .clk                   (core_clk),
    .rst_n                 (lane_rst_n),
    .scan_en               (scan_en),
    .test_bist_mode        (test_bist_mode),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_stream            (cmd_stream),
    .cmd_fresh             (cmd_fresh),
    .done_valid            (done_valid),
    .done_stream           (done_stream),
    .done_survivors        (done_survivors),
    .done_empty            (done_empty),
    .done_hit              (done_hit),
    .done_arcs             (done_arcs),
    .done_decode_cycles    (done_decode_cycles),
    .done_frame_cycles     (done_frame_cycles),
    .done_misses           (done_misses),
    .done_evictions        (done_evictions),
    .done_errors           (done_errors),
    .score_valid           (score_valid),
    .score_ready           (score_ready),
    .score_data            (score_data),
    .score_stream          (score_stream),
    .score_last            (score_last),
    .rd_ar_valid           (rd_ar_valid),
    .rd_ar_ready           (rd_ar_ready),
    .rd_ar_addr            (rd_ar_addr),
    .rd_ar_len             (rd_ar_len),
    .rd_ar_class           (rd_ar_class),
    .rd_r_valid            (rd_r_valid),
    .rd_r_data             (rd_r_data),
    .rd_r_class            (rd_r_class),
    .rd_r_resp             (rd_r_resp),
    .rd_r_last             (rd_r_last),
    .wr_aw_valid           (wr_aw_valid),
    .wr_aw_ready           (wr_aw_ready),
    .wr_aw_addr            (wr_aw_addr),
    .wr_aw_len             (wr_aw_len),
    .wr_aw_class           (wr_aw_class),
    .wr_w_valid            (wr_w_valid),
    .wr_w_ready            (wr_w_ready),
    .wr_w_data             (wr_w_data),
    .wr_w_last             (wr_w_last),
    .wr_b_valid            (wr_b_valid),
    .wr_b_class            (wr_b_class),
    .wr_b_resp             (wr_b_resp),
    .cfg_lane              (cfg_lane),
    .cfg_flush             (cfg_flush),
    .cfg_graph_base        (cfg_graph_base),
    .cfg_surv_base         (cfg_surv_base),
    .cfg_trace_base        (cfg_trace_base),
    .cfg_start_state       (cfg_start_state),
    .cfg_region1           (cfg_region1),
    .cfg_region2           (cfg_region2),
    .cfg_region3           (cfg_region3),
    .cfg_region4           (cfg_region4),
    .cfg_beam_init         (cfg_beam_init),
    .cfg_beam_min          (cfg_beam_min),
    .cfg_beam_max          (cfg_beam_max),
    .cfg_token_target      (cfg_token_target),
    .cfg_bin_shift         (cfg_bin_shift),
    .bist_start            (bist_start),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .cmd_open              (cmd_open),
    .take_valid            (take_valid),
    .take_stream           (take_stream),
    .take_fresh            (take_fresh),
    .beat_open             (beat_open),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_stream           (beat_stream),
    .beat_last             (beat_last),
    .ar_valid              (ar_valid),
    .ar_ready              (ar_ready),
    .ar_addr               (ar_addr),
    .ar_len                (ar_len),
    .ar_class              (ar_class),
    .r_valid               (r_valid),
    .r_data                (r_data),
    .r_class               (r_class),
    .r_resp                (r_resp),
    .aw_valid              (aw_valid),
    .aw_ready              (aw_ready),
    .aw_addr               (aw_addr),
    .aw_len                (aw_len),
    .aw_class              (aw_class),
    .aw_sent               (aw_sent),
    .w_valid               (w_valid),
    .w_ready               (w_ready),
    .w_data                (w_data),
    .w_last                (w_last),
    .b_valid               (b_valid),
    .b_class               (b_class),
    .b_resp                (b_resp),
    .report_valid          (report_valid),
    .report_stream         (report_stream),
    .report_survivors      (report_survivors),
    .report_empty          (report_empty),
    .report_hit            (report_hit),
    .report_arcs           (report_arcs),
    .report_decode_cycles  (report_decode_cycles),
    .report_frame_cycles   (report_frame_cycles),
    .report_misses         (report_misses),
    .report_collisions     (report_collisions),
    .report_errors         (report_errors),
    .lane                  (lane),
    .flush                 (flush),
    .graph_base            (graph_base),
    .surv_base             (surv_base),
    .trace_base            (trace_base),
    .start_state           (start_state),
    .region1               (region1),
    .region2               (region2),
    .region3               (region3),
    .region4               (region4),
    .beam_init             (beam_init),
    .beam_min              (beam_min),
    .beam_max              (beam_max),
    .token_target          (token_target),
    .bin_shift             (bin_shift),
    .mem_bist_start        (mem_bist_start),
    .mem_bist_done         (mem_bist_done),
    .mem_bist_fail         (mem_bist_fail)
  );

  // sequencer
  logic                            start;
  logic [6:0]                      stream;
  logic                            fresh;
  logic                            scores_loaded;
  logic                            scores_malformed;
  logic                            context_valid;
  logic [FRAME_W-1:0]              context_frame;
  logic [BEAM_W-1:0]               context_beam;
  logic                            reload_hold;
  logic                            decode;
  logic                            frame_start;
  logic                            active_side;
  logic                            survivors_finished;
  logic                            fetch_idle;
  logic                            cache_empty;
  logic                            cache_miss;
  logic                            cache_read_error;
  logic                            reload_read_error;
  logic                            format_error;
  logic [2:0]                      arcs_evaluated;
  logic [UNITS-1:0]                unit_busy;
  logic [UNITS-1:0]                unit_evaluating;
  logic                            table_busy;
  logic [COST_W-1:0]               frame_min;
  logic [COUNT_W-1:0]              collisions;
  logic                            spill_busy;
  logic [6:0]                      spill_stream;
  logic                            spill_start;
  logic                            spill_side;
  logic [6:0]                      spill_job_stream;
  logic [FRAME_W-1:0]              spill_frame;
  logic [BEAM_W-1:0]               spill_beam;
  logic [COST_W-1:0]               spill_best;
  logic                            spill_fresh;
  logic [2:0]                      spill_flags;
  logic [17:0]                     spill_arcs;
  logic [31:0]                     spill_decode_cycles;
  logic [31:0]                     spill_frame_cycles;
  logic [16:0]                     spill_misses;
  logic [COUNT_W-1:0]              spill_collisions;
  logic                            req_valid;

  lane_ctrl u_ctrl (
    .clk                  (core_clk),
    .rst_n                (lane_rst_n),
    .cmd_open             (cmd_open),
    .take_valid           (take_valid),
    .take_stream          (take_stream),
    .take_fresh           (take_fresh),
    .start                (start),
    .stream               (stream),
    .fresh                (fresh),
    .scores_loaded        (scores_loaded),
    .scores_malformed     (scores_malformed),
    .context_valid        (context_valid),
    .context_frame        (context_frame),
    .context_beam         (context_beam),
    .reload_hold          (reload_hold),
    .decode               (decode),
    .frame_start          (frame_start),
    .active_side          (active_side),
    .survivors_finished   (survivors_finished),
    .fetch_idle           (fetch_idle),
    .line_issued          (req_valid),
    .cache_empty          (cache_empty),
    .units_busy           (|unit_busy),
    .units_evaluating     (|unit_evaluating),
    .table_busy           (table_busy),
    .table_best           (frame_min),
    .table_collisions     (collisions),
    .arcs_evaluated       (arcs_evaluated),
    .miss                 (cache_miss),
    .read_error           (cache_read_error || reload_read_error),
    .format_error         (format_error),
    .spill_busy           (spill_busy),
    .spill_stream         (spill_stream),
    .spill_start          (spill_start),
    .spill_side           (spill_side),
    .spill_job_stream     (spill_job_stream),
    .spill_frame          (spill_frame),
    .spill_beam           (spill_beam),
    .spill_best           (spill_best),
    .spill_fresh          (spill_fresh),
    .spill_flags          (spill_flags),
    .spill_arcs           (spill_arcs),
    .spill_decode_cycles  (spill_decode_cycles),
    .spill_frame_cycles   (spill_frame_cycles),
    .spill_misses         (spill_misses),
    .spill_collisions     (spill_collisions)
  );

  // score loader
  logic                            load_write;
  logic [7:0]                      load_addr;
  logic [127:0]                    load_data;

  lane_score_load u_score (
    .clk          (core_clk),
    .rst_n        (lane_rst_n),
    .start        (start),
    .stream       (stream),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_stream  (beat_stream),
    .beat_last    (beat_last),
    .open         (beat_open),
    .write        (load_write),
    .write_addr   (load_addr),
    .write_data   (load_data),
    .loaded       (scores_loaded),
    .malformed    (scores_malformed)
  );

  // frontier
  logic                            ctx_read;
  logic [6:0]                      ctx_read_addr;
  logic                            ctx_write;
  logic [6:0]                      ctx_write_addr;
  logic [63:0]                     ctx_write_data;
  logic                            reload_ar_valid;
  logic                            reload_ar_ready;
  logic [ADDR_W-1:0]               reload_ar_addr;
  logic [LEN_W-1:0]                reload_ar_len;
  logic                            survivor_valid;
  logic [STATE_W-1:0]              survivor_state;
  logic [COST_W-1:0]               survivor_cost;
  logic [INDEX_W-1:0]              survivor_index;
  logic                            survivor_pop;
  logic [63:0]                     ctx_rdata;

  lane_frontier u_frontier (
    .clk             (core_clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .lane            (lane),
    .surv_base       (surv_base),
    .start_state     (start_state),
    .beam_init       (beam_init),
    .start           (start),
    .stream          (stream),
    .fresh           (fresh),
    .hold            (reload_hold),
    .ctx_req         (ctx_read),
    .ctx_addr        (ctx_read_addr),
    .ctx_grant       (!ctx_write),
    .ctx_rdata       (ctx_rdata),
    .context_valid   (context_valid),
    .frame           (context_frame),
    .beam            (context_beam),
    .ar_valid        (reload_ar_valid),
    .ar_addr         (reload_ar_addr),
    .ar_len          (reload_ar_len),
    .ar_ready        (reload_ar_ready),
    .r_valid         (r_valid && r_class == RD_CLASS_RELOAD),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .read_error      (reload_read_error),
    .survivor_valid  (survivor_valid),
    .survivor_state  (survivor_state),
    .survivor_cost   (survivor_cost),
    .survivor_index  (survivor_index),
    .survivor_pop    (survivor_pop),
    .finished        (survivors_finished)
  );

  // arc fetch, cache and units
  logic [STATE_W-1:0]              req_line;
  logic                            req_sub;
  logic [META_W-1:0]               req_meta;
  logic                            cache_busy;
  logic                            head_valid;
  logic [UNITS-1:0][ARC_W-1:0]     head_arcs;
  logic                            head_sub;
  logic                            head_bad;
  logic [META_W-1:0]               head_meta;
  logic                            head_pop;
  logic                            miss_ar_valid;
  logic [ADDR_W-1:0]               miss_ar_addr;
  logic [UNITS-1:0][BANK_W-1:0]    head_banks;
  logic [UNITS-1:0]                unit_lookup;
  logic [UNITS-1:0]                unit_enable;
  logic [COST_W-1:0]               unit_cost;
  logic [INDEX_W-1:0]              unit_index;
  logic [ARC_LANES-1:0][CREDIT_W-1:0] credit;
  logic [ARC_LANES-1:0][2:0]       reserve;
  logic                            reserve_valid;

  lane_arc_fetch #(
    .ARC_LANES (ARC_LANES)
  ) u_fetch (
    .clk             (core_clk),
    .rst_n           (lane_rst_n),
    .decode          (decode),
    .region1         (region1),
    .region2         (region2),
    .region3         (region3),
    .region4         (region4),
    .survivor_valid  (survivor_valid),
    .survivor_state  (survivor_state),
    .survivor_cost   (survivor_cost),
    .survivor_index  (survivor_index),
    .survivor_pop    (survivor_pop),
    .idle            (fetch_idle),
    .req_valid       (req_valid),
    .req_line        (req_line),
    .req_sub         (req_sub),
    .req_meta        (req_meta),
    .cache_busy      (cache_busy),
    .head_valid      (head_valid),
    .head_arcs       (head_arcs),
    .head_banks      (head_banks),
    .head_sub        (head_sub),
    .head_bad        (head_bad),
    .head_meta       (head_meta),
    .head_pop        (head_pop),
    .unit_lookup     (unit_lookup),
    .unit_enable     (unit_enable),
    .unit_cost       (unit_cost),
    .unit_index      (unit_index),
    .credit          (credit),
    .reserve         (reserve),
    .reserve_valid   (reserve_valid),
    .arcs_evaluated  (arcs_evaluated),
    .format_error    (format_error)
  );

  logic [UNITS-1:0]                cache_req;
  logic [UNITS-1:0]                cache_we;
  logic [UNITS-1:0][7:0]           cache_addr;
  logic [UNITS-1:0][63:0]          cache_wdata;
  logic [UNITS-1:0][63:0]          cache_rdata;
  logic                            tag_req;
  logic                            tag_we;
  logic [7:0]                      tag_addr;
  logic [31:0]                     tag_wdata;
  logic [31:0]                     tag_rdata;

  lane_arc_cache #(
    .ARC_LANES (ARC_LANES),
    .META_W    (META_W)
  ) u_cache (
    .clk          (core_clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .graph_base   (graph_base),
    .req_valid    (req_valid),
    .req_line     (req_line),
    .req_sub      (req_sub),
    .req_meta     (req_meta),
    .busy         (cache_busy),
    .empty        (cache_empty),
    .head_valid   (head_valid),
    .head_arcs    (head_arcs),
    .head_banks   (head_banks),
    .head_sub     (head_sub),
    .head_bad     (head_bad),
    .head_meta    (head_meta),
    .head_pop     (head_pop),
    .ar_valid     (miss_ar_valid),
    .ar_addr      (miss_ar_addr),
    .ar_ready     (ar_ready),
    .fill_valid   (r_valid && r_class == RD_CLASS_MISS),
    .fill_data    (r_data),
    .fill_resp    (r_resp),
    .miss         (cache_miss),
    .read_error   (cache_read_error),
    .cache_req    (cache_req),
    .cache_we     (cache_we),
    .cache_addr   (cache_addr),
    .cache_wdata  (cache_wdata),
    .cache_rdata  (cache_rdata),
    .tag_req      (tag_req),
    .tag_we       (tag_we),
    .tag_addr     (tag_addr),
    .tag_wdata    (tag_wdata),
    .tag_rdata    (tag_rdata)
  );

  // misses go ahead of reloads, since a miss holds up the whole lane
  assign ar_valid = miss_ar_valid || reload_ar_valid;
  assign ar_addr = miss_ar_valid ? miss_ar_addr : reload_ar_addr;
  assign ar_len = miss_ar_valid ? '0 : reload_ar_len;
  assign ar_class = miss_ar_valid ? RD_CLASS_MISS : RD_CLASS_RELOAD;
  assign reload_ar_ready = ar_ready && !miss_ar_valid;

  logic [UNITS-1:0]                score_req;
  logic [UNITS-1:0]                score_we;
  logic [UNITS-1:0][7:0]           score_addr;
  logic [UNITS-1:0][127:0]         score_wdata;
  logic [UNITS-1:0][127:0]         score_rdata;
  logic [UNITS-1:0]                unit_score_req;
  logic [UNITS-1:0][7:0]           unit_score_addr;
  logic [COST_W-1:0]               threshold;
  logic [UNITS-1:0]                token_valid;
  logic [UNITS-1:0]                token_pass;
  logic [UNITS-1:0][STATE_W-1:0]   token_state;
  logic [UNITS-1:0][COST_W-1:0]    token_cost;
  logic [UNITS-1:0][INDEX_W-1:0]   token_index;
  logic [UNITS-1:0][BANK_W-1:0]    token_bank;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    lane_arc_unit #(
      .ARC_LANES (ARC_LANES)
    ) u_unit (
      .clk          (core_clk),
      .rst_n        (lane_rst_n),
      .arc          (head_arcs[unit]),
      .lookup       (unit_lookup[unit]),
      .enable       (unit_enable[unit]),
      .cost         (unit_cost),
      .index        (unit_index),
      .bank         (head_banks[unit]),
      .score_req    (unit_score_req[unit]),
      .score_addr   (unit_score_addr[unit]),
      .score_rdata  (score_rdata[unit]),
      .threshold    (threshold),
      .token_valid  (token_valid[unit]),
      .token_pass   (token_pass[unit]),
      .token_state  (token_state[unit]),
      .token_cost   (token_cost[unit]),
      .token_index  (token_index[unit]),
      .token_bank   (token_bank[unit]),
      .busy         (unit_busy[unit]),
      .evaluating   (unit_evaluating[unit])
    );

    // replicas are written by the loader and read by their unit, never both
    assign score_req[unit] = load_write || unit_score_req[unit];
    assign score_we[unit] = load_write;
    assign score_addr[unit] = load_write ? load_addr : unit_score_addr[unit];
    assign score_wdata[unit] = load_data;
  end

  // token table
  logic                            scan_side;
  logic [BANK_W-1:0]               scan_bank;
  logic                            scan_load;
  logic                            scan_take;
  logic                            scan_any;
  logic                            scan_rvalid;
  logic [TOKEN_W-1:0]              scan_rdata;
  logic [1:0][ARC_LANES-1:0]       token_ren;
  logic [1:0][ARC_LANES-1:0][6:0]  token_raddr;
  logic [1:0][ARC_LANES-1:0][63:0] token_rdata;
  logic [1:0][ARC_LANES-1:0]       token_wen;
  logic [1:0][ARC_LANES-1:0][6:0]  token_waddr;
  logic [1:0][ARC_LANES-1:0][63:0] token_wdata;

  lane_token_table #(
    .ARC_LANES (ARC_LANES)
  ) u_table (
    .clk          (core_clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .active_side  (active_side),
    .beam         (context_beam),
    .token_valid  (token_valid),
    .token_pass   (token_pass),
    .token_state  (token_state),
    .token_cost   (token_cost),
    .token_index  (token_index),
    .token_bank   (token_bank),
    .reserve      (reserve),
    .reserve_valid (reserve_valid),
    .credit       (credit),
    .threshold    (threshold),
    .frame_min    (frame_min),
    .collisions   (collisions),
    .busy         (table_busy),
    .scan_side    (scan_side),
    .scan_bank    (scan_bank),
    .scan_load    (scan_load),
    .scan_take    (scan_take),
    .scan_any     (scan_any),
    .scan_rvalid  (scan_rvalid),
    .scan_rdata   (scan_rdata),
    .token_ren    (token_ren),
    .token_raddr  (token_raddr),
    .token_rdata  (token_rdata),
    .token_wen    (token_wen),
    .token_waddr  (token_waddr),
    .token_wdata  (token_wdata)
  );

  // spill and beam
  lane_spill #(
    .ARC_LANES (ARC_LANES)
  ) u_spill (
    .clk                   (core_clk),
    .rst_n                 (lane_rst_n),
    .scan_en               (scan_en),
    .lane                  (lane),
    .surv_base             (surv_base),
    .trace_base            (trace_base),
    .bin_shift             (bin_shift),
    .token_target          (token_target),
    .beam_min              (beam_min),
    .beam_max              (beam_max),
    .start                 (spill_start),
    .side                  (spill_side),
    .stream                (spill_job_stream),
    .frame                 (spill_frame),
    .beam                  (spill_beam),
    .best                  (spill_best),
    .fresh                 (spill_fresh),
    .flags                 (spill_flags),
    .arcs                  (spill_arcs),
    .decode_cycles         (spill_decode_cycles),
    .frame_cycles          (spill_frame_cycles),
    .misses                (spill_misses),
    .collisions            (spill_collisions),
    .busy                  (spill_busy),
    .busy_stream           (spill_stream),
    .scan_side             (scan_side),
    .scan_bank             (scan_bank),
    .scan_load             (scan_load),
    .scan_take             (scan_take),
    .scan_any              (scan_any),
    .scan_rvalid           (scan_rvalid),
    .scan_rdata            (scan_rdata),
    .aw_valid              (aw_valid),
    .aw_ready              (aw_ready),
    .aw_addr               (aw_addr),
    .aw_len                (aw_len),
    .aw_class              (aw_class),
    .aw_sent               (aw_sent),
    .w_valid               (w_valid),
    .w_ready               (w_ready),
    .w_data                (w_data),
    .w_last                (w_last),
    .b_valid               (b_valid),
    .b_class               (b_class),
    .b_resp                (b_resp),
    .ctx_we                (ctx_write),
    .ctx_addr              (ctx_write_addr),
    .ctx_wdata             (ctx_write_data),
    .report_valid          (report_valid),
    .report_stream         (report_stream),
    .report_survivors      (report_survivors),
    .report_empty          (report_empty),
    .report_hit            (report_hit),
    .report_arcs           (report_arcs),
    .report_decode_cycles  (report_decode_cycles),
    .report_frame_cycles   (report_frame_cycles),
    .report_misses         (report_misses),
    .report_collisions     (report_collisions),
    .report_errors         (report_errors)
  );

  // memories
  lane_mem #(
    .ARC_LANES (ARC_LANES)
  ) u_mem (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n),
    .scan_en         (scan_en),
    .test_bist_mode  (test_bist_mode),
    .bist_start      (mem_bist_start),
    .bist_done       (mem_bist_done),
    .bist_fail       (mem_bist_fail),
    .cache_req       (cache_req),
    .cache_we        (cache_we),
    .cache_addr      (cache_addr),
    .cache_wdata     (cache_wdata),
    .cache_rdata     (cache_rdata),
    .tag_req         (tag_req),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata),
    .score_req       (score_req),
    .score_we        (score_we),
    .score_addr      (score_addr),
    .score_wdata     (score_wdata),
    .score_rdata     (score_rdata),
    .token_ren       (token_ren),
    .token_raddr     (token_raddr),
    .token_rdata     (token_rdata),
    .token_wen       (token_wen),
    .token_waddr     (token_waddr),
    .token_wdata     (token_wdata),
    .ctx_req         (ctx_write || ctx_read),
    .ctx_we          (ctx_write),
    .ctx_addr        (ctx_write ? ctx_write_addr : ctx_read_addr),
    .ctx_wdata       (ctx_write_data),
    .ctx_rdata       (ctx_rdata)
  );

endmodule
