// Register port with its reg_clk handshake, the crossing to core_clk and the registers
//
// The port side takes a request, holds its address and data, and raises a
// request level that crosses to core_clk through a synchronizer. The core
// side copies the held request, decodes it, performs it and raises an
// acknowledge level with the read data, which the port side turns into
// reg_ack. Both levels return to 0 before the next request, so the held bits
// are stable whenever the other side samples them. The core side waits while
// core_clk is in reset and repeats a request that the reset interrupted.

module cluster_regs
  import wfst_pkg::*;
(
  // register port
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,
  input  logic                              reg_req,
  output logic                              reg_ack,
  input  logic                              reg_we,
  input  logic [11:2]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic [31:0]                       reg_rdata,

  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  // status and counts
  input  logic [LANES-1:0]                  lane_busy,
  input  logic                              bist_mode,
  input  logic [3:0]                        add_frames,
  input  logic [3:0]                        add_empty,
  input  logic [20:0]                       add_arcs,
  input  logic [20:0]                       add_hit_arcs,
  input  logic [31:0]                       add_hit_cycles,
  input  logic [31:0]                       add_frame_cycles,
  input  logic [19:0]                       add_misses,
  input  logic [12:0]                       add_evictions,
  input  logic [3:0]                        add_errors,

  // control
  output logic                              enable,
  output logic                              stream_reset,
  output logic [9:0]                        stream_reset_stream,

  // configuration, one copy per column
  output logic [COLUMNS-1:0]                column_flush,
  output logic [COLUMNS-1:0][ADDR_W-1:GRAPH_BASE_LSB] column_graph_base,
  output logic [COLUMNS-1:0][ADDR_W-1:SURV_BASE_LSB]  column_surv_base,
  output logic [COLUMNS-1:0][ADDR_W-1:TRACE_BASE_LSB] column_trace_base,
  output logic [COLUMNS-1:0][STATE_W-1:0]   column_start_state,
  output logic [COLUMNS-1:0][STATE_W-1:0]   column_region1,
  output logic [COLUMNS-1:0][STATE_W-1:0]   column_region2,
  output logic [COLUMNS-1:0][STATE_W-1:0]   column_region3,
  output logic [COLUMNS-1:0][STATE_W-1:0]   column_region4,
  output logic [COLUMNS-1:0][BEAM_W-1:0]    column_beam_init,
  output logic [COLUMNS-1:0][BEAM_W-1:0]    column_beam_min,
  output logic [COLUMNS-1:0][BEAM_W-1:0]    column_beam_max,
  output logic [COLUMNS-1:0][COUNT_W-1:0]   column_token_target,
  output logic [COLUMNS-1:0][3:0]           column_bin_shift
);

  localparam int GRAPH_W = ADDR_W - GRAPH_BASE_LSB;
  localparam int SURV_W = ADDR_W - SURV_BASE_LSB;
  localparam int TRACE_W = ADDR_W - TRACE_BASE_LSB;

  // port side
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_up;
  logic        port_start;
  logic        port_complete;
  logic        hold_clk;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  sync_bit u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_bit u_core_up_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  // A new request also waits for the core side's acknowledge to fall, which
  // after reg_rst_n may belong to a request that the reset cut short.
  assign port_start = reg_req && !request && !reg_ack && !acknowledge_seen;
  assign port_complete = request && acknowledge_seen && core_up;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (port_start) begin
        request <= 1'b1;
      end else if (port_complete) begin
        request <= 1'b0;
      end
      if (port_complete) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_hold;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (port_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // held without reset, because the core side may still be reading them
  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // core side
  logic        request_seen;
  logic        access_start;
  logic        access_decode;
  logic        access_apply;
  logic        copy_clk;
  logic        core_we;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic [15:0] low_select;
  logic [7:0]  counter_select;
  logic [15:0] low_write;
  logic [15:0] low_read;
  logic [7:0]  counter_read;
  logic [31:0] read_value;

  sync_bit u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access_start = request_seen && !acknowledge && !access_decode && !access_apply;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_decode <= 1'b0;
      access_apply <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_decode <= access_start;
      access_apply <= access_decode;
      if (access_apply) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    core_we <= hold_we;
    core_addr <= hold_addr;
    core_wdata <= hold_wdata;
  end

  // decode
  for (genvar index = 0; index < 16; index++) begin : g_low_select
    assign low_select[index] = (core_addr[9:4] == 6'd0) && (core_addr[3:0] == 4'(index));
  end

  for (genvar index = 0; index < 8; index++) begin : g_counter_select
    assign counter_select[index] = (core_addr[9:3] == REG_CNT_FRAMES[9:3]) &&
                                   (core_addr[2:0] == 3'(index));
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_write <= 16'd0;
    end else begin
      low_write <= (access_decode && core_we) ? low_select : 16'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    low_read <= low_select;
    counter_read <= counter_select;
  end

  // control, error and stream reset
  logic       flush;
  logic       clear;
  logic [3:0] error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      flush <= 1'b0;
      clear <= 1'b0;
      error <= 4'd0;
    end else begin
      if (low_write[REG_CONTROL[3:0]]) begin
        enable <= core_wdata[0];
      end
      flush <= low_write[REG_CONTROL[3:0]] && core_wdata[1];
      clear <= low_write[REG_CONTROL[3:0]] && core_wdata[2];
      error <= (error & ~(low_write[REG_ERROR[3:0]] ? core_wdata[3:0] : 4'd0)) | add_errors;
    end
  end

  assign stream_reset = low_write[REG_STREAM_RESET[3:0]];
  assign stream_reset_stream = core_wdata[9:0];

  // configuration
  logic [GRAPH_W-1:0] graph_base;
  logic [SURV_W-1:0]  surv_base;
  logic [TRACE_W-1:0] trace_base;
  logic [STATE_W-1:0] start_state;
  logic [STATE_W-1:0] region1;
  logic [STATE_W-1:0] region2;
  logic [STATE_W-1:0] region3;
  logic [STATE_W-1:0] region4;
  logic [BEAM_W-1:0]  beam_init;
  logic [31:0]        beam_limits;
  logic [COUNT_W-1:0] token_target;
  logic [3:0]         bin_shift;

  config_register #(.WIDTH(GRAPH_W)) u_graph_base (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_GRAPH_BASE[3:0]]), .data (core_wdata[GRAPH_W-1:0]), .q (graph_base)
  );

  config_register #(.WIDTH(SURV_W)) u_surv_base (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_SURV_BASE[3:0]]), .data (core_wdata[SURV_W-1:0]), .q (surv_base)
  );

  config_register #(.WIDTH(TRACE_W)) u_trace_base (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_TRACE_BASE[3:0]]), .data (core_wdata[TRACE_W-1:0]), .q (trace_base)
  );

  config_register #(.WIDTH(STATE_W)) u_start_state (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_START_STATE[3:0]]), .data (core_wdata[STATE_W-1:0]), .q (start_state)
  );

  config_register #(.WIDTH(STATE_W)) u_region1 (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_REGION1[3:0]]), .data (core_wdata[STATE_W-1:0]), .q (region1)
  );

  config_register #(.WIDTH(STATE_W)) u_region2 (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_REGION2[3:0]]), .data (core_wdata[STATE_W-1:0]), .q (region2)
  );

  config_register #(.WIDTH(STATE_W)) u_region3 (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_REGION3[3:0]]), .data (core_wdata[STATE_W-1:0]), .q (region3)
  );

  config_register #(.WIDTH(STATE_W)) u_region4 (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_REGION4[3:0]]), .data (core_wdata[STATE_W-1:0]), .q (region4)
  );

  config_register #(.WIDTH(BEAM_W)) u_beam_init (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_BEAM_INIT[3:0]]), .data (core_wdata[BEAM_W-1:0]), .q (beam_init)
  );

  config_register #(.WIDTH(32), .RESET(32'hFFFF_0000)) u_beam_limits (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_BEAM_LIMITS[3:0]]), .data (core_wdata), .q (beam_limits)
  );

  config_register #(.WIDTH(COUNT_W + 4), .RESET(14'h0200)) u_target (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .write (low_write[REG_TARGET[3:0]]), .data ({core_wdata[19:16], core_wdata[COUNT_W-1:0]}),
    .q ({bin_shift, token_target})
  );

  // The low 20 bits of a counter add the low 20 bits of the counts and pass
  // their carry to the high 12 bits a cycle later, to keep the adder short.
  // The high 12 bits add the rest of the counts at once. A read adds a carry
  // that is still on its way, and a clear keeps the counts that arrive with it.
  logic [7:0][31:0] counter_add;
  logic [7:0][19:0] counter_low;
  logic [7:0]       counter_carry;
  logic [7:0][11:0] counter_high;
  logic [7:0][31:0] counter;

  assign counter_add[REG_CNT_FRAMES[2:0]] = 32'(add_frames);
  assign counter_add[REG_CNT_ARCS[2:0]] = 32'(add_arcs);
  assign counter_add[REG_CNT_HIT_ARCS[2:0]] = 32'(add_hit_arcs);
  assign counter_add[REG_CNT_HIT_CYCLES[2:0]] = 32'(add_hit_cycles);
  assign counter_add[REG_CNT_FRAME_CYCLES[2:0]] = 32'(add_frame_cycles);
  assign counter_add[REG_CNT_MISSES[2:0]] = 32'(add_misses);
  assign counter_add[REG_CNT_EVICTIONS[2:0]] = 32'(add_evictions);
  assign counter_add[REG_CNT_EMPTY[2:0]] = 32'(add_empty);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_low <= '0;
      counter_carry <= '0;
      counter_high <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (clear) begin
          {counter_carry[index], counter_low[index]} <= 21'(counter_add[index][19:0]);
          counter_high[index] <= counter_add[index][31:20];
        end else begin
          {counter_carry[index], counter_low[index]} <= 21'(counter_low[index]) + 21'(counter_add[index][19:0]);
          counter_high[index] <= counter_high[index] + counter_add[index][31:20] + 12'(counter_carry[index]);
        end
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_counter
    assign counter[index] = {counter_high[index] + 12'(counter_carry[index]), counter_low[index]};
  end

  // read data
  logic [15:0][31:0] low_value;

  assign low_value[REG_ID[3:0]] = ID_VALUE;
  assign low_value[REG_CONTROL[3:0]] = {31'd0, enable};
  assign low_value[REG_STATUS[3:0]] = {22'd0, bist_mode, |lane_busy, lane_busy};
  assign low_value[REG_ERROR[3:0]] = {28'd0, error};
  assign low_value[REG_GRAPH_BASE[3:0]] = 32'(graph_base);
  assign low_value[REG_SURV_BASE[3:0]] = 32'(surv_base);
  assign low_value[REG_TRACE_BASE[3:0]] = 32'(trace_base);
  assign low_value[REG_START_STATE[3:0]] = 32'(start_state);
  assign low_value[REG_REGION1[3:0]] = 32'(region1);
  assign low_value[REG_REGION2[3:0]] = 32'(region2);
  assign low_value[REG_REGION3[3:0]] = 32'(region3);
  assign low_value[REG_REGION4[3:0]] = 32'(region4);
  assign low_value[REG_BEAM_INIT[3:0]] = 32'(beam_init);
  assign low_value[REG_BEAM_LIMITS[3:0]] = beam_limits;
  assign low_value[REG_TARGET[3:0]] = {12'd0, bin_shift, 6'd0, token_target};
  assign low_value[REG_STREAM_RESET[3:0]] = 32'd0;

  always_comb begin
    read_value = 32'd0;
    for (int index = 0; index < 16; index++) begin
      read_value = read_value | (low_read[index] ? low_value[index] : 32'd0);
    end
    for (int index = 0; index < 8; index++) begin
      read_value = read_value | (counter_read[index] ? counter[index] : 32'd0);
    end
  end

  // held until the next access, so the port side can sample it at leisure
  always_ff @(posedge core_clk) begin
    if (access_apply) begin
      read_hold <= read_value;
    end
  end

  // column copies
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        column_flush[column] <= 1'b0;
      end else begin
        column_flush[column] <= flush;
      end
    end

    always_ff @(posedge core_clk) begin
      column_graph_base[column] <= graph_base;
      column_surv_base[column] <= surv_base;
      column_trace_base[column] <= trace_base;
      column_start_state[column] <= start_state;
      column_region1[column] <= region1;
      column_region2[column] <= region2;
      column_region3[column] <= region3;
      column_region4[column] <= region4;
      column_beam_init[column] <= beam_init;
      column_beam_min[column] <= beam_limits[15:0];
      column_beam_max[column] <= beam_limits[31:16];
      column_token_target[column] <= token_target;
      column_bin_shift[column] <= bin_shift;
    end
  end

endmodule
