// Beam controller: histogram of the kept survivors and the next frame's beam

module lane_beam
  import wfst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            bin_shift,
  input  logic [COUNT_W-1:0]    token_target,
  input  logic [BEAM_W-1:0]     beam_min,
  input  logic [BEAM_W-1:0]     beam_max,

  // one stream-frame
  input  logic                  clear,
  input  logic                  kept,
  input  logic [COST_W-1:0]     kept_cost,
  input  logic                  compute,
  input  logic [BEAM_W-1:0]     beam,
  input  logic [COUNT_W-1:0]    survivors,
  output logic                  ready,
  output logic [BEAM_W-1:0]     next_beam
);

  localparam int WIDE_W = BEAM_W + 5;

  logic [15:0][COUNT_W-1:0] bins_q;
  logic                     bin_valid_q;
  logic [3:0]               bin_q;
  logic [COST_W-1:0]        shifted;
  logic                     running_q;
  logic                     adding_q;
  logic [3:0]               scan_q;
  logic [3:0]               added_q;
  logic [COUNT_W-1:0]       bin_count_q;
  logic [COUNT_W:0]         total_q;
  logic [COUNT_W:0]         total_next;
  logic                     found_q;
  logic [3:0]               found_bin_q;
  logic [WIDE_W-1:0]        wide;
  logic [WIDE_W-1:0]        step;

  // bin of a kept survivor
  assign shifted = kept_cost >> bin_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= kept;
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= (shifted > COST_W'(15)) ? 4'd15 : shifted[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bins_q <= '0;
    end else if (bin_valid_q) begin
      bins_q[bin_q] <= bins_q[bin_q] + 1'b1;
    end
  end

  // smallest bin whose running total reaches the target, one bin a cycle
  assign total_next = total_q + {1'b0, bin_count_q};

  always_ff @(posedge clk) begin
    bin_count_q <= bins_q[scan_q];
    added_q <= scan_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      running_q <= 1'b0;
      adding_q <= 1'b0;
      scan_q <= '0;
      total_q <= '0;
      found_q <= 1'b0;
      found_bin_q <= '0;
    end else begin
      if (compute) begin
        running_q <= 1'b1;
      end else if (running_q) begin
        scan_q <= scan_q + 1'b1;
        if (scan_q == 4'd15) begin
          running_q <= 1'b0;
        end
      end
      adding_q <= running_q;
      if (adding_q) begin
        total_q <= total_next;
        if (!found_q && total_next >= {1'b0, token_target}) begin
          found_q <= 1'b1;
          found_bin_q <= added_q;
        end
      end
    end
  end

  // next beam, clamped to the minimum and then the maximum
  logic [WIDE_W-1:0] candidate_q;
  logic [WIDE_W-1:0] narrowed_q;
  logic [WIDE_W-1:0] widened_q;
  logic              above_target_q;

  assign step = WIDE_W'(1) << bin_shift;

  logic [WIDE_W-1:0] step_q;

  always_ff @(posedge clk) begin
    step_q <= step;
    above_target_q <= (survivors > token_target);
    narrowed_q <= (WIDE_W'(found_bin_q) + 1'b1) << bin_shift;
    widened_q <= WIDE_W'(beam) + step_q;
    candidate_q <= above_target_q ? narrowed_q : widened_q;
  end

  always_comb begin
    wide = candidate_q;
    if (wide < WIDE_W'(beam_min)) begin
      wide = WIDE_W'(beam_min);
    end
    if (wide > WIDE_W'(beam_max)) begin
      wide = WIDE_W'(beam_max);
    end
  end

  // result a cycle after the last bin
  logic [2:0] finishing_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      finishing_q <= '0;
      ready <= 1'b0;
    end else begin
      finishing_q <= {finishing_q[1:0], adding_q && added_q == 4'd15};
      if (finishing_q[2]) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing_q[2]) begin
      next_beam <= wide[BEAM_W-1:0];
    end
  end

endmodule
