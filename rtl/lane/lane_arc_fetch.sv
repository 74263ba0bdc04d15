// Arc fetch: issues survivors' lines to the cache and dispatches lines to the arc units
//
// The issue side finds each survivor's line count from the region bounds and
// issues one line a cycle, except for long states, which go one line at a time.
// The dispatch side masks the line-buffer head by its last-arc flags, checks
// them against the region, and releases the line only when every bank that its
// tokens address has queue room for them.

module lane_arc_fetch
  import wfst_pkg::*;
#(
  parameter int ARC_LANES = wfst_pkg::ARC_LANES,
  localparam int UNITS = (ARC_LANES < ARCS_PER_LINE) ? ARC_LANES : ARCS_PER_LINE,
  localparam int BANK_W = $clog2(ARC_LANES),
  localparam int CREDIT_W = $clog2((TOKEN_QUEUE_DEPTH + UNITS - 1) / UNITS * UNITS + 1),
  localparam int META_W = COST_W + INDEX_W + 3 + 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 decode,
  input  logic [STATE_W-1:0]                   region1,
  input  logic [STATE_W-1:0]                   region2,
  input  logic [STATE_W-1:0]                   region3,
  input  logic [STATE_W-1:0]                   region4,

  // survivors from the frontier
  input  logic                                 survivor_valid,
  input  logic [STATE_W-1:0]                   survivor_state,
  input  logic [COST_W-1:0]                    survivor_cost,
  input  logic [INDEX_W-1:0]                   survivor_index,
  output logic                                 survivor_pop,
  output logic                                 idle,

  // line requests
  output logic                                 req_valid,
  output logic [STATE_W-1:0]                   req_line,
  output logic                                 req_sub,
  output logic [META_W-1:0]                    req_meta,
  input  logic                                 cache_busy,

  // line buffer head
  input  logic                                 head_valid,
  input  logic [UNITS-1:0][ARC_W-1:0]          head_arcs,
  input  logic [UNITS-1:0][BANK_W-1:0]         head_banks,
  input  logic                                 head_sub,
  input  logic                                 head_bad,
  input  logic [META_W-1:0]                    head_meta,
  output logic                                 head_pop,

  // arc units in cycle 3
  output logic [UNITS-1:0]                     unit_lookup,
  output logic [UNITS-1:0]                     unit_enable,
  output logic [COST_W-1:0]                    unit_cost,
  output logic [INDEX_W-1:0]                   unit_index,

  // token queue credit
  input  logic [ARC_LANES-1:0][CREDIT_W-1:0]   credit,
  output logic [ARC_LANES-1:0][2:0]            reserve,
  output logic                                 reserve_valid,

  // statistics
  output logic [2:0]                           arcs_evaluated,
  output logic                                 format_error
);

  localparam int SUBLINES = (ARCS_PER_LINE + UNITS - 1) / UNITS;
  localparam int SLOT_W = $clog2(LINE_BUFFER_DEPTH + 1);

  // meta fields: cost, index, first, final, long, line number
  function automatic logic [META_W-1:0] pack_meta(
    input logic [COST_W-1:0]  cost,
    input logic [INDEX_W-1:0] index,
    input logic               first,
    input logic               final_line,
    input logic               long_state,
    input logic [5:0]         line_number
  );
    return {cost, index, first, final_line, long_state, line_number};
  endfunction

  // current survivor
  logic                current_valid_q;
  logic [STATE_W-1:0]  line_q;
  logic [COST_W-1:0]   cost_q;
  logic [INDEX_W-1:0]  index_q;
  logic [2:0]          lines_q;
  logic                long_q;
  logic [5:0]          line_number_q;
  logic                sub_q;
  logic                waiting_q;
  logic [SLOT_W-1:0]   slots_q;

  logic                issue;
  logic                last_sub;
  logic                survivor_finished;
  logic                long_result;
  logic                long_end;
  logic                take_next;
  logic [2:0]          next_lines;
  logic                next_long;

  assign issue = decode && current_valid_q && !waiting_q && !cache_busy && (int'(slots_q) < LINE_BUFFER_DEPTH);
  assign last_sub = (int'(sub_q) == SUBLINES - 1);

  assign req_valid = issue;
  assign req_line = line_q;
  assign req_sub = sub_q;
  assign req_meta = pack_meta(cost_q, index_q, (line_number_q == '0) && !sub_q,
                              !long_q && (line_number_q == 6'(lines_q - 3'd1)), long_q, line_number_q);

  // line count of the next survivor
  always_comb begin
    next_long = 1'b0;
    if (survivor_state < region1) begin
      next_lines = 3'd1;
    end else if (survivor_state < region2) begin
      next_lines = 3'd2;
    end else if (survivor_state < region3) begin
      next_lines = 3'd3;
    end else if (survivor_state < region4) begin
      next_lines = 3'd4;
    end else begin
      next_lines = 3'd0;
      next_long = 1'b1;
    end
  end

  assign survivor_finished = (issue && last_sub && !long_q && line_number_q == 6'(lines_q - 3'd1))
                             || (waiting_q && long_result && long_end);
  assign take_next = decode && (!current_valid_q || survivor_finished);
  assign survivor_pop = take_next && survivor_valid;
  assign idle = !current_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      waiting_q <= 1'b0;
      sub_q <= 1'b0;
    end else begin
      if (take_next) begin
        current_valid_q <= survivor_valid;
        waiting_q <= 1'b0;
        sub_q <= 1'b0;
      end else if (issue) begin
        sub_q <= last_sub ? 1'b0 : !sub_q;
        if (last_sub && long_q) begin
          waiting_q <= 1'b1;
        end
      end else if (waiting_q && long_result) begin
        waiting_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      line_q <= survivor_state;
      cost_q <= survivor_cost;
      index_q <= survivor_index;
      lines_q <= next_lines;
      long_q <= next_long;
      line_number_q <= '0;
    end else if ((issue && last_sub && !long_q) || (waiting_q && long_result)) begin
      line_q <= line_q + 1'b1;
      line_number_q <= line_number_q + 1'b1;
    end
  end

  // dispatch of the line-buffer head
  logic [COST_W-1:0]   head_cost;
  logic [INDEX_W-1:0]  head_index;
  logic                head_first;
  logic                head_final;
  logic                head_long;
  logic [5:0]          head_line_number;
  logic                ended_q;
  logic                ended_before;
  logic                ended_after;
  logic                final_sub;
  logic [UNITS-1:0]    last_flag;
  logic [UNITS-1:0]    mask;
  logic [ARC_LANES-1:0][2:0] needed;
  logic                room;
  logic                advance;

  assign {head_cost, head_index, head_first, head_final, head_long, head_line_number} = head_meta;

  assign ended_before = head_first ? 1'b0 : ended_q;
  assign final_sub = (int'(head_sub) == SUBLINES - 1);

  // arcs up to and including the first last-arc flag
  always_comb begin
    logic earlier_last;
    earlier_last = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      logic exists;
      exists = (int'(head_sub) * UNITS + unit) < ARCS_PER_LINE;
      last_flag[unit] = exists && !head_bad && head_arcs[unit][ARC_W-1];
      mask[unit] = exists && !head_bad && !ended_before && !earlier_last;
      earlier_last = earlier_last || last_flag[unit];
    end
  end

  // A failed line ends a long state, since its flags are unknown and the
  // lines after it may belong to another state.
  assign ended_after = ended_before || (|last_flag) || (head_long && head_bad);

  // queue room in every addressed bank
  always_comb begin
    room = 1'b1;
    for (int bank = 0; bank < ARC_LANES; bank++) begin
      needed[bank] = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (mask[unit] && head_banks[unit] == BANK_W'(bank)) begin
          needed[bank] = needed[bank] + 1'b1;
        end
      end
      if (CREDIT_W'(needed[bank]) > credit[bank]) begin
        room = 1'b0;
      end
    end
  end

  assign advance = head_valid && room;
  assign head_pop = advance;

  // the table applies the counts only with the advance, which arrives last
  assign reserve = needed;
  assign reserve_valid = advance;

  assign unit_lookup = head_valid ? mask : '0;
  assign unit_enable = advance ? mask : '0;
  assign unit_cost = head_cost;
  assign unit_index = head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_q <= 1'b0;
    end else if (advance) begin
      ended_q <= ended_after;
    end
  end

  // long states: the issue side waits for each line's flags, a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_result <= 1'b0;
    end else begin
      long_result <= advance && head_long && final_sub;
    end
  end

  always_ff @(posedge clk) begin
    long_end <= ended_after || (head_line_number == 6'(LONG_STATE_LINES - 1));
  end

  // Region check. A line with an error response has no arcs and no flags
  // and raises no format error itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error <= 1'b0;
    end else begin
      format_error <= advance && !head_bad && (
                        (!head_long && !ended_before && (|last_flag) && !head_final)
                        || (!head_long && head_final && final_sub && !ended_after)
                        || (head_long && final_sub && head_line_number == 6'(LONG_STATE_LINES - 1) && !ended_after));
    end
  end

  logic [2:0] enabled_count;

  always_comb begin
    enabled_count = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      enabled_count = enabled_count + 3'(unit_enable[unit]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arcs_evaluated <= '0;
    end else begin
      arcs_evaluated <= enabled_count;
    end
  end

  // line-buffer slots from issue to dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_q <= '0;
    end else begin
      slots_q <= slots_q + SLOT_W'(issue) - SLOT_W'(advance);
    end
  end

endmodule
