// AXI read side of the cluster, with the request merge tree and the read data broadcast
//
// Each lane's read requests enter a register slice under its column.
// Round-robin merges per column and per half, each with one output register,
// and a root merge with a register slice at the AR port bring them to the
// port, and every level adds one bit of the lane number to the ID. Read data are taken unconditionally, because a
// lane reads only with room reserved for every beat, and are broadcast through
// one register per column with a valid for each lane named by RID.

module cluster_axi_rd
  import wfst_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  // AXI4 read
  output logic [ADDR_W-1:0]            axi_araddr,
  output logic [ID_W-1:0]              axi_arid,
  output logic [LEN_W-1:0]             axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  input  logic [DATA_W-1:0]            axi_rdata,
  input  logic [ID_W-1:0]              axi_rid,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  input  logic                         axi_rvalid,
  output logic                         axi_rready,

  // lanes
  input  logic [LANES-1:0]             lane_ar_valid,
  output logic [LANES-1:0]             lane_ar_ready,
  input  logic [LANES-1:0][ADDR_W-1:0] lane_ar_addr,
  input  logic [LANES-1:0][LEN_W-1:0]  lane_ar_len,
  input  logic [LANES-1:0]             lane_ar_class,
  output logic [LANES-1:0]             lane_r_valid,
  output logic [LANES-1:0][DATA_W-1:0] lane_r_data,
  output logic [LANES-1:0]             lane_r_class,
  output logic [LANES-1:0][1:0]        lane_r_resp,
  output logic [LANES-1:0]             lane_r_last
);

  localparam int REQUEST_W = ADDR_W + LEN_W + 1;

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0]                lane_ready;
  logic [LANES-1:0][REQUEST_W-1:0] lane_request;

  logic [COLUMNS-1:0]                column_valid;
  logic [COLUMNS-1:0]                column_ready;
  logic [COLUMNS-1:0]                column_row;
  logic [COLUMNS-1:0][REQUEST_W-1:0] column_request;

  logic [1:0]                  half_valid;
  logic [1:0]                  half_ready;
  logic [1:0][1:0]             half_lane;
  logic [1:0][REQUEST_W-1:0]   half_request;
  logic [1:0][REQUEST_W+1:0]   half_item;

  logic                        root_half;
  logic [REQUEST_W+1:0]        root_item;
  logic [ADDR_W-1:0]           root_addr;
  logic [LEN_W-1:0]            root_len;
  logic                        root_class;
  logic [1:0]                  root_lane;

  // lane slices under the columns
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    skid_buffer #(
      .WIDTH (REQUEST_W)
    ) u_request (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_stop   (1'b0),
      .in_valid  (lane_ar_valid[lane]),
      .in_ready  (lane_ar_ready[lane]),
      .in_data   ({lane_ar_addr[lane], lane_ar_len[lane], lane_ar_class[lane]}),
      .out_valid (lane_valid[lane]),
      .out_ready (lane_ready[lane]),
      .out_data  (lane_request[lane])
    );
  end

  /* verilator lint_off PINCONNECTEMPTY */

  // column merge of lane k below and lane k + 4 above
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    merge_register #(
      .WIDTH  (REQUEST_W),
      .BURSTS (1'b0)
    ) u_merge (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   ({lane_valid[column + COLUMNS], lane_valid[column]}),
      .in_ready   ({lane_ready[column + COLUMNS], lane_ready[column]}),
      .in_data    ({lane_request[column + COLUMNS], lane_request[column]}),
      .in_last    (2'b11),
      .out_valid  (column_valid[column]),
      .out_ready  (column_ready[column]),
      .out_source (column_row[column]),
      .out_data   (column_request[column]),
      .out_last   ()
    );
  end

  // half merge of columns 0 and 1, and of columns 2 and 3
  for (genvar half = 0; half < 2; half++) begin : g_half
    merge_register #(
      .WIDTH  (REQUEST_W + 1),
      .BURSTS (1'b0)
    ) u_merge (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (column_valid[2 * half +: 2]),
      .in_ready   (column_ready[2 * half +: 2]),
      .in_data    ({column_row[2 * half + 1], column_request[2 * half + 1],
                    column_row[2 * half], column_request[2 * half]}),
      .in_last    (2'b11),
      .out_valid  (half_valid[half]),
      .out_ready  (half_ready[half]),
      .out_source (half_lane[half][0]),
      .out_data   ({half_lane[half][1], half_request[half]}),
      .out_last   ()
    );

    assign half_item[half] = {half_lane[half], half_request[half]};
  end

  // root merge, whose slice drives the AR port
  merge_slice #(
    .WIDTH  (REQUEST_W + 2),
    .BURSTS (1'b0)
  ) u_root (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (half_valid),
    .in_ready   (half_ready),
    .in_data    (half_item),
    .in_last    (2'b11),
    .out_valid  (axi_arvalid),
    .out_ready  (axi_arready),
    .out_source (root_half),
    .out_data   (root_item),
    .out_last   ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // the lane number is {row, half, column in the half}
  assign {root_lane, root_addr, root_len, root_class} = root_item;
  assign axi_araddr = root_addr;
  assign axi_arlen = root_len;
  assign axi_arid = {root_lane[1], root_half, root_lane[0], root_class};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // read data through a port register and one register per column
  logic              port_valid;
  logic [DATA_W-1:0] port_data;
  logic [ID_W-1:0]   port_id;
  logic [1:0]        port_resp;
  logic              port_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_rready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      port_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge core_clk) begin
    port_data <= axi_rdata;
    port_id <= axi_rid;
    port_resp <= axi_rresp;
    port_last <= axi_rlast;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_broadcast
    logic [1:0]        valid_q;
    logic [DATA_W-1:0] data_q;
    logic              class_q;
    logic [1:0]        resp_q;
    logic              last_q;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        valid_q <= 2'b00;
      end else begin
        valid_q[0] <= port_valid && (port_id[3:1] == 3'(column));
        valid_q[1] <= port_valid && (port_id[3:1] == 3'(column + COLUMNS));
      end
    end

    always_ff @(posedge core_clk) begin
      data_q <= port_data;
      class_q <= port_id[0];
      resp_q <= port_resp;
      last_q <= port_last;
    end

    for (genvar row = 0; row < 2; row++) begin : g_row
      assign lane_r_valid[column + row * COLUMNS] = valid_q[row];
      assign lane_r_data[column + row * COLUMNS] = data_q;
      assign lane_r_class[column + row * COLUMNS] = class_q;
      assign lane_r_resp[column + row * COLUMNS] = resp_q;
      assign lane_r_last[column + row * COLUMNS] = last_q;
    end
  end

endmodule
