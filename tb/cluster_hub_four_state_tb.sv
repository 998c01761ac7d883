// ----------------------------------------------------------------------------
// cluster_hub_four_state_tb.sv
// Known control outputs from reset on, in four states
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_hub_four_state_tb;

  import hub_pkg::*;
  import hub_reference_model_pkg::*;
  import core_model_pkg::*;
  import mgmt_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 0.680;
  localparam real MEM_PERIOD_NS  = 0.909;

  logic core_clk = 0;
  logic mem_clk = 0;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.137;
    forever #(MEM_PERIOD_NS / 2.0) mem_clk = ~mem_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every input stays X until the resets assert
  logic                        core_rst_n;
  logic                        mem_rst_n;
  logic [CORES-1:0]            core_in_valid;
  logic [CORES*DATA_BITS-1:0]  core_in_data;
  logic [CORES*TYPE_BITS-1:0]  core_in_type;
  logic [CORES*INDEX_BITS-1:0] core_in_dest;
  logic [2*CORES-1:0]          core_in_credit;
  logic [CORES-1:0]            core_out_valid;
  logic [CORES*DATA_BITS-1:0]  core_out_data;
  logic [CORES*TYPE_BITS-1:0]  core_out_type;
  logic [CORES*INDEX_BITS-1:0] core_out_src;
  logic [2*CORES-1:0]          core_out_credit;
  logic                        mgmt_in_valid;
  logic [63:0]                 mgmt_in_data;
  logic                        mgmt_in_ready;
  logic                        mgmt_out_valid;
  logic [63:0]                 mgmt_out_data;
  logic                        mgmt_out_ready;
  logic                        scan_en;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;

  logic                        axi_awvalid;
  logic [3:0]                  axi_awid;
  logic [47:0]                 axi_awaddr;
  logic [7:0]                  axi_awlen;
  logic [2:0]                  axi_awsize;
  logic [1:0]                  axi_awburst;
  logic                        axi_awready;
  logic                        axi_wvalid;
  logic [255:0]                axi_wdata;
  logic [31:0]                 axi_wstrb;
  logic                        axi_wlast;
  logic                        axi_wready;
  logic                        axi_bvalid;
  logic [3:0]                  axi_bid;
  logic [1:0]                  axi_bresp;
  logic                        axi_bready;
  logic                        axi_arvalid;
  logic [3:0]                  axi_arid;
  logic [47:0]                 axi_araddr;
  logic [7:0]                  axi_arlen;
  logic [2:0]                  axi_arsize;
  logic [1:0]                  axi_arburst;
  logic                        axi_arready;
  logic                        axi_rvalid;
  logic [3:0]                  axi_rid;
  logic [255:0]                axi_rdata;
  logic [1:0]                  axi_rresp;
  logic                        axi_rlast;
  logic                        axi_rready;

  cluster_hub dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_rst_n),
    .core_in_valid   (core_in_valid),
    .core_in_data    (core_in_data),
    .core_in_type    (core_in_type),
    .core_in_dest    (core_in_dest),
    .core_in_credit  (core_in_credit),
    .core_out_valid  (core_out_valid),
    .core_out_data   (core_out_data),
    .core_out_type   (core_out_type),
    .core_out_src    (core_out_src),
    .core_out_credit (core_out_credit),
    .mgmt_in_valid   (mgmt_in_valid),
    .mgmt_in_data    (mgmt_in_data),
    .mgmt_in_ready   (mgmt_in_ready),
    .mgmt_out_valid  (mgmt_out_valid),
    .mgmt_out_data   (mgmt_out_data),
    .mgmt_out_ready  (mgmt_out_ready),
    .axi_awvalid     (axi_awvalid),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awready     (axi_awready),
    .axi_wvalid      (axi_wvalid),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wready      (axi_wready),
    .axi_bvalid      (axi_bvalid),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bready      (axi_bready),
    .axi_arvalid     (axi_arvalid),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arready     (axi_arready),
    .axi_rvalid      (axi_rvalid),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rready      (axi_rready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  axi_memory_model u_memory (
    .mem_clk     (mem_clk),
    .mem_rst_n   (mem_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rready  (axi_rready)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  hub_reference_model reference;
  core_model          cores [CORES];
  mgmt_model          mgmt;

  initial begin
    reference = new();
    mgmt = new(reference);
    for (int p = 0; p < CORES; p++)
      cores[p] = new(p, reference);
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Each domain is checked at the falling edge of its clock from the first
  // rising edge after its reset pin falls, and scan_out with the core domain.
  bit      core_checking;
  bit      mem_checking;
  longint  core_samples;
  longint  mem_samples;
  int      unknown_count;

  function automatic void report_unknown(string name, logic [255:0] value, int bits);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int i = bits - 1; i >= 0; i--)
      if ($isunknown(value[i])) begin
        first = i;
        count++;
      end
    unknown_count++;
    if (unknown_count <= 20)
      $display("[core cycle %0d] UNKNOWN %s: %0d of %0d bits, the lowest [%0d] is %b", cycle, name,
               count, bits, first, value[first]);
  endfunction

  always @(negedge core_clk)
    if (core_checking) begin
      core_samples++;
      if ($isunknown(core_in_credit))
        report_unknown("core_in_credit", 256'(core_in_credit), 2 * CORES);
      if ($isunknown(core_out_valid))
        report_unknown("core_out_valid", 256'(core_out_valid), CORES);
      if ($isunknown(mgmt_in_ready))
        report_unknown("mgmt_in_ready", 256'(mgmt_in_ready), 1);
      if ($isunknown(mgmt_out_valid))
        report_unknown("mgmt_out_valid", 256'(mgmt_out_valid), 1);
      if ($isunknown(scan_out))
        report_unknown("scan_out", 256'(scan_out), SCAN_CHAINS);
    end

  always @(negedge mem_clk)
    if (mem_checking) begin
      mem_samples++;
      if ($isunknown(axi_awvalid))
        report_unknown("axi_awvalid", 256'(axi_awvalid), 1);
      if ($isunknown(axi_wvalid))
        report_unknown("axi_wvalid", 256'(axi_wvalid), 1);
      if ($isunknown(axi_arvalid))
        report_unknown("axi_arvalid", 256'(axi_arvalid), 1);
      if ($isunknown(axi_bready))
        report_unknown("axi_bready", 256'(axi_bready), 1);
      if ($isunknown(axi_rready))
        report_unknown("axi_rready", 256'(axi_rready), 1);
    end

  // ==========================================================================
  // Cycle loop, as in the main testbench
  // ==========================================================================

  longint      cycle;
  bit          models_on;
  logic [65:0] management_outputs;

  always @(posedge core_clk) begin
    cycle++;
    if (models_on && mgmt.out_valid && mgmt_in_ready === 1'b1)
      mgmt.word_taken();
    if (models_on && mgmt_out_valid === 1'b1 && mgmt.out_ready)
      mgmt.word_received(mgmt_out_data, cycle - 1);
  end

  always @(negedge core_clk)
    if (models_on) begin
      current_cycle = cycle;
      for (int p = 0; p < CORES; p++) begin
        core_outputs_t outputs;
        outputs = cores[p].drive(cycle, 1'b0);
        cores[p].take(cycle, 1'b0, core_out_valid[p] === 1'b1, core_out_type[4*p +: 4],
                      core_out_src[6*p +: 6], core_out_data[64*p +: 64], core_in_credit[2*p +: 2]);
        core_in_valid[p] <= outputs.valid;
        core_in_type[4*p +: 4] <= outputs.kind;
        core_in_dest[6*p +: 6] <= outputs.index;
        core_in_data[64*p +: 64] <= outputs.data;
        core_out_credit[2*p +: 2] <= outputs.credit;
      end
      management_outputs = mgmt.drive(cycle, 1'b0);
      mgmt_in_valid <= management_outputs[65];
      mgmt_out_ready <= management_outputs[64];
      mgmt_in_data <= management_outputs[63:0];
    end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Reset, then a short burst of traffic
  // ==========================================================================

  // +skip_reset=core or +skip_reset=mem leaves that pin high throughout, as a
  // case that the check must fail
  string skip_reset;

  initial begin
    int waited;
    longint operands;
    int accepted;

    if (!$value$plusargs("skip_reset=%s", skip_reset))
      skip_reset = "";

    // From X, then both resets at once and every input idle
    core_cycles(4);
    #(CORE_PERIOD_NS * 0.2);
    core_rst_n = (skip_reset == "core");
    mem_rst_n = (skip_reset == "mem");
    core_in_valid = '0;
    core_in_data = '0;
    core_in_type = '0;
    core_in_dest = '0;
    core_out_credit = '0;
    mgmt_in_valid = 1'b0;
    mgmt_in_data = '0;
    mgmt_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      begin
        @(posedge core_clk);
        core_checking = 1;
      end
      begin
        @(posedge mem_clk);
        mem_checking = 1;
      end
    join
    $display("resets asserted before core cycle %0d%s", cycle,
             skip_reset == "" ? "" : {", except ", skip_reset, "_rst_n"});

    // Release after 12 core cycles
    repeat (12) @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.3);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    models_on = 1;

    // Operands from every core to its east and south neighbours
    core_cycles(20);
    for (int p = 0; p < CORES; p++) begin
      cores[p].send(TYPE_OPERAND, 6'(8 * (p / 8) + (p + 1) % 8), operand_pattern(p, 0));
      cores[p].send(TYPE_OPERAND, 6'((p + 8) % 64), operand_pattern(p, 1));
    end
    cores[3].send(TYPE_ROW_MULTICAST, 6'd0, operand_pattern(3, 2));
    cores[12].send(TYPE_COLUMN_MULTICAST, 6'd4, operand_pattern(12, 3));

    // Register read, lock and barrier set-up
    mgmt.register_read(REG_SIZES);
    mgmt.object_write(5, KIND_LOCK, 0);
    mgmt.object_write(6, KIND_BARRIER, 2);

    // Sync requests wait for the table sweep after the core reset, and the
    // stream descriptors for the memory side
    core_cycles(300);

    // Read of two blocks of two beats to core 9, write of one from core 30
    cores[9].send(TYPE_DESCRIPTOR_0, 0, {12'd1, 1'b0, 3'(PATTERN_SINGLE), 48'h0001_0000});
    cores[9].send(TYPE_DESCRIPTOR_1, 0, {10'd0, 6'd9, 16'h0040, 24'h100, 8'd1});
    cores[30].send(TYPE_DESCRIPTOR_0, 0, {12'd0, 1'b1, 3'(PATTERN_SINGLE), 48'h0002_0000});
    cores[30].send(TYPE_DESCRIPTOR_1, 0, {10'd0, 6'd30, 16'h0000, 24'h40, 8'd1});

    // Two cores through one lock, two through one barrier
    cores[17].send(TYPE_LOCK_ACQUIRE, 0, 64'd5);
    cores[40].send(TYPE_LOCK_ACQUIRE, 0, 64'd5);
    cores[17].send(TYPE_LOCK_RELEASE, 0, 64'd5, cycle + 20);
    cores[40].send(TYPE_LOCK_RELEASE, 0, 64'd5, cycle + 60);
    cores[0].send(TYPE_BARRIER_ARRIVE, 0, 64'd6);
    cores[63].send(TYPE_BARRIER_ARRIVE, 0, 64'd6);

    // Until every model is idle, within 3,000 cycles
    waited = 0;
    do begin
      core_cycles(10);
      waited += 10;
    end while (waited < 3000 &&
               (reference.active_transfers() > 0 || reference.sync_waiting() > 0 ||
                mgmt.send_queue.size() > 0 || !cores_idle()));
    core_cycles(20);
    reference.check_operands_drained("four-state");
    reference.check_sync_drained("four-state");
    reference.check_streams_drained("four-state");
    reference.check_reads_delivered("four-state");
    operands = 0;
    foreach (reference.accept_log[i])
      accepted += reference.accept_log[i].accepted;
    for (int p = 0; p < CORES; p++)
      operands += cores[p].operands_received;

    $display("core domain: %0d samples, memory domain: %0d samples, unknown: %0d",
             core_samples, mem_samples, unknown_count);
    $display("traffic: %0d operands received, %0d transfers accepted, %0d sync answers, %0d AXI beats",
             operands, accepted, reference.release_log.size() + reference.grants_seen,
             u_memory.beats_read + u_memory.beats_written);
    $display("%0d management answers, %0d model errors, idle within %0d cycles of the last requests",
             mgmt.responses.size(), error_count, waited);
    if (waited >= 3000)
      $display("traffic did not finish within 3000 cycles");
    if (unknown_count > 0 || error_count > 0 || waited >= 3000 || mgmt.responses.size() != 1 ||
        accepted != 2 || operands == 0) begin
      $error("FOUR-STATE FAIL");
      $finish;
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

  function automatic bit cores_idle();
    for (int p = 0; p < CORES; p++)
      if (!cores[p].idle())
        return 0;
    return 1;
  endfunction

  // Watchdog
  initial begin
    #(CORE_PERIOD_NS * 8000);
    $error("FOUR-STATE FAIL: watchdog after 8000 core cycles");
    $finish;
  end

endmodule
