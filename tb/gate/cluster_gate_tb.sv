// Gate-level runs of the flat cluster: scan shift, memory test through the TAP, resets from X

`timescale 1ns / 1ps

module cluster_gate_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_SETUP = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h1057_F001;
  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime REG_PERIOD = 5.0;
  localparam int BIST_LIMIT = 50000;

  string test;
  int errors;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic [63:0] scan_in;
  logic [63:0] scan_out;

  // control outputs
  logic axi_arvalid;
  logic axi_rready;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;
  logic score_ready;
  logic reg_ack;

  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t %s: %s", $realtime, test, text);
  endfunction

  // Clocks. In shift, core_clk and reg_clk come from one 10 ns source,
  // which stays stopped until the chains are loaded.
  bit shift_clock_on;

  initial begin
    string mode;
    core_clk = 0;
    reg_clk = 0;
    shift_clock_on = 0;
    if (!$value$plusargs("test=%s", mode))
      mode = "bist";
    if (mode == "scan") begin
      wait (shift_clock_on);
      forever begin
        core_clk = 1;
        reg_clk = 1;
        #5;
        core_clk = 0;
        reg_clk = 0;
        #5;
      end
    end else begin
      fork
        begin
          #0.217;
          forever begin
            core_clk = 1;
            #0.455;
            core_clk = 0;
            #(CORE_PERIOD - 0.455);
          end
        end
        begin
          #1.313;
          forever begin
            reg_clk = 1;
            #(REG_PERIOD / 2);
            reg_clk = 0;
            #(REG_PERIOD / 2);
          end
        end
      join
    end
  end

  // rising core_clk edges up to and including time t, outside shift
  function automatic longint core_edges(input realtime t);
    return t < 0.217 ? 0 : longint'($floor((t - 0.217) / CORE_PERIOD)) + 1;
  endfunction

  gate_tap tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .trst_n (trst_n)
  );

  // AXI, score and register inputs stay idle
  wfst_cluster dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .axi_araddr   (),
    .axi_arid     (),
    .axi_arlen    (),
    .axi_arsize   (),
    .axi_arburst  (),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b0),
    .axi_rdata    ('0),
    .axi_rid      ('0),
    .axi_rresp    ('0),
    .axi_rlast    (1'b0),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .axi_awaddr   (),
    .axi_awid     (),
    .axi_awlen    (),
    .axi_awsize   (),
    .axi_awburst  (),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (1'b0),
    .axi_wdata    (),
    .axi_wstrb    (),
    .axi_wlast    (),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (1'b0),
    .axi_bid      ('0),
    .axi_bresp    ('0),
    .axi_bvalid   (1'b0),
    .axi_bready   (axi_bready),
    .score_valid  (1'b0),
    .score_ready  (score_ready),
    .score_data   ('0),
    .score_stream ('0),
    .score_last   (1'b0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_we       (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .reg_rdata    (),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_check #(.CHAINS(64)) chains (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // TAP steps
  task automatic check_idcode();
    logic [31:0] result;
    tap.instruction(IR_IDCODE);
    tap.data(32'd0, 32, result);
    if (result !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", result));
  endtask

  task automatic set_test_control(input logic [1:0] value);
    logic [31:0] result;
    tap.instruction(IR_SCAN_SETUP);
    tap.data({30'd0, value}, 2, result);
    tap.data({30'd0, value}, 2, result);
    if (result[1:0] !== value)
      fail($sformatf("test-control register reads %b after loading %b", result[1:0], value));
  endtask

  // scan shift: reset bypass 1, BIST mode 0, scan_en 1
  task automatic run_scan();
    int max_length;
    int seed;
    string chain_list;
    scan_en = 1;
    core_rst_n = 1;
    reg_rst_n = 1;
    tap.pulse_trst(20.0);
    tap.reset_by_tms();
    check_idcode();
    set_test_control(2'b10);
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 3000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("chains=%s", chain_list))
      chains.read_expected(chain_list);
    shift_clock_on = 1;
    chains.run(max_length, seed);
    errors += chains.errors;
    chains.report();
  endtask

  // memory test of all lanes, started and read through the TAP
  realtime lane_done_time [8];

`ifndef RTL
  // the lanes' own done flags, at their pins in the netlist
  wire [7:0] lane_done = {dut.\g_lane[7].u_lane .bist_done, dut.\g_lane[6].u_lane .bist_done,
                          dut.\g_lane[5].u_lane .bist_done, dut.\g_lane[4].u_lane .bist_done,
                          dut.\g_lane[3].u_lane .bist_done, dut.\g_lane[2].u_lane .bist_done,
                          dut.\g_lane[1].u_lane .bist_done, dut.\g_lane[0].u_lane .bist_done};

  for (genvar lane = 0; lane < 8; lane++) begin : g_done
    always @(posedge lane_done[lane])
      lane_done_time[lane] = $realtime;
  end
`endif

`ifdef BIST_FAULT
  // Read bit 17 of cache bank 2 in lane 5 sticks at 1, which the March
  // test must report as lane 5's fail flag.
  initial
    force dut.\g_lane[5].u_lane .\u_mem.g_cache[2].u_sram.u_macro .rd_out[17] = 1'b1;
