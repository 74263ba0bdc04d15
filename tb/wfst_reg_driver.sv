// Four-phase register port driver and handshake monitor

interface wfst_reg_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  input  logic        ack,
  output logic        we,
  output logic [11:2] addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  bit busy;
  int errors;
  int timeout_cycles;
  longint cycle;
  logic ack_previous;
  logic req_previous;
  int into_reset;
  bit released;

  initial begin
    busy = 0;
    errors = 0;
    timeout_cycles = 4000;
    cycle = 0;
    ack_previous = 0;
    req_previous = 0;
    into_reset = 0;
    released = 0;
    req = 0;
    we = 0;
    addr = '0;
    wdata = '0;
  end

  function void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t register port: %s", $realtime, text);
  endfunction

  // Handshake rules, sampled mid-cycle. The port resets behind a
  // synchronizer, so reg_ack may stay high for two rising edges of
  // reg_rst_n, as the core ports may. The first reset is not judged.
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      into_reset++;
      if (released && into_reset >= 3 && ack !== 1'b0)
        fail($sformatf("reg_ack is %b in cycle %0d of reg_rst_n", ack, into_reset));
    end else begin
      into_reset = 0;
      released = 1;
      if (ack && !ack_previous && !req_previous)
        fail("reg_ack rose without a request");
      if (!ack && ack_previous && req_previous)
        fail("reg_ack fell while reg_req was high");
    end
    ack_previous = ack;
    req_previous = req;
  end

  // One access. ok is 0 when reg_rst_n cut it short or it timed out; a
  // time-out is an error, a reset is not.
  task automatic access(input bit write, input logic [9:0] word, input logic [31:0] value,
                        output logic [31:0] result, output bit ok);
    int waited;
    while (busy)
      @(negedge clk);
    busy = 1;
    ok = 0;
    result = 'x;
    req = 1;
    we = write;
    addr = word;
    wdata = value;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ack !== 1'b1 && rst_n && waited < timeout_cycles);
    if (ack === 1'b1 && rst_n) begin
      result = rdata;
      req = 0;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (ack !== 1'b0 && rst_n && waited < timeout_cycles);
      ok = (ack === 1'b0);
    end
    req = 0;
    we = 0;
    if (waited >= timeout_cycles)
      fail($sformatf("%s of word 0x%0h timed out", write ? "write" : "read", word));
    busy = 0;
  endtask

endinterface
