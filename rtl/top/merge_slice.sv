// Merge node with a two-entry output slice, for a port whose ready must not reach into the tree

module merge_slice #(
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
  logic slice_ready;
  logic advance;

  assign advance = in_valid[select] && slice_ready;
  assign in_ready[0] = slice_ready && !select;
  assign in_ready[1] = slice_ready && select;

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

  // single items need no last flag
  if (BURSTS) begin : g_last
    skid_buffer #(
      .WIDTH (WIDTH + 2)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_stop   (1'b0),
      .in_valid  (in_valid[select]),
      .in_ready  (slice_ready),
      .in_data   ({select, in_last[select], in_data[select]}),
      .out_valid (out_valid),
      .out_ready (out_ready),
      .out_data  ({out_source, out_last, out_data})
    );
  end else begin : g_no_last
    skid_buffer #(
      .WIDTH (WIDTH + 1)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_stop   (1'b0),
      .in_valid  (in_valid[select]),
      .in_ready  (slice_ready),
      .in_data   ({select, in_data[select]}),
      .out_valid (out_valid),
      .out_ready (out_ready),
      .out_data  ({out_source, out_data})
    );

    assign out_last = 1'b1;
  end

endmodule
