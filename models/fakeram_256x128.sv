// Simulation model of the fakeram_256x128 macro, one port of 256 words by 128 bits

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // A write also reads the old word. With the enable low the output is
  // unknown, and an unknown enable or write address loses the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
