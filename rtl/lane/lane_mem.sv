// The lane's 18 macros behind their wrappers, and the memory test that drives them

module lane_mem
  import wfst_pkg::*;
#(
  parameter int ARC_LANES = wfst_pkg::ARC_LANES,
  localparam int UNITS = (ARC_LANES < ARCS_PER_LINE) ? ARC_LANES : ARCS_PER_LINE
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        test_bist_mode,

  // memory test
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic                        bist_fail,

  // arc cache data banks: a request in cycle n returns data in cycle n + 2
  input  logic [UNITS-1:0]            cache_req,
  input  logic [UNITS-1:0]            cache_we,
  input  logic [UNITS-1:0][7:0]       cache_addr,
  input  logic [UNITS-1:0][63:0]      cache_wdata,
  output logic [UNITS-1:0][63:0]      cache_rdata,

  // arc cache tags
  input  logic                        tag_req,
  input  logic                        tag_we,
  input  logic [7:0]                  tag_addr,
  input  logic [31:0]                 tag_wdata,
  output logic [31:0]                 tag_rdata,

  // score replicas, one per arc unit
  input  logic [UNITS-1:0]            score_req,
  input  logic [UNITS-1:0]            score_we,
  input  logic [UNITS-1:0][7:0]       score_addr,
  input  logic [UNITS-1:0][127:0]     score_wdata,
  output logic [UNITS-1:0][127:0]     score_rdata,

  // token banks, [side][bank], one read and one write port each
  input  logic [1:0][ARC_LANES-1:0]        token_ren,
  input  logic [1:0][ARC_LANES-1:0][6:0]   token_raddr,
  output logic [1:0][ARC_LANES-1:0][63:0]  token_rdata,
  input  logic [1:0][ARC_LANES-1:0]        token_wen,
  input  logic [1:0][ARC_LANES-1:0][6:0]   token_waddr,
  input  logic [1:0][ARC_LANES-1:0][63:0]  token_wdata,

  // stream contexts
  input  logic                        ctx_req,
  input  logic                        ctx_we,
  input  logic [6:0]                  ctx_addr,
  input  logic [63:0]                 ctx_wdata,
  output logic [63:0]                 ctx_rdata
);

endmodule
