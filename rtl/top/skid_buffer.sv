// Two-entry register slice whose ready, valid and data all come from flops

module skid_buffer #(
  parameter int WIDTH = 1,
  parameter bit CREDITED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             in_stop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             spare_load;
  logic             out_valid_next;
  logic             spare_valid_next;
  logic             main_clk;
  logic             spare_clk;

  // the spare entry fills only while the main entry is stalled
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign main_load = (!out_valid || pop) && (spare_valid || push);
  assign spare_load = push && out_valid && !pop;
  assign out_valid_next = main_load || (out_valid && !pop);
  assign spare_valid_next = spare_load || (spare_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // A credited sender never sends into a full buffer, so it gets no ready.
  if (CREDITED) begin : g_credited
    assign in_ready = 1'b1;
  end else begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= !spare_valid_next && !in_stop;
      end
    end
  end

  // data entries
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
