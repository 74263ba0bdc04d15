// Scan shift of the lane netlist alone

`timescale 1ns / 1ps

module lane_scan_tb;

  logic core_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int max_length;
  int seed;
  string chain_list;

  // shift clock, 100 MHz
  initial begin
    core_clk = 0;
    forever #5 core_clk = ~core_clk;
  end

  // every functional input is held low in shift
  wfst_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .cmd_valid        (1'b0),
    .cmd_ready        (),
    .cmd_stream       ('0),
    .cmd_fresh        (1'b0),
    .done_valid       (),
    .done_stream      (),
    .done_survivors   (),
    .done_empty       (),
    .done_hit         (),
    .done_arcs        (),
    .done_decode_cycles (),
    .done_frame_cycles (),
    .done_misses      (),
    .done_evictions   (),
    .done_errors      (),
    .score_valid      (1'b0),
    .score_ready      (),
    .score_data       ('0),
    .score_stream     ('0),
    .score_last       (1'b0),
    .rd_ar_valid      (),
    .rd_ar_ready      (1'b0),
    .rd_ar_addr       (),
    .rd_ar_len        (),
    .rd_ar_class      (),
    .rd_r_valid       (1'b0),
    .rd_r_data        ('0),
    .rd_r_class       (1'b0),
    .rd_r_resp        ('0),
    .rd_r_last        (1'b0),
    .wr_aw_valid      (),
    .wr_aw_ready      (1'b0),
    .wr_aw_addr       (),
    .wr_aw_len        (),
    .wr_aw_class      (),
    .wr_w_valid       (),
    .wr_w_ready       (1'b0),
    .wr_w_data        (),
    .wr_w_last        (),
    .wr_b_valid       (1'b0),
    .wr_b_class       (1'b0),
    .wr_b_resp        ('0),
    .cfg_lane         ('0),
    .cfg_flush        (1'b0),
    .cfg_graph_base   ('0),
    .cfg_surv_base    ('0),
    .cfg_trace_base   ('0),
    .cfg_start_state  ('0),
    .cfg_region1      ('0),
    .cfg_region2      ('0),
    .cfg_region3      ('0),
    .cfg_region4      ('0),
    .cfg_beam_init    ('0),
    .cfg_beam_min     ('0),
    .cfg_beam_max     ('0),
    .cfg_token_target ('0),
    .cfg_bin_shift    ('0),
    .bist_start       (1'b0),
    .bist_done        (),
    .bist_fail        (),
    .test_bist_mode   (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_check #(.CHAINS(8)) check (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 3000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("chains=%s", chain_list))
      check.read_expected(chain_list);
    check.run(max_length, seed);
    check.report();
    $finish;
  end

endmodule
