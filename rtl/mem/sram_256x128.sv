// 256 x 128 SRAM (fakeram_256x128) with registered inputs and a memory test port

module sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_bist_mode,

  // functional port
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // memory test
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic         bist_error
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  sram_port #(
    .ADDR_BITS (8),
    .DATA_BITS (128)
  ) u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_bist_mode (test_bist_mode),
    .req            (req),
    .we             (we),
    .addr           (addr),
    .wdata          (wdata),
    .bist_req       (bist_req),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_error     (bist_error),
    .macro_ce       (macro_ce),
    .macro_we       (macro_we),
    .macro_addr     (macro_addr),
    .macro_wdata    (macro_wdata),
    .macro_rdata    (rdata)
  );

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
