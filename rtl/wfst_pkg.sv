// Greenfield-WFST shared parameters, formats and codes

package wfst_pkg;

  // sizing
  localparam int ARC_LANES = 4;
  localparam int LANES = 8;
  localparam int STREAMS_PER_LANE = 128;
  localparam int COLUMNS = LANES / 2;

  // token: state 24, cost 24, backpointer 16
  localparam int STATE_W = 24;
  localparam int COST_W = 24;
  localparam int BP_W = 16;
  localparam int TOKEN_W = 64;

  // arc: destination 24, weight 16, input label 11, output label 12, last 1
  localparam int WEIGHT_W = 16;
  localparam int ILABEL_W = 11;
  localparam int OLABEL_W = 12;
  localparam int ARC_W = 64;
  localparam int ARCS_PER_LINE = 4;

  localparam int SCORE_W = 16;
  localparam int BEAM_W = 16;
  localparam int BEATS_PER_BLOCK = 128;
  localparam int MAX_SURVIVORS = 512;
  localparam int COUNT_W = 10;
  localparam int FRAME_W = 16;

  // AXI
  localparam int ADDR_W = 40;
  localparam int DATA_W = 256;
  localparam int ID_W = 4;
  localparam int LEN_W = 8;

  // read classes
  localparam logic RD_CLASS_MISS = 1'b0;
  localparam logic RD_CLASS_RELOAD = 1'b1;

  // write classes
  localparam logic WR_CLASS_SPILL = 1'b0;
  localparam logic WR_CLASS_TRACE = 1'b1;

  // base address fields kept in registers
  localparam int GRAPH_BASE_LSB = 29;
  localparam int SURV_BASE_LSB = 23;
  localparam int TRACE_BASE_LSB = 21;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_SETUP = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1057_F001;

  // register word addresses (byte address >> 2)
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_ERROR = 10'h003;
  localparam logic [9:0] REG_GRAPH_BASE = 10'h004;
  localparam logic [9:0] REG_SURV_BASE = 10'h005;
  localparam logic [9:0] REG_TRACE_BASE = 10'h006;
  localparam logic [9:0] REG_START_STATE = 10'h007;
  localparam logic [9:0] REG_REGION1 = 10'h008;
  localparam logic [9:0] REG_REGION2 = 10'h009;
  localparam logic [9:0] REG_REGION3 = 10'h00A;
  localparam logic [9:0] REG_REGION4 = 10'h00B;
  localparam logic [9:0] REG_BEAM_INIT = 10'h00C;
  localparam logic [9:0] REG_BEAM_LIMITS = 10'h00D;
  localparam logic [9:0] REG_TARGET = 10'h00E;
  localparam logic [9:0] REG_STREAM_RESET = 10'h00F;
  localparam logic [9:0] REG_CNT_FRAMES = 10'h020;
  localparam logic [9:0] REG_CNT_ARCS = 10'h021;
  localparam logic [9:0] REG_CNT_HIT_ARCS = 10'h022;
  localparam logic [9:0] REG_CNT_HIT_CYCLES = 10'h023;
  localparam logic [9:0] REG_CNT_FRAME_CYCLES = 10'h024;
  localparam logic [9:0] REG_CNT_MISSES = 10'h025;
  localparam logic [9:0] REG_CNT_EVICTIONS = 10'h026;
  localparam logic [9:0] REG_CNT_EMPTY = 10'h027;

  localparam logic [31:0] ID_VALUE = 32'h5746_0100;

  // lane internals
  localparam int INDEX_W = 9;
  localparam int LINE_BUFFER_DEPTH = 5;
  localparam int TOKEN_QUEUE_DEPTH = 12;
  localparam int FRONTIER_BEATS = 16;
  localparam int SPILL_BEATS = 4;
  localparam int LONG_STATE_LINES = 64;

endpackage
