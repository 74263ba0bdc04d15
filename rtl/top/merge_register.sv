// Merge node with one output register, passing the ready of the next level through

module merge_register #(
  parameter int WIDTH = 1,
  parameter bit BURSTS = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            in_last,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_source,
  output logic [WIDTH-1:0]      out_data,
  output logic                  out_last
);

  logic select;
  logic take;
  logic advance;
  logic load_clk;

  // the register takes an item when it is empty or being emptied
  assign take = !out_valid || out_ready;
  assign advance = in_valid[select] && take;
  assign in_ready[0] = take && !select;
  assign in_ready[1] = take && select;

  arbiter_rr2 #(
    .BURSTS (BURSTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (in_valid),
    .last    (in_last[select]),
    .advance (advance),
    .select  (select)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= in_valid[select];
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    out_source <= select;
    out_data <= in_data[select];
  end

  // single items need no last flag
  if (BURSTS) begin : g_last
    always_ff @(posedge load_clk) begin
      out_last <= in_last[select];
    end
  end else begin : g_no_last
    assign out_last = 1'b1;
  end

endmodule
