// Round-robin choice between two requesters, held for the rest of a burst

module arbiter_rr2 #(
  parameter bit BURSTS = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       advance,
  output logic       select
);

  logic turn;

  if (BURSTS) begin : g_bursts
    logic locked;
    logic owner;

    assign select = locked ? owner : ((request[0] && request[1]) ? turn : request[1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked <= 1'b0;
        owner <= 1'b0;
        turn <= 1'b0;
      end else if (advance) begin
        locked <= !last;
        owner <= select;
        if (last) begin
          turn <= !select;
        end
      end
    end
  end else begin : g_items
    assign select = (request[0] && request[1]) ? turn : request[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn <= 1'b0;
      end else if (advance) begin
        turn <= !select;
      end
    end
  end

endmodule
