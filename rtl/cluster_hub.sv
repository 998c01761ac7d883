// ----------------------------------------------------------------------------
// cluster_hub.sv
// Cluster operand, sync and stream hub
// ----------------------------------------------------------------------------

module cluster_hub
  import hub_pkg::*;
#(
  parameter int LANES = 1
) (
  // Clocks and resets
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          mem_clk,
  input  logic                          mem_rst_n,

  // Core links
  input  logic [CORES-1:0]              core_in_valid,
  input  logic [CORES*DATA_BITS-1:0]    core_in_data,
  input  logic [CORES*TYPE_BITS-1:0]    core_in_type,
  input  logic [CORES*INDEX_BITS-1:0]   core_in_dest,
  output logic [2*CORES-1:0]            core_in_credit,
  output logic [CORES-1:0]              core_out_valid,
  output logic [CORES*DATA_BITS-1:0]    core_out_data,
  output logic [CORES*TYPE_BITS-1:0]    core_out_type,
  output logic [CORES*INDEX_BITS-1:0]   core_out_src,
  input  logic [2*CORES-1:0]            core_out_credit,

  // Management link
  input  logic                          mgmt_in_valid,
  input  logic [63:0]                   mgmt_in_data,
  output logic                          mgmt_in_ready,
  output logic                          mgmt_out_valid,
  output logic [63:0]                   mgmt_out_data,
  input  logic                          mgmt_out_ready,

  // AXI4 master
  output logic                          axi_awvalid,
  output logic [3:0]                    axi_awid,
  output logic [47:0]                   axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  input  logic                          axi_awready,
  output logic                          axi_wvalid,
  output logic [255:0]                  axi_wdata,
  output logic [31:0]                   axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_wready,
  input  logic                          axi_bvalid,
  input  logic [3:0]                    axi_bid,
  input  logic [1:0]                    axi_bresp,
  output logic                          axi_bready,
  output logic                          axi_arvalid,
  output logic [3:0]                    axi_arid,
  output logic [47:0]                   axi_araddr,
  output logic [7:0]                    axi_arlen,
  output logic [2:0]                    axi_arsize,
  output logic [1:0]                    axi_arburst,
  input  logic                          axi_arready,
  input  logic                          axi_rvalid,
  input  logic [3:0]                    axi_rid,
  input  logic [255:0]                  axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,
  output logic                          axi_rready,

  // Scan
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  // Each synchronized reset clears the flops that drive valid, ready and
  // credit outputs asynchronously, and every other control flop on the clock.
  // The core reset reaches its flops through a registered copy in each unit,
  // so that no net runs from one flop to the whole die.
  logic core_reset_n;
  /* verilator lint_off SYNCASYNCNET */
  logic mem_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  hub_reset_sync u_core_reset_sync (
    .clock                (core_clk),
    .reset_n              (core_rst_n),
    .test_enable          (scan_en),
    .synchronized_reset_n (core_reset_n)
  );

  hub_reset_sync u_mem_reset_sync (
    .clock                (mem_clk),
    .reset_n              (mem_rst_n),
    .test_enable          (scan_en),
    .synchronized_reset_n (mem_reset_n)
  );

  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

  // ==========================================================================
  // Interfaces between units
  // ==========================================================================

  // Configuration
  logic [7:0]                              config_divert_cycles;
  logic [7:0]                              config_passed_over_cycles;

  // Ports to sync manager
  logic [CORES-1:0]                        sync_request_valid;
  logic [2*CORES-1:0]                      sync_request_kind;
  logic [CORES*OBJECT_BITS-1:0]            sync_request_object;
  logic [CORES-1:0]                        sync_request_take;
  logic [CORES-1:0]                        sync_response_valid;
  logic [3:0]                              sync_response_type;
  logic [15:0]                             sync_response_data;
  logic [CORES-1:0]                        sync_slot_free;

  // Ports to stream side
  logic [CORES-1:0]                        stream_request_valid;
  logic [CORES-1:0]                        stream_request_is_data;
  logic [CORES*DATA_BITS-1:0]              stream_request_word0;
  logic [CORES*DATA_BITS-1:0]              stream_request_word1;
  logic [CORES*TAG_BITS-1:0]               stream_request_tag;
  logic [CORES-1:0]                        stream_request_stale;
  logic [CORES-1:0]                        stream_request_take;
  logic [1:0]                              delivery_valid;
  logic [7:0]                              delivery_type;
  logic [11:0]                             delivery_tag;
  logic [127:0]                            delivery_data;
  logic [3:0]                              delivery_target_kind;
  logic [11:0]                             delivery_target_index;
  logic [CORES-1:0]                        stream_slot_free;
  logic [CORES-1:0]                        stream_fence_busy;

  // Reports and object access
  logic [CORES-1:0]                        drop_pulse;
  logic                                    sync_error_pulse;
  logic [5:0]                              sync_error_core;
  logic                                    stream_error_pulse;
  logic [5:0]                              stream_error_core;
  logic                                    discard_pulse;
  logic                                    object_request_valid;
  logic                                    object_request_write;
  logic [9:0]                              object_request_index;
  logic [1:0]                              object_request_kind;
  logic [6:0]                              object_request_target;
  logic                                    object_request_ready;
  logic                                    object_response_valid;
  logic [33:0]                             object_response_entry;
  logic                                    sync_sweep_busy;
  logic                                    memory_side_ready;

  // Operand buses, indexed by bus
  logic [BUS_PORTS-1:0]                    bus_request_valid [BUSES];
  logic [BUS_PORTS*BUS_PORTS-1:0]          bus_request_mask  [BUSES];
  logic [LANES*BUS_PORTS-1:0]              bus_grant         [BUSES];
  logic [LANES*BUS_PORTS*DATA_BITS-1:0]    bus_send_data     [BUSES];
  logic [LANES*BUS_PORTS*2-1:0]            bus_send_type     [BUSES];
  logic [LANES*BUS_PORTS-1:0]              bus_lane_deliver  [BUSES];
  logic [LANES*DATA_BITS-1:0]              bus_lane_data     [BUSES];
  logic [LANES*2-1:0]                      bus_lane_type     [BUSES];
  logic [LANES*3-1:0]                      bus_lane_source   [BUSES];
  logic [LANES*BUS_PORTS-1:0]              bus_slot_credit   [BUSES];

  // ==========================================================================
  // Operand buses
  // ==========================================================================

  // Buses 0 to 7 are the row buses, 8 to 15 the column buses.
  for (genvar b = 0; b < BUSES; b++) begin : g_bus
    operand_bus #(
      .LANES (LANES)
    ) u_operand_bus (
      .core_clk                  (core_clk),
      .core_reset_n              (core_reset_n),
      .scan_en                   (scan_en),
      .config_divert_cycles      (config_divert_cycles),
      .config_passed_over_cycles (config_passed_over_cycles),
      .request_valid             (bus_request_valid[b]),
      .request_mask              (bus_request_mask[b]),
      .grant                     (bus_grant[b]),
      .send_data                 (bus_send_data[b]),
      .send_type                 (bus_send_type[b]),
      .lane_deliver              (bus_lane_deliver[b]),
      .lane_data                 (bus_lane_data[b]),
      .lane_type                 (bus_lane_type[b]),
      .lane_source               (bus_lane_source[b]),
      .slot_credit               (bus_slot_credit[b])
    );
  end

  // ==========================================================================
  // Core ports
  // ==========================================================================

  // Port p sits at local index p % 8 of row bus p / 8, and at local index
  // p / 8 of column bus 8 + p % 8.
  for (genvar p = 0; p < CORES; p++) begin : g_port
    localparam int ROW_BUS      = p / COLUMNS;
    localparam int ROW_INDEX    = p % COLUMNS;
    localparam int COLUMN_BUS   = ROWS + p % COLUMNS;
    localparam int COLUMN_INDEX = p / COLUMNS;

    core_port #(
      .LANES (LANES),
      .INDEX (p)
    ) u_core_port (
      .core_clk               (core_clk),
      .core_reset_n           (core_reset_n),
      .scan_en                (scan_en),
      .core_in_valid          (core_in_valid[p]),
      .core_in_data           (core_in_data[DATA_BITS*p +: DATA_BITS]),
      .core_in_type           (core_in_type[TYPE_BITS*p +: TYPE_BITS]),
      .core_in_dest           (core_in_dest[INDEX_BITS*p +: INDEX_BITS]),
      .core_in_credit         (core_in_credit[2*p +: 2]),
      .core_out_valid         (core_out_valid[p]),
      .core_out_data          (core_out_data[DATA_BITS*p +: DATA_BITS]),
      .core_out_type          (core_out_type[TYPE_BITS*p +: TYPE_BITS]),
      .core_out_src           (core_out_src[INDEX_BITS*p +: INDEX_BITS]),
      .core_out_credit        (core_out_credit[2*p +: 2]),
      .row_request_valid      (bus_request_valid[ROW_BUS][ROW_INDEX]),
      .row_request_mask       (bus_request_mask[ROW_BUS][BUS_PORTS*ROW_INDEX +: BUS_PORTS]),
      .row_grant              (bus_grant[ROW_BUS][LANES*ROW_INDEX +: LANES]),
      .row_send_data          (bus_send_data[ROW_BUS][LANES*DATA_BITS*ROW_INDEX +: LANES*DATA_BITS]),
      .row_send_type          (bus_send_type[ROW_BUS][LANES*2*ROW_INDEX +: LANES*2]),
      .row_lane_deliver       (bus_lane_deliver[ROW_BUS][LANES*ROW_INDEX +: LANES]),
      .row_lane_data          (bus_lane_data[ROW_BUS]),
      .row_lane_type          (bus_lane_type[ROW_BUS]),
      .row_lane_source        (bus_lane_source[ROW_BUS]),
      .row_slot_credit        (bus_slot_credit[ROW_BUS][LANES*ROW_INDEX +: LANES]),
      .column_request_valid   (bus_request_valid[COLUMN_BUS][COLUMN_INDEX]),
      .column_request_mask    (bus_request_mask[COLUMN_BUS][BUS_PORTS*COLUMN_INDEX +: BUS_PORTS]),
      .column_grant           (bus_grant[COLUMN_BUS][LANES*COLUMN_INDEX +: LANES]),
      .column_send_data       (bus_send_data[COLUMN_BUS][LANES*DATA_BITS*COLUMN_INDEX +: LANES*DATA_BITS]),
      .column_send_type       (bus_send_type[COLUMN_BUS][LANES*2*COLUMN_INDEX +: LANES*2]),
      .column_lane_deliver    (bus_lane_deliver[COLUMN_BUS][LANES*COLUMN_INDEX +: LANES]),
      .column_lane_data       (bus_lane_data[COLUMN_BUS]),
      .column_lane_type       (bus_lane_type[COLUMN_BUS]),
      .column_lane_source     (bus_lane_source[COLUMN_BUS]),
      .column_slot_credit     (bus_slot_credit[COLUMN_BUS][LANES*COLUMN_INDEX +: LANES]),
      .sync_request_valid     (sync_request_valid[p]),
      .sync_request_kind      (sync_request_kind[2*p +: 2]),
      .sync_request_object    (sync_request_object[OBJECT_BITS*p +: OBJECT_BITS]),
      .sync_request_take      (sync_request_take[p]),
      .sync_response_valid    (sync_response_valid[p]),
      .sync_response_type     (sync_response_type),
      .sync_response_data     (sync_response_data),
      .sync_slot_free         (sync_slot_free[p]),
      .stream_request_valid   (stream_request_valid[p]),
      .stream_request_is_data (stream_request_is_data[p]),
      .stream_request_word0   (stream_request_word0[DATA_BITS*p +: DATA_BITS]),
      .stream_request_word1   (stream_request_word1[DATA_BITS*p +: DATA_BITS]),
      .stream_request_tag     (stream_request_tag[TAG_BITS*p +: TAG_BITS]),
      .stream_request_stale   (stream_request_stale[p]),
      .stream_request_take    (stream_request_take[p]),
      .delivery_valid         (delivery_valid),
      .delivery_type          (delivery_type),
      .delivery_tag           (delivery_tag),
      .delivery_data          (delivery_data),
      .delivery_target_kind   (delivery_target_kind),
      .delivery_target_index  (delivery_target_index),
      .stream_slot_free       (stream_slot_free[p]),
      .stream_fence_busy      (stream_fence_busy[p]),
      .drop_pulse             (drop_pulse[p])
    );
  end

  // ==========================================================================
  // Sync manager
  // ==========================================================================

  sync_manager u_sync_manager (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .sync_request_valid    (sync_request_valid),
    .sync_request_kind     (sync_request_kind),
    .sync_request_object   (sync_request_object),
    .sync_request_take     (sync_request_take),
    .sync_response_valid   (sync_response_valid),
    .sync_response_type    (sync_response_type),
    .sync_response_data    (sync_response_data),
    .sync_slot_free        (sync_slot_free),
    .sync_error_pulse      (sync_error_pulse),
    .sync_error_core       (sync_error_core),
    .object_request_valid  (object_request_valid),
    .object_request_write  (object_request_write),
    .object_request_index  (object_request_index),
    .object_request_kind   (object_request_kind),
    .object_request_target (object_request_target),
    .object_request_ready  (object_request_ready),
    .object_response_valid (object_response_valid),
    .object_response_entry (object_response_entry),
    .sync_sweep_busy       (sync_sweep_busy)
  );

  // ==========================================================================
  // Stream engines, buffers and AXI master
  // ==========================================================================

  stream_unit u_stream_unit (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .mem_clk                (mem_clk),
    .mem_reset_n            (mem_reset_n),
    .scan_en                (scan_en),
    .stream_request_valid   (stream_request_valid),
    .stream_request_is_data (stream_request_is_data),
    .stream_request_word0   (stream_request_word0),
    .stream_request_word1   (stream_request_word1),
    .stream_request_tag     (stream_request_tag),
    .stream_request_stale   (stream_request_stale),
    .stream_request_take    (stream_request_take),
    .delivery_valid         (delivery_valid),
    .delivery_type          (delivery_type),
    .delivery_tag           (delivery_tag),
    .delivery_data          (delivery_data),
    .delivery_target_kind   (delivery_target_kind),
    .delivery_target_index  (delivery_target_index),
    .stream_slot_free       (stream_slot_free),
    .stream_fence_busy      (stream_fence_busy),
    .stream_error_pulse     (stream_error_pulse),
    .stream_error_core      (stream_error_core),
    .discard_pulse          (discard_pulse),
    .memory_side_ready      (memory_side_ready),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awid               (axi_awid),
    .axi_awaddr             (axi_awaddr),
    .axi_awlen              (axi_awlen),
    .axi_awsize             (axi_awsize),
    .axi_awburst            (axi_awburst),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wlast              (axi_wlast),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bid                (axi_bid),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_arid               (axi_arid),
    .axi_araddr             (axi_araddr),
    .axi_arlen              (axi_arlen),
    .axi_arsize             (axi_arsize),
    .axi_arburst            (axi_arburst),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rid                (axi_rid),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rlast              (axi_rlast)
  );

  // ==========================================================================
  // Management
  // ==========================================================================

  mgmt_unit #(
    .LANES (LANES)
  ) u_mgmt_unit (
    .core_clk                  (core_clk),
    .core_reset_n              (core_reset_n),
    .scan_en                   (scan_en),
    .mgmt_in_valid             (mgmt_in_valid),
    .mgmt_in_data              (mgmt_in_data),
    .mgmt_in_ready             (mgmt_in_ready),
    .mgmt_out_valid            (mgmt_out_valid),
    .mgmt_out_data             (mgmt_out_data),
    .mgmt_out_ready            (mgmt_out_ready),
    .config_divert_cycles      (config_divert_cycles),
    .config_passed_over_cycles (config_passed_over_cycles),
    .drop_pulse                (drop_pulse),
    .sync_error_pulse          (sync_error_pulse),
    .sync_error_core           (sync_error_core),
    .stream_error_pulse        (stream_error_pulse),
    .stream_error_core         (stream_error_core),
    .discard_pulse             (discard_pulse),
    .object_request_valid      (object_request_valid),
    .object_request_write      (object_request_write),
    .object_request_index      (object_request_index),
    .object_request_kind       (object_request_kind),
    .object_request_target     (object_request_target),
    .object_request_ready      (object_request_ready),
    .object_response_valid     (object_response_valid),
    .object_response_entry     (object_response_entry),
    .sync_sweep_busy           (sync_sweep_busy),
    .memory_side_ready         (memory_side_ready)
  );

endmodule
