// Register written by the host, on a gated clock

module config_register #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      q <= RESET;
    end else begin
      q <= data;
    end
  end

endmodule
