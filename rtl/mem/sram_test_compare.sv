// Memory test compare of SRAM read data against a two-bit background

module sram_test_compare #(
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read,
  input  logic [1:0]           pattern,
  input  logic [DATA_BITS-1:0] rdata,
  output logic                 error
);

  logic       check_q;
  logic [1:0] expect_q;
  logic       error_q;

  logic       even_all;
  logic       even_any;
  logic       odd_all;
  logic       odd_any;
  logic       mismatch;

  // The expected value only selects among reductions of the even and odd
  // bits, so that it does not fan out to every data bit.
  assign even_all = &(rdata | {(DATA_BITS / 2){2'b10}});
  assign even_any = |(rdata & {(DATA_BITS / 2){2'b01}});
  assign odd_all = &(rdata | {(DATA_BITS / 2){2'b01}});
  assign odd_any = |(rdata & {(DATA_BITS / 2){2'b10}});
  assign mismatch = (expect_q[0] ? ~even_all : even_any) | (expect_q[1] ? ~odd_all : odd_any);

  // compare registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      check_q <= read;
      error_q <= check_q & mismatch;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= pattern;
  end

  assign error = error_q;

endmodule
