// Score loader: writes each beat of a block into every replica, two rows a beat

module lane_score_load
  import wfst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // a block starts with its dispatch
  input  logic                  start,
  input  logic [6:0]            stream,

  // beats, each held by the port register for the two write cycles
  input  logic                  beat_valid,
  input  logic [DATA_W-1:0]     beat_data,
  input  logic [6:0]            beat_stream,
  input  logic                  beat_last,
  output logic                  open,

  // replica writes
  output logic                  write,
  output logic [7:0]            write_addr,
  output logic [127:0]          write_data,

  output logic                  loaded,
  output logic                  malformed
);

  logic                        loading_q;
  logic                        high_q;
  logic [6:0]                  beat_q;
  logic [6:0]                  stream_q;
  logic                        malformed_q;
  logic                        final_beat;
  logic                        block_end;

  assign final_beat = (beat_q == 7'd127);
  assign block_end = beat_valid && (beat_last || final_beat);
  assign open = loading_q && !block_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      high_q <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      high_q <= beat_valid;
      if (start) begin
        loading_q <= 1'b1;
        malformed_q <= 1'b0;
      end else if (beat_valid) begin
        if (block_end) begin
          loading_q <= 1'b0;
        end
        if (beat_last != final_beat || beat_stream != stream_q) begin
          malformed_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_q <= '0;
      stream_q <= stream;
    end else if (high_q) begin
      beat_q <= beat_q + 1'b1;
    end
  end

  // low half in the cycle after the beat, high half in the next
  assign write = beat_valid || high_q;
  assign write_addr = {beat_q, high_q};
  assign write_data = high_q ? beat_data[255:128] : beat_data[127:0];

  assign loaded = !loading_q && !high_q;
  assign malformed = malformed_q;

endmodule
