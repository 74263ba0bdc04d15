// Sequencer: takes a block, starts the decode on a free side, hands the closed side to the spill
//
// A command starts the score load and the frontier together. The decode starts
// when both are ready, the last decode has drained and the other table side is
// free, and it ends when no line is left anywhere before the token table. The
// next command is taken from then on, while the closed side drains and waits
// for the spill unit.

module lane_ctrl
  import wfst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // commands
  output logic                  cmd_open,
  input  logic                  take_valid,
  input  logic [6:0]            take_stream,
  input  logic                  take_fresh,
  output logic                  start,
  output logic [6:0]            stream,
  output logic                  fresh,

  // loading
  input  logic                  scores_loaded,
  input  logic                  scores_malformed,
  input  logic                  context_valid,
  input  logic [FRAME_W-1:0]    context_frame,
  input  logic [BEAM_W-1:0]     context_beam,
  output logic                  reload_hold,

  // decode
  output logic                  decode,
  output logic                  frame_start,
  output logic                  active_side,
  input  logic                  survivors_finished,
  input  logic                  fetch_idle,
  input  logic                  line_issued,
  input  logic                  cache_empty,
  input  logic                  units_busy,
  input  logic                  units_evaluating,
  input  logic                  table_busy,
  input  logic [COST_W-1:0]     table_best,
  input  logic [COUNT_W-1:0]    table_collisions,

  // events of the stream-frame
  input  logic [2:0]            arcs_evaluated,
  input  logic                  miss,
  input  logic                  read_error,
  input  logic                  format_error,

  // spill
  input  logic                  spill_busy,
  input  logic [6:0]            spill_stream,
  output logic                  spill_start,
  output logic                  spill_side,
  output logic [6:0]            spill_job_stream,
  output logic [FRAME_W-1:0]    spill_frame,
  output logic [BEAM_W-1:0]     spill_beam,
  output logic [COST_W-1:0]     spill_best,
  output logic                  spill_fresh,
  output logic [2:0]            spill_flags,
  output logic [17:0]           spill_arcs,
  output logic [31:0]           spill_decode_cycles,
  output logic [31:0]           spill_frame_cycles,
  output logic [16:0]           spill_misses,
  output logic [COUNT_W-1:0]    spill_collisions
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DECODE
  } phase_t;

  phase_t              phase_q;
  logic [6:0]          stream_q;
  logic                fresh_q;
  logic                side_q;
  logic                spill_side_q;
  logic                next_side_free;
  logic                decode_begin;
  logic                decode_end;

  // stream-frame counters
  logic [31:0]         frame_cycles_q;
  logic [31:0]         decode_clock_q;
  logic                issued_q;
  logic [31:0]         decode_cycles_q;
  logic [17:0]         arcs_q;
  logic [16:0]         misses_q;
  logic                read_error_q;
  logic                format_error_q;

  // drained stream-frame waiting for the spill unit
  logic                drain_q;
  logic [6:0]          drain_stream_q;
  logic [FRAME_W-1:0]  drain_frame_q;
  logic [BEAM_W-1:0]   drain_beam_q;
  logic                drain_fresh_q;
  logic [2:0]          drain_flags_q;
  logic [17:0]         drain_arcs_q;
  logic [31:0]         drain_decode_cycles_q;
  logic [31:0]         drain_frame_cycles_q;
  logic [16:0]         drain_misses_q;

  assign cmd_open = (phase_q == IDLE);
  assign start = take_valid && (phase_q == IDLE);
  assign stream = take_stream;
  assign fresh = take_fresh;

  assign next_side_free = !(spill_busy && spill_side_q == !side_q);
  assign decode_begin = (phase_q == LOAD) && scores_loaded && context_valid && !drain_q && next_side_free;
  assign decode_end = (phase_q == DECODE) && survivors_finished && fetch_idle && cache_empty && !units_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      side_q <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= LOAD;
          end
        end
        LOAD: begin
          if (decode_begin) begin
            phase_q <= DECODE;
            side_q <= !side_q;
          end
        end
        DECODE: begin
          if (decode_end) begin
            phase_q <= IDLE;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stream_q <= take_stream;
      fresh_q <= take_fresh;
    end
  end

  assign decode = (phase_q == DECODE);
  assign frame_start = decode_begin;
  assign active_side = side_q;

  // The survivors of a stream are not read while an earlier frame of it
  // is still between its decode and its stored context.
  assign reload_hold = (drain_q && drain_stream_q == stream_q) || (spill_busy && spill_stream == stream_q);

  // Counters from dispatch to the end of the decode. A frame evaluates at most
  // 512 x 64 x 4 arcs and misses at most once per sub-line request, 512 x 64
  // x 2 times, so neither count can overflow. The cycle counts wrap at 2^32,
  // like the cluster's counters that add them.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      frame_cycles_q <= '0;
      decode_clock_q <= '0;
      issued_q <= 1'b0;
      decode_cycles_q <= '0;
      arcs_q <= '0;
      misses_q <= '0;
      read_error_q <= 1'b0;
      format_error_q <= 1'b0;
    end else begin
      if (phase_q != IDLE) begin
        frame_cycles_q <= frame_cycles_q + 1'b1;
      end
      if (line_issued && !issued_q) begin
        issued_q <= 1'b1;
        decode_clock_q <= 32'd1;
      end else if (issued_q && phase_q == DECODE) begin
        decode_clock_q <= decode_clock_q + 1'b1;
      end
      if (units_evaluating) begin
        decode_cycles_q <= decode_clock_q;
      end
      arcs_q <= arcs_q + 18'(arcs_evaluated);
      if (miss) begin
        misses_q <= misses_q + 1'b1;
      end
      if (read_error) begin
        read_error_q <= 1'b1;
      end
      if (format_error) begin
        format_error_q <= 1'b1;
      end
    end
  end

  // closed side: drain, then hand over
  logic handover_q;

  assign spill_start = handover_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      handover_q <= 1'b0;
      spill_side_q <= 1'b0;
    end else begin
      handover_q <= drain_q && !table_busy && !spill_busy && !handover_q;
      if (decode_end) begin
        drain_q <= 1'b1;
      end else if (handover_q) begin
        drain_q <= 1'b0;
      end
      if (spill_start) begin
        spill_side_q <= side_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_end) begin
      drain_stream_q <= stream_q;
      drain_frame_q <= context_frame;
      drain_beam_q <= context_beam;
      drain_fresh_q <= fresh_q;
      drain_flags_q <= {format_error_q || format_error, read_error_q || read_error, scores_malformed};
      drain_arcs_q <= arcs_q;
      drain_decode_cycles_q <= decode_cycles_q;
      drain_frame_cycles_q <= frame_cycles_q;
      drain_misses_q <= misses_q;
    end
  end

  assign spill_side = side_q;
  assign spill_job_stream = drain_stream_q;
  assign spill_frame = drain_frame_q;
  assign spill_beam = drain_beam_q;
  assign spill_best = table_best;
  assign spill_fresh = drain_fresh_q;
  assign spill_flags = drain_flags_q;
  assign spill_arcs = drain_arcs_q;
  assign spill_decode_cycles = drain_decode_cycles_q;
  assign spill_frame_cycles = drain_frame_cycles_q;
  assign spill_misses = drain_misses_q;
  assign spill_collisions = table_collisions;

endmodule
