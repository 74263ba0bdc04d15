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

  localparam int MACROS = 2 * UNITS + 2 * ARC_LANES + 2;

  logic                        march_req_256;
  logic                        march_req_128;
  logic                        march_we;
  logic [7:0]                  march_addr;
  logic [1:0]                  march_pattern;

  logic [UNITS-1:0]            cache_error;
  logic                        tag_error;
  logic [UNITS-1:0]            score_error;
  logic [1:0][ARC_LANES-1:0]   token_error;
  logic                        ctx_error;

  // memory test engine
  lane_bist #(
    .MACROS (MACROS)
  ) u_bist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_bist_mode (test_bist_mode),
    .start          (bist_start),
    .done           (bist_done),
    .fail           (bist_fail),
    .req_256        (march_req_256),
    .req_128        (march_req_128),
    .we             (march_we),
    .addr           (march_addr),
    .pattern        (march_pattern),
    .error          ({cache_error, tag_error, score_error, token_error, ctx_error})
  );

  // arc cache data banks and tags
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_cache
    sram_256x64 u_sram (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .test_bist_mode (test_bist_mode),
      .req            (cache_req[unit]),
      .we             (cache_we[unit]),
      .addr           (cache_addr[unit]),
      .wdata          (cache_wdata[unit]),
      .rdata          (cache_rdata[unit]),
      .bist_req       (march_req_256),
      .bist_we        (march_we),
      .bist_addr      (march_addr),
      .bist_pattern   (march_pattern),
      .bist_error     (cache_error[unit])
    );
  end

  sram_256x32 u_tag (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_bist_mode (test_bist_mode),
    .req            (tag_req),
    .we             (tag_we),
    .addr           (tag_addr),
    .wdata          (tag_wdata),
    .rdata          (tag_rdata),
    .bist_req       (march_req_256),
    .bist_we        (march_we),
    .bist_addr      (march_addr),
    .bist_pattern   (march_pattern),
    .bist_error     (tag_error)
  );

  // score replicas
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_score
    sram_256x128 u_sram (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .test_bist_mode (test_bist_mode),
      .req            (score_req[unit]),
      .we             (score_we[unit]),
      .addr           (score_addr[unit]),
      .wdata          (score_wdata[unit]),
      .rdata          (score_rdata[unit]),
      .bist_req       (march_req_256),
      .bist_we        (march_we),
      .bist_addr      (march_addr),
      .bist_pattern   (march_pattern),
      .bist_error     (score_error[unit])
    );
  end

  // token banks of both frame sides
  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar bank = 0; bank < ARC_LANES; bank++) begin : g_token
      sram_128x64_1r1w u_sram (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_bist_mode (test_bist_mode),
        .ren            (token_ren[side][bank]),
        .raddr          (token_raddr[side][bank]),
        .rdata          (token_rdata[side][bank]),
        .wen            (token_wen[side][bank]),
        .waddr          (token_waddr[side][bank]),
        .wdata          (token_wdata[side][bank]),
        .bist_req       (march_req_128),
        .bist_we        (march_we),
        .bist_addr      (march_addr[6:0]),
        .bist_pattern   (march_pattern),
        .bist_error     (token_error[side][bank])
      );
    end
  end

  // stream contexts
  sram_128x64 u_ctx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_bist_mode (test_bist_mode),
    .req            (ctx_req),
    .we             (ctx_we),
    .addr           (ctx_addr),
    .wdata          (ctx_wdata),
    .rdata          (ctx_rdata),
    .bist_req       (march_req_128),
    .bist_we        (march_we),
    .bist_addr      (march_addr[6:0]),
    .bist_pattern   (march_pattern),
    .bist_error     (ctx_error)
  );

endmodule
