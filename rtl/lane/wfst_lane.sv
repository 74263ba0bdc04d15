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
  output logic [15:0]           done_arcs,
  output logic [15:0]           done_decode_cycles,
  output logic [15:0]           done_frame_cycles,
  output logic [7:0]            done_misses,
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

endmodule
