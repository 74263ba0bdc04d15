// Score stream distribution from the port to the lanes
//
// Beats enter a register slice at the port. A beat that the scheduler issues
// moves into a broadcast register with a valid for the lane named by
// score_stream[9:7], and from there into that lane's two-entry slice under its
// column. The scheduler issues to a lane only while the lane holds one of its
// two credits, which come back as the lane takes beats and keep a lane that
// takes a beat every second cycle fully fed.

module cluster_score
  import wfst_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         bist_mode,

  // score port
  input  logic                         score_valid,
  output logic                         score_ready,
  input  logic [DATA_W-1:0]            score_data,
  input  logic [9:0]                   score_stream,
  input  logic                         score_last,

  // head of the port, decided by the scheduler
  output logic                         head_valid,
  output logic [9:0]                   head_stream,
  output logic                         head_last,
  output logic [LANES-1:0]             lane_credit,
  input  logic                         issue,

  // lanes
  output logic [LANES-1:0]             lane_score_valid,
  input  logic [LANES-1:0]             lane_score_ready,
  output logic [LANES-1:0][DATA_W-1:0] lane_score_data,
  output logic [LANES-1:0][6:0]        lane_score_stream,
  output logic [LANES-1:0]             lane_score_last
);

  localparam int BEAT_W = DATA_W + 10 + 1;

  logic [DATA_W-1:0] head_data;

  // ingress slice, closed while the lanes run BIST
  skid_buffer #(
    .WIDTH (BEAT_W)
  ) u_ingress (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_stop   (bist_mode),
    .in_valid  (score_valid),
    .in_ready  (score_ready),
    .in_data   ({score_data, score_stream, score_last}),
    .out_valid (head_valid),
    .out_ready (issue),
    .out_data  ({head_data, head_stream, head_last})
  );

  // broadcast register
  logic [LANES-1:0]  broadcast_valid;
  logic [DATA_W-1:0] broadcast_data;
  logic [6:0]        broadcast_stream;
  logic              broadcast_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      broadcast_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        broadcast_valid[lane] <= issue && (head_stream[9:7] == 3'(lane));
      end
    end
  end

  // loaded on every cycle, because the valids qualify it
  always_ff @(posedge core_clk) begin
    broadcast_data <= head_data;
    broadcast_stream <= head_stream[6:0];
    broadcast_last <= head_last;
  end

  // lane slices and credits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       taken;
    logic [1:0] credit;

    /* verilator lint_off PINCONNECTEMPTY */
    skid_buffer #(
      .WIDTH    (DATA_W + 8),
      .CREDITED (1'b1)
    ) u_slice (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_stop   (1'b0),
      .in_valid  (broadcast_valid[lane]),
      .in_ready  (),
      .in_data   ({broadcast_data, broadcast_stream, broadcast_last}),
      .out_valid (lane_score_valid[lane]),
      .out_ready (lane_score_ready[lane]),
      .out_data  ({lane_score_data[lane], lane_score_stream[lane], lane_score_last[lane]})
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        taken <= 1'b0;
        credit <= 2'd2;
      end else begin
        taken <= lane_score_valid[lane] && lane_score_ready[lane];
        credit <= credit + 2'(taken) - 2'(issue && (head_stream[9:7] == 3'(lane)));
      end
    end

    assign lane_credit[lane] = (credit != 2'd0);
  end

endmodule
