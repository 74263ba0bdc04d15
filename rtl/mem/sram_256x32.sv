// 256 x 32 SRAM (fakeram7_256x32) with registered inputs and a memory test port

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_bist_mode,

  // functional port
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // memory test
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        bist_error
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  logic        bist_clk;
  logic        bist_req_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic [1:0]  bist_pattern_q;
  logic        bist_check_q;
  logic [1:0]  bist_expect_q;
  logic        bist_error_q;

  logic        even_all;
  logic        even_any;
  logic        odd_all;
  logic        odd_any;
  logic        bist_mismatch;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  // functional input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // The test registers are also clocked during reset, so that their
  // request is already clear when test mode first selects them.
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (test_bist_mode | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // The expected value only selects among reductions of the even and odd
  // bits, so that it does not fan out to every data bit.
  assign even_all = &(rdata | {16{2'b10}});
  assign even_any = |(rdata & {16{2'b01}});
  assign odd_all = &(rdata | {16{2'b01}});
  assign odd_any = |(rdata & {16{2'b10}});
  assign bist_mismatch = (bist_expect_q[0] ? ~even_all : even_any) | (bist_expect_q[1] ? ~odd_all : odd_any);

  // test input and compare registers
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      bist_req_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_error_q <= 1'b0;
    end else begin
      bist_req_q <= bist_req;
      bist_check_q <= bist_req_q & ~bist_we_q;
      bist_error_q <= bist_check_q & bist_mismatch;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
    bist_expect_q <= bist_pattern_q;
  end

  assign bist_error = bist_error_q;

  // macro input select
  assign macro_ce = test_bist_mode ? bist_req_q : req_q;
  assign macro_we = test_bist_mode ? bist_we_q : we_q;
  assign macro_addr = test_bist_mode ? bist_addr_q : addr_q;
  assign macro_wdata = test_bist_mode ? {16{bist_pattern_q}} : wdata_q;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
