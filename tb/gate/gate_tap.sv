// TAP master for the gate-level runs

`timescale 1ns / 1ps

module gate_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  logic tck_free;
  logic tck_enable;

  // rising edge of the last cycle, and of the last capture into a data register
  realtime last_rise;
  realtime capture_rise;

  assign tck = tck_free & tck_enable;

  // 50 MHz, started off the phase of the other clocks
  initial begin
    tck_free = 0;
    tck_enable = 1;
    tms = 1;
    tdi = 0;
    trst_n = 1;
    #3.071;
    forever begin
      tck_free = 1;
      #10;
      tck_free = 0;
      #10;
    end
  end

  // TMS and TDI change 2 ns after a falling edge. TDO is sampled 0.5 ns
  // before the next falling edge, where the chip's TAP network takes it.
  task automatic cycle(input bit mode, input bit data, output logic sampled);
    @(negedge tck_free);
    #2;
    last_rise = $realtime + 8.0;
    tms = mode;
    tdi = data;
    #15.5;
    sampled = tdo;
  endtask

  task automatic reset_by_tms();
    logic ignored;
    repeat (5)
      cycle(1, 0, ignored);
    cycle(0, 0, ignored);
  endtask

  // TCK is stopped low around the pulse, so the pulse alone clears the TAP
  task automatic pulse_trst(input realtime length);
    if (tck_free)
      @(negedge tck_free);
    tck_enable = 0;
    #1;
    trst_n = 0;
    #(length);
    trst_n = 1;
    #1;
    @(negedge tck_free);
    tck_enable = 1;
  endtask

  // from Run-Test/Idle through a shift of count bits, LSB first, and back
  task automatic shift(input bit instruction, input logic [31:0] value, input int count,
                       output logic [31:0] result);
    logic ignored;
    logic bit_out;
    result = '0;
    cycle(1, 0, ignored);
    if (instruction)
      cycle(1, 0, ignored);
    cycle(0, 0, ignored);
    cycle(0, 0, ignored);
    capture_rise = last_rise;
    for (int i = 0; i < count; i++) begin
      cycle(i == count - 1, value[i], bit_out);
      result[i] = bit_out;
    end
    cycle(1, 0, ignored);
    cycle(0, 0, ignored);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [31:0] ignored;
    shift(1, {28'd0, code}, 4, ignored);
  endtask

  task automatic data(input logic [31:0] value, input int count, output logic [31:0] result);
    shift(0, value, count, result);
  endtask

endmodule
