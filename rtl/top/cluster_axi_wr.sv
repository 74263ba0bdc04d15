// AXI write side of the cluster, with the burst merge tree and the write response routing
//
// Each lane's AW and W channels enter register slices under its column and
// are joined there into one stream, in which the first beat of a burst carries
// its address. Round-robin merges per column and per half, each with one output
// register, and at the root pass whole bursts, so W beats never interleave and
// follow the AW order. At the root the first beat of a burst waits for the AW
// register to be empty and loads it in the same cycle as its data enter the W
// slice, so AW is never later than the first W beat. Write responses are routed
// back to the lanes by BID.

module cluster_axi_wr
  import wfst_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  // AXI4 write
  output logic [ADDR_W-1:0]            axi_awaddr,
  output logic [ID_W-1:0]              axi_awid,
  output logic [LEN_W-1:0]             axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [DATA_W-1:0]            axi_wdata,
  output logic [DATA_W/8-1:0]          axi_wstrb,
  output logic                         axi_wlast,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  input  logic [ID_W-1:0]              axi_bid,
  input  logic [1:0]                   axi_bresp,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,

  // lanes
  input  logic [LANES-1:0]             lane_aw_valid,
  output logic [LANES-1:0]             lane_aw_ready,
  input  logic [LANES-1:0][ADDR_W-1:0] lane_aw_addr,
  input  logic [LANES-1:0][LEN_W-1:0]  lane_aw_len,
  input  logic [LANES-1:0]             lane_aw_class,
  input  logic [LANES-1:0]             lane_w_valid,
  output logic [LANES-1:0]             lane_w_ready,
  input  logic [LANES-1:0][DATA_W-1:0] lane_w_data,
  input  logic [LANES-1:0]             lane_w_last,
  output logic [LANES-1:0]             lane_b_valid,
  output logic [LANES-1:0]             lane_b_class,
  output logic [LANES-1:0][1:0]        lane_b_resp
);

  localparam int ADDRESS_W = ADDR_W + LEN_W + 1;
  localparam int ITEM_W = 1 + ADDRESS_W + DATA_W;

  // an item is {first beat, address, length, class, data}, with its last flag beside it
  logic [LANES-1:0]             item_valid;
  logic [LANES-1:0]             item_ready;
  logic [LANES-1:0][ITEM_W-1:0] item;
  logic [LANES-1:0]             item_last;

  logic [COLUMNS-1:0]             column_valid;
  logic [COLUMNS-1:0]             column_ready;
  logic [COLUMNS-1:0]             column_row;
  logic [COLUMNS-1:0][ITEM_W-1:0] column_item;
  logic [COLUMNS-1:0]             column_last;

  logic [1:0]                half_valid;
  logic [1:0]                half_ready;
  logic [1:0][1:0]           half_lane;
  logic [1:0][ITEM_W-1:0]    half_item;
  logic [1:0]                half_last;

  // lane slices and the AW-W join
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 address_valid;
    logic [ADDRESS_W-1:0] address;
    logic                 data_valid;
    logic [DATA_W-1:0]    data;
    logic                 data_last;
    logic                 in_burst;
    logic                 advance;

    skid_buffer #(
      .WIDTH (ADDRESS_W)
    ) u_address (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_stop   (1'b0),
      .in_valid  (lane_aw_valid[lane]),
      .in_ready  (lane_aw_ready[lane]),
      .in_data   ({lane_aw_addr[lane], lane_aw_len[lane], lane_aw_class[lane]}),
      .out_valid (address_valid),
      .out_ready (advance && !in_burst),
      .out_data  (address)
    );

    skid_buffer #(
      .WIDTH (DATA_W + 1)
    ) u_data (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_stop   (1'b0),
      .in_valid  (lane_w_valid[lane]),
      .in_ready  (lane_w_ready[lane]),
      .in_data   ({lane_w_data[lane], lane_w_last[lane]}),
      .out_valid (data_valid),
      .out_ready (advance),
      .out_data  ({data, data_last})
    );

    // a burst opens with its address and closes on its last beat
    assign item_valid[lane] = data_valid && (in_burst || address_valid);
    assign item[lane] = {!in_burst, address, data};
    assign item_last[lane] = data_last;
    assign advance = item_valid[lane] && item_ready[lane];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        in_burst <= 1'b0;
      end else if (advance) begin
        in_burst <= !data_last;
      end
    end
  end

  // column merge of lane k below and lane k + 4 above
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    merge_register #(
      .WIDTH (ITEM_W)
    ) u_merge (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   ({item_valid[column + COLUMNS], item_valid[column]}),
      .in_ready   ({item_ready[column + COLUMNS], item_ready[column]}),
      .in_data    ({item[column + COLUMNS], item[column]}),
      .in_last    ({item_last[column + COLUMNS], item_last[column]}),
      .out_valid  (column_valid[column]),
      .out_ready  (column_ready[column]),
      .out_source (column_row[column]),
      .out_data   (column_item[column]),
      .out_last   (column_last[column])
    );
  end

  // half merge of columns 0 and 1, and of columns 2 and 3
  for (genvar half = 0; half < 2; half++) begin : g_half
    merge_register #(
      .WIDTH (ITEM_W + 1)
    ) u_merge (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (column_valid[2 * half +: 2]),
      .in_ready   (column_ready[2 * half +: 2]),
      .in_data    ({column_row[2 * half + 1], column_item[2 * half + 1],
                    column_row[2 * half], column_item[2 * half]}),
      .in_last    (column_last[2 * half +: 2]),
      .out_valid  (half_valid[half]),
      .out_ready  (half_ready[half]),
      .out_source (half_lane[half][0]),
      .out_data   ({half_lane[half][1], half_item[half]}),
      .out_last   (half_last[half])
    );
  end

  // root merge
  logic                 root_select;
  logic                 root_advance;
  logic                 root_first;
  logic [ADDRESS_W-1:0] root_address;
  logic [DATA_W-1:0]    root_data;
  logic [1:0]           root_lane;
  logic                 root_take;
  logic                 data_slice_ready;
  logic [ADDR_W-1:0]    root_addr;
  logic [LEN_W-1:0]     root_len;
  logic                 root_class;

  assign {root_first, root_address, root_data} = half_item[root_select];
  assign {root_addr, root_len, root_class} = root_address;
  assign root_lane = half_lane[root_select];

  // a first beat waits for the AW register to be empty
  assign root_take = data_slice_ready && (!root_first || !axi_awvalid);
  assign root_advance = half_valid[root_select] && root_take;
  assign half_ready[0] = root_take && !root_select;
  assign half_ready[1] = root_take && root_select;

  arbiter_rr2 u_root_arbiter (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .request (half_valid),
    .last    (half_last[root_select]),
    .advance (root_advance),
    .select  (root_select)
  );

  // AW register
  logic address_load;
  logic address_clk;

  assign address_load = root_advance && root_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (address_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  clock_gate u_address_gate (
    .clk         (core_clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    axi_awaddr <= root_addr;
    axi_awlen <= root_len;
    axi_awid <= {root_lane[1], root_select, root_lane[0], root_class};
  end

  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  // W slice
  skid_buffer #(
    .WIDTH (DATA_W + 1)
  ) u_data_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_stop   (1'b0),
    .in_valid  (root_advance),
    .in_ready  (data_slice_ready),
    .in_data   ({root_data, half_last[root_select]}),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wdata, axi_wlast})
  );

  assign axi_wstrb = '1;

  // write responses through a port register and one register per column
  logic            port_valid;
  logic [ID_W-1:0] port_id;
  logic [1:0]      port_resp;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_bready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      port_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge core_clk) begin
    port_id <= axi_bid;
    port_resp <= axi_bresp;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_response
    logic [1:0] valid_q;
    logic       class_q;
    logic [1:0] resp_q;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        valid_q <= 2'b00;
      end else begin
        valid_q[0] <= port_valid && (port_id[3:1] == 3'(column));
        valid_q[1] <= port_valid && (port_id[3:1] == 3'(column + COLUMNS));
      end
    end

    always_ff @(posedge core_clk) begin
      class_q <= port_id[0];
      resp_q <= port_resp;
    end

    for (genvar row = 0; row < 2; row++) begin : g_row
      assign lane_b_valid[column + row * COLUMNS] = valid_q[row];
      assign lane_b_class[column + row * COLUMNS] = class_q;
      assign lane_b_resp[column + row * COLUMNS] = resp_q;
    end
  end

endmodule
