// Token table: hashed insert with recombination by minimum cost, two frame sides
//
// Each bank drains one token a cycle from its queue, reads the slot, keeps the
// smaller of the old and new entry by (cost, state, backpointer) and writes it
// back, and an insert that follows within two cycles on the same row takes the
// row from the younger pending result. The closed side is scanned for the
// spill through the same read ports, and the running minimum of the frame
// sets the prune threshold of the arc units.

module lane_token_table
  import wfst_pkg::*;
#(
  parameter int ARC_LANES = wfst_pkg::ARC_LANES,
  localparam int UNITS = (ARC_LANES < ARCS_PER_LINE) ? ARC_LANES : ARCS_PER_LINE,
  localparam int BANK_W = $clog2(ARC_LANES),
  localparam int LANE_DEPTH = (TOKEN_QUEUE_DEPTH + UNITS - 1) / UNITS,
  localparam int CREDIT_W = $clog2(UNITS * LANE_DEPTH + 1)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // frame control
  input  logic                                 frame_start,
  input  logic                                 active_side,
  input  logic [BEAM_W-1:0]                    beam,

  // tokens from the arc units, one per unit and cycle
  input  logic [UNITS-1:0]                     token_valid,
  input  logic [UNITS-1:0]                     token_pass,
  input  logic [UNITS-1:0][STATE_W-1:0]        token_state,
  input  logic [UNITS-1:0][COST_W-1:0]         token_cost,
  input  logic [UNITS-1:0][INDEX_W-1:0]        token_index,
  input  logic [UNITS-1:0][BANK_W-1:0]         token_bank,

  // queue credit: entries taken at dispatch, free entries returned
  input  logic [ARC_LANES-1:0][2:0]            reserve,
  input  logic                                 reserve_valid,
  output logic [ARC_LANES-1:0][CREDIT_W-1:0]   credit,

  // prune threshold and frame results
  output logic [COST_W-1:0]                    threshold,
  output logic [COST_W-1:0]                    frame_min,
  output logic [COUNT_W-1:0]                   collisions,
  output logic                                 busy,

  // scan of the closed side in slot order
  input  logic                                 scan_side,
  input  logic [BANK_W-1:0]                    scan_bank,
  input  logic                                 scan_load,
  input  logic                                 scan_take,
  output logic                                 scan_any,
  output logic                                 scan_rvalid,
  output logic [TOKEN_W-1:0]                   scan_rdata,

  // token banks
  output logic [1:0][ARC_LANES-1:0]            token_ren,
  output logic [1:0][ARC_LANES-1:0][6:0]       token_raddr,
  input  logic [1:0][ARC_LANES-1:0][63:0]      token_rdata,
  output logic [1:0][ARC_LANES-1:0]            token_wen,
  output logic [1:0][ARC_LANES-1:0][6:0]       token_waddr,
  output logic [1:0][ARC_LANES-1:0][63:0]      token_wdata
);

  localparam int CAPACITY = UNITS * LANE_DEPTH;
  localparam int LANE_W = $clog2(UNITS);
  localparam int LANE_PTR_W = $clog2(LANE_DEPTH);
  localparam logic [COST_W-1:0] COST_MAX = '1;

  // queue entry: index, cost, state
  localparam int ENTRY_W = INDEX_W + COST_W + STATE_W;

  // row of the slot hash
  function automatic logic [6:0] row_of(input logic [STATE_W-1:0] state);
    return state[6:0] ^ state[15:9] ^ state[23:17];
  endfunction

  // (cost, state, backpointer) order of two table entries
  function automatic logic entry_less(input logic [TOKEN_W-1:0] a, input logic [TOKEN_W-1:0] b);
    logic [TOKEN_W-1:0] key_a;
    logic [TOKEN_W-1:0] key_b;
    key_a = {a[47:24], a[23:0], a[63:48]};
    key_b = {b[47:24], b[23:0], b[63:48]};
    return key_a < key_b;
  endfunction

  function automatic logic [COST_W-1:0] cost_min(input logic [COST_W-1:0] a, input logic [COST_W-1:0] b);
    return (a < b) ? a : b;
  endfunction

  logic [1:0][ARC_LANES-1:0][127:0] valid_q;
  logic [6:0]                       scan_row;

  logic [ARC_LANES-1:0]             insert_ren;
  logic [ARC_LANES-1:0][6:0]        insert_raddr;
  logic [ARC_LANES-1:0]             r2_valid_q;
  logic [ARC_LANES-1:0][6:0]        r2_row_q;
  logic [ARC_LANES-1:0][TOKEN_W-1:0] result;
  logic [ARC_LANES-1:0]             collision;
  logic [ARC_LANES-1:0]             collision_q;
  logic [ARC_LANES-1:0]             bank_busy;

  for (genvar bank = 0; bank < ARC_LANES; bank++) begin : g_bank

    logic [UNITS-1:0]            push;
    logic [UNITS-1:0]            pruned;
    logic [UNITS-1:0][LANE_W-1:0] target;
    logic [LANE_W-1:0]           tail_q;
    logic [LANE_W-1:0]           head_q;
    logic [CREDIT_W-1:0]         count_q;
    logic [CREDIT_W-1:0]         credit_q;
    logic [2:0]                  push_count;
    logic [2:0]                  pruned_count;
    logic                        pop;
    logic [CREDIT_W-1:0]         credit_returned;
    logic [ENTRY_W-1:0]          lane_head [UNITS];
    logic [ENTRY_W-1:0]          head_entry;

    // Tokens for this bank go to consecutive lanes from the tail lane on, so
    // each lane is written at most once a cycle and the order is kept.
    always_comb begin
      int rank;
      rank = 0;
      push_count = '0;
      pruned_count = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        push[unit] = token_valid[unit] && token_pass[unit] && (token_bank[unit] == BANK_W'(bank));
        pruned[unit] = token_valid[unit] && !token_pass[unit] && (token_bank[unit] == BANK_W'(bank));
        target[unit] = LANE_W'((int'(tail_q) + rank) % UNITS);
        rank = rank + int'(push[unit]);
        push_count = push_count + 3'(push[unit]);
        pruned_count = pruned_count + 3'(pruned[unit]);
      end
    end

    for (genvar lane = 0; lane < UNITS; lane++) begin : g_lane
      logic                   write;
      logic [ENTRY_W-1:0]     write_data;
      logic [LANE_PTR_W-1:0]  write_ptr_q;
      logic [LANE_PTR_W-1:0]  read_ptr_q;
      logic [ENTRY_W-1:0]     entry [LANE_DEPTH];

      always_comb begin
        write = 1'b0;
        write_data = '0;
        for (int unit = 0; unit < UNITS; unit++) begin
          if (push[unit] && target[unit] == LANE_W'(lane)) begin
            write = 1'b1;
            write_data = write_data | {token_index[unit], token_cost[unit], token_state[unit]};
          end
        end
      end

      // lane storage, clocked only when an entry is written
      for (genvar position = 0; position < LANE_DEPTH; position++) begin : g_entry
        logic               gated_clk;
        logic [ENTRY_W-1:0] entry_q;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (write && write_ptr_q == LANE_PTR_W'(position)),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          entry_q <= write_data;
        end

        assign entry[position] = entry_q;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_ptr_q <= '0;
          read_ptr_q <= '0;
        end else begin
          if (write) begin
            write_ptr_q <= (int'(write_ptr_q) == LANE_DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
          end
          if (pop && head_q == LANE_W'(lane)) begin
            read_ptr_q <= (int'(read_ptr_q) == LANE_DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
          end
        end
      end

      assign lane_head[lane] = entry[read_ptr_q];
    end

    assign pop = (count_q != '0);
    assign credit_returned = credit_q + CREDIT_W'(pruned_count) + CREDIT_W'(pop);
    assign head_entry = lane_head[head_q];

    // pointers and credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
        credit_q <= CREDIT_W'(CAPACITY);
      end else begin
        if (pop) begin
          head_q <= (int'(head_q) == UNITS - 1) ? '0 : head_q + 1'b1;
        end
        tail_q <= LANE_W'((int'(tail_q) + int'(push_count)) % UNITS);
        count_q <= count_q + CREDIT_W'(push_count) - CREDIT_W'(pop);
        credit_q <= reserve_valid ? credit_returned - CREDIT_W'(reserve[bank]) : credit_returned;
      end
    end

    assign credit[bank] = credit_q;

    // Read stage. The row compares for both forwarding distances are made
    // here, a cycle ahead of the select, to keep them out of the loop.
    logic                r1_valid_q;
    logic [ENTRY_W-1:0]  r1_entry_q;
    logic [6:0]          r1_row;
    logic [6:0]          r1_row_q;
    logic                match_near;
    logic                match_far;
    logic                slot_valid;

    assign insert_ren[bank] = pop;
    assign insert_raddr[bank] = row_of(head_entry[STATE_W-1:0]);
    assign r1_row = r1_row_q;

    logic                w1_valid_q;
    logic [6:0]          w1_row_q;
    logic [TOKEN_W-1:0]  w1_entry_q;
    logic                w2_valid_q;
    logic [TOKEN_W-1:0]  w2_entry_q;

    assign match_near = r2_valid_q[bank] && (r2_row_q[bank] == r1_row);
    assign match_far = w1_valid_q && (w1_row_q == r1_row);
    assign slot_valid = valid_q[active_side][bank][r1_row];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r1_valid_q <= 1'b0;
      end else begin
        r1_valid_q <= pop;
      end
    end

    always_ff @(posedge clk) begin
      r1_entry_q <= head_entry;
      r1_row_q <= insert_raddr[bank];
    end

    // select stage
    logic                r2_match_near_q;
    logic                r2_match_far_q;
    logic [1:0]          r2_side_q;
    logic                r2_slot_valid_q;
    logic [TOKEN_W-1:0]  r2_new_q;
    logic [TOKEN_W-1:0]  older;
    logic [TOKEN_W-1:0]  current;
    logic                current_valid;
    logic                keep_new;
    logic                below_near;
    logic                below_far;
    logic                below_read;
    logic                below_older;
    logic [TOKEN_W-1:0]  read_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r2_valid_q[bank] <= 1'b0;
      end else begin
        r2_valid_q[bank] <= r1_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      r2_row_q[bank] <= r1_row;
      r2_match_near_q <= match_near;
      r2_match_far_q <= match_far;
      r2_side_q <= {active_side, !active_side};
      r2_slot_valid_q <= slot_valid;
      r2_new_q <= {{(BP_W - INDEX_W){1'b0}}, r1_entry_q};
    end

    // The one-cycle loop. The new entry is compared with every candidate at
    // once, and the registered matches only pick the answer, so the loop from
    // the distance-one result is one compare and two selects.
    assign read_entry = ({TOKEN_W{r2_side_q[0]}} & token_rdata[0][bank])
                        | ({TOKEN_W{r2_side_q[1]}} & token_rdata[1][bank]);
    assign older = r2_match_far_q ? w2_entry_q : read_entry;
    assign current = r2_match_near_q ? w1_entry_q : older;
    assign current_valid = r2_match_near_q || r2_match_far_q || r2_slot_valid_q;
    assign below_near = entry_less(r2_new_q, w1_entry_q);
    assign below_far = entry_less(r2_new_q, w2_entry_q);
    assign below_read = !r2_slot_valid_q || entry_less(r2_new_q, read_entry);
    assign below_older = r2_match_far_q ? below_far : below_read;
    assign keep_new = r2_match_near_q ? below_near : below_older;
    assign result[bank] = keep_new ? r2_new_q : current;
    assign collision[bank] = r2_valid_q[bank] && current_valid && (current[STATE_W-1:0] != r2_new_q[STATE_W-1:0]);

    // results still on their way into the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        w1_valid_q <= 1'b0;
        w2_valid_q <= 1'b0;
      end else begin
        w1_valid_q <= r2_valid_q[bank];
        w2_valid_q <= w1_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      w1_row_q <= r2_row_q[bank];
      w1_entry_q <= result[bank];
      w2_entry_q <= w1_entry_q;
    end

    assign bank_busy[bank] = (count_q != '0) || r1_valid_q || r2_valid_q[bank] || w1_valid_q || w2_valid_q;
  end

  // Valid bits: set by inserts, and a side is cleared in the cycle after its
  // decode starts, long before its first insert. The scan works on a copy.
  logic frame_started_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started_q <= 1'b0;
    end else begin
      frame_started_q <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (frame_started_q) begin
      valid_q[active_side] <= '0;
    end else begin
      for (int bank = 0; bank < ARC_LANES; bank++) begin
        if (r2_valid_q[bank]) begin
          valid_q[active_side][bank][r2_row_q[bank]] <= 1'b1;
        end
      end
    end
  end

  // macro ports: inserts on the active side, the scan on the closed one
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int bank = 0; bank < ARC_LANES; bank++) begin
        logic insert_here;
        logic scan_here;
        insert_here = (active_side == 1'(side));
        scan_here = scan_take && (scan_side == 1'(side)) && (scan_bank == BANK_W'(bank));
        token_ren[side][bank] = (insert_here && insert_ren[bank]) || scan_here;
        token_raddr[side][bank] = scan_here ? scan_row : insert_raddr[bank];
        token_wen[side][bank] = insert_here && r2_valid_q[bank];
        token_waddr[side][bank] = r2_row_q[bank];
        token_wdata[side][bank] = result[bank];
      end
    end
  end

  // Scan. The bank's valid bits are copied when the scan reaches it, so
  // that the search for the next row only loops through this copy.
  function automatic logic [6:0] first_row(input logic [127:0] bits);
    logic [127:0]    any;
    logic [6:0]      row [128];
    for (int position = 0; position < 128; position++) begin
      any[position] = bits[position];
      row[position] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        logic low_any;
        low_any = any[2 * node];
        row[node] = low_any ? row[2 * node] : (row[2 * node + 1] | 7'(1 << level));
        any[node] = low_any || any[2 * node + 1];
      end
    end
    return row[0];
  endfunction

  logic [127:0] scan_bits_q;

  always_ff @(posedge clk) begin
    if (scan_load) begin
      scan_bits_q <= valid_q[scan_side][scan_bank];
    end else if (scan_take) begin
      scan_bits_q[scan_row] <= 1'b0;
    end
  end

  assign scan_any = |scan_bits_q;
  assign scan_row = first_row(scan_bits_q);

  logic [1:0]        scan_take_q;
  logic [BANK_W-1:0] scan_bank_q [2];
  logic              scan_side_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_take_q <= '0;
    end else begin
      scan_take_q <= {scan_take_q[0], scan_take};
    end
  end

  always_ff @(posedge clk) begin
    scan_bank_q[0] <= scan_bank;
    scan_bank_q[1] <= scan_bank_q[0];
    scan_side_q[0] <= scan_side;
    scan_side_q[1] <= scan_side_q[0];
  end

  assign scan_rvalid = scan_take_q[1];
  assign scan_rdata = token_rdata[scan_side_q[1]][scan_bank_q[1]];

  // Running minimum over all tokens of the frame, three stages deep. It
  // reaches the threshold late, which only lets more tokens pass.
  logic [1:0][COST_W-1:0] pair_min_q;
  logic                   pair_valid_q;
  logic [COST_W-1:0]      line_min_q;
  logic                   line_valid_q;
  logic [COST_W-1:0]      frame_min_q;
  logic [COST_W-1:0]      threshold_q;
  logic [COST_W:0]        threshold_sum;
  logic [3:0][COST_W-1:0] unit_cost;

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      unit_cost[unit] = COST_MAX;
      if (unit < UNITS) begin
        if (token_valid[unit]) begin
          unit_cost[unit] = token_cost[unit];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      line_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= |token_valid;
      line_valid_q <= pair_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pair_min_q[0] <= cost_min(unit_cost[0], unit_cost[1]);
    pair_min_q[1] <= cost_min(unit_cost[2], unit_cost[3]);
    line_min_q <= cost_min(pair_min_q[0], pair_min_q[1]);
  end

  assign threshold_sum = {1'b0, frame_min_q} + {{(COST_W + 1 - BEAM_W){1'b0}}, beam};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      frame_min_q <= COST_MAX;
      threshold_q <= COST_MAX;
    end else begin
      if (line_valid_q) begin
        frame_min_q <= cost_min(frame_min_q, line_min_q);
      end
      threshold_q <= threshold_sum[COST_W] ? COST_MAX : threshold_sum[COST_W-1:0];
    end
  end

  assign frame_min = frame_min_q;
  assign threshold = threshold_q;

  // collisions of the frame, saturating
  logic [COUNT_W-1:0] collisions_q;
  logic [COUNT_W+2:0] collision_sum;

  always_comb begin
    collision_sum = {3'b000, collisions_q};
    for (int bank = 0; bank < ARC_LANES; bank++) begin
      collision_sum = collision_sum + (COUNT_W + 3)'(collision_q[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_q <= '0;
    end else begin
      collision_q <= collision;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      collisions_q <= '0;
    end else if (collision_sum > (COUNT_W + 3)'({COUNT_W{1'b1}})) begin
      collisions_q <= '1;
    end else begin
      collisions_q <= collision_sum[COUNT_W-1:0];
    end
  end

  assign collisions = collisions_q;

  assign busy = (|token_valid) || (|bank_busy) || pair_valid_q || line_valid_q || (|collision_q);

endmodule