`endif

  task automatic run_bist();
    logic [31:0] result;
    realtime start;
    realtime last_done;
    longint cycles;

    scan_en = 0;
    for (int lane = 0; lane < 8; lane++)
      lane_done_time[lane] = -1.0;

    // all three resets, then BIST mode through SCAN_SETUP
    core_rst_n = 0;
    reg_rst_n = 0;
    tap.pulse_trst(20.0);
    repeat (32) @(posedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (16) @(posedge core_clk);
    tap.reset_by_tms();
    check_idcode();
    set_test_control(2'b01);

    // Start, then poll until every lane is done. Cycles count from the TCK
    // edge that leaves Update-DR.
    tap.instruction(IR_BIST);
    tap.data(32'h1, 17, result);
    start = tap.last_rise;
    tap.data(32'h0, 17, result);
    if (result[0] !== 1'b1 || result[8:1] !== 8'h00)
      fail($sformatf("BIST register reads %05h just after the start", result[16:0]));
    while ((result[0] !== 1'b0 || result[8:1] !== 8'hFF) && core_edges($realtime) - core_edges(start) < BIST_LIMIT + 2000)
      tap.data(32'h0, 17, result);
    cycles = core_edges(tap.capture_rise) - core_edges(start);

    last_done = -1.0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_done_time[lane] > last_done)
        last_done = lane_done_time[lane];
    end
    $display("BIST register %05h: busy %b, done %b, fail %b", result[16:0], result[0], result[8:1], result[16:9]);
    if (last_done >= 0.0)
      $display("FIGURE bist_cycles_at_lanes %0d", core_edges(last_done) - core_edges(start));
    $display("FIGURE bist_cycles_through_tap %0d", cycles);
    if (result[0] !== 1'b0 || result[8:1] !== 8'hFF)
      fail($sformatf("not every lane done after %0d core cycles", cycles));
    else if (result[16:9] !== 8'h00)
      fail($sformatf("fail flags %b", result[16:9]));
    else if (cycles >= BIST_LIMIT)
      fail($sformatf("the memory test took %0d core cycles", cycles));
    set_test_control(2'b00);
  endtask

  // resets at their minimum lengths: all three from an unknown state, as at
  // power-up, then each alone
  logic [5:0] core_controls;
  assign core_controls = {axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, score_ready};

  // controls are watched once their domain has been reset
  bit core_owned;
  bit reg_owned;
  bit tap_owned;

  initial begin
    core_owned = 0;
    reg_owned = 0;
    tap_owned = 0;
  end

  always @(negedge core_clk)
    if (core_owned && $isunknown(core_controls))
      fail($sformatf("core controls %b (arvalid awvalid wvalid rready bready score_ready)", core_controls));

  always @(negedge reg_clk)
    if (reg_owned && $isunknown(reg_ack))
      fail("reg_ack is unknown");

  // TDO is watched on the free-running TCK, since the TAP's may be stopped
  always @(posedge tap.tck_free)
    if (tap_owned && $isunknown(tdo))
      fail("tdo is unknown");

  // 16 core cycles; the port controls fall within 3
  task automatic core_reset(input string when);
    #0.3;
    core_rst_n = 0;
    fork
      begin
        repeat (3) @(posedge core_clk);
        #0.1;
        if (core_controls !== '0)
          fail($sformatf("core controls %b three cycles into core_rst_n %s", core_controls, when));
      end
      #(16 * CORE_PERIOD - 0.05);
    join
    if (core_controls !== '0)
      fail($sformatf("core controls %b at the end of core_rst_n %s", core_controls, when));
    #0.05;
    core_rst_n = 1;
    core_owned = 1;
  endtask

  // 8 register cycles; reg_ack falls within 2
  task automatic reg_reset(input string when);
    #0.7;
    reg_rst_n = 0;
    fork
      begin
        repeat (2) @(posedge reg_clk);
        #0.1;
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b two cycles into reg_rst_n %s", reg_ack, when));
      end
      #(8 * REG_PERIOD);
    join
    reg_rst_n = 1;
    reg_owned = 1;
  endtask

  // one TCK period with TCK stopped; TDO clears at once
  task automatic tap_reset(input string when);
    tap.pulse_trst(20.0);
    if (tdo !== 1'b0)
      fail($sformatf("tdo is %b after trst_n %s", tdo, when));
    tap_owned = 1;
  endtask

  task automatic run_resets();
    string skip;
    logic ignored;
    scan_en = 0;
    core_rst_n = 1;
    reg_rst_n = 1;
    if (!$value$plusargs("skip=%s", skip))
      skip = "";
    repeat (20) @(posedge core_clk);

    // Power-up: all three start together. Should core_rst_n end before
    // trst_n has cleared the reset bypass, the netlist's core reset is
    // unknown for two cycles after it.
    @(negedge tap.tck_free);
    fork
      if (skip != "core")
        core_reset("at power-up");
      if (skip != "reg")
        reg_reset("at power-up");
      if (skip != "tap")
        tap_reset("at power-up");
    join
    core_owned = 1;
    reg_owned = 1;
    tap_owned = 1;
    repeat (200) @(posedge core_clk);
    $display("controls after power-up: core %b, reg_ack %b, tdo %b", core_controls, reg_ack, tdo);

    // each alone, then a TAP access right after trst_n
    core_reset("alone");
    repeat (100) @(posedge core_clk);
    reg_reset("alone");
    repeat (16) @(posedge reg_clk);
    tap_reset("alone");
    tap.cycle(0, 0, ignored);
    check_idcode();
    repeat (100) @(posedge core_clk);
    $display("controls after each reset alone: core %b, reg_ack %b, tdo %b", core_controls, reg_ack, tdo);
  endtask

  initial begin
    errors = 0;
    scan_en = 0;
    core_rst_n = 1;
    reg_rst_n = 1;
    if (!$value$plusargs("test=%s", test))
      test = "bist";
    case (test)
      "scan": run_scan();
      "bist": run_bist();
      "resets": run_resets();
      default: fail("no such test");
    endcase
    if (errors == 0)
      $display("GATE PASS %s", test);
    else
      $error("GATE FAIL %s: %0d errors", test, errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("GATE FAIL %s: time limit", test);
    $finish;
  end

endmodule
