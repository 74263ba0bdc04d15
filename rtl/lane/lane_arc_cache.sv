// Arc cache: direct-mapped line store in front of the graph, with a small line buffer
//
// A request sits in the request register in cycle 0, the tags and data banks
// are read in cycle 1, and in cycle 2 the tag is compared and a hit goes into
// the line buffer, whose head the arc units see in cycle 3. A miss takes the
// younger requests back into a replay queue, reads the line over AXI, writes
// and forwards it, and then replays them.

module lane_arc_cache
  import wfst_pkg::*;
#(
  parameter int ARC_LANES = wfst_pkg::ARC_LANES,
  parameter int META_W = 1,
  localparam int UNITS = (ARC_LANES < ARCS_PER_LINE) ? ARC_LANES : ARCS_PER_LINE,
  localparam int BANK_W = $clog2(ARC_LANES)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               flush,
  input  logic [ADDR_W-1:GRAPH_BASE_LSB]     graph_base,

  // requests from the fetch, never while busy
  input  logic                               req_valid,
  input  logic [STATE_W-1:0]                 req_line,
  input  logic                               req_sub,
  input  logic [META_W-1:0]                  req_meta,
  output logic                               busy,
  output logic                               empty,

  // line buffer head
  output logic                               head_valid,
  output logic [UNITS-1:0][ARC_W-1:0]        head_arcs,
  output logic [UNITS-1:0][BANK_W-1:0]       head_banks,
  output logic                               head_sub,
  output logic                               head_bad,
  output logic [META_W-1:0]                  head_meta,
  input  logic                               head_pop,

  // miss read
  output logic                               ar_valid,
  output logic [ADDR_W-1:0]                  ar_addr,
  input  logic                               ar_ready,
  input  logic                               fill_valid,
  input  logic [DATA_W-1:0]                  fill_data,
  input  logic [1:0]                         fill_resp,

  // statistics
  output logic                               miss,
  output logic                               read_error,

  // data banks and tags
  output logic [UNITS-1:0]                   cache_req,
  output logic [UNITS-1:0]                   cache_we,
  output logic [UNITS-1:0][7:0]              cache_addr,
  output logic [UNITS-1:0][63:0]             cache_wdata,
  input  logic [UNITS-1:0][63:0]             cache_rdata,
  output logic                               tag_req,
  output logic                               tag_we,
  output logic [7:0]                         tag_addr,
  output logic [31:0]                        tag_wdata,
  input  logic [31:0]                        tag_rdata
);

  // a line takes one row per unit at four units, two rows otherwise
  localparam int SUBLINES = (ARCS_PER_LINE + UNITS - 1) / UNITS;
  localparam int LINE_INDEX_W = (SUBLINES == 1) ? 8 : 7;
  localparam int TAG_W = STATE_W - LINE_INDEX_W;
  localparam int LINES = 1 << LINE_INDEX_W;
  localparam int DEPTH = LINE_BUFFER_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int BUFFER_COUNT_W = $clog2(DEPTH + 1);
  localparam int REQUEST_W = STATE_W + 1 + META_W;
  localparam int KEPT_W = ARC_W - OLABEL_W;
  localparam int ENTRY_W = UNITS * (KEPT_W + BANK_W) + 2 + META_W;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    FILL,
    REPLAY
  } miss_state_t;

  // Token bank of a destination state. Bits 15:7 of the slot hash are folded
  // with the three low bit pairs of the row, because line-aligned states
  // differ mostly in their low bits and would otherwise share one or two banks.
  function automatic logic [BANK_W-1:0] bank_of(input logic [STATE_W-1:0] state);
    logic [15:0] hash;
    logic [8:0]  bank_hash;
    hash = state[15:0] ^ {1'b0, state[23:9]} ^ {9'b0, state[23:17]};
    bank_hash = hash[15:7] ^ {7'b0, hash[1:0] ^ hash[3:2] ^ hash[5:4]};
    return BANK_W'(bank_hash % 9'(ARC_LANES));
  endfunction

  function automatic logic [7:0] row_of(input logic [LINE_INDEX_W-1:0] index, input logic sub);
    if (SUBLINES == 1) begin
      return 8'(index);
    end else begin
      return {index[6:0], sub};
    end
  endfunction

  // request pipeline
  logic                   s0_valid_q;
  logic [REQUEST_W-1:0]   s0_request_q;
  logic                   s1_valid_q;
  logic [REQUEST_W-1:0]   s1_request_q;
  logic                   s1_present_q;
  logic                   s2_valid_q;
  logic [REQUEST_W-1:0]   s2_request_q;
  logic                   s2_present_q;
  logic [STATE_W-1:0]     s0_line;
  logic                   s0_sub;
  logic [TAG_W-1:0]       s2_tag;

  logic [LINES-1:0]       present_q;
  logic                   squash_q;
  logic                   hit;
  logic                   miss_detect;

  miss_state_t            state_q;
  logic [REQUEST_W-1:0]   miss_request_q;
  logic [STATE_W-1:0]     miss_line;
  logic                   fill_bad_q;
  logic                   fill_sub_q;
  logic [DATA_W-1:0]      fill_line_q;
  logic                   fill_gated_clk;
  logic                   forward;
  logic                   fill_done;
  logic                   other_failed_q;
  logic                   other_hit_q;

  logic [2:0][REQUEST_W-1:0] replay_q;
  logic [1:0]             replay_count_q;
  logic                   replay_pop;

  assign s0_line = s0_request_q[REQUEST_W-1 -: STATE_W];
  assign s0_sub = s0_request_q[META_W];
  assign s2_tag = s2_request_q[REQUEST_W-1 -: TAG_W];
  assign miss_line = miss_request_q[REQUEST_W-1 -: STATE_W];

  // request register, fed by the fetch or by the replay queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= replay_pop || req_valid;
      s1_valid_q <= s0_valid_q && !squash_q;
      s2_valid_q <= s1_valid_q && !squash_q;
    end
  end

  always_ff @(posedge clk) begin
    s0_request_q <= replay_pop ? replay_q[0] : {req_line, req_sub, req_meta};
    s1_request_q <= s0_request_q;
    s1_present_q <= present_q[s0_line[LINE_INDEX_W-1:0]];
    s2_request_q <= s1_request_q;
    s2_present_q <= s1_present_q;
  end

  // macro requests in cycle 0, or the fill writes
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      int position;
      position = int'(fill_sub_q) * UNITS + unit;
      if (state_q == FILL) begin
        cache_req[unit] = !fill_bad_q && (position < ARCS_PER_LINE);
        cache_we[unit] = 1'b1;
        cache_addr[unit] = row_of(miss_line[LINE_INDEX_W-1:0], fill_sub_q);
      end else begin
        cache_req[unit] = s0_valid_q;
        cache_we[unit] = 1'b0;
        cache_addr[unit] = row_of(s0_line[LINE_INDEX_W-1:0], s0_sub);
      end
      cache_wdata[unit] = (position < ARCS_PER_LINE) ? fill_line_q[(position % ARCS_PER_LINE) * ARC_W +: ARC_W] : '0;
    end
    if (state_q == FILL) begin
      tag_req = !fill_bad_q && !fill_sub_q;
      tag_we = 1'b1;
      tag_addr = 8'(miss_line[LINE_INDEX_W-1:0]);
    end else begin
      tag_req = s0_valid_q;
      tag_we = 1'b0;
      tag_addr = 8'(s0_line[LINE_INDEX_W-1:0]);
    end
    tag_wdata = 32'(miss_line[STATE_W-1:LINE_INDEX_W]);
  end

  // tag compare in cycle 2
  assign hit = (s2_present_q || other_hit_q) && (tag_rdata[TAG_W-1:0] == s2_tag);
  assign miss_detect = s2_valid_q && !squash_q && !hit && !other_failed_q;
  assign miss = miss_detect;

  // presence bits, set a cycle after the fill starts and before any replay
  logic                    set_present_q;
  logic [LINE_INDEX_W-1:0] set_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_present_q <= 1'b0;
    end else begin
      set_present_q <= (state_q == FILL) && !fill_sub_q && !fill_bad_q;
    end
  end

  always_ff @(posedge clk) begin
    set_index_q <= miss_line[LINE_INDEX_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      present_q <= '0;
    end else if (set_present_q) begin
      present_q[set_index_q] <= 1'b1;
    end
  end

  // miss sequence
  assign fill_done = (int'(fill_sub_q) == SUBLINES - 1) || fill_bad_q;
  assign forward = (state_q == FILL) && (fill_bad_q || fill_sub_q == miss_request_q[META_W]);
  assign replay_pop = (state_q == REPLAY) && (replay_count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      squash_q <= 1'b0;
      fill_sub_q <= 1'b0;
    end else begin
      squash_q <= miss_detect;
      case (state_q)
        IDLE: begin
          if (miss_detect) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (ar_ready) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          fill_sub_q <= 1'b0;
          if (fill_valid) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          fill_sub_q <= !fill_sub_q;
          if (fill_done) begin
            state_q <= REPLAY;
          end
        end
        REPLAY: begin
          if (replay_count_q <= 2'd1) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (miss_detect) begin
      miss_request_q <= s2_request_q;
    end
    if (state_q == WAIT && fill_valid) begin
      fill_bad_q <= (fill_resp != 2'b00);
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (state_q == WAIT),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    fill_line_q <= fill_data;
  end

  // Other sub-line of a failed lookup. It is answered as failed without a
  // read, and it is the next request to reach cycle 2 after the forward,
  // because the fetch issues the two sub-lines of a line one after the other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_failed_q <= 1'b0;
    end else if (forward) begin
      other_failed_q <= (SUBLINES > 1) && fill_bad_q && !miss_request_q[META_W];
    end else if (s2_valid_q && !squash_q) begin
      other_failed_q <= 1'b0;
    end
  end

  // Other sub-line of a hit, or of a good fill that answered sub-line 0. A
  // flush between the two lookups clears only the presence bit, and the line
  // stays in the banks, so the other sub-line hits as well and a line is never
  // split between one good answer and a failed read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_hit_q <= 1'b0;
    end else if (forward) begin
      other_hit_q <= (SUBLINES > 1) && !fill_bad_q && !miss_request_q[META_W];
    end else if (s2_valid_q && !squash_q) begin
      other_hit_q <= (SUBLINES > 1) && hit && !s2_request_q[META_W];
    end
  end

  assign read_error = (state_q == FILL) && fill_bad_q;
  assign ar_valid = (state_q == READ);
  assign ar_addr = {graph_base, miss_line, 5'b0};

  // Replay queue. In the cycle after a miss the three requests behind it
  // are taken back in order, and they re-enter the request register once
  // the fill has been written, so they see the new line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count_q <= '0;
    end else if (squash_q) begin
      replay_count_q <= 2'(s2_valid_q) + 2'(s1_valid_q) + 2'(s0_valid_q);
    end else if (replay_pop) begin
      replay_count_q <= replay_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (squash_q) begin
      logic [1:0] fill_index;
      fill_index = '0;
      if (s2_valid_q) begin
        replay_q[fill_index] <= s2_request_q;
        fill_index = fill_index + 1'b1;
      end
      if (s1_valid_q) begin
        replay_q[fill_index] <= s1_request_q;
        fill_index = fill_index + 1'b1;
      end
      if (s0_valid_q) begin
        replay_q[fill_index] <= s0_request_q;
      end
    end else if (replay_pop) begin
      replay_q[0] <= replay_q[1];
      replay_q[1] <= replay_q[2];
    end
  end

  assign busy = (state_q != IDLE) || squash_q;

  // Line buffer. The slot at the write pointer is always free, because the
  // fetch counts every line from issue to pop, so it is written whenever
  // cycle 2 holds a request and only a hit or a forward advances it.
  logic [ENTRY_W-1:0]     entry [DEPTH];
  logic [PTR_W-1:0]       write_ptr_q;
  logic [PTR_W-1:0]       read_ptr_q;
  logic [BUFFER_COUNT_W-1:0]     count_q;
  logic                   push;
  logic [ENTRY_W-1:0]     push_entry;
  logic [UNITS-1:0][ARC_W-1:0] push_arcs;
  logic [UNITS-1:0][KEPT_W-1:0] push_kept;
  logic [UNITS-1:0][KEPT_W-1:0] head_kept;
  logic [UNITS-1:0][BANK_W-1:0] push_banks;
  logic [ENTRY_W-1:0]     head_entry;

  assign push = (s2_valid_q && !squash_q && (hit || other_failed_q)) || forward;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      int position;
      position = int'(miss_request_q[META_W]) * UNITS + unit;
      if (state_q == FILL) begin
        push_arcs[unit] = (position < ARCS_PER_LINE) ? fill_line_q[(position % ARCS_PER_LINE) * ARC_W +: ARC_W] : '0;
      end else begin
        push_arcs[unit] = cache_rdata[unit];
      end
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      push_kept[unit] = {push_arcs[unit][ARC_W-1], push_arcs[unit][ILABEL_W+WEIGHT_W+STATE_W-1:0]};
      push_banks[unit] = bank_of(push_arcs[unit][STATE_W-1:0]);
    end
    if (state_q == FILL) begin
      push_entry = {push_banks, push_kept, miss_request_q[META_W], fill_bad_q, miss_request_q[META_W-1:0]};
    end else begin
      push_entry = {push_banks, push_kept, s2_request_q[META_W], other_failed_q, s2_request_q[META_W-1:0]};
    end
  end

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic               gated_clk;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((s2_valid_q || forward) && write_ptr_q == PTR_W'(position)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= push_entry;
    end

    assign entry[position] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (int'(write_ptr_q) == DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      end
      if (head_pop) begin
        read_ptr_q <= (int'(read_ptr_q) == DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_q + BUFFER_COUNT_W'(push) - BUFFER_COUNT_W'(head_pop);
    end
  end

  assign head_entry = entry[read_ptr_q];
  assign head_valid = (count_q != '0);
  assign head_banks = head_entry[ENTRY_W-1 -: UNITS * BANK_W];
  assign head_kept = head_entry[ENTRY_W-UNITS*BANK_W-1 -: UNITS * KEPT_W];

  // the output label is not used in the lane
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      head_arcs[unit] = {head_kept[unit][KEPT_W-1], {OLABEL_W{1'b0}}, head_kept[unit][KEPT_W-2:0]};
    end
  end
  assign head_sub = head_entry[META_W + 1];
  assign head_bad = head_entry[META_W];
  assign head_meta = head_entry[META_W-1:0];

  assign empty = !s0_valid_q && !s1_valid_q && !s2_valid_q && (state_q == IDLE) && !squash_q
                 && (replay_count_q == '0) && (count_q == '0);

endmodule
