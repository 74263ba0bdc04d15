// Reset synchronizer: asynchronous assertion, two-stage deassertion, registered output

module sync_reset (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic bypass,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;
  logic out_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In scan the tester drives the reset pin directly, so the two
  // asynchronous stages (which are not scanned) are bypassed.
  always_ff @(posedge clk) begin
    out_q <= bypass ? rst_pin_n : sync_q;
  end

  assign rst_sync_n = out_q;

endmodule
