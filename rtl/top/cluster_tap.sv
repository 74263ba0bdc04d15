// IEEE 1149.1 test access port with its controller, instruction register and data registers
//
// The controller follows TMS on the rising edge of TCK. The 4-bit instruction
// register captures 0101 and selects IDCODE after reset. One 32-bit shift
// register serves every data register. It captures the selected register's
// value, takes TDI into that register's top bit and shifts towards bit 0,
// which drives TDO from a falling-edge flop during Shift-DR.

module cluster_tap
  import wfst_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // test control
  input  logic [1:0]  test_control,
  input  logic [16:0] bist_status,
  output logic        tap_reset,
  output logic        scan_setup_update,
  output logic        bist_update,
  output logic [1:0]  update_bits
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers share one shift register
  logic        select_idcode;
  logic        select_scan_setup;
  logic        select_bist;
  logic [31:0] data_capture;
  logic [31:0] data_shift;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_scan_setup = (instruction == IR_SCAN_SETUP);
  assign select_bist = (instruction == IR_BIST);

  // BYPASS and every unlisted code capture 0 into bit 0
  always_comb begin
    if (select_idcode) begin
      data_capture = IDCODE_VALUE;
    end else if (select_scan_setup) begin
      data_capture = {30'd0, test_control};
    end else if (select_bist) begin
      data_capture = {15'd0, bist_status};
    end else begin
      data_capture = 32'd0;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= {1'b0, data_shift[31:1]};
      if (select_idcode) begin
        data_shift[31] <= tdi;
      end else if (select_bist) begin
        data_shift[16] <= tdi;
      end else if (select_scan_setup) begin
        data_shift[1] <= tdi;
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // updates, taken by the test control on the edge that leaves Update-DR
  assign tap_reset = (state == TEST_LOGIC_RESET);
  assign scan_setup_update = (state == UPDATE_DR) && select_scan_setup;
  assign bist_update = (state == UPDATE_DR) && select_bist;
  assign update_bits = data_shift[1:0];

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
