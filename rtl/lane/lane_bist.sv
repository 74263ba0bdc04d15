// March C- test of every macro in the lane, all of them at once.
// One sequencer walks the addresses of the 256-word macros, and the 128-word
// macros take part only while the address is below 128. Each wrapper compares
// its own read data in the cycle it is valid and returns an error bit, which we
// collect into the fail flag. Done rises once the last read has been compared.

module lane_bist #(
  parameter int MACROS = 18
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_bist_mode,

  input  logic              start,
  output logic              done,
  output logic              fail,

  // operation to every wrapper
  output logic              req_256,
  output logic              req_128,
  output logic              we,
  output logic [7:0]        addr,
  output logic [1:0]        pattern,
  input  logic [MACROS-1:0] error
);

  // the last read still passes the wrapper register, the macro and the compare
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  localparam logic [1:0] BACKGROUND_SOLID = 2'd0;
  localparam logic [1:0] BACKGROUND_CHECKER = 2'd1;
  localparam logic [1:0] BACKGROUND_ROW = 2'd2;
  localparam logic [1:0] BACKGROUND_COLUMN = 2'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       run_q;
  logic [1:0] drain_q;
  logic       done_q;
  logic       fail_q;

  logic [1:0] background_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] address_q;
  logic       down_q;

  logic       two_ops;
  logic       next_down;
  logic       value;
  logic       last_op;
  logic       last_address;
  logic       last_element;
  logic       last_background;
  logic       finish;

  // March C- elements
  always_comb begin
    two_ops = 1'b1;
    we = second_q;
    value = 1'b0;
    case (element_q)
      3'd0: begin
        two_ops = 1'b0;
        we = 1'b1;
      end
      3'd1, 3'd3: begin
        value = second_q;
      end
      3'd2, 3'd4: begin
        value = ~second_q;
      end
      default: begin
        two_ops = 1'b0;
        we = 1'b0;
      end
    endcase
  end

  // Elements 3 and 4 count down. The direction is registered when an element
  // starts, which keeps the element decode out of the address carry chain.
  assign next_down = (element_q == 3'd2) || (element_q == 3'd3);

  // Data backgrounds. Bit 0 of the pattern goes to the even data bits and
  // bit 1 to the odd ones, and the value 1 writes the complement.
  always_comb begin
    case (background_q)
      BACKGROUND_SOLID: pattern = {value, value};
      BACKGROUND_CHECKER: pattern = {~(value ^ address_q[0]), value ^ address_q[0]};
      BACKGROUND_ROW: pattern = {value ^ address_q[0], value ^ address_q[0]};
      default: pattern = {~value, value};
    endcase
  end

  // sequencer
  assign last_op = ~two_ops | second_q;
  assign last_address = down_q ? (address_q == 8'h00) : (address_q == 8'hFF);
  assign last_element = element_q == LAST_ELEMENT;
  assign last_background = background_q == BACKGROUND_COLUMN;
  assign finish = run_q & last_op & last_address & last_element & last_background;

  always_ff @(posedge clk) begin
    if (start) begin
      background_q <= BACKGROUND_SOLID;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 8'h00;
      down_q <= 1'b0;
    end else if (run_q) begin
      if (!last_op) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          address_q <= down_q ? address_q - 8'd1 : address_q + 8'd1;
        end else begin
          address_q <= next_down ? 8'hFF : 8'h00;
          down_q <= next_down;
          if (!last_element) begin
            element_q <= element_q + 3'd1;
          end else begin
            element_q <= 3'd0;
            background_q <= background_q + 2'd1;
          end
        end
      end
    end
  end

  // run, drain and flags
  always_ff @(posedge clk) begin
    if (!rst_n || !test_bist_mode) begin
      run_q <= 1'b0;
      drain_q <= 2'd0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (start) begin
      run_q <= 1'b1;
      drain_q <= 2'd0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      if (finish) begin
        run_q <= 1'b0;
        drain_q <= DRAIN_CYCLES;
      end
      if (drain_q != 2'd0) begin
        drain_q <= drain_q - 2'd1;
      end
      if (drain_q == 2'd1) begin
        done_q <= 1'b1;
      end
      if (run_q || drain_q != 2'd0) begin
        fail_q <= fail_q | (|error);
      end
    end
  end

  assign req_256 = run_q;
  assign req_128 = run_q & ~address_q[7];
  assign addr = address_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule
