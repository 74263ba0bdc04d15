// Test control with the test-control register, the BIST crossings and the reset synchronizers
//
// The two-bit test-control register sits in the TCK domain and drives the
// static BIST mode and reset bypass through named buffers, which the timing
// constraints hold by case analysis. A BIST start flips a TCK toggle, which
// becomes one bist_start pulse in core_clk while BIST mode is 1. The lanes'
// done and fail flags come back through synchronizers, and a lane's flags count
// only once its done flag has been seen low after the start, so the BIST data
// register never reports the previous run's result.

module cluster_test
  import wfst_pkg::*;
(
  // TAP side
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tap_reset,
  input  logic             scan_setup_update,
  input  logic             bist_update,
  input  logic [1:0]       update_bits,
  output logic [1:0]       test_control,
  output logic [16:0]      bist_status,

  // reset pins and synchronized resets
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  output logic             core_rst_sync_n,
  output logic             reg_rst_sync_n,

  // static test controls
  output logic             bist_mode,
  output logic             bist_mode_core,

  // lanes
  output logic [LANES-1:0] lane_rst_n,
  output logic [LANES-1:0] lane_bist_start,
  input  logic [LANES-1:0] lane_bist_done,
  input  logic [LANES-1:0] lane_bist_fail
);

  // test-control register
  logic reset_bypass;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_control <= 2'b00;
    end else if (tap_reset) begin
      test_control <= 2'b00;
    end else if (scan_setup_update) begin
      test_control <= update_bits;
    end
  end

  BUFx2_ASAP7_75t_R u_hold_bist_mode (
    .A (test_control[0]),
    .Y (bist_mode)
  );

  BUFx2_ASAP7_75t_R u_hold_reset_bypass (
    .A (test_control[1]),
    .Y (reset_bypass)
  );

  // reset synchronizers
  sync_reset u_core_reset (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .bypass     (reset_bypass),
    .rst_sync_n (core_rst_sync_n)
  );

  sync_reset u_reg_reset (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .bypass     (reset_bypass),
    .rst_sync_n (reg_rst_sync_n)
  );

  // BIST start in TCK
  logic             bist_go;
  logic             start_toggle;
  logic             started;
  logic [LANES-1:0] done_seen;
  logic [LANES-1:0] fail_seen;
  logic [LANES-1:0] done_low_seen;
  logic [LANES-1:0] done_flag;
  logic [LANES-1:0] fail_flag;

  assign bist_go = bist_update && update_bits[0] && test_control[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_toggle <= 1'b0;
      started <= 1'b0;
    end else begin
      if (bist_go) begin
        start_toggle <= !start_toggle;
      end
      if (tap_reset || !test_control[0]) begin
        started <= 1'b0;
      end else if (bist_go) begin
        started <= 1'b1;
      end
    end
  end

  // BIST start in core_clk
  logic start_seen;
  logic start_last;
  logic bist_start;

  sync_bit u_mode_sync (
    .clk (core_clk),
    .d   (bist_mode),
    .q   (bist_mode_core)
  );

  sync_bit u_start_sync (
    .clk (core_clk),
    .d   (start_toggle),
    .q   (start_seen)
  );

  always_ff @(posedge core_clk) begin
    start_last <= start_seen;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= (start_seen != start_last) && bist_mode_core;
    end
  end

  // column registers towards the lanes and back
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic       rst_n_q;
    logic       start_q;
    logic [1:0] done_q;
    logic [1:0] fail_q;

    always_ff @(posedge core_clk) begin
      rst_n_q <= core_rst_sync_n;
      done_q <= {lane_bist_done[column + COLUMNS], lane_bist_done[column]};
      fail_q <= {lane_bist_fail[column + COLUMNS], lane_bist_fail[column]};
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        start_q <= 1'b0;
      end else begin
        start_q <= bist_start;
      end
    end

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int LANE = column + row * COLUMNS;

      assign lane_rst_n[LANE] = rst_n_q;
      assign lane_bist_start[LANE] = start_q;

      sync_bit u_done_sync (
        .clk (tck),
        .d   (done_q[row]),
        .q   (done_seen[LANE])
      );

      sync_bit u_fail_sync (
        .clk (tck),
        .d   (fail_q[row]),
        .q   (fail_seen[LANE])
      );
    end
  end

  // BIST status in TCK
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_low_seen <= '1;
    end else if (bist_go) begin
      done_low_seen <= '0;
    end else begin
      done_low_seen <= done_low_seen | ~done_seen;
    end
  end

  assign done_flag = done_seen & done_low_seen;
  assign fail_flag = fail_seen & done_low_seen;
  assign bist_status = {fail_flag, done_flag, started && !(&done_flag)};

endmodule
