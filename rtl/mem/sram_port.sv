// Input registers, test select and test compare in front of a single-port SRAM macro

module sram_port #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_bist_mode,

  // functional port
  input  logic                 req,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,

  // memory test
  input  logic                 bist_req,
  input  logic                 bist_we,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [1:0]           bist_pattern,
  output logic                 bist_error,

  // macro pins
  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [DATA_BITS-1:0] macro_wdata,
  input  logic [DATA_BITS-1:0] macro_rdata
);

  logic                 req_q;
  logic                 we_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [DATA_BITS-1:0] wdata_q;

  logic                 bist_clk;
  logic                 bist_req_q;
  logic                 bist_we_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic [1:0]           bist_pattern_q;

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

  // test input register
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      bist_req_q <= 1'b0;
    end else begin
      bist_req_q <= bist_req;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  sram_test_compare #(
    .DATA_BITS (DATA_BITS)
  ) u_compare (
    .clk     (bist_clk),
    .rst_n   (rst_n),
    .read    (bist_req_q & ~bist_we_q),
    .pattern (bist_pattern_q),
    .rdata   (macro_rdata),
    .error   (bist_error)
  );

  // macro input select
  assign macro_ce = test_bist_mode ? bist_req_q : req_q;
  assign macro_we = test_bist_mode ? bist_we_q : we_q;
  assign macro_addr = test_bist_mode ? bist_addr_q : addr_q;
  assign macro_wdata = test_bist_mode ? {(DATA_BITS / 2){bist_pattern_q}} : wdata_q;

endmodule
