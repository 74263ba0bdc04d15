// Two-entry register slice for an outgoing valid/ready channel

module lane_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             out_free;

  // the port's ready only steers these flops
  assign out_free = !out_valid_q || out_ready;
  assign in_ready = !spare_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= spare_valid_q || in_valid;
      spare_valid_q <= 1'b0;
    end else if (in_valid && !spare_valid_q) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
    if (!out_free && !spare_valid_q) begin
      spare_data_q <= in_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
