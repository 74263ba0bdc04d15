// Batch scheduler, with dispatch tied to score arrival, the stream history and done collection
//
// The beat at the head of the score port goes to its lane when the lane has a
// score credit, and a beat that opens a block also dispatches its stream, which
// needs CONTROL.enable, no BIST and a lane that can take a command. A beat that
// cannot go holds the port. Blocks close on score_last or their 128th beat, as
// the lanes count, and a table of started streams gives cmd_fresh. The lanes'
// done reports are summed per column, per half and at the root on their way to
// the counters.

module cluster_sched
  import wfst_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          enable,
  input  logic                          bist_mode,

  // head of the score port
  input  logic                          head_valid,
  input  logic [9:0]                    head_stream,
  input  logic                          head_last,
  input  logic [LANES-1:0]              lane_credit,
  output logic                          issue,

  // STREAM_RESET writes
  input  logic                          stream_reset,
  input  logic [9:0]                    stream_reset_stream,

  // lane commands
  output logic [LANES-1:0]              cmd_valid,
  input  logic [LANES-1:0]              cmd_ready,
  output logic [LANES-1:0][6:0]         cmd_stream,
  output logic [LANES-1:0]              cmd_fresh,

  // lane reports
  input  logic [LANES-1:0]              done_valid,
  input  logic [LANES-1:0]              done_empty,
  input  logic [LANES-1:0]              done_hit,
  input  logic [LANES-1:0][17:0]        done_arcs,
  input  logic [LANES-1:0][31:0]        done_decode_cycles,
  input  logic [LANES-1:0][31:0]        done_frame_cycles,
  input  logic [LANES-1:0][16:0]        done_misses,
  input  logic [LANES-1:0][COUNT_W-1:0] done_evictions,
  input  logic [LANES-1:0][3:0]         done_errors,

  // to the registers
  output logic [LANES-1:0]              lane_busy,
  output logic [3:0]                    add_frames,
  output logic [3:0]                    add_empty,
  output logic [20:0]                   add_arcs,
  output logic [20:0]                   add_hit_arcs,
  output logic [31:0]                   add_hit_cycles,
  output logic [31:0]                   add_frame_cycles,
  output logic [19:0]                   add_misses,
  output logic [12:0]                   add_evictions,
  output logic [3:0]                    add_errors
);

  localparam int STREAMS = LANES * STREAMS_PER_LANE;

  // lane state
  logic [LANES-1:0]      block_open;
  logic [LANES-1:0][6:0] block_beats;
  logic [LANES-1:0]      available;
  logic [LANES-1:0][1:0] hold;
  logic [LANES-1:0][1:0] outstanding;
  logic [LANES-1:0]      root_done;

  // head decision
  logic [2:0]       head_lane;
  logic             head_first;
  logic [LANES-1:0] can_dispatch;
  logic             dispatch;

  assign head_lane = head_stream[9:7];
  assign head_first = !block_open[head_lane];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_can_dispatch
    assign can_dispatch[lane] = enable && available[lane] && (hold[lane] == 2'd0);
  end

  assign issue = head_valid && !bist_mode && lane_credit[head_lane] &&
                 (!head_first || can_dispatch[head_lane]);
  assign dispatch = issue && head_first;

  // blocks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_block
    logic issued;

    assign issued = issue && (head_lane == 3'(lane));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        block_open[lane] <= 1'b0;
        block_beats[lane] <= 7'd0;
      end else if (issued) begin
        if (head_first) begin
          block_open[lane] <= !head_last;
          block_beats[lane] <= 7'd1;
        end else begin
          block_open[lane] <= !head_last && (block_beats[lane] != 7'd127);
          block_beats[lane] <= block_beats[lane] + 7'd1;
        end
      end
    end
  end

  // started table
  logic [STREAMS-1:0] started;
  logic               mark;
  logic [9:0]         mark_stream;
  logic               unmark;
  logic [9:0]         unmark_stream;
  logic               fresh;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark <= 1'b0;
      unmark <= 1'b0;
    end else begin
      mark <= dispatch;
      unmark <= stream_reset;
    end
  end

  always_ff @(posedge core_clk) begin
    mark_stream <= head_stream;
    unmark_stream <= stream_reset_stream;
  end

  // A STREAM_RESET in the same cycle as the dispatch mark counts as later.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_started
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        started[stream] <= 1'b0;
      end else if (unmark && (unmark_stream == 10'(stream))) begin
        started[stream] <= 1'b0;
      end else if (mark && (mark_stream == 10'(stream))) begin
        started[stream] <= 1'b1;
      end
    end
  end

  // a reset still being written counts as done
  assign fresh = !started[head_stream] || (unmark && (unmark_stream == head_stream));

  // command broadcast register
  logic [LANES-1:0] broadcast_valid;
  logic [6:0]       broadcast_stream;
  logic             broadcast_fresh;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      broadcast_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        broadcast_valid[lane] <= dispatch && (head_lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    broadcast_stream <= head_stream[6:0];
    broadcast_fresh <= fresh;
  end

  // lane command registers under the columns
  for (genvar lane = 0; lane < LANES; lane++) begin : g_command
    logic column_available;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cmd_valid[lane] <= 1'b0;
      end else if (broadcast_valid[lane]) begin
        cmd_valid[lane] <= 1'b1;
      end else if (cmd_ready[lane]) begin
        cmd_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (broadcast_valid[lane]) begin
        cmd_stream[lane] <= broadcast_stream;
        cmd_fresh[lane] <= broadcast_fresh;
      end
    end

    // The lane's ready reaches the decision two cycles late, so a dispatch
    // holds its lane for three cycles, until the command is in the column
    // register and its absence is no longer reported.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        column_available <= 1'b0;
        available[lane] <= 1'b0;
        hold[lane] <= 2'd0;
      end else begin
        column_available <= cmd_ready[lane] && !cmd_valid[lane];
        available[lane] <= column_available;
        if (dispatch && (head_lane == 3'(lane))) begin
          hold[lane] <= 2'd3;
        end else if (hold[lane] != 2'd0) begin
          hold[lane] <= hold[lane] - 2'd1;
        end
      end
    end

    // busy from dispatch to done report
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        outstanding[lane] <= 2'd0;
      end else begin
        outstanding[lane] <= outstanding[lane] + 2'(dispatch && (head_lane == 3'(lane))) -
                             2'(root_done[lane]);
      end
    end

    assign lane_busy[lane] = (outstanding[lane] != 2'd0);
  end

  // done reports, summed per column

  // A count passes the sums as its low 16 bits with their carries and,
  // beside them, its high bits, and the root joins the two a cycle later.
  // That keeps every adder behind a wire along the strip as short as for
  // 16-bit counts.

  // The adder starts from the registers and the valids choose its result, so
  // the masking is off the carry path.
  function automatic logic [16:0] pair_sum(input logic [15:0] a, input logic [15:0] b, input logic [1:0] take);
    case (take)
      2'b01:   pair_sum = 17'(a);
      2'b10:   pair_sum = 17'(b);
      2'b11:   pair_sum = 17'(a) + 17'(b);
      default: pair_sum = 17'd0;
    endcase
  endfunction

  // The half adds its two columns in two independent 9-bit parts and keeps
  // the low part's carry, which the trunk register adds a cycle later. A
  // whole 17-bit carry chain after the wire along the strip missed the clock.
  function automatic logic [18:0] split_sum(input logic [16:0] a, input logic [16:0] b);
    logic [9:0] low;
    logic [8:0] high;
    low = 10'(a[8:0]) + 10'(b[8:0]);
    high = 9'(a[16:9]) + 9'(b[16:9]);
    split_sum = {low[9], high, low[8:0]};
  endfunction

  function automatic logic [17:0] join_sum(input logic [18:0] split);
    join_sum = {split[17:9] + 9'(split[18]), split[8:0]};
  endfunction

  // the same for the 11-bit collision counts, in 6-bit and 5-bit parts
  function automatic logic [12:0] split_sum_short(input logic [10:0] a, input logic [10:0] b);
    logic [6:0] low;
    logic [5:0] high;
    low = 7'(a[5:0]) + 7'(b[5:0]);
    high = 6'(a[10:6]) + 6'(b[10:6]);
    split_sum_short = {low[6], high, low[5:0]};
  endfunction

  function automatic logic [11:0] join_sum_short(input logic [12:0] split);
    join_sum_short = {split[11:6] + 6'(split[12]), split[5:0]};
  endfunction

  // and for the high 16 bits of the cycle counts, in 8-bit parts, wrapping
  function automatic logic [16:0] split_sum_wrap(input logic [15:0] a, input logic [15:0] b);
    logic [8:0] low;
    logic [7:0] high;
    low = 9'(a[7:0]) + 9'(b[7:0]);
    high = a[15:8] + b[15:8];
    split_sum_wrap = {low[8], high, low[7:0]};
  endfunction

  function automatic logic [15:0] join_sum_wrap(input logic [16:0] split);
    join_sum_wrap = {split[15:8] + 8'(split[16]), split[7:0]};
  endfunction

  logic [COLUMNS-1:0][1:0]  column_done;
  logic [COLUMNS-1:0][1:0]  column_frames;
  logic [COLUMNS-1:0][1:0]  column_empty;
  logic [COLUMNS-1:0][16:0] column_arcs;
  logic [COLUMNS-1:0][2:0]  column_arcs_high;
  logic [COLUMNS-1:0][16:0] column_hit_arcs;
  logic [COLUMNS-1:0][2:0]  column_hit_arcs_high;
  logic [COLUMNS-1:0][16:0] column_hit_cycles;
  logic [COLUMNS-1:0][15:0] column_hit_cycles_high;
  logic [COLUMNS-1:0][16:0] column_frame_cycles;
  logic [COLUMNS-1:0][15:0] column_frame_cycles_high;
  logic [COLUMNS-1:0][16:0] column_misses;
  logic [COLUMNS-1:0][1:0]  column_misses_high;
  logic [COLUMNS-1:0][10:0] column_evictions;
  logic [COLUMNS-1:0][3:0]  column_errors;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_sum
    logic [1:0]       valid;
    logic [1:0]       hit;
    logic [1:0]       empty;
    logic [1:0][17:0] arcs;
    logic [1:0][31:0] decode_cycles;
    logic [1:0][31:0] frame_cycles;
    logic [1:0][16:0] misses;
    logic [1:0][9:0]  evictions;
    logic [1:0][3:0]  errors;

    // the reports are registered at the column before any logic
    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int LANE = column + row * COLUMNS;

      logic               valid_q;
      logic               empty_q;
      logic               hit_q;
      logic [17:0]        arcs_q;
      logic [31:0]        decode_cycles_q;
      logic [31:0]        frame_cycles_q;
      logic [16:0]        misses_q;
      logic [COUNT_W-1:0] evictions_q;
      logic [3:0]         errors_q;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= done_valid[LANE];
        end
      end

      always_ff @(posedge core_clk) begin
        empty_q <= done_empty[LANE];
        hit_q <= done_hit[LANE];
        arcs_q <= done_arcs[LANE];
        decode_cycles_q <= done_decode_cycles[LANE];
        frame_cycles_q <= done_frame_cycles[LANE];
        misses_q <= done_misses[LANE];
        evictions_q <= done_evictions[LANE];
        errors_q <= done_errors[LANE];
      end

      // A second register lets the upper lane's report cross the channel
      // before it meets the column's adders.
      logic               valid_r;
      logic               empty_r;
      logic               hit_r;
      logic [17:0]        arcs_r;
      logic [31:0]        decode_cycles_r;
      logic [31:0]        frame_cycles_r;
      logic [16:0]        misses_r;
      logic [COUNT_W-1:0] evictions_r;
      logic [3:0]         errors_r;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          valid_r <= 1'b0;
        end else begin
          valid_r <= valid_q;
        end
      end

      always_ff @(posedge core_clk) begin
        empty_r <= empty_q;
        hit_r <= hit_q;
        arcs_r <= arcs_q;
        decode_cycles_r <= decode_cycles_q;
        frame_cycles_r <= frame_cycles_q;
        misses_r <= misses_q;
        evictions_r <= evictions_q;
        errors_r <= errors_q;
      end

      assign valid[row] = valid_r;
      assign hit[row] = valid_r && hit_r;
      assign empty[row] = valid_r && empty_r;
      assign arcs[row] = arcs_r;
      assign decode_cycles[row] = decode_cycles_r;
      assign frame_cycles[row] = frame_cycles_r;
      assign misses[row] = misses_r;
      assign evictions[row] = evictions_r;
      assign errors[row] = valid_r ? errors_r : 4'd0;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        column_done[column] <= 2'b00;
        column_frames[column] <= 2'd0;
        column_empty[column] <= 2'd0;
        column_arcs[column] <= 17'd0;
        column_arcs_high[column] <= 3'd0;
        column_hit_arcs[column] <= 17'd0;
        column_hit_arcs_high[column] <= 3'd0;
        column_hit_cycles[column] <= 17'd0;
        column_hit_cycles_high[column] <= 16'd0;
        column_frame_cycles[column] <= 17'd0;
        column_frame_cycles_high[column] <= 16'd0;
        column_misses[column] <= 17'd0;
        column_misses_high[column] <= 2'd0;
        column_evictions[column] <= 11'd0;
        column_errors[column] <= 4'd0;
      end else begin
        column_done[column] <= valid;
        column_frames[column] <= 2'(valid[0]) + 2'(valid[1]);
        column_empty[column] <= 2'(empty[0]) + 2'(empty[1]);
        column_arcs[column] <= pair_sum(arcs[0][15:0], arcs[1][15:0], valid);
        column_arcs_high[column] <= 3'(pair_sum(16'(arcs[0][17:16]), 16'(arcs[1][17:16]), valid));
        column_hit_arcs[column] <= pair_sum(arcs[0][15:0], arcs[1][15:0], hit);
        column_hit_arcs_high[column] <= 3'(pair_sum(16'(arcs[0][17:16]), 16'(arcs[1][17:16]), hit));
        column_hit_cycles[column] <= pair_sum(decode_cycles[0][15:0], decode_cycles[1][15:0], hit);
        column_hit_cycles_high[column] <= 16'(pair_sum(decode_cycles[0][31:16], decode_cycles[1][31:16], hit));
        column_frame_cycles[column] <= pair_sum(frame_cycles[0][15:0], frame_cycles[1][15:0], valid);
        column_frame_cycles_high[column] <= 16'(pair_sum(frame_cycles[0][31:16], frame_cycles[1][31:16], valid));
        column_misses[column] <= pair_sum(misses[0][15:0], misses[1][15:0], valid);
        column_misses_high[column] <= 2'(pair_sum(16'(misses[0][16]), 16'(misses[1][16]), valid));
        column_evictions[column] <= 11'(pair_sum(16'(evictions[0]), 16'(evictions[1]), valid));
        column_errors[column] <= errors[0] | errors[1];
      end
    end
  end

  // The column sums travel one more register towards their half, so that
  // the half's adders do not also carry the wire along the strip.
  logic [COLUMNS-1:0][1:0]  carry_done;
  logic [COLUMNS-1:0][1:0]  carry_frames;
  logic [COLUMNS-1:0][1:0]  carry_empty;
  logic [COLUMNS-1:0][16:0] carry_arcs;
  logic [COLUMNS-1:0][2:0]  carry_arcs_high;
  logic [COLUMNS-1:0][16:0] carry_hit_arcs;
  logic [COLUMNS-1:0][2:0]  carry_hit_arcs_high;
  logic [COLUMNS-1:0][16:0] carry_hit_cycles;
  logic [COLUMNS-1:0][15:0] carry_hit_cycles_high;
  logic [COLUMNS-1:0][16:0] carry_frame_cycles;
  logic [COLUMNS-1:0][15:0] carry_frame_cycles_high;
  logic [COLUMNS-1:0][16:0] carry_misses;
  logic [COLUMNS-1:0][1:0]  carry_misses_high;
  logic [COLUMNS-1:0][10:0] carry_evictions;
  logic [COLUMNS-1:0][3:0]  carry_errors;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carry_done <= '0;
      carry_frames <= '0;
      carry_empty <= '0;
      carry_arcs <= '0;
      carry_arcs_high <= '0;
      carry_hit_arcs <= '0;
      carry_hit_arcs_high <= '0;
      carry_hit_cycles <= '0;
      carry_hit_cycles_high <= '0;
      carry_frame_cycles <= '0;
      carry_frame_cycles_high <= '0;
      carry_misses <= '0;
      carry_misses_high <= '0;
      carry_evictions <= '0;
      carry_errors <= '0;
    end else begin
      carry_done <= column_done;
      carry_frames <= column_frames;
      carry_empty <= column_empty;
      carry_arcs <= column_arcs;
      carry_arcs_high <= column_arcs_high;
      carry_hit_arcs <= column_hit_arcs;
      carry_hit_arcs_high <= column_hit_arcs_high;
      carry_hit_cycles <= column_hit_cycles;
      carry_hit_cycles_high <= column_hit_cycles_high;
      carry_frame_cycles <= column_frame_cycles;
      carry_frame_cycles_high <= column_frame_cycles_high;
      carry_misses <= column_misses;
      carry_misses_high <= column_misses_high;
      carry_evictions <= column_evictions;
      carry_errors <= column_errors;
    end
  end

  // and once more, so that the wire along the strip has a cycle of its own
  logic [COLUMNS-1:0][1:0]  relay_done;
  logic [COLUMNS-1:0][1:0]  relay_frames;
  logic [COLUMNS-1:0][1:0]  relay_empty;
  logic [COLUMNS-1:0][16:0] relay_arcs;
  logic [COLUMNS-1:0][2:0]  relay_arcs_high;
  logic [COLUMNS-1:0][16:0] relay_hit_arcs;
  logic [COLUMNS-1:0][2:0]  relay_hit_arcs_high;
  logic [COLUMNS-1:0][16:0] relay_hit_cycles;
  logic [COLUMNS-1:0][15:0] relay_hit_cycles_high;
  logic [COLUMNS-1:0][16:0] relay_frame_cycles;
  logic [COLUMNS-1:0][15:0] relay_frame_cycles_high;
  logic [COLUMNS-1:0][16:0] relay_misses;
  logic [COLUMNS-1:0][1:0]  relay_misses_high;
  logic [COLUMNS-1:0][10:0] relay_evictions;
  logic [COLUMNS-1:0][3:0]  relay_errors;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      relay_done <= '0;
      relay_frames <= '0;
      relay_empty <= '0;
      relay_arcs <= '0;
      relay_arcs_high <= '0;
      relay_hit_arcs <= '0;
      relay_hit_arcs_high <= '0;
      relay_hit_cycles <= '0;
      relay_hit_cycles_high <= '0;
      relay_frame_cycles <= '0;
      relay_frame_cycles_high <= '0;
      relay_misses <= '0;
      relay_misses_high <= '0;
      relay_evictions <= '0;
      relay_errors <= '0;
    end else begin
      relay_done <= carry_done;
      relay_frames <= carry_frames;
      relay_empty <= carry_empty;
      relay_arcs <= carry_arcs;
      relay_arcs_high <= carry_arcs_high;
      relay_hit_arcs <= carry_hit_arcs;
      relay_hit_arcs_high <= carry_hit_arcs_high;
      relay_hit_cycles <= carry_hit_cycles;
      relay_hit_cycles_high <= carry_hit_cycles_high;
      relay_frame_cycles <= carry_frame_cycles;
      relay_frame_cycles_high <= carry_frame_cycles_high;
      relay_misses <= carry_misses;
      relay_misses_high <= carry_misses_high;
      relay_evictions <= carry_evictions;
      relay_errors <= carry_errors;
    end
  end

  // half sums
  logic [1:0][3:0]  half_done;
  logic [1:0][2:0]  half_frames;
  logic [1:0][2:0]  half_empty;
  logic [1:0][18:0] half_arcs;
  logic [1:0][3:0]  half_arcs_high;
  logic [1:0][18:0] half_hit_arcs;
  logic [1:0][3:0]  half_hit_arcs_high;
  logic [1:0][18:0] half_hit_cycles;
  logic [1:0][16:0] half_hit_cycles_high;
  logic [1:0][18:0] half_frame_cycles;
  logic [1:0][16:0] half_frame_cycles_high;
  logic [1:0][18:0] half_misses;
  logic [1:0][2:0]  half_misses_high;
  logic [1:0][12:0] half_evictions;
  logic [1:0][3:0]  half_errors;

  for (genvar half = 0; half < 2; half++) begin : g_half_sum
    localparam int A = 2 * half;
    localparam int B = 2 * half + 1;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        half_done[half] <= 4'd0;
        half_frames[half] <= 3'd0;
        half_empty[half] <= 3'd0;
        half_arcs[half] <= 19'd0;
        half_arcs_high[half] <= 4'd0;
        half_hit_arcs[half] <= 19'd0;
        half_hit_arcs_high[half] <= 4'd0;
        half_hit_cycles[half] <= 19'd0;
        half_hit_cycles_high[half] <= 17'd0;
        half_frame_cycles[half] <= 19'd0;
        half_frame_cycles_high[half] <= 17'd0;
        half_misses[half] <= 19'd0;
        half_misses_high[half] <= 3'd0;
        half_evictions[half] <= 13'd0;
        half_errors[half] <= 4'd0;
      end else begin
        half_done[half] <= {relay_done[B], relay_done[A]};
        half_frames[half] <= 3'(relay_frames[A]) + 3'(relay_frames[B]);
        half_empty[half] <= 3'(relay_empty[A]) + 3'(relay_empty[B]);
        half_arcs[half] <= split_sum(relay_arcs[A], relay_arcs[B]);
        half_arcs_high[half] <= 4'(relay_arcs_high[A]) + 4'(relay_arcs_high[B]);
        half_hit_arcs[half] <= split_sum(relay_hit_arcs[A], relay_hit_arcs[B]);
        half_hit_arcs_high[half] <= 4'(relay_hit_arcs_high[A]) + 4'(relay_hit_arcs_high[B]);
        half_hit_cycles[half] <= split_sum(relay_hit_cycles[A], relay_hit_cycles[B]);
        half_hit_cycles_high[half] <= split_sum_wrap(relay_hit_cycles_high[A], relay_hit_cycles_high[B]);
        half_frame_cycles[half] <= split_sum(relay_frame_cycles[A], relay_frame_cycles[B]);
        half_frame_cycles_high[half] <= split_sum_wrap(relay_frame_cycles_high[A], relay_frame_cycles_high[B]);
        half_misses[half] <= split_sum(relay_misses[A], relay_misses[B]);
        half_misses_high[half] <= 3'(relay_misses_high[A]) + 3'(relay_misses_high[B]);
        half_evictions[half] <= split_sum_short(relay_evictions[A], relay_evictions[B]);
        half_errors[half] <= relay_errors[A] | relay_errors[B];
      end
    end
  end

  // and the half sums one more towards the root
  logic [1:0][3:0]  trunk_done;
  logic [1:0][2:0]  trunk_frames;
  logic [1:0][2:0]  trunk_empty;
  logic [1:0][17:0] trunk_arcs;
  logic [1:0][3:0]  trunk_arcs_high;
  logic [1:0][17:0] trunk_hit_arcs;
  logic [1:0][3:0]  trunk_hit_arcs_high;
  logic [1:0][17:0] trunk_hit_cycles;
  logic [1:0][15:0] trunk_hit_cycles_high;
  logic [1:0][17:0] trunk_frame_cycles;
  logic [1:0][15:0] trunk_frame_cycles_high;
  logic [1:0][17:0] trunk_misses;
  logic [1:0][2:0]  trunk_misses_high;
  logic [1:0][11:0] trunk_evictions;
  logic [1:0][3:0]  trunk_errors;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trunk_done <= '0;
      trunk_frames <= '0;
      trunk_empty <= '0;
      trunk_arcs <= '0;
      trunk_arcs_high <= '0;
      trunk_hit_arcs <= '0;
      trunk_hit_arcs_high <= '0;
      trunk_hit_cycles <= '0;
      trunk_hit_cycles_high <= '0;
      trunk_frame_cycles <= '0;
      trunk_frame_cycles_high <= '0;
      trunk_misses <= '0;
      trunk_misses_high <= '0;
      trunk_evictions <= '0;
      trunk_errors <= '0;
    end else begin
      trunk_done <= half_done;
      trunk_frames <= half_frames;
      trunk_empty <= half_empty;
      trunk_arcs[0] <= join_sum(half_arcs[0]);
      trunk_arcs[1] <= join_sum(half_arcs[1]);
      trunk_arcs_high <= half_arcs_high;
      trunk_hit_arcs[0] <= join_sum(half_hit_arcs[0]);
      trunk_hit_arcs[1] <= join_sum(half_hit_arcs[1]);
      trunk_hit_arcs_high <= half_hit_arcs_high;
      trunk_hit_cycles[0] <= join_sum(half_hit_cycles[0]);
      trunk_hit_cycles[1] <= join_sum(half_hit_cycles[1]);
      trunk_hit_cycles_high[0] <= join_sum_wrap(half_hit_cycles_high[0]);
      trunk_hit_cycles_high[1] <= join_sum_wrap(half_hit_cycles_high[1]);
      trunk_frame_cycles[0] <= join_sum(half_frame_cycles[0]);
      trunk_frame_cycles[1] <= join_sum(half_frame_cycles[1]);
      trunk_frame_cycles_high[0] <= join_sum_wrap(half_frame_cycles_high[0]);
      trunk_frame_cycles_high[1] <= join_sum_wrap(half_frame_cycles_high[1]);
      trunk_misses[0] <= join_sum(half_misses[0]);
      trunk_misses[1] <= join_sum(half_misses[1]);
      trunk_misses_high <= half_misses_high;
      trunk_evictions[0] <= join_sum_short(half_evictions[0]);
      trunk_evictions[1] <= join_sum_short(half_evictions[1]);
      trunk_errors <= half_errors;
    end
  end

  // root sums
  logic [3:0]  root_frames;
  logic [3:0]  root_empty;
  logic [12:0] root_evictions;
  logic [18:0] root_arcs;
  logic [4:0]  root_arcs_high;
  logic [18:0] root_hit_arcs;
  logic [4:0]  root_hit_arcs_high;
  logic [18:0] root_hit_cycles;
  logic [15:0] root_hit_cycles_high;
  logic [18:0] root_frame_cycles;
  logic [15:0] root_frame_cycles_high;
  logic [18:0] root_misses;
  logic [3:0]  root_misses_high;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      root_frames <= 4'd0;
      root_empty <= 4'd0;
      root_arcs <= 19'd0;
      root_arcs_high <= 5'd0;
      root_hit_arcs <= 19'd0;
      root_hit_arcs_high <= 5'd0;
      root_hit_cycles <= 19'd0;
      root_hit_cycles_high <= 16'd0;
      root_frame_cycles <= 19'd0;
      root_frame_cycles_high <= 16'd0;
      root_misses <= 19'd0;
      root_misses_high <= 4'd0;
      root_evictions <= 13'd0;
      add_errors <= 4'd0;
    end else begin
      root_frames <= 4'(trunk_frames[0]) + 4'(trunk_frames[1]);
      root_empty <= 4'(trunk_empty[0]) + 4'(trunk_empty[1]);
      root_arcs <= 19'(trunk_arcs[0]) + 19'(trunk_arcs[1]);
      root_arcs_high <= 5'(trunk_arcs_high[0]) + 5'(trunk_arcs_high[1]);
      root_hit_arcs <= 19'(trunk_hit_arcs[0]) + 19'(trunk_hit_arcs[1]);
      root_hit_arcs_high <= 5'(trunk_hit_arcs_high[0]) + 5'(trunk_hit_arcs_high[1]);
      root_hit_cycles <= 19'(trunk_hit_cycles[0]) + 19'(trunk_hit_cycles[1]);
      root_hit_cycles_high <= trunk_hit_cycles_high[0] + trunk_hit_cycles_high[1];
      root_frame_cycles <= 19'(trunk_frame_cycles[0]) + 19'(trunk_frame_cycles[1]);
      root_frame_cycles_high <= trunk_frame_cycles_high[0] + trunk_frame_cycles_high[1];
      root_misses <= 19'(trunk_misses[0]) + 19'(trunk_misses[1]);
      root_misses_high <= 4'(trunk_misses_high[0]) + 4'(trunk_misses_high[1]);
      root_evictions <= 13'(trunk_evictions[0]) + 13'(trunk_evictions[1]);
      add_errors <= trunk_errors[0] | trunk_errors[1];
    end
  end

  // High sums joined to the low sums beside the root. The other counts of a
  // report wait a cycle with them, so that a clear never splits a report.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      add_frames <= 4'd0;
      add_empty <= 4'd0;
      add_evictions <= 13'd0;
      add_arcs <= 21'd0;
      add_hit_arcs <= 21'd0;
      add_hit_cycles <= 32'd0;
      add_frame_cycles <= 32'd0;
      add_misses <= 20'd0;
    end else begin
      add_frames <= root_frames;
      add_empty <= root_empty;
      add_evictions <= root_evictions;
      add_arcs <= {root_arcs_high + 5'(root_arcs[18:16]), root_arcs[15:0]};
      add_hit_arcs <= {root_hit_arcs_high + 5'(root_hit_arcs[18:16]), root_hit_arcs[15:0]};
      add_hit_cycles <= {root_hit_cycles_high + 16'(root_hit_cycles[18:16]), root_hit_cycles[15:0]};
      add_frame_cycles <= {root_frame_cycles_high + 16'(root_frame_cycles[18:16]), root_frame_cycles[15:0]};
      add_misses <= {root_misses_high + 4'(root_misses[18:16]), root_misses[15:0]};
    end
  end

  // done bits back in lane order, where half h holds columns 2h and 2h + 1 as {row 1, row 0}
  for (genvar lane = 0; lane < LANES; lane++) begin : g_root_done
    localparam int COLUMN = lane % COLUMNS;
    localparam int ROW = lane / COLUMNS;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        root_done[lane] <= 1'b0;
      end else begin
        root_done[lane] <= trunk_done[COLUMN / 2][2 * (COLUMN % 2) + ROW];
      end
    end
  end

endmodule
