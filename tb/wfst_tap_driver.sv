// IEEE 1149.1 TAP driver with a TDO edge monitor

interface wfst_tap_driver (
  input  logic tck,
  input  logic tck_free,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  int errors;
  realtime last_fall;
  realtime last_reset;
  realtime sample_delay;
  bit trace;

  // one TCK cycle asked of the pin process
  bit requested;
  bit request_mode;
  bit request_data;
  logic request_sample;
  int unsigned cycles_done;

  initial begin
    state = TEST_LOGIC_RESET;
    errors = 0;
    last_fall = -1.0;
    last_reset = -1.0;
    sample_delay = 9.5;
    trace = $test$plusargs("trace");
    tms = 1;
    tdi = 0;
    requested = 0;
    request_mode = 1;
    request_data = 0;
    request_sample = 0;
    cycles_done = 0;
  end

  function void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t tap: %s", $realtime, text);
  endfunction

  function tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TDO may change only on a falling edge of TCK, or when trst_n clears it
  always @(negedge tck)
    last_fall = $realtime;

  always @(negedge trst_n)
    last_reset = $realtime;

  always @(tdo)
    if ($realtime > 0 && $realtime != last_fall && $realtime != last_reset && trst_n)
      fail($sformatf("TDO changed to %b away from a falling TCK edge", tdo));

  always @(trst_n)
    if (!trst_n)
      state = TEST_LOGIC_RESET;

  // TMS and TDI are driven, and TDO sampled, by this process on the
  // free-running TCK with plain delays. Verilator does not wake the design's
  // logic for a pin written inside a task that a class calls through the
  // virtual interface, so the tasks below only hand their bits over.
  always @(negedge tck_free) begin
    if (requested) begin
      #2;
      tms = request_mode;
      tdi = request_data;
      #(10.0 - 2.0 + sample_delay);
      request_sample = tdo;
      requested = 0;
      cycles_done++;
    end
  end

  // One TCK cycle. TMS and TDI change 2 ns after a falling edge, clear of
  // the TAP's falling-edge flops. TDO is sampled just before the next
  // falling edge, which is where the chip's TAP network takes it, and must
  // be 0 unless the bit was launched in a shift state.
  task automatic cycle(input bit mode, input bit data, output logic sampled);
    tap_state_t launched;
    int unsigned target;
    target = cycles_done + 1;
    request_mode = mode;
    request_data = data;
    requested = 1;
    wait (cycles_done == target);
    launched = state;
    if (trst_n)
      state = next_state(state, mode);
    sampled = request_sample;
    if (trace)
      $display("%0t tap %s tms %b tdi %b tdo %b", $realtime, launched.name(), mode, data, sampled);
    if (sampled === 1'bx || sampled === 1'bz)
      fail("TDO is unknown");
    else if (launched != SHIFT_DR && launched != SHIFT_IR && sampled !== 1'b0)
      fail($sformatf("TDO is 1 in state %s", launched.name()));
  endtask

  task automatic reset_by_tms();
    logic ignored;
    repeat (5)
      cycle(1, 0, ignored);
    cycle(0, 0, ignored);
  endtask

  // From Run-Test/Idle through a shift of count bits back to Run-Test/Idle
  task automatic shift(input bit instruction, input logic [63:0] value, input int count,
                       output logic [63:0] result);
    logic ignored;
    logic bit_out;
    result = '0;
    cycle(1, 0, ignored);
    if (instruction)
      cycle(1, 0, ignored);
    cycle(0, 0, ignored);
    cycle(0, 0, ignored);
    for (int i = 0; i < count; i++) begin
      cycle(i == count - 1, value[i], bit_out);
      result[i] = bit_out;
    end
    cycle(1, 0, ignored);
    cycle(0, 0, ignored);
  endtask

  // The same through Capture, Exit1, Pause and Exit2 into the shift, with
  // a pause after bit pause_at - 1, or before Update when pause_at is count.
  task automatic shift_paused(input bit instruction, input logic [63:0] value, input int count, input int pause_at,
                              output logic [63:0] result);
    logic ignored;
    logic bit_out;
    result = '0;
    cycle(1, 0, ignored);
    if (instruction)
      cycle(1, 0, ignored);
    cycle(0, 0, ignored);
    cycle(1, 0, ignored);
    cycle(0, 0, ignored);
    cycle(0, 0, ignored);
    cycle(1, 0, ignored);
    cycle(0, 0, ignored);
    for (int i = 0; i < count; i++) begin
      cycle(i == count - 1 || i == pause_at - 1, value[i], bit_out);
      result[i] = bit_out;
      if (i == pause_at - 1) begin
        cycle(0, 0, ignored);
        cycle(0, 0, ignored);
        cycle(1, 0, ignored);
        if (i < count - 1)
          cycle(0, 0, ignored);
      end
    end
    cycle(1, 0, ignored);
    cycle(0, 0, ignored);
  endtask

  task automatic idle(input int count);
    logic ignored;
    repeat (count)
      cycle(0, 0, ignored);
  endtask

endinterface
