// Greenfield-WFST decoder cluster: eight lanes, scheduler, AXI merge, register port and TAP

module wfst_cluster
  import wfst_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // AXI4 read
  output logic [ADDR_W-1:0]     axi_araddr,
  output logic [ID_W-1:0]       axi_arid,
  output logic [LEN_W-1:0]      axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [DATA_W-1:0]     axi_rdata,
  input  logic [ID_W-1:0]       axi_rid,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,

  // AXI4 write
  output logic [ADDR_W-1:0]     axi_awaddr,
  output logic [ID_W-1:0]       axi_awid,
  output logic [LEN_W-1:0]      axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [DATA_W-1:0]     axi_wdata,
  output logic [DATA_W/8-1:0]   axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [ID_W-1:0]       axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,

  // score stream
  input  logic                  score_valid,
  output logic                  score_ready,
  input  logic [DATA_W-1:0]     score_data,
  input  logic [9:0]            score_stream,
  input  logic                  score_last,

  // register port
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_we,
  input  logic [11:2]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  // test access port
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  trst_n,

  // scan
  input  logic                  scan_en,
  input  logic [63:0]           scan_in,
  output logic [63:0]           scan_out
);

endmodule
