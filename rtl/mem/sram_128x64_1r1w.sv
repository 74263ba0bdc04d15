// 128 x 64 register file (fakeregfile_128x64), one read and one write port, with registered inputs and a memory test port

module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_bist_mode,

  // read port
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // write port
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  // memory test
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic        bist_error
);

  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;

  logic        bist_clk;
  logic        bist_ren_q;
  logic        bist_wen_q;
  logic [6:0]  bist_addr_q;
  logic [1:0]  bist_pattern_q;

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // functional input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      ren_q <= ren;
      wen_q <= wen;
    end
  end

  always_ff @(posedge clk) begin
    raddr_q <= raddr;
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // The test registers are also clocked during reset, so that their
  // enables are already clear when test mode first selects them.
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (test_bist_mode | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Test input register. A test read goes to the read port and a test
  // write to the write port, so both ports are covered.
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      bist_ren_q <= 1'b0;
      bist_wen_q <= 1'b0;
    end else begin
      bist_ren_q <= bist_req & ~bist_we;
      bist_wen_q <= bist_req & bist_we;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  sram_test_compare #(
    .DATA_BITS (64)
  ) u_compare (
    .clk     (bist_clk),
    .rst_n   (rst_n),
    .read    (bist_ren_q),
    .pattern (bist_pattern_q),
    .rdata   (rdata),
    .error   (bist_error)
  );

  // macro input select
  assign macro_ren = test_bist_mode ? bist_ren_q : ren_q;
  assign macro_raddr = test_bist_mode ? bist_addr_q : raddr_q;
  assign macro_wen = test_bist_mode ? bist_wen_q : wen_q;
  assign macro_waddr = test_bist_mode ? bist_addr_q : waddr_q;
  assign macro_wdata = test_bist_mode ? {32{bist_pattern_q}} : wdata_q;

  // Both ports run on the core clock. Every bit is written, so the mask is
  // tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
