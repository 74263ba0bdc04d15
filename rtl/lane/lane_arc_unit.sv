// Arc unit: cost of one arc slot and its decode prune
//
// In cycle 3 the unit presents the arc's score row to its replica. Cycle 4
// adds the weight while the replica is read, cycle 5 selects the score word
// and adds it, and cycle 6 compares the cost with the threshold. All sums
// saturate at the largest cost.

module lane_arc_unit
  import wfst_pkg::*;
#(
  parameter int ARC_LANES = wfst_pkg::ARC_LANES,
  localparam int BANK_W = $clog2(ARC_LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // cycle 3: the arc at the head of the line buffer
  input  logic [ARC_W-1:0]       arc,
  input  logic                   lookup,
  input  logic                   enable,
  input  logic [COST_W-1:0]      cost,
  input  logic [INDEX_W-1:0]     index,
  input  logic [BANK_W-1:0]      bank,
  output logic                   score_req,
  output logic [7:0]             score_addr,

  // cycle 5: the replica row
  input  logic [127:0]           score_rdata,

  // cycle 6
  input  logic [COST_W-1:0]      threshold,

  // token, registered at the end of cycle 6
  output logic                   token_valid,
  output logic                   token_pass,
  output logic [STATE_W-1:0]     token_state,
  output logic [COST_W-1:0]      token_cost,
  output logic [INDEX_W-1:0]     token_index,
  output logic [BANK_W-1:0]      token_bank,
  output logic                   busy,
  output logic                   evaluating
);

  localparam logic [COST_W-1:0] COST_MAX = '1;

  // arc fields
  logic [STATE_W-1:0]  destination;
  logic [WEIGHT_W-1:0] weight;
  logic [ILABEL_W-1:0] label;

  assign destination = arc[23:0];
  assign weight = arc[39:24];
  assign label = arc[50:40];

  assign score_req = lookup;
  assign score_addr = label[10:3];

  // cycle 4
  logic                v4_q;
  logic [STATE_W-1:0]  state4_q;
  logic [WEIGHT_W-1:0] weight4_q;
  logic [2:0]          word4_q;
  logic [COST_W-1:0]   cost4_q;
  logic [INDEX_W-1:0]  index4_q;
  logic [BANK_W-1:0]   bank4_q;
  logic [COST_W:0]     partial_sum;

  always_ff @(posedge clk) begin
    state4_q <= destination;
    weight4_q <= weight;
    word4_q <= label[2:0];
    cost4_q <= cost;
    index4_q <= index;
    bank4_q <= bank;
  end

  assign partial_sum = {1'b0, cost4_q} + {{(COST_W + 1 - WEIGHT_W){1'b0}}, weight4_q};

  // cycle 5
  logic                v5_q;
  logic [STATE_W-1:0]  state5_q;
  logic [2:0]          word5_q;
  logic [COST_W-1:0]   partial5_q;
  logic [INDEX_W-1:0]  index5_q;
  logic [BANK_W-1:0]   bank5_q;
  logic [SCORE_W-1:0]  score;
  logic [COST_W:0]     total_sum;

  always_ff @(posedge clk) begin
    state5_q <= state4_q;
    word5_q <= word4_q;
    partial5_q <= partial_sum[COST_W] ? COST_MAX : partial_sum[COST_W-1:0];
    index5_q <= index4_q;
    bank5_q <= bank4_q;
  end

  assign score = score_rdata[word5_q * SCORE_W +: SCORE_W];
  assign total_sum = {1'b0, partial5_q} + {{(COST_W + 1 - SCORE_W){1'b0}}, score};

  // cycle 6
  logic                v6_q;
  logic [STATE_W-1:0]  state6_q;
  logic [COST_W-1:0]   total6_q;
  logic [INDEX_W-1:0]  index6_q;
  logic [BANK_W-1:0]   bank6_q;

  always_ff @(posedge clk) begin
    state6_q <= state5_q;
    total6_q <= total_sum[COST_W] ? COST_MAX : total_sum[COST_W-1:0];
    index6_q <= index5_q;
    bank6_q <= bank5_q;
  end

  // token register
  always_ff @(posedge clk) begin
    token_pass <= (total6_q <= threshold);
    token_state <= state6_q;
    token_cost <= total6_q;
    token_index <= index6_q;
    token_bank <= bank6_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v4_q <= 1'b0;
      v5_q <= 1'b0;
      v6_q <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      v4_q <= enable;
      v5_q <= v4_q;
      v6_q <= v5_q;
      token_valid <= v6_q;
    end
  end

  assign busy = v4_q || v5_q || v6_q;
  assign evaluating = v6_q;

endmodule
