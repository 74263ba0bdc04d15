// Frontier reader: the previous frame's survivors of a stream, as a token queue
//
// A fresh stream yields its seed token. Otherwise the reader waits until no
// spill of the stream is pending, reads the stream context and fetches the
// survivors in bursts of up to 16 beats, each issued only when the queue has
// room for all its beats. A queue entry is one beat, and a token's index
// follows from its beat number.

module lane_frontier
  import wfst_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // configuration
  input  logic [2:0]                      lane,
  input  logic [ADDR_W-1:SURV_BASE_LSB]   surv_base,
  input  logic [STATE_W-1:0]              start_state,
  input  logic [BEAM_W-1:0]               beam_init,

  // a new stream-frame
  input  logic                            start,
  input  logic [6:0]                      stream,
  input  logic                            fresh,
  input  logic                            hold,

  // stream context
  output logic                            ctx_req,
  output logic [6:0]                      ctx_addr,
  input  logic                            ctx_grant,
  input  logic [63:0]                     ctx_rdata,

  output logic                            context_valid,
  output logic [FRAME_W-1:0]              frame,
  output logic [BEAM_W-1:0]               beam,

  // survivor reads
  output logic                            ar_valid,
  output logic [ADDR_W-1:0]               ar_addr,
  output logic [LEN_W-1:0]                ar_len,
  input  logic                            ar_ready,
  input  logic                            r_valid,
  input  logic [DATA_W-1:0]               r_data,
  input  logic [1:0]                      r_resp,
  output logic                            read_error,

  // tokens to the fetch
  output logic                            survivor_valid,
  output logic [STATE_W-1:0]              survivor_state,
  output logic [COST_W-1:0]               survivor_cost,
  output logic [INDEX_W-1:0]              survivor_index,
  input  logic                            survivor_pop,
  output logic                            finished
);

  localparam int DEPTH = FRONTIER_BEATS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int ROOM_W = $clog2(DEPTH + 1);
  localparam int BEAT_W = INDEX_W - 2;
  localparam int PAIR_W = STATE_W + COST_W;
  localparam int ENTRY_W = BEAT_W + 3 + 4 * PAIR_W;
  localparam int BURST_MAX = 16;
  localparam int BURST_MIN = 4;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    READ,
    WAIT,
    LOAD,
    RUN
  } state_t;

  state_t              state_q;
  logic [1:0]          wait_q;
  logic [6:0]          stream_q;
  logic [FRAME_W-1:0]  frame_q;
  logic [BEAM_W-1:0]   beam_q;
  logic                half_q;
  logic [BEAT_W:0]     beats_total_q;
  logic [BEAT_W:0]     beats_asked_q;
  logic [BEAT_W:0]     beats_received_q;
  logic [ROOM_W-1:0]   outstanding_q;
  logic [ROOM_W-1:0]   held_q;
  logic [COUNT_W-1:0]  context_count;
  logic [ROOM_W:0]     room;
  logic [BEAT_W:0]     remaining;
  logic [BEAT_W:0]     burst;
  logic                issue;
  logic                push;
  logic                pop_entry;
  logic                seed;

  assign context_count = ctx_rdata[25:16];

  // burst size: what remains, at most 16 beats and at most the free room
  always_comb begin
    room = (ROOM_W + 1)'(DEPTH) - (ROOM_W + 1)'(held_q) - (ROOM_W + 1)'(outstanding_q);
    remaining = beats_total_q - beats_asked_q;
    burst = remaining;
    if (burst > (BEAT_W + 1)'(BURST_MAX)) begin
      burst = (BEAT_W + 1)'(BURST_MAX);
    end
    if ((ROOM_W + 1)'(burst) > room) begin
      burst = (BEAT_W + 1)'(room);
    end
  end

  // The burst is sized a cycle ahead, and a read follows no read in the
  // cycle before, so the size never overstates the room.
  logic              burst_ok_q;
  logic [BEAT_W:0]   burst_q;
  logic              issued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_ok_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      burst_ok_q <= (state_q == RUN) && !start && (remaining != '0) && (burst != '0)
                    && (burst >= (BEAT_W + 1)'(BURST_MIN) || burst == remaining);
      issued_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    burst_q <= burst;
  end

  assign ar_valid = (state_q == RUN) && burst_ok_q && !issued_q;
  assign issue = ar_valid && ar_ready;
  assign ar_addr = {surv_base, lane, stream_q, half_q, beats_asked_q[BEAT_W-1:0], 5'b0};
  assign ar_len = LEN_W'(burst_q - 1'b1);

  assign ctx_req = (state_q == READ);
  assign ctx_addr = stream_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      beats_total_q <= '0;
      beats_asked_q <= '0;
      beats_received_q <= '0;
      outstanding_q <= '0;
    end else begin
      wait_q <= {wait_q[0], (state_q == READ) && ctx_grant};
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= fresh ? LOAD : HOLD;
          end
        end
        HOLD: begin
          if (!hold) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (ctx_grant) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (wait_q[1]) begin
            state_q <= RUN;
          end
        end
        LOAD: begin
          state_q <= RUN;
        end
        RUN: begin
          if (start) begin
            state_q <= fresh ? LOAD : HOLD;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      if (start) begin
        beats_total_q <= '0;
        beats_asked_q <= '0;
        beats_received_q <= '0;
      end else begin
        if (state_q == WAIT && wait_q[1]) begin
          beats_total_q <= (BEAT_W + 1)'((context_count + 10'd3) >> 2);
        end
        if (state_q == LOAD) begin
          beats_total_q <= (BEAT_W + 1)'(1);
          beats_asked_q <= (BEAT_W + 1)'(1);
          beats_received_q <= (BEAT_W + 1)'(1);
        end
        if (issue) begin
          beats_asked_q <= beats_asked_q + burst_q;
        end
        if (r_valid) begin
          beats_received_q <= beats_received_q + 1'b1;
        end
      end
      outstanding_q <= outstanding_q + (issue ? ROOM_W'(burst_q) : '0) - ROOM_W'(r_valid);
    end
  end

  // context of the stream-frame
  always_ff @(posedge clk) begin
    if (start) begin
      stream_q <= stream;
    end
    if (state_q == LOAD) begin
      frame_q <= '0;
      beam_q <= beam_init;
    end
    if (state_q == WAIT && wait_q[1]) begin
      frame_q <= ctx_rdata[15:0] + 1'b1;
      beam_q <= ctx_rdata[41:26];
      half_q <= ctx_rdata[0];
    end
  end

  assign context_valid = (state_q == RUN);
  assign frame = frame_q;
  assign beam = beam_q;

  // token queue, one beat per entry
  logic [ENTRY_W-1:0]  entry [DEPTH];
  logic [PTR_W-1:0]    write_ptr_q;
  logic [PTR_W-1:0]    read_ptr_q;
  logic [1:0]          slot_q;
  logic [ENTRY_W-1:0]  push_entry;
  logic [ENTRY_W-1:0]  head_entry;
  logic [BEAT_W-1:0]   beat_number;
  logic [COUNT_W-1:0]  tokens_left_q;
  logic [2:0]          head_tokens;
  logic [BEAT_W-1:0]   head_beat;

  assign seed = (state_q == LOAD);
  assign push = seed || (r_valid && r_resp == 2'b00);
  assign read_error = r_valid && r_resp != 2'b00;
  assign beat_number = beats_received_q[BEAT_W-1:0];

  always_ff @(posedge clk) begin
    if (state_q == WAIT && wait_q[1]) begin
      tokens_left_q <= context_count;
    end else if (r_valid) begin
      tokens_left_q <= (tokens_left_q > COUNT_W'(4)) ? tokens_left_q - COUNT_W'(4) : '0;
    end
  end

  always_comb begin
    if (seed) begin
      push_entry = {{BEAT_W{1'b0}}, 3'd1, {(3 * PAIR_W){1'b0}}, COST_W'(0), start_state};
    end else begin
      push_entry = {beat_number, (tokens_left_q > COUNT_W'(4)) ? 3'd4 : 3'(tokens_left_q),
                    r_data[4*64-17 -: PAIR_W], r_data[3*64-17 -: PAIR_W],
                    r_data[2*64-17 -: PAIR_W], r_data[1*64-17 -: PAIR_W]};
    end
  end

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic               gated_clk;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr_q == PTR_W'(position)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= push_entry;
    end

    assign entry[position] = entry_q;
  end

  assign head_entry = entry[read_ptr_q];
  assign head_beat = head_entry[ENTRY_W-1 -: BEAT_W];
  assign head_tokens = head_entry[4 * PAIR_W +: 3];
  // the fetch sees a registered token
  logic                out_valid_q;
  logic                load;

  assign load = (!out_valid_q || survivor_pop) && (held_q != '0);
  assign pop_entry = load && (3'(slot_q) + 3'd1 == head_tokens);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      held_q <= '0;
      slot_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (int'(write_ptr_q) == DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop_entry) begin
        read_ptr_q <= (int'(read_ptr_q) == DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
        slot_q <= '0;
      end else if (load) begin
        slot_q <= slot_q + 1'b1;
      end
      held_q <= held_q + ROOM_W'(push) - ROOM_W'(pop_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (survivor_pop) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      survivor_state <= head_entry[slot_q * PAIR_W +: STATE_W];
      survivor_cost <= head_entry[slot_q * PAIR_W + STATE_W +: COST_W];
      survivor_index <= {head_beat, slot_q};
    end
  end

  assign survivor_valid = out_valid_q;
  assign finished = (state_q == RUN) && (beats_received_q == beats_total_q) && (held_q == '0) && !out_valid_q;

endmodule
