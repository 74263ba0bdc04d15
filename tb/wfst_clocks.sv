// Clocks and resets of the testbench

interface wfst_clocks;

  realtime core_period;
  realtime core_high;
  logic core_clk;
  logic reg_clk;
  logic tck_free;
  logic tck_enable;
  logic tck;
  logic core_rst_n;
  logic reg_rst_n;
  logic trst_n;

  assign tck = tck_free & tck_enable;

  // the three clocks start at different phases and never line up
  initial begin
    core_rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    #0.217;
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  initial begin
    reg_clk = 0;
    #1.313;
    forever begin
      reg_clk = 1;
      #2.5;
      reg_clk = 0;
      #2.5;
    end
  end

  // rising edges of reg_clk, whose phase against core_clk repeats every second edge
  longint reg_edges;

  initial reg_edges = 0;

  always @(posedge reg_clk)
    reg_edges++;

  // TCK is gated only while it is low, so that stopping it makes no edge
  initial begin
    tck_free = 0;
    tck_enable = 1;
    #3.071;
    forever begin
      tck_free = 1;
      #10;
      tck_free = 0;
      #10;
    end
  end

endinterface
