// Spill unit: final prune of a closed table side, survivor write-out and traceback record
//
// The scan reads the closed side's valid slots in slot order, keeps the entries
// within the beam of the frame's best cost and packs them, relative to that
// cost, four to a beat. A burst address goes out only when all its beats are
// queued. After the last write response the record follows, and after its
// response the stream context is stored and the stream-frame is reported.

module lane_spill
  import wfst_pkg::*;
#(
  parameter int ARC_LANES = wfst_pkg::ARC_LANES,
  localparam int BANK_W = $clog2(ARC_LANES)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // configuration
  input  logic [2:0]                      lane,
  input  logic [ADDR_W-1:SURV_BASE_LSB]   surv_base,
  input  logic [ADDR_W-1:TRACE_BASE_LSB]  trace_base,
  input  logic [3:0]                      bin_shift,
  input  logic [COUNT_W-1:0]              token_target,
  input  logic [BEAM_W-1:0]               beam_min,
  input  logic [BEAM_W-1:0]               beam_max,

  // the closed stream-frame
  input  logic                            start,
  input  logic                            side,
  input  logic [6:0]                      stream,
  input  logic [FRAME_W-1:0]              frame,
  input  logic [BEAM_W-1:0]               beam,
  input  logic [COST_W-1:0]               best,
  input  logic                            fresh,
  input  logic [2:0]                      flags,
  input  logic [17:0]                     arcs,
  input  logic [31:0]                     decode_cycles,
  input  logic [31:0]                     frame_cycles,
  input  logic [16:0]                     misses,
  input  logic [COUNT_W-1:0]              collisions,
  output logic                            busy,
  output logic [6:0]                      busy_stream,

  // scan of the closed side
  output logic                            scan_side,
  output logic [BANK_W-1:0]               scan_bank,
  output logic                            scan_load,
  output logic                            scan_take,
  input  logic                            scan_any,
  input  logic                            scan_rvalid,
  input  logic [TOKEN_W-1:0]              scan_rdata,

  // writes
  output logic                            aw_valid,
  input  logic                            aw_ready,
  output logic [ADDR_W-1:0]               aw_addr,
  output logic [LEN_W-1:0]                aw_len,
  output logic                            aw_class,
  input  logic                            aw_sent,
  output logic                            w_valid,
  input  logic                            w_ready,
  output logic [DATA_W-1:0]               w_data,
  output logic                            w_last,
  input  logic                            b_valid,
  input  logic                            b_class,
  input  logic [1:0]                      b_resp,

  // stream context
  output logic                            ctx_we,
  output logic [6:0]                      ctx_addr,
  output logic [63:0]                     ctx_wdata,

  // report
  output logic                            report_valid,
  output logic [6:0]                      report_stream,
  output logic [COUNT_W-1:0]              report_survivors,
  output logic                            report_empty,
  output logic                            report_hit,
  output logic [17:0]                     report_arcs,
  output logic [31:0]                     report_decode_cycles,
  output logic [31:0]                     report_frame_cycles,
  output logic [16:0]                     report_misses,
  output logic [COUNT_W-1:0]              report_collisions,
  output logic [3:0]                      report_errors
);

  localparam int DEPTH = SPILL_BEATS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int BEATS_W = $clog2(DEPTH + 1);
  localparam int ROOM = 4 * DEPTH;
  localparam int ROOM_W = $clog2(ROOM + 1);
  localparam logic [COST_W-1:0] COST_MAX = '1;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    FLUSH,
    WRITE,
    RECORD_PUSH,
    RECORD_ADDRESS,
    RECORD_DATA,
    RECORD_RESPONSE,
    CONTEXT,
    REPORT
  } state_t;

  state_t              state_q;

  // stream-frame under spill
  logic                side_q;
  logic [6:0]          stream_q;
  logic [FRAME_W-1:0]  frame_q;
  logic [BEAM_W-1:0]   beam_q;
  logic [COST_W-1:0]   best_q;
  logic [COST_W-1:0]   limit_q;
  logic                fresh_q;
  logic [2:0]          flags_q;
  logic [17:0]         arcs_q;
  logic [31:0]         decode_cycles_q;
  logic [31:0]         frame_cycles_q;
  logic [16:0]         misses_q;
  logic [COUNT_W-1:0]  collisions_q;
  logic [COST_W:0]     limit_sum;
  logic                write_error_q;

  assign limit_sum = {1'b0, best_q} + {{(COST_W + 1 - BEAM_W){1'b0}}, beam_q};

  // the first slot arrives three cycles after the start
  always_ff @(posedge clk) begin
    limit_q <= limit_sum[COST_W] ? COST_MAX : limit_sum[COST_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      side_q <= side;
      stream_q <= stream;
      frame_q <= frame;
      beam_q <= beam;
      best_q <= best;
      fresh_q <= fresh;
      flags_q <= flags;
      arcs_q <= arcs;
      decode_cycles_q <= decode_cycles;
      frame_cycles_q <= frame_cycles;
      misses_q <= misses;
      collisions_q <= collisions;
    end
  end

  // scan: one valid slot a cycle, with room kept for every slot in flight
  logic [BANK_W-1:0]   bank_q;
  logic [2:0]          flight_q;
  logic [1:0]          packed_q;
  logic [BEATS_W-1:0]  held_q;
  logic [ROOM_W:0]     used;
  logic                scan_end;
  logic                take;

  assign used = (ROOM_W + 1)'({held_q, 2'b00}) + (ROOM_W + 1)'(packed_q) + (ROOM_W + 1)'(flight_q);
  logic                loading_q;

  assign take = (state_q == SCAN) && !loading_q && scan_any && (used < (ROOM_W + 1)'(ROOM));
  assign scan_end = (state_q == SCAN) && !loading_q && !scan_any && (int'(bank_q) == ARC_LANES - 1);
  assign scan_load = loading_q;

  assign scan_side = side_q;
  assign scan_bank = bank_q;
  assign scan_take = take;

  // keep stage in the cycle the slot arrives
  logic                keep;
  logic                kept_q;
  logic [TOKEN_W-1:0]  kept_entry_q;
  logic [COUNT_W-1:0]  count_q;
  logic [COUNT_W-1:0]  kept_index_q;

  assign keep = scan_rvalid && (scan_rdata[47:24] <= limit_q) && (int'(count_q) < MAX_SURVIVORS);

  always_ff @(posedge clk) begin
    kept_entry_q <= scan_rdata;
    kept_index_q <= count_q;
  end

  // pack stage: relative cost, histogram, best survivor
  logic [COST_W-1:0]   relative;
  logic [3:0][TOKEN_W-1:0] pack_q;
  logic                beat_push;
  logic                best_found_q;
  logic [COUNT_W-1:0]  best_index_q;
  logic [STATE_W-1:0]  best_state_q;
  logic [BP_W-1:0]     best_bp_q;

  assign relative = kept_entry_q[47:24] - best_q;
  assign beat_push = (kept_q && kept_index_q[1:0] == 2'b11) || ((state_q == FLUSH) && (packed_q != '0))
                     || (state_q == RECORD_PUSH);

  always_ff @(posedge clk) begin
    if (start || beat_push) begin
      pack_q <= '0;
    end
    if (kept_q && !beat_push) begin
      pack_q[kept_index_q[1:0]] <= {kept_entry_q[63:48], relative, kept_entry_q[23:0]};
    end
    if (start) begin
      best_found_q <= 1'b0;
      best_index_q <= '0;
      best_state_q <= '0;
      best_bp_q <= '0;
    end else if (kept_q && relative == '0 && !best_found_q) begin
      best_found_q <= 1'b1;
      best_index_q <= kept_index_q;
      best_state_q <= kept_entry_q[23:0];
      best_bp_q <= kept_entry_q[63:48];
    end
  end

  // beat queue, which also carries the record
  logic [DATA_W-1:0]   record;
  logic [DATA_W-1:0]   beat [DEPTH];
  logic [PTR_W-1:0]    write_ptr_q;
  logic [PTR_W-1:0]    read_ptr_q;
  logic [DATA_W-1:0]   push_beat;

  always_comb begin
    push_beat = pack_q;
    if (state_q == RECORD_PUSH) begin
      push_beat = record;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (kept_q && kept_index_q[1:0] == 2'(slot)) begin
        push_beat[slot * TOKEN_W +: TOKEN_W] = {kept_entry_q[63:48], relative, kept_entry_q[23:0]};
      end
    end
  end

  for (genvar position = 0; position < DEPTH; position++) begin : g_beat
    logic              gated_clk;
    logic [DATA_W-1:0] beat_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_push && write_ptr_q == PTR_W'(position)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_q <= push_beat;
    end

    assign beat[position] = beat_q;
  end

  // bursts: the address goes out only when all its beats are queued
  logic [BEATS_W-1:0]  owed_q;
  logic [6:0]          beats_written_q;
  logic [7:0]          responses_q;
  logic                burst_ready;
  logic                address_pending_q;
  logic                send;
  logic                spill_response;
  logic                record_response;

  assign burst_ready = (state_q == SCAN || state_q == FLUSH || state_q == WRITE) && (owed_q == '0) && (held_q != '0)
                       && ((int'(held_q) == DEPTH) || (state_q == WRITE));
  assign send = (owed_q != '0) && !address_pending_q && w_ready;
  assign spill_response = b_valid && (b_class == WR_CLASS_SPILL);
  assign record_response = b_valid && (b_class == WR_CLASS_TRACE);

  // record beat
  logic                empty;
  logic [BEAM_W-1:0]   next_beam;
  logic                beam_ready;

  assign empty = (count_q == '0);

  always_comb begin
    record = '0;
    record[15:0] = frame_q;
    record[25:16] = {lane, stream_q};
    record[26] = empty;
    record[27] = fresh_q;
    record[28] = flags_q[0];
    record[29] = flags_q[1] || write_error_q;
    record[30] = flags_q[2];
    record[32 +: 10] = count_q;
    record[48 +: 10] = collisions_q;
    record[64 +: 24] = empty ? COST_MAX : best_q;
    record[96 +: 10] = best_index_q;
    record[128 +: 24] = best_state_q;
    record[160 +: 16] = best_bp_q;
    record[192 +: 16] = beam_q;
    record[208 +: 16] = next_beam;
    record[224 +: 16] = (arcs_q[17:16] != 2'b00) ? 16'hFFFF : arcs_q[15:0];
  end

  always_comb begin
    aw_valid = 1'b0;
    aw_addr = {surv_base, lane, stream_q, frame_q[0], beats_written_q, 5'b0};
    aw_len = LEN_W'(held_q - 1'b1);
    aw_class = WR_CLASS_SPILL;
    w_valid = (owed_q != '0) && !address_pending_q;
    w_data = beat[read_ptr_q];
    w_last = (owed_q == BEATS_W'(1));
    if (burst_ready) begin
      aw_valid = 1'b1;
    end
    if (state_q == RECORD_ADDRESS) begin
      aw_valid = 1'b1;
      aw_addr = {trace_base, lane, stream_q, frame_q[5:0], 5'b0};
      aw_len = '0;
      aw_class = WR_CLASS_TRACE;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      bank_q <= '0;
      flight_q <= '0;
      packed_q <= '0;
      held_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      owed_q <= '0;
      responses_q <= '0;
      kept_q <= 1'b0;
      count_q <= '0;
      write_error_q <= 1'b0;
      beats_written_q <= '0;
      address_pending_q <= 1'b0;
      loading_q <= 1'b0;
    end else begin
      kept_q <= keep;
      flight_q <= flight_q + 3'(take) - 3'(scan_rvalid) + 3'(keep) - 3'(kept_q);
      if (start) begin
        count_q <= '0;
        packed_q <= '0;
        bank_q <= '0;
        loading_q <= 1'b1;
        write_error_q <= 1'b0;
        beats_written_q <= '0;
      end else begin
        if (keep) begin
          count_q <= count_q + 1'b1;
        end
        if (beat_push) begin
          packed_q <= '0;
        end else if (kept_q) begin
          packed_q <= packed_q + 1'b1;
        end
        loading_q <= 1'b0;
        if (state_q == SCAN && !loading_q && !scan_any && int'(bank_q) != ARC_LANES - 1) begin
          bank_q <= bank_q + 1'b1;
          loading_q <= 1'b1;
        end
      end

      // beat queue and bursts
      if (beat_push) begin
        write_ptr_q <= (int'(write_ptr_q) == DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      end
      if (send) begin
        read_ptr_q <= (int'(read_ptr_q) == DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
      end
      held_q <= held_q + BEATS_W'(beat_push) - BEATS_W'(send);
      if (state_q == RECORD_ADDRESS && aw_ready) begin
        owed_q <= BEATS_W'(1);
      end else if (burst_ready && aw_ready) begin
        owed_q <= held_q;
        beats_written_q <= beats_written_q + 7'(held_q);
      end else if (send) begin
        owed_q <= owed_q - 1'b1;
      end
      responses_q <= responses_q + 8'(burst_ready && aw_ready) - 8'(spill_response);
      if (aw_valid && aw_ready) begin
        address_pending_q <= 1'b1;
      end else if (aw_sent) begin
        address_pending_q <= 1'b0;
      end
      if (b_valid && b_resp != 2'b00) begin
        write_error_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SCAN;
          end
        end
        SCAN: begin
              if (scan_end && flight_q == '0 && !keep && !kept_q) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          state_q <= WRITE;
        end
        WRITE: begin
          if (held_q == '0 && owed_q == '0 && responses_q == '0 && beam_ready) begin
            state_q <= RECORD_PUSH;
          end
        end
        RECORD_PUSH: begin
          state_q <= RECORD_ADDRESS;
        end
        RECORD_ADDRESS: begin
          if (aw_ready) begin
            state_q <= RECORD_DATA;
          end
        end
        RECORD_DATA: begin
          if (owed_q == '0) begin
            state_q <= RECORD_RESPONSE;
          end
        end
        RECORD_RESPONSE: begin
          if (record_response) begin
            state_q <= CONTEXT;
          end
        end
        CONTEXT: begin
          state_q <= REPORT;
        end
        REPORT: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // next beam from the histogram of the kept survivors
  lane_beam u_beam (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_shift    (bin_shift),
    .token_target (token_target),
    .beam_min     (beam_min),
    .beam_max     (beam_max),
    .clear        (start),
    .kept         (kept_q),
    .kept_cost    (relative),
    .compute      (state_q == FLUSH),
    .beam         (beam_q),
    .survivors    (count_q),
    .ready        (beam_ready),
    .next_beam    (next_beam)
  );

  // stream context: frame, survivors, next beam
  assign ctx_we = (state_q == CONTEXT);
  assign ctx_addr = stream_q;
  assign ctx_wdata = {22'b0, next_beam, count_q, frame_q};

  assign busy = (state_q != IDLE);
  assign busy_stream = stream_q;

  // report
  assign report_valid = (state_q == REPORT);
  assign report_stream = stream_q;
  assign report_survivors = count_q;
  assign report_empty = empty;
  assign report_hit = (misses_q == '0);
  assign report_arcs = arcs_q;
  assign report_decode_cycles = decode_cycles_q;
  assign report_frame_cycles = frame_cycles_q;
  assign report_misses = misses_q;
  assign report_collisions = collisions_q;
  assign report_errors = {flags_q[2], write_error_q, flags_q[1], flags_q[0]};

endmodule
