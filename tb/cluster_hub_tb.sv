// ----------------------------------------------------------------------------
// cluster_hub_tb.sv
// Self-checking top-level testbench of the cluster hub
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_hub_tb;

  import hub_pkg::*;
  import hub_reference_model_pkg::*;
  import core_model_pkg::*;
  import mgmt_model_pkg::*;

  // Kept equal to the default of cluster_hub. Every run reads LANES from the
  // SIZES register and uses this value only to cross-check it.
  localparam int LANES_DEFAULT = 1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   core_period_ns;
  real   mem_period_ns;
  logic  core_clk = 0;
  logic  mem_clk = 0;
  logic  core_rst_n = 0;
  logic  mem_rst_n = 0;
  logic  core_model_rst_n = 0;

  initial begin
    core_period_ns = 0.680;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    mem_period_ns = 0.909;
    #0.137;
    forever #(mem_period_ns / 2.0) mem_clk = ~mem_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  logic                        scan_en;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;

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
  int                 lanes;
  string              test_name;

  initial begin
    reference = new();
    mgmt = new(reference);
    for (int p = 0; p < CORES; p++)
      cores[p] = new(p, reference);
  end

  // ==========================================================================
  // Traffic generators, called once a cycle before the cores drive
  // ==========================================================================

  // Operand feed: each core cycles through its destination list
  int       feed_remaining [CORES];
  int       feed_destinations [CORES][$];
  int       feed_position [CORES];
  int       feed_serial [CORES];
  int       feed_depth = 4;

  function automatic void feed_clear();
    for (int p = 0; p < CORES; p++) begin
      feed_remaining[p] = 0;
      feed_destinations[p].delete();
      feed_position[p] = 0;
    end
  endfunction

  function automatic void send_operand(int src, logic [3:0] kind, int index);
    cores[src].send(kind, 6'(index), operand_pattern(src, feed_serial[src]));
    feed_serial[src]++;
  endfunction

  function automatic void feed_step();
    for (int p = 0; p < CORES; p++)
      while (feed_remaining[p] != 0 && feed_destinations[p].size() > 0 &&
             cores[p].operand_queue.size() < feed_depth) begin
        send_operand(p, TYPE_OPERAND, feed_destinations[p][feed_position[p]]);
        feed_position[p] = (feed_position[p] + 1) % feed_destinations[p].size();
        if (feed_remaining[p] > 0)
          feed_remaining[p]--;
      end
  endfunction

  // Lock agent: acquire, hold, release, pause, again
  int       lock_object [CORES];
  int       lock_state [CORES];
  int       lock_rounds [CORES];
  longint   lock_time [CORES];
  int       lock_hold = 10;
  int       lock_gap = 60;

  // Barrier agent: arrive again a set time after each release
  int       barrier_object [CORES];
  int       barrier_state [CORES];
  int       barrier_rounds [CORES];
  longint   barrier_time [CORES];
  int       barrier_gap = 3;

  function automatic void agents_clear();
    for (int p = 0; p < CORES; p++) begin
      lock_object[p] = -1;
      lock_state[p] = 0;
      barrier_object[p] = -1;
      barrier_state[p] = 0;
    end
  endfunction

  function automatic void agents_step(longint now);
    for (int p = 0; p < CORES; p++) begin
      if (lock_object[p] >= 0) begin
        case (lock_state[p])
          0: begin
            cores[p].send(TYPE_LOCK_ACQUIRE, 0, 64'(lock_object[p]));
            lock_state[p] = 1;
          end
          // granted: the acquire has left and the grant has come back
          1: if (cores[p].service_queue.size() == 0 && reference.core_waiting[p] < 0 &&
                 reference.lock_holder[lock_object[p]] == p) begin
            lock_time[p] = now + lock_hold;
            lock_state[p] = 2;
          end
          2: if (now >= lock_time[p]) begin
            cores[p].send(TYPE_LOCK_RELEASE, 0, 64'(lock_object[p]));
            lock_rounds[p]--;
            lock_time[p] = now + lock_gap;
            lock_state[p] = lock_rounds[p] > 0 ? 3 : 4;
          end
          3: if (now >= lock_time[p])
            lock_state[p] = 0;
          default: lock_object[p] = -1;
        endcase
      end
      if (barrier_object[p] >= 0) begin
        case (barrier_state[p])
          0: if (now >= barrier_time[p]) begin
            cores[p].send(TYPE_BARRIER_ARRIVE, 0, 64'(barrier_object[p]));
            barrier_rounds[p]--;
            barrier_state[p] = 1;
          end
          1: if (cores[p].service_queue.size() == 0 && reference.core_waiting[p] < 0) begin
            if (barrier_rounds[p] > 0) begin
              barrier_time[p] = now + barrier_gap;
              barrier_state[p] = 0;
            end
            else begin
              barrier_object[p] = -1;
            end
          end
          default: ;
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // Cycle loop: handshakes at the rising edge, models at the falling edge
  // ==========================================================================

  longint   cycle;
  event     step_done;
  logic [65:0] management_outputs;
  bit       generators_on;

  // Measurement
  bit       measuring;
  longint   measured_unicasts;
  longint   measured_multicasts;
  longint   measured_bus [BUSES];
  longint   measured_cycles;

  bit trace_management;

  // STREAM_DATA words at each port, while count_stream_words is set
  bit       count_stream_words;
  longint   stream_words [CORES];
  longint   stream_first [CORES];
  longint   stream_last [CORES];

  // Operand deliveries in pin order, kept while record_deliveries is set
  typedef struct {
    longint     cycle;
    int         destination;
    int         source;
    logic [3:0] kind;
  } delivery_t;

  bit         record_deliveries;
  delivery_t  delivery_log [$];

  // The handshakes use the models' own copies of what they drive, so that no
  // process reads a value that another one writes in the same clock.
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && mgmt.out_valid && mgmt_in_ready) begin
      if (trace_management)
        $display("[cycle %0d] management word to the hub %h", cycle - 1, mgmt.out_data);
      mgmt.word_taken();
    end
    if (core_rst_n && mgmt_out_valid && mgmt.out_ready) begin
      if (trace_management)
        $display("[cycle %0d] management word from the hub %h", cycle - 1, mgmt_out_data);
      mgmt.word_received(mgmt_out_data, cycle - 1);
    end
  end

  always @(negedge core_clk) begin
    current_cycle = cycle;
    if (generators_on) begin
      feed_step();
      agents_step(cycle);
    end
    for (int p = 0; p < CORES; p++) begin
      logic [3:0] kind;
      int source;
      core_outputs_t outputs;
      outputs = cores[p].drive(cycle, !core_model_rst_n);
      kind = core_out_type[4*p +: 4];
      source = int'(core_out_src[6*p +: 6]);
      cores[p].take(cycle, !core_model_rst_n, core_out_valid[p], kind, 6'(source),
                    core_out_data[64*p +: 64], core_in_credit[2*p +: 2]);
      if (count_stream_words && core_out_valid[p] && kind == TYPE_STREAM_DATA) begin
        if (stream_words[p] == 0)
          stream_first[p] = cycle;
        stream_last[p] = cycle;
        stream_words[p]++;
      end
      if (record_deliveries && core_out_valid[p] && kind[3:2] == 2'b00)
        delivery_log.push_back('{cycle: cycle, destination: p, source: source, kind: kind});
      if (measuring && core_out_valid[p] && kind[3:2] == 2'b00) begin
        if (kind == TYPE_OPERAND)
          measured_unicasts++;
        else
          measured_multicasts++;
        if (kind == TYPE_COLUMN_MULTICAST || source / 8 != p / 8)
          measured_bus[8 + p % 8]++;
        else
          measured_bus[p / 8]++;
      end
      core_in_valid[p] <= outputs.valid;
      core_in_type[4*p +: 4] <= outputs.kind;
      core_in_dest[6*p +: 6] <= outputs.index;
      core_in_data[64*p +: 64] <= outputs.data;
      core_out_credit[2*p +: 2] <= outputs.credit;
    end
    if (measuring)
      measured_cycles++;
    management_outputs = mgmt.drive(cycle, !core_rst_n);
    mgmt_in_valid <= management_outputs[65];
    mgmt_out_ready <= management_outputs[64];
    mgmt_in_data <= management_outputs[63:0];
    -> step_done;
  end

  initial begin
    core_in_valid = '0;
    core_in_data = '0;
    core_in_type = '0;
    core_in_dest = '0;
    core_out_credit = '0;
    mgmt_in_valid = 0;
    mgmt_in_data = 0;
    mgmt_out_ready = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // ==========================================================================
  // Outputs low in the cycle a reset asserts, and while it is held
  // ==========================================================================

  function automatic void check_core_outputs_low(string when);
    if (core_in_credit !== '0 || core_out_valid !== '0 || mgmt_in_ready !== 1'b0 ||
        mgmt_out_valid !== 1'b0)
      report_error($sformatf("%s: core_in_credit %0h, core_out_valid %0h, mgmt_in_ready %b, mgmt_out_valid %b not all low",
                             when, core_in_credit, core_out_valid, mgmt_in_ready, mgmt_out_valid));
  endfunction

  function automatic void check_axi_outputs_low(string when);
    if ({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} !== 5'b0)
      report_error($sformatf("%s: awvalid %b wvalid %b arvalid %b bready %b rready %b not all low", when,
                             axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
  endfunction

  bit reset_checks_on;

  always @(negedge core_rst_n) begin
    #(core_period_ns * 0.05);
    if (reset_checks_on)
      check_core_outputs_low("core_rst_n fell");
  end

  always @(negedge mem_rst_n) begin
    #(mem_period_ns * 0.05);
    if (reset_checks_on)
      check_axi_outputs_low("mem_rst_n fell");
  end

  always @(posedge core_clk)
    if (reset_checks_on && !core_rst_n)
      check_core_outputs_low("core_rst_n low");

  always @(posedge mem_clk)
    if (reset_checks_on && !mem_rst_n)
      check_axi_outputs_low("mem_rst_n low");

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) @(step_done);
  endtask

  function automatic bit cores_idle();
    for (int p = 0; p < CORES; p++)
      if (!cores[p].idle())
        return 0;
    return 1;
  endfunction

  function automatic int sync_outstanding();
    return reference.sync_waiting();
  endfunction

  function automatic bit feeds_done();
    for (int p = 0; p < CORES; p++)
      if (feed_remaining[p] != 0 || lock_object[p] >= 0 || barrier_object[p] >= 0)
        return 0;
    return 1;
  endfunction

  function automatic bit hub_idle();
    return cores_idle() && feeds_done() && reference.operands_outstanding == 0 &&
           sync_outstanding() == 0 && reference.active_transfers() == 0 &&
           mgmt.send_queue.size() == 0;
  endfunction

  // wait until all traffic has drained, then a little longer
  task automatic settle(string label, int limit = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < limit) begin
      tick();
      waited++;
      quiet = hub_idle() ? quiet + 1 : 0;
    end
    if (quiet < 40) begin
      report_error($sformatf("%s: traffic did not drain within %0d cycles", label, limit));
      describe_state();
    end
  endtask

  function automatic void describe_state();
    int shown;
    shown = 0;
    $display("  operands outstanding %0d, sync responses outstanding %0d, transfers active %0d",
             reference.operands_outstanding, sync_outstanding(), reference.active_transfers());
    for (int p = 0; p < CORES && shown < 8; p++)
      if (!cores[p].idle() || reference.expected_sync[p].size() > 0) begin
        $display("  core %0d: %0d operands and %0d service messages to send, %0d and %0d unread, credits %0d/%0d, %0d sync responses due",
                 p, cores[p].operand_queue.size(), cores[p].service_queue.size(),
                 cores[p].operand_buffer.size(), cores[p].service_buffer.size(),
                 cores[p].operand_credit, cores[p].service_credit,
                 reference.expected_sync[p].size());
        shown++;
      end
    reference.check_operands_drained("state");
  endfunction

  // credits back at the hub's depths once the links are idle
  function automatic void check_credits(string label);
    for (int p = 0; p < CORES; p++)
      if (!cores[p].credits_full())
        report_error($sformatf("%s: core %0d holds %0d operand and %0d service credits, not %0d and %0d",
                               label, p, cores[p].operand_credit, cores[p].service_credit,
                               operand_buffer_depth(lanes), SERVICE_BUFFER_DEPTH));
  endfunction

  // --------------------------------------------------------------------------
  // Management accesses
  // --------------------------------------------------------------------------

  task automatic wait_response(string what, output mgmt_packet_t packet, output bit ok);
    int waited;
    waited = 0;
    while (mgmt.responses.size() == 0 && waited < 4000) begin
      tick();
      waited++;
    end
    ok = mgmt.responses.size() > 0;
    if (!ok) begin
      report_error($sformatf("management: no answer to %s within 4000 cycles", what));
      return;
    end
    packet = mgmt.responses.pop_front();
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    mgmt_packet_t packet;
    bit ok;
    mgmt.register_read(address);
    wait_response($sformatf("REGISTER_READ %h", address), packet, ok);
    value = 0;
    if (!ok)
      return;
    if (packet.header[63:60] != MGMT_READ_RESPONSE || packet.header[15:0] != address)
      report_error($sformatf("REGISTER_READ %h answered with header %h", address, packet.header));
    if (packet.data[63:32] != 0)
      report_error($sformatf("REGISTER_READ %h: data %h has bits set in [63:32]", address, packet.data));
    value = packet.data[31:0];
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] value);
    mgmt.register_write(address, value);
    if (address == REG_EVENT_ENABLE)
      for (int i = 0; i < 3; i++)
        reference.event_enable[i] = value[i];
  endtask

  task automatic object_read(int object, output logic [33:0] entry);
    mgmt_packet_t packet;
    bit ok;
    mgmt.object_read(object);
    wait_response($sformatf("OBJECT_READ %0d", object), packet, ok);
    entry = 0;
    if (!ok)
      return;
    if (packet.header[63:60] != MGMT_OBJECT_RESPONSE || packet.header[9:0] != 10'(object))
      report_error($sformatf("OBJECT_READ %0d answered with header %h", object, packet.header));
    if (packet.data[63:34] != 0)
      report_error($sformatf("OBJECT_READ %0d: data %h has bits set in [63:34]", object, packet.data));
    entry = packet.data[33:0];
  endtask

  // object entries: kind in [33:32]; a lock's holder is compared only while
  // it is held, and its list only while it is not empty
  function automatic logic [33:0] lock_entry(bit held, int holder, int head, int tail);
    return {KIND_LOCK, 12'd0, held, 6'(holder), head >= 0, 6'(head < 0 ? 0 : head),
            6'(tail < 0 ? 0 : tail)};
  endfunction

  function automatic logic [33:0] barrier_entry(int target, int count);
    return {KIND_BARRIER, 18'd0, 7'(target), 7'(count)};
  endfunction

  function automatic bit object_matches(logic [33:0] entry, logic [33:0] expected);
    logic [33:0] mask;
    mask = '1;
    if (expected[33:32] == KIND_LOCK) begin
      if (!expected[19])
        mask[18:13] = 0;
      if (!expected[12])
        mask[11:0] = 0;
    end
    return (entry & mask) === (expected & mask);
  endfunction

  task automatic expect_object(int object, logic [33:0] expected, string label);
    logic [33:0] entry;
    object_read(object, entry);
    if (!object_matches(entry, expected))
      report_error($sformatf("%s: object %0d reads %h, expected %h", label, object, entry, expected));
  endtask

  // counters against the reference, which then starts again from zero
  task automatic check_counters(string label);
    logic [31:0] value;
    register_read(REG_DROPPED_OPERANDS, value);
    if (value != 32'(reference.expected_dropped))
      report_error($sformatf("%s: DROPPED_OPERANDS %0d, expected %0d", label, value, reference.expected_dropped));
    register_read(REG_SYNC_ERRORS, value);
    if (value != 32'(reference.expected_sync_errors))
      report_error($sformatf("%s: SYNC_ERRORS %0d, expected %0d", label, value, reference.expected_sync_errors));
    register_read(REG_STREAM_ERRORS, value);
    if (value != 32'(reference.expected_stream_errors))
      report_error($sformatf("%s: STREAM_ERRORS %0d, expected %0d", label, value, reference.expected_stream_errors));
    register_read(REG_DISCARDED_WORDS, value);
    if (value != 32'(reference.expected_discarded))
      report_error($sformatf("%s: DISCARDED_WORDS %0d, expected %0d", label, value, reference.expected_discarded));
    reference.expected_dropped = 0;
    reference.expected_sync_errors = 0;
    reference.expected_stream_errors = 0;
    reference.expected_discarded = 0;
  endtask

  task automatic wait_reset_status(logic [1:0] expected, int limit, string label);
    logic [31:0] value;
    int waited;
    waited = 0;
    value = 0;
    while (waited < limit) begin
      register_read(REG_RESET_STATUS, value);
      if (value[1:0] == expected)
        return;
      tick(10);
      waited += 10;
    end
    report_error($sformatf("%s: RESET_STATUS stays %h, expected %b", label, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Stream descriptors
  // --------------------------------------------------------------------------

  function automatic logic [63:0] descriptor_word0(longint unsigned address, int pattern, bit write,
                                                   int blocks);
    return {12'(blocks - 1), write, 3'(pattern), 48'(address)};
  endfunction

  function automatic logic [63:0] descriptor_word1(int beats, longint unsigned stride, int scratch,
                                                   int target);
    return {10'd0, 6'(target), 16'(scratch), 24'(stride), 8'(beats - 1)};
  endfunction

  function automatic void send_descriptor(int core, longint unsigned address, int pattern, bit write,
                                          int blocks, int beats, longint unsigned stride,
                                          int scratch, int target);
    cores[core].send(TYPE_DESCRIPTOR_0, 0, descriptor_word0(address, pattern, write, blocks));
    cores[core].send(TYPE_DESCRIPTOR_1, 0, descriptor_word1(beats, stride, scratch, target));
  endfunction

  // answers of one core, counted from the given position of the log
  function automatic int accept_count(int core, int from, output int accepted, output int busy,
                                      output int errors);
    int total;
    total = 0;
    accepted = 0;
    busy = 0;
    errors = 0;
    for (int i = from; i < reference.accept_log.size(); i++)
      if (core < 0 || reference.accept_log[i].core == core) begin
        total++;
        if (reference.accept_log[i].accepted)
          accepted++;
        else if (reference.accept_log[i].descriptor_error)
          errors++;
        else
          busy++;
      end
    return total;
  endfunction

  // one transfer: retried while busy, then waited for to its end
  task automatic run_transfer(string label, int core, longint unsigned address, int pattern, bit write,
                              int blocks, int beats, longint unsigned stride, int scratch, int target,
                              int limit = 20000);
    int tries;
    int waited;
    int from;
    int accepted;
    int busy;
    int errors;
    tries = 0;
    accepted = 0;
    while (accepted == 0 && tries < 50) begin
      from = reference.accept_log.size();
      send_descriptor(core, address, pattern, write, blocks, beats, stride, scratch, target);
      waited = 0;
      while (accept_count(core, from, accepted, busy, errors) == 0 && waited < 400) begin
        tick();
        waited++;
      end
      if (waited >= 400) begin
        report_error($sformatf("%s: no STREAM_ACCEPT within 400 cycles", label));
        return;
      end
      if (errors > 0)
        return;
      if (accepted == 0)
        tick(20);
      tries++;
    end
    if (accepted == 0) begin
      report_error($sformatf("%s: descriptor answered busy 50 times", label));
      return;
    end
    waited = 0;
    while (reference.active_transfers() > 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("%s: transfer did not end within %0d cycles", label, limit));
    tick(30);
    reference.check_reads_delivered(label);
  endtask

  function automatic bit descriptors_open();
    for (int p = 0; p < CORES; p++)
      if (reference.pending_descriptors[p].size() > 0 || cores[p].service_queue.size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_transfers(string label, int limit = 20000);
    int waited;
    waited = 0;
    while ((reference.active_transfers() > 0 || descriptors_open()) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("%s: %0d transfers did not end within %0d cycles", label,
                             reference.active_transfers(), limit));
      describe_state();
    end
    tick(30);
    reference.check_reads_delivered(label);
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  function automatic logic [31:0] sizes_value(int lane_count);
    return {4'd0, 4'(STREAM_SLOT_DEPTH), 4'(ENGINES), 8'(QUEUE_ENTRIES), 4'd2, 4'(2 * lane_count), 2'd0,
            2'(lane_count)};
  endfunction

  task automatic start_run();
    logic [31:0] sizes;
    reset_checks_on = 1;
    feed_clear();
    agents_clear();
    generators_on = 1;
    core_rst_n = 0;
    mem_rst_n = 0;
    core_model_rst_n = 0;
    repeat (12) @(posedge core_clk);
    #(core_period_ns * 0.3);
    mem_rst_n = 1;
    core_rst_n = 1;
    core_model_rst_n = 1;

    // LANES and the buffer depths from SIZES
    register_read(REG_SIZES, sizes);
    lanes = int'(sizes[1:0]);
    if (lanes != 1 && lanes != 2) begin
      report_error($sformatf("SIZES reads %h: LANES %0d is not 1 or 2", sizes, lanes));
      lanes = LANES_DEFAULT;
    end
    if (sizes != sizes_value(lanes))
      report_error($sformatf("SIZES reads %h, expected %h for LANES = %0d", sizes, sizes_value(lanes), lanes));
    if (lanes != LANES_DEFAULT)
      report_error($sformatf("SIZES gives LANES = %0d, the top's default is %0d", lanes, LANES_DEFAULT));
    operand_depth_expected = int'(sizes[7:4]);
    service_depth_expected = int'(sizes[11:8]);
    wait_credits("start");
    wait_reset_status(2'b10, 1000, "start");
  endtask

  // The hub returns its buffer depths as its first credits. Once they stop
  // coming, every port must hold the depths that SIZES gives.
  int operand_depth_expected;
  int service_depth_expected;

  task automatic wait_credits(string label);
    int waited;
    int still;
    int total;
    int last_total;
    waited = 0;
    still = 0;
    last_total = -1;
    while (waited < 100 && still < 12) begin
      tick();
      waited++;
      total = 0;
      for (int p = 0; p < CORES; p++)
        total += cores[p].operand_credit + cores[p].service_credit;
      still = (total > 0 && total == last_total) ? still + 1 : 0;
      last_total = total;
    end
    for (int p = 0; p < CORES; p++) begin
      if (cores[p].operand_credit != operand_depth_expected ||
          cores[p].service_credit != service_depth_expected)
        report_error($sformatf("%s: core %0d got %0d operand and %0d service credits after the reset, not %0d and %0d",
                               label, p, cores[p].operand_credit, cores[p].service_credit,
                               operand_depth_expected, service_depth_expected));
      cores[p].hub_operand_depth = operand_depth_expected;
      cores[p].hub_service_depth = service_depth_expected;
    end
  endtask

  task automatic end_run(string label);
    settle(label);
    reference.check_operands_drained(label);
    reference.check_sync_drained(label);
    reference.check_streams_drained(label);
    reference.check_reads_delivered(label);
    check_credits(label);
    check_counters(label);
    tick(50);
    reference.check_events_drained(label);
    if (u_memory.outstanding() != 0)
      report_error($sformatf("%s: %0d AXI transactions or beats still open at the memory", label,
                             u_memory.outstanding()));
  endtask

  task automatic finish_run(string reason);
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d operands delivered, %0d sync responses, %0d transfers done, %0d AXI bursts read, %0d written",
             reference.operands_delivered, reference.grants_seen + reference.release_log.size(),
             reference.done_count, u_memory.bursts_read, u_memory.bursts_written);
    if (error_count == 0 && reason == "") begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors, first: %s%s", error_count, first_error, reason);
      $error("test %s failed: %s", test_name, first_error == "" ? reason : first_error);
    end
    $finish;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int window;
    int warmup;
    real per_cycle;
    real per_lane;
    longint window_start_ns;
    window = 2000;
    warmup = 300;
    // under load a core's acquire can wait behind its own stream words in its
    // service buffer, so the send order says nothing about the take order
    reference.lock_tie_cycles = 1000000;
    void'($value$plusargs("window=%d", window));

    // objects for the sync traffic
    for (int object = 1; object <= 4; object++)
      mgmt.object_write(object, KIND_LOCK, 0);
    mgmt.object_write(20, KIND_BARRIER, 8);
    tick(20);

    // multicasts first, so that the queues and multicast paths see traffic
    for (int p = 0; p < CORES; p++) begin
      send_operand(p, TYPE_ROW_MULTICAST, (p / 8) * 8);
      send_operand(p, TYPE_COLUMN_MULTICAST, p % 8);
    end
    tick(60);

    // every core to the 7 others of its row and the 7 others of its column
    for (int p = 0; p < CORES; p++) begin
      for (int k = 1; k < 8; k++) begin
        feed_destinations[p].push_back((p / 8) * 8 + (p % 8 + k) % 8);
        feed_destinations[p].push_back(((p / 8 + k) % 8) * 8 + p % 8);
      end
      feed_position[p] = (p * 3) % 14;
      feed_remaining[p] = -1;
    end

    // locks, a barrier and streams beside the operands
    for (int r = 0; r < 8; r++) begin
      int p;
      p = r * 8 + (r * 3) % 8;
      lock_object[p] = 1 + r % 4;
      lock_rounds[p] = 1000;
      lock_state[p] = 0;
      p = r * 8 + (r * 3 + 4) % 8;
      barrier_object[p] = 20;
      barrier_rounds[p] = 1000;
      barrier_state[p] = 0;
      barrier_time[p] = cycle + 10 * r;
    end
    lock_hold = 12;
    lock_gap = 40;
    barrier_gap = 25;

    // warm-up, then the measured window
    tick(warmup);
    measured_unicasts = 0;
    measured_multicasts = 0;
    measured_cycles = 0;
    foreach (measured_bus[b])
      measured_bus[b] = 0;
    window_start_ns = longint'($realtime);
    $display("FIGURE window_start_ns %0d", window_start_ns);
    measuring = 1;
    for (int slice = 0; slice < window / 250; slice++) begin
      // a read to the array and a write from it, one after the other
      if (reference.active_transfers() < 2) begin
        send_descriptor(9 + slice % 4, 64'h10_0000 + 64'h4000 * slice, PATTERN_ARRAY, 0, 64, 1, 64,
                        16'h100, 0);
        send_descriptor(50 - slice % 4, 64'h80_0000 + 64'h4000 * slice, PATTERN_ARRAY, 1, 64, 1, 64,
                        16'h200, 0);
      end
      tick(250);
    end
    tick(window % 250);
    measuring = 0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));

    per_cycle = real'(measured_unicasts) / real'(measured_cycles);
    per_lane = per_cycle / real'(16 * lanes);
    $display("workload: %0d unicasts in %0d cycles on %0d lanes; slowest bus %0d, fastest %0d operands",
             measured_unicasts, measured_cycles, 16 * lanes, min_bus(), max_bus());
    $display("FIGURE operands_per_cycle %0.4f", per_cycle);
    $display("FIGURE operands_per_lane_cycle %0.4f", per_lane);
    if (measured_multicasts != 0)
      report_error("workload: multicasts were delivered inside the measured window");
    if (per_lane < 0.98)
      report_error($sformatf("workload: %0.4f operands per lane and cycle, the limit is 0.98", per_lane));

    // stop, then multicasts again and drain
    feed_clear();
    begin
      int fewest;
      fewest = 1000;
      for (int p = 0; p < CORES; p++)
        if (barrier_object[p] >= 0 && barrier_rounds[p] < fewest)
          fewest = barrier_rounds[p];
      // the barrier agents finish the round that the most advanced one is in
      for (int p = 0; p < CORES; p++) begin
        if (lock_object[p] >= 0 && lock_state[p] == 3)
          lock_object[p] = -1;
        lock_rounds[p] = 1;
        barrier_rounds[p] -= fewest;
      end
    end
    for (int p = 0; p < CORES; p += 3)
      send_operand(p, TYPE_ROW_MULTICAST, (p / 8) * 8);
    wait_transfers("workload streams");
    end_run("workload");
  endtask

  function automatic longint min_bus();
    longint value;
    value = measured_bus[0];
    foreach (measured_bus[b])
      if (measured_bus[b] < value)
        value = measured_bus[b];
    return value;
  endfunction

  function automatic longint max_bus();
    longint value;
    value = measured_bus[0];
    foreach (measured_bus[b])
      if (measured_bus[b] > value)
        value = measured_bus[b];
    return value;
  endfunction

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic single_operand(string label, int src, logic [3:0] kind, int index,
                                inout longint largest);
    longint latency;
    int waited;
    reference.largest_latency = 0;
    send_operand(src, kind, index);
    waited = 0;
    while ((reference.operands_outstanding > 0 || !cores_idle()) && waited < 200) begin
      tick();
      waited++;
    end
    if (waited >= 200)
      report_error($sformatf("latency: %s never arrived", label));
    latency = reference.largest_latency - 1;
    $display("latency: %-40s %0d cycles", label, latency);
    if (latency > largest)
      largest = latency;
    tick(20);
  endtask

  // One port sends two operands in consecutive cycles to two receivers of a
  // bus, on every bus at once. The second is the port's next entry when the
  // first is granted and must be granted in the cycle after, with the same
  // latency as a single operand.
  task automatic back_to_back_round(bit column_phase, int local_index);
    longint latency;
    int waited;
    string bus_kind;
    bus_kind = column_phase ? "column" : "row";
    reference.largest_latency = 0;
    for (int line = 0; line < 8; line++)
      for (int step = 1; step <= 2; step++)
        send_operand(bus_member(column_phase, line, local_index), TYPE_OPERAND,
                     bus_member(column_phase, line, (local_index + step) % 8));
    waited = 0;
    while ((reference.operands_outstanding > 0 || !cores_idle()) && waited < 200) begin
      tick();
      waited++;
    end
    latency = reference.largest_latency - 1;
    if (waited >= 200)
      report_error($sformatf("latency: back-to-back operands of %s index %0d never arrived",
                             bus_kind, local_index));
    else if (latency > 5)
      report_error($sformatf("latency: back-to-back operands of %s index %0d took %0d cycles, the limit is 5",
                             bus_kind, local_index, latency));
    tick(10);
  endtask

  task automatic test_latency();
    longint largest;
    longint largest_multicast;
    largest = 0;
    largest_multicast = 0;
    // row buses, north and south, nearest and farthest
    single_operand("row 0, core 0 to core 1", 0, TYPE_OPERAND, 1, largest);
    single_operand("row 0, core 0 to core 7", 0, TYPE_OPERAND, 7, largest);
    single_operand("row 0, core 7 to core 0", 7, TYPE_OPERAND, 0, largest);
    single_operand("row 3, core 28 to core 27", 28, TYPE_OPERAND, 27, largest);
    single_operand("row 4, core 39 to core 32", 39, TYPE_OPERAND, 32, largest);
    single_operand("row 7, core 56 to core 63", 56, TYPE_OPERAND, 63, largest);
    single_operand("row 5, core 45 to itself", 45, TYPE_OPERAND, 45, largest);
    // column buses, across the middle and along one edge
    single_operand("column 0, core 0 to core 8", 0, TYPE_OPERAND, 8, largest);
    single_operand("column 0, core 0 to core 56", 0, TYPE_OPERAND, 56, largest);
    single_operand("column 7, core 63 to core 7", 63, TYPE_OPERAND, 7, largest);
    single_operand("column 3, core 27 to core 35", 27, TYPE_OPERAND, 35, largest);
    single_operand("column 5, core 61 to core 53", 61, TYPE_OPERAND, 53, largest);
    // multicasts, reported on their own line
    single_operand("row 2 multicast from core 16", 16, TYPE_ROW_MULTICAST, 16, largest_multicast);
    single_operand("column 6 multicast from core 62", 62, TYPE_COLUMN_MULTICAST, 6, largest_multicast);
    // back-to-back operands from every port on both of its buses
    for (int column_phase = 0; column_phase < 2; column_phase++)
      for (int k = 0; k < 8; k++)
        back_to_back_round(column_phase, k);
    $display("FIGURE uncontended_latency_cycles %0d", largest);
    $display("FIGURE pin_latency_cycles %0d", largest + 1);
    $display("FIGURE multicast_latency_cycles %0d", largest_multicast);
    if (largest > 5)
      report_error($sformatf("latency: %0d cycles uncontended, the limit is 5", largest));
    if (largest_multicast > 5)
      report_error($sformatf("latency: multicast takes %0d cycles uncontended, the limit is 5", largest_multicast));
    end_run("latency");
  endtask

  // ==========================================================================
  // Test: bus rules
  // ==========================================================================

  // deliveries on one bus over a number of cycles
  task automatic measure_bus(int bus, int cycles, output real rate);
    measured_cycles = 0;
    foreach (measured_bus[b])
      measured_bus[b] = 0;
    measuring = 1;
    tick(cycles);
    measuring = 0;
    rate = real'(measured_bus[bus]) / real'(measured_cycles);
  endtask

  function automatic void row_feed(int row, int src_column, int destination_mask, int count);
    int p;
    p = row * 8 + src_column;
    feed_destinations[p].delete();
    for (int k = 1; k <= 8; k++)
      if (destination_mask[(src_column + k) % 8] && (src_column + k) % 8 != src_column)
        feed_destinations[p].push_back(row * 8 + (src_column + k) % 8);
    feed_position[p] = 0;
    feed_remaining[p] = count;
  endfunction

  task automatic wait_delivered(int src, int dst, int limit, string label, output int waited);
    int key;
    key = ((src * 64) + dst) * 2 + ((src / 8) != (dst / 8));
    waited = 0;
    while ((reference.expected_operands[key].size() > 0 || cores[src].operand_queue.size() > 0) &&
           waited < limit) begin
      tick();
      waited++;
    end
  endtask

  localparam int slow_service_cores [10] = '{21, 24, 25, 26, 27, 28, 29, 30, 31, 22};
  localparam logic [3:0] reserved_service_kinds [6] = '{4'h7, 4'hA, 4'hB, 4'hD, 4'hE, 4'hF};

  // --------------------------------------------------------------------------
  // Drop events in round-robin order of the ports
  // --------------------------------------------------------------------------

  // no event packet for 30 cycles, so that a batch counts only its own
  task automatic wait_events_quiet();
    int quiet;
    int count;
    quiet = 0;
    count = mgmt.events.size();
    while (quiet < 30) begin
      tick();
      quiet = mgmt.events.size() == count ? quiet + 1 : 0;
      count = mgmt.events.size();
    end
  endtask

  // Port whose drop event left last, or -1 while no drop event was seen
  function automatic int last_drop_event_port();
    for (int i = mgmt.events.size() - 1; i >= 0; i--)
      if (mgmt.events[i].header[7:0] == EVENT_DROPPED_OPERAND)
        return int'(mgmt.events[i].header[21:16]);
    return -1;
  endfunction

  // Every port of the batch dropped an operand in one cycle, so all their
  // waiting places are taken at once. The events must then leave one for each
  // port, each port the next waiting one after the port served before it.
  task automatic check_drop_batch(string label, int ports [$], int first_event, int last_port);
    int sorted [$];
    int seen [$];
    int expected;
    int start;
    int waited;
    seen.delete();
    sorted = ports;
    sorted.sort();
    waited = 0;
    while (mgmt.events.size() - first_event < ports.size() && waited < 400) begin
      tick();
      waited++;
    end
    tick(30);
    for (int i = first_event; i < mgmt.events.size(); i++)
      if (mgmt.events[i].header[7:0] == EVENT_DROPPED_OPERAND)
        seen.push_back(int'(mgmt.events[i].header[21:16]));
    if (seen.size() != sorted.size()) begin
      report_error($sformatf("%s: %0d drop events for %0d ports that dropped one operand each",
                             label, seen.size(), sorted.size()));
      return;
    end
    start = -1;
    if (last_port >= 0) begin
      foreach (sorted[i])
        if (start < 0 && sorted[i] > last_port)
          start = i;
      if (start < 0)
        start = 0;
    end
    else begin
      foreach (sorted[i])
        if (sorted[i] == seen[0])
          start = i;
      if (start < 0) begin
        report_error($sformatf("%s: drop event of port %0d, which dropped nothing", label, seen[0]));
        return;
      end
    end
    foreach (seen[i]) begin
      expected = sorted[(start + i) % sorted.size()];
      if (seen[i] != expected) begin
        report_error($sformatf("%s: drop event %0d of the batch names port %0d, round-robin order after port %0d gives port %0d",
                               label, i, seen[i], i == 0 ? last_port : seen[i - 1], expected));
        return;
      end
    end
  endtask

  // Every port sends one operand to a core outside its row and column whose
  // index differs from its own in one bit, for each of the six index bits
  task automatic illegal_destination_sweep();
    int ports [$];
    int first_event;
    int last_port;
    for (int p = 0; p < CORES; p++)
      ports.push_back(p);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      int row;
      int column;
      wait_events_quiet();
      first_event = mgmt.events.size();
      last_port = last_drop_event_port();
      for (int p = 0; p < CORES; p++) begin
        row = p / 8;
        column = p % 8;
        if (bit_index < 3) begin
          column = column ^ (1 << bit_index);
          row = (row + 1 + bit_index) % 8;
        end
        else begin
          row = row ^ (1 << (bit_index - 3));
          column = (column + bit_index - 2) % 8;
        end
        send_operand(p, TYPE_OPERAND, row * 8 + column);
      end
      check_drop_batch($sformatf("illegal destinations, index bit %0d", bit_index), ports, first_event,
                       last_port);
      settle($sformatf("illegal destinations, index bit %0d", bit_index));
      check_counters($sformatf("illegal destinations, index bit %0d", bit_index));
    end
    check_credits("illegal destinations");
  endtask

  // --------------------------------------------------------------------------
  // Round-robin fairness of every lane
  // --------------------------------------------------------------------------

  // With all eight senders of a bus eligible in every cycle, each of them
  // takes exactly one of every 8 x LANES consecutive grants.
  function automatic void check_bus_fairness(int bus, int cycles, string label);
    int senders [$];
    int window;
    bit column_bus;
    window = 8 * lanes;
    senders.delete();
    foreach (delivery_log[i]) begin
      delivery_t delivery;
      delivery = delivery_log[i];
      column_bus = delivery.kind == TYPE_COLUMN_MULTICAST || delivery.source / 8 != delivery.destination / 8;
      if (bus < 8 && !column_bus && delivery.destination / 8 == bus)
        senders.push_back(delivery.source % 8);
      if (bus >= 8 && column_bus && delivery.destination % 8 == bus - 8)
        senders.push_back(delivery.source / 8);
    end
    if (real'(senders.size()) < 0.95 * real'(cycles * lanes)) begin
      report_error($sformatf("%s: bus %0d delivered %0d operands in %0d cycles with every sender offering",
                             label, bus, senders.size(), cycles));
      return;
    end
    for (int last = window - 1; last < senders.size(); last++) begin
      bit present [8];
      foreach (present[s])
        present[s] = 0;
      for (int i = last - window + 1; i <= last; i++)
        present[senders[i]] = 1;
      for (int s = 0; s < 8; s++)
        if (!present[s]) begin
          report_error($sformatf("%s: bus %0d granted %0d operands in a row without sender %0d (grants %0d to %0d of the window)",
                                 label, bus, window, s, last - window + 1, last));
          return;
        end
    end
  endfunction

  // Row buses: every core sends to itself. Column buses: every core sends to
  // the core below it. Each destination then hears one sender only, at a
  // rate far below its slot's, so every sender is eligible in every cycle.
  task automatic fairness_phase(bit column_phase);
    string label;
    int cycles;
    label = column_phase ? "fairness of the column buses" : "fairness of the row buses";
    cycles = 240;
    feed_clear();
    for (int p = 0; p < CORES; p++) begin
      feed_destinations[p].push_back(column_phase ? ((p / 8 + 1) % 8) * 8 + p % 8 : p);
      feed_remaining[p] = -1;
    end
    tick(60);
    delivery_log.delete();
    record_deliveries = 1;
    tick(cycles);
    record_deliveries = 0;
    feed_clear();
    settle(label);
    for (int bus = 0; bus < 8; bus++)
      check_bus_fairness(column_phase ? bus + 8 : bus, cycles, label);
    delivery_log.delete();
  endtask

  // --------------------------------------------------------------------------
  // Queue lists of every bus, with multicasts joining lists that are busy
  // --------------------------------------------------------------------------

  // On each bus three receivers stop reading. Every member sends operands to
  // them until their lists hold entries, then two members send multicasts
  // and more unicasts, whose copies join the busy lists. The receivers then
  // read again, and the reference model checks data and order per sender.
  task automatic queue_lists_phase(bit column_phase);
    string label;
    int stalled [3];
    label = column_phase ? "queue lists of the column buses" : "queue lists of the row buses";
    for (int line = 0; line < 8; line++) begin
      stalled = '{(line + 1) % 8, (line + 4) % 8, (line + 6) % 8};
      foreach (stalled[i])
        cores[bus_member(column_phase, line, stalled[i])].stall_operands = 1;
    end
    tick(2);
    for (int line = 0; line < 8; line++) begin
      stalled = '{(line + 1) % 8, (line + 4) % 8, (line + 6) % 8};
      for (int k = 0; k < 8; k++)
        foreach (stalled[i])
          if (!column_phase || k != stalled[i])
            send_operand(bus_member(column_phase, line, k), TYPE_OPERAND,
                         bus_member(column_phase, line, stalled[i]));
    end
    tick(40);
    for (int line = 0; line < 8; line++) begin
      int first;
      int second;
      logic [3:0] kind;
      int index;
      stalled = '{(line + 1) % 8, (line + 4) % 8, (line + 6) % 8};
      first = bus_member(column_phase, line, (line + 2) % 8);
      second = bus_member(column_phase, line, (line + 5) % 8);
      kind = column_phase ? TYPE_COLUMN_MULTICAST : TYPE_ROW_MULTICAST;
      index = column_phase ? line : line * 8;
      send_operand(first, kind, index);
      foreach (stalled[i])
        send_operand(first, TYPE_OPERAND, bus_member(column_phase, line, stalled[i]));
      send_operand(second, kind, index);
      send_operand(second, TYPE_OPERAND, bus_member(column_phase, line, stalled[0]));
      send_operand(first, kind, index);
    end
    tick(80);
    for (int p = 0; p < CORES; p++)
      cores[p].stall_operands = 0;
    settle(label);
    reference.check_operands_drained(label);
  endtask

  // --------------------------------------------------------------------------
  // Every data bit from every port on both of its buses
  // --------------------------------------------------------------------------

  // The pattern of the other runs keeps the sender's index in bits 21:16,
  // so half of the ports never set bit 21. Here each port sends all ones,
  // all zeros and both alternating words to a row and a column neighbour.
  task automatic data_bits_phase();
    logic [63:0] words [4];
    words = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA};
    for (int p = 0; p < CORES; p++)
      foreach (words[w]) begin
        cores[p].send(TYPE_OPERAND, 6'((p / 8) * 8 + (p % 8 + 1) % 8), words[w]);
        cores[p].send(TYPE_OPERAND, 6'(((p / 8 + 1) % 8) * 8 + p % 8), words[w]);
      end
    settle("bus rules: data bits");
  endtask

  // --------------------------------------------------------------------------
  // Two senders per bus, for every pair of local indices
  // --------------------------------------------------------------------------

  // With only two senders offering, the search often wraps past both of them
  // and takes the plain request order. Each sender spreads its operands
  // over four receivers, so both are eligible in the same cycles, and every
  // grant must go to exactly one of them with its own data.
  task automatic sender_pairs_phase(bit column_phase);
    string label;
    int senders [2];
    label = column_phase ? "bus rules: sender pairs on the column buses" :
                           "bus rules: sender pairs on the row buses";
    for (int first = 0; first < 8; first++)
      for (int second = first + 1; second < 8; second++) begin
        senders = '{first, second};
        for (int line = 0; line < 8; line++)
          for (int n = 0; n < 4; n++)
            foreach (senders[s])
              send_operand(bus_member(column_phase, line, senders[s]), TYPE_OPERAND,
                           bus_member(column_phase, line, (senders[s] + 1 + n) % 8));
        settle(label);
      end
  endtask

  function automatic int bus_member(bit column_bus, int line, int local_index);
    return column_bus ? local_index * 8 + line : line * 8 + local_index;
  endfunction

  task automatic test_bus_rules();
    real rate;
    real baseline;
    int waited;
    int largest;
    longint sent_at;

    // unicasts and multicasts on every row and column bus
    for (int p = 0; p < CORES; p++) begin
      for (int k = 0; k < 8; k++) begin
        send_operand(p, TYPE_OPERAND, (p / 8) * 8 + k);
        if (k != p / 8)
          send_operand(p, TYPE_OPERAND, k * 8 + p % 8);
      end
      send_operand(p, TYPE_ROW_MULTICAST, (p / 8) * 8 + (p * 5) % 8);
      send_operand(p, TYPE_COLUMN_MULTICAST, ((p * 3) % 8) * 8 + p % 8);
    end
    settle("bus rules: all pairs");

    // R1: every core to its east and south neighbour
    for (int p = 0; p < CORES; p++) begin
      feed_destinations[p].push_back((p / 8) * 8 + (p % 8 + 1) % 8);
      feed_destinations[p].push_back(((p / 8 + 1) % 8) * 8 + p % 8);
      feed_remaining[p] = -1;
    end
    tick(100);
    measured_unicasts = 0;
    measure_bus(0, 600, rate);
    rate = real'(measured_unicasts) / real'(measured_cycles) / real'(16 * lanes);
    $display("FIGURE neighbour_operands_per_lane_cycle %0.4f", rate);
    feed_clear();
    settle("bus rules: neighbour exchange");

    // R2: a multicast against two unicast streams on row 0
    largest = 0;
    for (int trial = 0; trial < 6; trial++) begin
      feed_clear();
      for (int s = 0; s < 3; s++) begin
        feed_destinations[1 + s].push_back(3);
        feed_remaining[1 + s] = -1;
        feed_destinations[5 + s].push_back(trial % 2 ? 4 : 6);
        feed_remaining[5 + s] = -1;
      end
      tick(40 + trial);
      sent_at = cycle;
      send_operand(0, TYPE_ROW_MULTICAST, 0);
      waited = 0;
      while (waited < 400) begin
        bit arrived;
        arrived = 1;
        for (int k = 0; k < 8; k++)
          if (reference.expected_operands[((0 * 64) + k) * 2].size() > 0)
            arrived = 0;
        if (arrived && cores[0].operand_queue.size() == 0)
          break;
        tick();
        waited++;
      end
      if (waited > largest)
        largest = waited;
      feed_clear();
      settle("bus rules: R2");
    end
    $display("FIGURE multicast_wait_cycles %0d", largest);
    if (largest > 16 + 2 * 8 + 16)
      report_error($sformatf("R2: a row multicast waited %0d cycles against two unicast streams", largest));

    // R4: one stalled receiver, the rest of its bus keeps its rate
    for (int c = 0; c < 8; c++)
      row_feed(2, c, 8'b1111_0111, -1);
    tick(60);
    measure_bus(2, 400, baseline);
    cores[19].stall_operands = 1;
    for (int i = 0; i < 12; i++) begin
      send_operand(16, TYPE_OPERAND, 19);
      send_operand(22, TYPE_OPERAND, 19);
    end
    tick(60);
    measure_bus(2, 400, rate);
    $display("FIGURE stalled_receiver_rate_ratio %0.3f", rate / baseline);
    if (rate < 0.9 * baseline)
      report_error($sformatf("R4: row bus 2 moves %0.3f operands a cycle with core 19 stalled, %0.3f without",
                             rate, baseline));
    feed_clear();
    tick(200);
    cores[19].stall_operands = 0;
    settle("bus rules: R4");

    // illegal transfers: dropped, counted, reported
    send_operand(0, TYPE_OPERAND, 9);
    send_operand(10, TYPE_OPERAND, 63);
    send_operand(20, TYPE_ROW_MULTICAST, 8);
    send_operand(30, TYPE_COLUMN_MULTICAST, 7);
    send_operand(40, 4'h3, 41);
    for (int code = 0; code < 6; code++)
      cores[44 + code].send(reserved_service_kinds[code], 6'(code), 64'h1234 + code);
    send_operand(50, TYPE_OPERAND, 51);
    send_operand(50, TYPE_OPERAND, 2);
    send_operand(50, TYPE_OPERAND, 58);
    settle("bus rules: illegal transfers");
    check_counters("bus rules: illegal transfers");
    check_credits("bus rules: illegal transfers");

    // illegal destinations at every port, one index bit from legal at a time
    illegal_destination_sweep();

    // review case 2: a passed-over multicast with a stalled receiver
    cores[12].stall_operands = 1;
    for (int c = 1; c < 8; c++)
      if (c != 4)
        row_feed(1, c, 8'b1110_1111 & ~(8'b1 << c), -1);
    tick(40);
    measure_bus(1, 300, baseline);
    send_operand(8, TYPE_ROW_MULTICAST, 8);
    measure_bus(1, 300, rate);
    $display("FIGURE stalled_multicast_rate_ratio %0.3f", rate / baseline);
    if (rate < 0.8 * baseline)
      report_error($sformatf("case 2: row bus 1 moves %0.3f operands a cycle behind a stalled multicast, %0.3f before",
                             rate, baseline));
    for (int k = 0; k < 8; k++)
      if (k != 4 && reference.expected_operands[((8 * 64) + 8 + k) * 2].size() > 0)
        report_error($sformatf("case 2: the multicast has not reached core %0d after 300 cycles", 8 + k));
    feed_clear();
    tick(100);
    cores[12].stall_operands = 0;
    settle("bus rules: case 2");

    // review case 3: unicast, multicast, unicast from one sender, stalled receiver
    cores[29].stall_operands = 1;
    send_operand(24, TYPE_OPERAND, 29);
    send_operand(24, TYPE_ROW_MULTICAST, 24);
    send_operand(24, TYPE_OPERAND, 29);
    send_operand(24, TYPE_OPERAND, 30);
    send_operand(24, TYPE_ROW_MULTICAST, 24);
    send_operand(24, TYPE_OPERAND, 29);
    send_operand(26, TYPE_OPERAND, 29);
    tick(120);
    cores[29].stall_operands = 0;
    settle("bus rules: case 3");

    // review case 6: list heads busy, a free port still gets its grant
    for (int c = 1; c <= 4; c++)
      cores[40 + c].stall_operands = 1;
    row_feed(5, 0, 8'b0001_1110, -1);
    row_feed(5, 5, 8'b0001_1110, -1);
    row_feed(5, 6, 8'b0001_1110, -1);
    tick(60);
    for (int c = 1; c <= 4; c++)
      cores[40 + c].stall_operands = 0;
    tick(20);
    send_operand(47, TYPE_OPERAND, 40);
    wait_delivered(47, 40, 300, "case 6", waited);
    $display("FIGURE free_port_wait_cycles %0d", waited);
    if (waited > 2 + 4 + 16 + 4)
      report_error($sformatf("case 6: a free port's operand took %0d cycles beside busy list heads", waited));
    feed_clear();
    settle("bus rules: case 6");

    // data bits and sender pairs on every bus
    data_bits_phase();
    sender_pairs_phase(0);
    sender_pairs_phase(1);

    // round-robin order on every lane
    fairness_phase(0);
    fairness_phase(1);

    // queue lists and multicast copies on every bus
    queue_lists_phase(0);
    queue_lists_phase(1);
    end_run("bus rules");
  endtask

  // ==========================================================================
  // Test: sync
  // ==========================================================================

  task automatic wait_sync(string label, int limit = 3000);
    int waited;
    waited = 0;
    while ((sync_outstanding() > 0 || !cores_idle() || !feeds_done()) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("%s: sync traffic did not finish within %0d cycles", label, limit));
      describe_state();
    end
  endtask

  task automatic test_sync();
    int join_latency;
    int first_group;
    int released_before;
    longint sent_at;
    int a_before;
    int a_after;
    longint first_b;
    longint last_b;

    // release latency of a lone barrier
    mgmt.object_write(100, KIND_BARRIER, 1);
    tick(20);
    sent_at = cycle;
    cores[27].send(TYPE_BARRIER_ARRIVE, 0, 100);
    wait_sync("sync: lone barrier");
    join_latency = int'(reference.release_log[reference.release_log.size() - 1].cycle - sent_at) + 4;
    $display("sync: arrival to release %0d cycles", join_latency - 4);

    // locks in FIFO order under contention, four locks of 16 cores each
    for (int object = 0; object < 4; object++)
      mgmt.object_write(object, KIND_LOCK, 0);
    tick(20);
    for (int p = 0; p < CORES; p++) begin
      lock_object[p] = p % 4;
      lock_rounds[p] = 3;
      lock_state[p] = 0;
    end
    lock_hold = 6;
    lock_gap = 150;
    wait_sync("sync: lock contention", 20000);

    // one lock, acquires spaced so that the order is fixed
    for (int i = 0; i < 12; i++) begin
      cores[(i * 17) % 64].send(TYPE_LOCK_ACQUIRE, 0, 2);
      tick(12);
    end
    for (int i = 0; i < 12; i++) begin
      int waited;
      waited = 0;
      while (reference.lock_holder[2] != (i * 17) % 64 && waited < 500) begin
        tick();
        waited++;
      end
      if (waited >= 500)
        report_error($sformatf("sync: lock 2 never granted to core %0d, acquire number %0d", (i * 17) % 64, i));
      cores[(i * 17) % 64].send(TYPE_LOCK_RELEASE, 0, 2);
      tick(3);
    end
    wait_sync("sync: spaced acquires");

    // a barrier of all 64 cores, arrivals spread
    mgmt.object_write(101, KIND_BARRIER, 64);
    tick(20);
    first_group = reference.release_groups.size();
    for (int p = 0; p < CORES; p++) begin
      barrier_object[p] = 101;
      barrier_rounds[p] = 1;
      barrier_state[p] = 0;
      barrier_time[p] = cycle + (p * 37) % 50;
    end
    wait_sync("sync: barrier of 64");
    reference.check_release_order(first_group, join_latency, "sync: barrier of 64");

    // R3: three rounds back to back, each core arrives again right after its release
    first_group = reference.release_groups.size();
    for (int p = 0; p < CORES; p++) begin
      barrier_object[p] = 101;
      barrier_rounds[p] = 3;
      barrier_state[p] = 0;
      barrier_time[p] = cycle + (p * 7) % 9;
    end
    barrier_gap = 2;
    wait_sync("sync: back-to-back rounds", 6000);
    if (reference.release_groups.size() - first_group != 3)
      report_error($sformatf("R3: %0d barrier rounds completed, expected 3",
                             reference.release_groups.size() - first_group));
    reference.check_release_order(first_group, join_latency, "R3");
    check_counters("sync: R3");

    // R5: waiters whose operand buffers are full
    mgmt.object_write(102, KIND_BARRIER, 8);
    tick(20);
    for (int c = 0; c < 8; c++)
      cores[16 + c].hold_operands_while_waiting = 1;
    for (int c = 0; c < 7; c++)
      cores[16 + c].send(TYPE_BARRIER_ARRIVE, 0, 102);
    tick(20);
    for (int c = 0; c < 7; c++)
      for (int i = 0; i < 10; i++) begin
        send_operand(c, TYPE_OPERAND, 16 + c);
        send_operand(23, TYPE_OPERAND, 16 + c);
        send_operand(40 + c, TYPE_OPERAND, 16 + c);
      end
    tick(300);
    for (int c = 0; c < 7; c++)
      if (cores[16 + c].operand_buffer.size() < cores[16 + c].operand_depth)
        report_error($sformatf("R5: core %0d holds only %0d unread operands before the release",
                               16 + c, cores[16 + c].operand_buffer.size()));
    first_group = reference.release_groups.size();
    cores[23].send(TYPE_BARRIER_ARRIVE, 0, 102);
    wait_sync("R5: release with full operand buffers");
    reference.check_release_order(first_group, join_latency, "R5");
    for (int c = 0; c < 8; c++)
      cores[16 + c].hold_operands_while_waiting = 0;
    settle("R5");

    // sync errors
    mgmt.object_write(200, KIND_LOCK, 0);
    mgmt.object_write(201, KIND_BARRIER, 0);
    mgmt.object_write(202, KIND_BARRIER, 2);
    mgmt.object_write(203, KIND_FREE, 0);
    mgmt.object_write(204, 3, 9);
    mgmt.object_write(205, KIND_BARRIER, 70);
    tick(20);
    cores[15].send(TYPE_BARRIER_ARRIVE, 0, 204);
    cores[16].send(TYPE_BARRIER_ARRIVE, 0, 205);
    cores[17].send(TYPE_LOCK_ACQUIRE, 0, 204);
    cores[5].send(TYPE_LOCK_ACQUIRE, 0, 200);
    tick(30);
    cores[6].send(TYPE_LOCK_ACQUIRE, 0, 200);
    tick(30);
    cores[6].send(TYPE_LOCK_ACQUIRE, 0, 200);
    tick(30);
    cores[6].send(TYPE_BARRIER_ARRIVE, 0, 202);
    tick(30);
    cores[7].send(TYPE_LOCK_RELEASE, 0, 200);
    tick(30);
    cores[8].send(TYPE_BARRIER_ARRIVE, 0, 201);
    tick(30);
    cores[9].send(TYPE_LOCK_ACQUIRE, 0, 203);
    tick(30);
    cores[10].send(TYPE_BARRIER_ARRIVE, 0, 200);
    tick(30);
    cores[11].send(TYPE_LOCK_ACQUIRE, 0, 202);
    tick(30);
    cores[12].send(TYPE_LOCK_RELEASE, 0, 202);
    tick(30);
    cores[13].send(TYPE_LOCK_RELEASE, 0, 203);
    tick(30);
    cores[14].send(TYPE_BARRIER_ARRIVE, 0, 203);
    tick(30);
    cores[5].send(TYPE_LOCK_ACQUIRE, 0, 200);
    tick(30);
    cores[5].send(TYPE_LOCK_RELEASE, 0, 200);
    tick(30);
    cores[6].send(TYPE_LOCK_RELEASE, 0, 200);
    wait_sync("sync: errors");
    check_counters("sync: errors");

    // review case 5: a second barrier completes during a release walk
    mgmt.object_write(300, KIND_BARRIER, 48);
    mgmt.object_write(301, KIND_BARRIER, 16);
    tick(20);
    for (int p = 8; p < 56; p++)
      if (p != 35)
        cores[p].send(TYPE_BARRIER_ARRIVE, 0, 300);
    for (int c = 0; c < 8; c++) begin
      cores[c].send(TYPE_BARRIER_ARRIVE, 0, 301);
      if (c != 3)
        cores[56 + c].send(TYPE_BARRIER_ARRIVE, 0, 301);
    end
    tick(160);
    first_group = reference.release_groups.size();
    released_before = reference.release_log.size();
    cores[35].send(TYPE_BARRIER_ARRIVE, 0, 300);
    tick(6);
    cores[59].send(TYPE_BARRIER_ARRIVE, 0, 301);
    wait_sync("case 5");
    reference.check_release_order(first_group, join_latency, "case 5");
    a_before = 0;
    a_after = 0;
    first_b = -1;
    last_b = -1;
    for (int i = released_before; i < reference.release_log.size(); i++)
      if (reference.release_log[i].object == 301) begin
        if (first_b < 0)
          first_b = reference.release_log[i].cycle;
        last_b = reference.release_log[i].cycle;
      end
    for (int i = released_before; i < reference.release_log.size(); i++)
      if (reference.release_log[i].object == 300) begin
        if (reference.release_log[i].cycle < first_b)
          a_before++;
        if (reference.release_log[i].cycle > last_b)
          a_after++;
      end
    $display("case 5: %0d releases of the first barrier before the second joined, %0d after it",
             a_before, a_after);
    if (a_before == 0 || a_after == 0)
      report_error("case 5: the second barrier did not complete during the first one's walk");

    // T1: a lock grant to a core whose operand buffer is full
    mgmt.object_write(400, KIND_LOCK, 0);
    mgmt.object_write(401, KIND_LOCK, 0);
    mgmt.object_write(402, KIND_LOCK, 0);
    mgmt.object_write(403, KIND_LOCK, 0);
    tick(20);
    cores[0].send(TYPE_LOCK_ACQUIRE, 0, 400);
    tick(30);
    cores[9].hold_operands_while_waiting = 1;
    cores[9].send(TYPE_LOCK_ACQUIRE, 0, 400);
    tick(20);
    for (int i = 0; i < 12; i++) begin
      send_operand(8, TYPE_OPERAND, 9);
      send_operand(10, TYPE_OPERAND, 9);
      send_operand(1, TYPE_OPERAND, 9);
    end
    tick(200);
    if (cores[9].operand_buffer.size() < cores[9].operand_depth)
      report_error($sformatf("T1: core 9 holds only %0d unread operands before its grant",
                             cores[9].operand_buffer.size()));
    cores[0].send(TYPE_LOCK_RELEASE, 0, 400);
    begin
      int waited;
      waited = 0;
      while (reference.lock_holder[400] != 9 && waited < 400) begin
        tick();
        waited++;
      end
      if (waited >= 400)
        report_error("T1: no LOCK_GRANT to core 9 while its operand buffer is full");
    end
    cores[9].send(TYPE_LOCK_RELEASE, 0, 400);
    cores[9].hold_operands_while_waiting = 0;
    wait_sync("T1");
    settle("T1");

    // T2: eight columns acquire one lock in the same cycle
    for (int i = 0; i < 8; i++) begin
      lock_object[9 * i] = 401;
      lock_rounds[9 * i] = 2;
      lock_state[9 * i] = 0;
    end
    lock_hold = 4;
    lock_gap = 100;
    wait_sync("T2");

    // T3: two columns a few cycles apart
    for (int offset = 0; offset < 5; offset++) begin
      lock_object[1] = 402;
      lock_rounds[1] = 1;
      lock_state[1] = 0;
      lock_object[10] = 402;
      lock_rounds[10] = 1;
      lock_state[10] = 3;
      lock_time[10] = cycle + offset;
      wait_sync("T3");
    end

    // T4: two barriers and a lock in one table bank, many ports at once
    mgmt.object_write(1, KIND_BARRIER, 8);
    mgmt.object_write(5, KIND_BARRIER, 8);
    mgmt.object_write(9, KIND_LOCK, 0);
    tick(20);
    for (int i = 0; i < 8; i++) begin
      barrier_object[i * 8] = 1;
      barrier_rounds[i * 8] = 3;
      barrier_state[i * 8] = 0;
      barrier_time[i * 8] = cycle + (i * 5) % 7;
      barrier_object[i * 8 + 3] = 5;
      barrier_rounds[i * 8 + 3] = 3;
      barrier_state[i * 8 + 3] = 0;
      barrier_time[i * 8 + 3] = cycle + (i * 3) % 5;
      lock_object[i * 8 + 6] = 9;
      lock_rounds[i * 8 + 6] = 2;
      lock_state[i * 8 + 6] = 3;
      lock_time[i * 8 + 6] = cycle + (i * 7) % 6;
    end
    barrier_gap = 1;
    lock_hold = 2;
    lock_gap = 3;
    wait_sync("T4", 6000);

    // T5: a second round completes while a core of the first is still pending
    mgmt.object_write(410, KIND_BARRIER, 3);
    tick(20);
    for (int slow = 30; slow < 50; slow += 6) begin
      int waited;
      cores[27].service_read_interval = slow;
      cores[27].send(TYPE_BARRIER_ARRIVE, 0, 410);
      cores[27].send(TYPE_LOCK_RELEASE, 0, 403);
      cores[27].send(TYPE_LOCK_RELEASE, 0, 403);
      tick(30);
      barrier_object[0] = 410;
      barrier_rounds[0] = 2;
      barrier_state[0] = 0;
      barrier_time[0] = cycle;
      barrier_object[9] = 410;
      barrier_rounds[9] = 2;
      barrier_state[9] = 0;
      barrier_time[9] = cycle + 1;
      barrier_gap = 2;
      waited = 0;
      while ((reference.expected_sync[0].size() == 0 || reference.expected_sync[9].size() == 0) &&
             waited < 200) begin
        tick();
        waited++;
      end
      while ((reference.core_waiting[0] >= 0 || reference.core_waiting[9] >= 0) && waited < 400) begin
        tick();
        waited++;
      end
      cores[36].send(TYPE_BARRIER_ARRIVE, 0, 410);
      wait_sync("T5", 3000);
    end
    cores[27].service_read_interval = 1;

    // T6: a walk over slow cores, joined by a farther barrier
    mgmt.object_write(411, KIND_BARRIER, 8);
    mgmt.object_write(412, KIND_BARRIER, 8);
    tick(20);
    first_group = reference.release_groups.size();
    for (int c = 0; c < 8; c++) begin
      cores[24 + c].service_read_interval = 6;
      cores[24 + c].send(TYPE_BARRIER_ARRIVE, 0, 411);
    end
    tick(40);
    for (int c = 0; c < 8; c++)
      cores[c].send(TYPE_BARRIER_ARRIVE, 0, 412);
    wait_sync("T6");
    reference.check_release_order(first_group, join_latency, "T6");
    for (int c = 0; c < 8; c++)
      cores[24 + c].service_read_interval = 1;

    // T7: an error answer and a grant for one waiting core, both orders
    for (int offset = 0; offset < 10; offset += 2) begin
      cores[22].send(TYPE_LOCK_ACQUIRE, 0, 402);
      tick(30);
      cores[21].service_read_interval = 20;
      cores[21].send(TYPE_LOCK_ACQUIRE, 0, 402);
      tick(30);
      cores[21].send(TYPE_LOCK_RELEASE, 0, 403);
      tick(offset);
      cores[22].send(TYPE_LOCK_RELEASE, 0, 402);
      begin
        int waited;
        waited = 0;
        while (reference.lock_holder[402] != 21 && waited < 400) begin
          tick();
          waited++;
        end
      end
      cores[21].send(TYPE_LOCK_RELEASE, 0, 402);
      wait_sync("T7");
    end
    cores[21].service_read_interval = 1;

    // T10: a waiting core asks for a second lock
    cores[40].send(TYPE_LOCK_ACQUIRE, 0, 400);
    cores[42].send(TYPE_LOCK_ACQUIRE, 0, 401);
    tick(30);
    cores[41].send(TYPE_LOCK_ACQUIRE, 0, 401);
    tick(30);
    cores[41].send(TYPE_LOCK_ACQUIRE, 0, 400);
    tick(30);
    cores[42].send(TYPE_LOCK_RELEASE, 0, 401);
    tick(30);
    if (reference.lock_holder[401] != 41 || reference.lock_holder[400] != 40)
      report_error($sformatf("T10: lock 401 held by %0d (expected 41), lock 400 by %0d (expected 40)",
                             reference.lock_holder[401], reference.lock_holder[400]));
    cores[41].send(TYPE_LOCK_RELEASE, 0, 401);
    cores[40].send(TYPE_LOCK_RELEASE, 0, 400);
    wait_sync("T10");
    check_counters("sync: model cases");

    end_run("sync");
  endtask

  // ==========================================================================
  // Test: stream
  // ==========================================================================

  task automatic test_stream();
    int from;
    int accepted;
    int busy;
    int errors;

    // every read pattern
    run_transfer("read, single core", 9, 64'h0001_0000, PATTERN_SINGLE, 0, 3, 2, 64'h100, 16'h0040, 9);
    run_transfer("read, row", 20, 64'h0002_0000, PATTERN_ROW, 0, 11, 1, 64'h40, 16'h0100, 8'o27);
    run_transfer("read, column", 33, 64'h0003_0000, PATTERN_COLUMN, 0, 10, 2, 64'h80, 16'h0000, 8'o05);
    run_transfer("read, array", 1, 64'h0004_0000, PATTERN_ARRAY, 0, 70, 1, 64'h20, 16'h0200, 0);
    run_transfer("read, broadcast row", 60, 64'h0005_0000, PATTERN_BROADCAST_ROW, 0, 2, 3, 64'h200, 16'hFFF8, 8'o60);
    run_transfer("read, broadcast column", 7, 64'h0006_0000, PATTERN_BROADCAST_COL, 0, 3, 1, 64'h20, 16'h0010, 8'o01);
    run_transfer("read, broadcast", 42, 64'h0007_0000, PATTERN_BROADCAST, 0, 2, 1, 64'h40, 16'h0300, 0);

    // every write pattern
    run_transfer("write, single core", 3, 64'h0011_0000, PATTERN_SINGLE, 1, 3, 2, 64'h100, 16'h0040, 12);
    run_transfer("write, row", 21, 64'h0012_0000, PATTERN_ROW, 1, 9, 1, 64'h20, 16'h0100, 8'o47);
    run_transfer("write, column", 34, 64'h0013_0000, PATTERN_COLUMN, 1, 16, 1, 64'h60, 16'h0000, 8'o03);
    run_transfer("write, array", 2, 64'h0014_0000, PATTERN_ARRAY, 1, 66, 1, 64'h20, 16'h0500, 0);

    // reads back what was written
    run_transfer("read back, array", 5, 64'h0014_0000, PATTERN_ARRAY, 0, 66, 1, 64'h20, 16'h0600, 0);

    // descriptor errors
    from = reference.accept_log.size();
    send_descriptor(4, 64'h0020_0000, PATTERN_BROADCAST_ROW, 1, 1, 1, 64'h20, 0, 0);
    send_descriptor(4, 64'h0020_0000, PATTERN_BROADCAST_COL, 1, 1, 1, 64'h20, 0, 0);
    send_descriptor(4, 64'h0020_0000, PATTERN_BROADCAST, 1, 1, 1, 64'h20, 0, 0);
    send_descriptor(4, 64'h0020_0000, 7, 1, 1, 1, 64'h20, 0, 0);
    send_descriptor(4, 64'h0020_0000, 7, 0, 1, 1, 64'h20, 0, 0);
    send_descriptor(4, 64'h0020_0000, PATTERN_SINGLE, 0, 4096, 5, 64'h20, 0, 4);
    send_descriptor(4, 64'h0020_0008, PATTERN_SINGLE, 0, 1, 1, 64'h20, 0, 4);
    send_descriptor(4, 64'h0020_0000, PATTERN_SINGLE, 0, 2, 1, 64'h30, 0, 4);
    settle("stream: descriptor errors");
    if (accept_count(4, from, accepted, busy, errors) != 8 || errors != 8)
      report_error($sformatf("stream: %0d descriptor errors of 8", errors));

    // broken descriptor pairs are dropped as illegal transfers
    cores[4].send(TYPE_DESCRIPTOR_1, 0, descriptor_word1(1, 64'h20, 0, 4));
    cores[4].send(TYPE_DESCRIPTOR_0, 0, descriptor_word0(64'h0020_0000, PATTERN_SINGLE, 0, 1));
    cores[4].send(TYPE_BARRIER_ARRIVE, 0, 64'd900);
    send_descriptor(4, 64'h0021_0000, PATTERN_SINGLE, 0, 1, 1, 64'h20, 16'h0000, 4);
    settle("stream: broken descriptor pairs");
    if (accept_count(4, from, accepted, busy, errors) != 9 || accepted != 1)
      report_error("stream: the descriptor after the broken pairs was not accepted");
    check_counters("stream: descriptor errors");

    // AXI error responses, read and write
    axi_error_ranges.push_back('{low: 64'h0030_0040, high: 64'h0030_005F, on_read: 1, on_write: 0});
    axi_error_ranges.push_back('{low: 64'h0031_0E00, high: 64'h0031_0E1F, on_read: 0, on_write: 1});
    run_transfer("read, AXI error", 14, 64'h0030_0000, PATTERN_SINGLE, 0, 4, 4, 64'h80, 16'h0000, 14);
    run_transfer("write, AXI error", 15, 64'h0031_0000, PATTERN_ROW, 1, 8, 16, 64'h200, 16'h0000, 8'o10);
    axi_error_ranges.delete();
    check_counters("stream: AXI errors");

    // 4 KB boundaries: blocks that cross a page, and a block of 64 beats
    run_transfer("read, 4 KB crossing", 22, 64'h0040_0FC0, PATTERN_SINGLE, 0, 2, 6, 64'h1000, 16'h0000, 22);
    run_transfer("write, 4 KB crossing", 23, 64'h0041_0FA0, PATTERN_SINGLE, 1, 2, 20, 64'h1000, 16'h0000, 23);
    run_transfer("read, long block", 24, 64'h0042_0F00, PATTERN_SINGLE, 0, 1, 64, 64'h0, 16'h0000, 24);
    if (u_memory.page_ends == 0)
      report_error("stream: no AXI burst ended at a 4 KB boundary");

    // four engines at once, all reads
    for (int i = 0; i < 4; i++)
      send_descriptor(48 + i, 64'h0050_0000 + 64'h1_0000 * i, PATTERN_ARRAY, 0, 64, 2, 64'h40,
                      16'h0800, 0);
    wait_transfers("stream: four engines");

    // review case 1: eight write descriptors from four cores, four engines
    from = reference.accept_log.size();
    for (int i = 0; i < 4; i++) begin
      cores[56 + i].write_push_delay = 300;
      cores[60 + i].write_push_delay = 300;
    end
    for (int i = 0; i < 4; i++) begin
      send_descriptor(56 + i, 64'h0060_0000 + 64'h2000 * i, PATTERN_SINGLE, 1, 2, 2, 64'h100, 16'h0000,
                      60 + i);
      send_descriptor(56 + i, 64'h0061_0000 + 64'h2000 * i, PATTERN_SINGLE, 1, 2, 2, 64'h100, 16'h0000,
                      60 + i);
    end
    tick(150);
    if (accept_count(-1, from, accepted, busy, errors) != 8)
      report_error($sformatf("case 1: %0d of 8 descriptors answered within 150 cycles",
                             accept_count(-1, from, accepted, busy, errors)));
    if (accepted != 4 || busy != 4) begin
      report_error($sformatf("case 1: %0d accepted and %0d busy, expected 4 and 4", accepted, busy));
      for (int i = from; i < reference.accept_log.size(); i++)
        $display("  answer at core %0d, cycle %0d: accepted %0d, error %0d, tag %0h", reference.accept_log[i].core,
                 reference.accept_log[i].cycle, reference.accept_log[i].accepted,
                 reference.accept_log[i].descriptor_error, reference.accept_log[i].tag);
    end
    wait_transfers("case 1");
    for (int i = 0; i < 8; i++)
      cores[56 + i].write_push_delay = 0;

    // review case 4: words with a foreign tag are discarded
    cores[26].write_push_delay = 60;
    from = reference.accept_log.size();
    send_descriptor(25, 64'h0070_0000, PATTERN_SINGLE, 1, 2, 1, 64'h20, 16'h0000, 26);
    while (accept_count(25, from, accepted, busy, errors) == 0 && cycle < 1000000)
      tick();
    if (accepted != 1) begin
      report_error("case 4: write descriptor not accepted");
    end
    else begin
      int tag;
      tag = reference.accept_log[reference.accept_log.size() - 1].tag;
      for (int i = 0; i < 5; i++)
        cores[26].send(TYPE_WRITE_DATA, 6'(tag ^ 6'h20), 64'hBAD0 + i);
      cores[27].send(TYPE_WRITE_DATA, 6'(tag), 64'hBAD8);
      reference.stray_words_pushed(6);
    end
    wait_transfers("case 4");
    cores[26].write_push_delay = 0;
    check_counters("case 4");

    // The memory holds its AXI ready outputs low at random (ready 3 cycles
    // in 4, then 1 in 4), so that addresses and write beats wait at the
    // interface. The memory model checks that they stay unchanged meanwhile.
    for (int mode = 1; mode <= 2; mode++) begin
      u_memory.ready_mode = mode;
      run_transfer($sformatf("write, AXI ready mode %0d", mode), 36 + mode, 64'h0080_0000 * mode,
                   PATTERN_SINGLE, 1, 4, 8, 64'h100, 16'h0000, 40 + mode);
      run_transfer($sformatf("read back, AXI ready mode %0d", mode), 44 + mode, 64'h0080_0000 * mode,
                   PATTERN_SINGLE, 0, 4, 8, 64'h100, 16'h0000, 48 + mode);
    end
    u_memory.ready_mode = 0;

    // An answer waits for a credit of its port's stream slot. Core 30 reads
    // one service message in 25 cycles, so the words of its own read fill
    // its receive buffer and then its stream slot, and its next descriptor
    // is answered while the slot is full.
    begin
      int reader;
      bit found;
      accept_record_t answer;
      reader = 30;
      cores[reader].service_read_interval = 25;
      from = reference.accept_log.size();
      send_descriptor(reader, 64'h0090_0000, PATTERN_SINGLE, 0, 1, 8, 64'h100, 16'h0000, reader);
      wait_answer("stream slot, first read", reader, from, 400, found, answer);
      tick(100);
      if (cores[reader].service_buffer.size() < cores[reader].service_depth - 1 ||
          reference.active_transfers() == 0)
        report_error($sformatf("stream slot: core %0d holds %0d unread messages and %0d transfers run, so its slot is not full",
                               reader, cores[reader].service_buffer.size(), reference.active_transfers()));
      from = reference.accept_log.size();
      send_descriptor(reader, 64'h0091_0000, PATTERN_SINGLE, 0, 1, 2, 64'h40, 16'h0100, reader);
      wait_answer("stream slot, answer into a full slot", reader, from, 400, found, answer);
      cores[reader].service_read_interval = 1;
      wait_transfers("stream slot, answer into a full slot");
    end

    end_run("stream");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  logic [63:0] memory_before [longint unsigned];
  logic [63:0] memory_after [longint unsigned];

  task automatic test_core_reset();
    int waited;
    longint released_at;
    int from;
    int accepted;
    int busy;
    int errors;
    logic [31:0] status;
    stream_transfer write_transfer;

    // traffic: operands, locks, a long read and a long write
    reference.lock_tie_cycles = 1000000;
    for (int object = 0; object < 4; object++)
      mgmt.object_write(object, KIND_LOCK, 0);
    tick(20);
    for (int p = 0; p < CORES; p++) begin
      for (int k = 1; k < 8; k += 3) begin
        feed_destinations[p].push_back((p / 8) * 8 + (p % 8 + k) % 8);
        feed_destinations[p].push_back(((p / 8 + k) % 8) * 8 + p % 8);
      end
      feed_remaining[p] = -1;
      if (p % 5 == 0) begin
        lock_object[p] = p % 4;
        lock_rounds[p] = 100;
        lock_state[p] = 0;
      end
    end
    lock_hold = 8;
    lock_gap = 20;
    u_memory.read_latency = 40;
    u_memory.write_latency = 30;
    for (longint unsigned address = 64'h0090_0000; address < 64'h0090_4000; address += 8)
      memory_before[address] = memory_read_word(address);
    send_descriptor(3, 64'h0080_0000, PATTERN_ARRAY, 0, 128, 4, 64'h80, 16'h0000, 0);
    send_descriptor(4, 64'h0090_0000, PATTERN_ARRAY, 1, 128, 2, 64'h80, 16'h0000, 0);

    // wait for reads and writes in flight at the memory
    waited = 0;
    while (!(u_memory.read_bursts.size() > 0 && u_memory.write_bursts.size() + u_memory.write_responses.size() > 0)
           && waited < 3000) begin
      tick();
      waited++;
    end
    if (waited >= 3000)
      report_error("core reset: no read and write outstanding at the same time");

    // words that the cut write may leave: old, or what the core pushed
    write_transfer = null;
    foreach (reference.transfers[tag])
      if (reference.transfers[tag].write)
        write_transfer = reference.transfers[tag];
    if (write_transfer == null)
      report_error("core reset: the write transfer is not active at the reset");
    else
      for (int p = 0; p < CORES; p++)
        for (int i = 0; i < write_transfer.word_count[p]; i++)
          memory_after[write_transfer.word_address[p][i]] =
            mix64({16'hC0DE, 16'(write_transfer.serial), 8'(p), 24'(i)});

    // reset the core side alone, mid-cycle
    #(core_period_ns * 0.2);
    core_rst_n = 0;
    core_model_rst_n = 0;
    generators_on = 0;
    feed_clear();
    agents_clear();
    reference.reset_core_domain();
    reference.busy_allowed = 1;
    reference.lock_tie_cycles = 1000000;
    mgmt.reset();
    tick(8);
    #(core_period_ns * 0.3);
    core_rst_n = 1;
    released_at = cycle;

    // the management core asks in the first cycle; the core tiles follow 5 cycles later
    mgmt.register_read(REG_RESET_STATUS);
    mgmt.object_read(2);
    repeat (5) @(posedge core_clk);
    core_model_rst_n = 1;
    generators_on = 1;
    wait_credits("core reset");
    begin
      mgmt_packet_t packet;
      bit ok;
      wait_response("RESET_STATUS after core reset", packet, ok);
      if (ok && packet.data[0] !== 1'b1)
        report_error($sformatf("core reset: RESET_STATUS %h right after the reset, sweep bit low", packet.data));
    end

    // first sync request: held for the sweep, then the object is FREE
    cores[0].send(TYPE_LOCK_ACQUIRE, 0, 1);
    reference.last_sync_response_cycle[0] = 0;
    cores[1].send(TYPE_OPERAND, 6'd2, operand_pattern(1, 9999));
    send_descriptor(2, 64'h00A0_0000, PATTERN_SINGLE, 0, 4, 2, 64'h40, 16'h0000, 2);
    waited = 0;
    while ((cores[0].service_queue.size() > 0 || sync_outstanding() > 0) && waited < 1000) begin
      tick();
      waited++;
    end
    if (reference.last_sync_response_cycle[0] == 0)
      report_error("R7: the first acquire after the reset got no answer");
    else if (reference.last_sync_response_cycle[0] < released_at + 256)
      report_error($sformatf("R7: sync answer at cycle %0d, before the 256-cycle sweep from cycle %0d ended",
                             reference.last_sync_response_cycle[0], released_at));

    // an object read sent with the first register read waits for the sweep,
    // and finds the lock that object 2 was before the reset FREE
    begin
      mgmt_packet_t packet;
      bit ok;
      wait_response("OBJECT_READ after core reset", packet, ok);
      if (ok && (packet.header[63:60] != MGMT_OBJECT_RESPONSE || packet.header[9:0] != 10'd2))
        report_error($sformatf("core reset: OBJECT_READ 2 answered with header %h", packet.header));
      else if (ok && packet.data !== 64'd0)
        report_error($sformatf("core reset: object 2 reads %h after the sweep, not FREE", packet.data));
      else if (ok && packet.cycle < released_at + 256)
        report_error($sformatf("core reset: OBJECT_READ answered at cycle %0d, before the sweep from cycle %0d ended",
                               packet.cycle, released_at));
    end
    mgmt.object_write(1, KIND_LOCK, 0);
    tick(5);
    cores[0].send(TYPE_LOCK_ACQUIRE, 0, 1);
    wait_sync("R7: acquire after the reset");
    if (reference.lock_holder[1] != 0)
      report_error("R7: the first acquire after the reset was not granted");
    cores[0].send(TYPE_LOCK_RELEASE, 0, 1);

    // the memory side finished what it had issued, then reports ready
    wait_reset_status(2'b10, 3000, "core reset");
    if (u_memory.outstanding() != 0)
      report_error($sformatf("R6: %0d AXI transactions still open after the core reset", u_memory.outstanding()));
    reference.busy_allowed = 0;
    begin
      int changed;
      changed = 0;
      for (longint unsigned address = 64'h0090_0000; address < 64'h0090_4000; address += 8) begin
        logic [63:0] now;
        now = memory_read_word(address);
        if (now !== memory_before[address]) begin
          changed++;
          if (!memory_after.exists(address) || now !== memory_after[address])
            report_error($sformatf("R6: memory %h holds %h after the core reset, neither the old %h nor the pushed word",
                                   address, now, memory_before[address]));
        end
      end
      $display("core reset: %0d words of the cut write reached memory", changed);
    end

    // the answered descriptor, then a read of the region the reset cut
    tick(50);
    reference.check_streams_drained("core reset");
    run_transfer("after core reset, read", 6, 64'h0080_0000, PATTERN_ARRAY, 0, 128, 4, 64'h80, 16'h0000, 0);
    run_transfer("after core reset, write", 7, 64'h00B0_0000, PATTERN_ROW, 1, 16, 2, 64'h40, 16'h0000, 8'o30);
    u_memory.read_latency = 12;
    u_memory.write_latency = 8;

    // normal traffic again
    for (int p = 0; p < CORES; p++) begin
      send_operand(p, TYPE_OPERAND, (p / 8) * 8 + (p + 3) % 8);
      send_operand(p, TYPE_OPERAND, ((p / 8 + 5) % 8) * 8 + p % 8);
    end
    mgmt.object_write(5, KIND_BARRIER, 64);
    tick(5);
    for (int p = 0; p < CORES; p++)
      cores[p].send(TYPE_BARRIER_ARRIVE, 0, 5);
    wait_sync("core reset: barrier after the reset");
    end_run("core reset");
  endtask

  // ==========================================================================
  // Test: memory reset
  // ==========================================================================

  task automatic test_mem_reset();
    int waited;
    int from;
    int accepted;
    int busy;
    int errors;
    int aborted;
    logic [31:0] value;
    longint unsigned pushed_before;

    // traffic on both sides
    reference.lock_tie_cycles = 1000000;
    for (int object = 0; object < 4; object++)
      mgmt.object_write(object, KIND_LOCK, 0);
    tick(20);
    for (int p = 0; p < CORES; p++) begin
      feed_destinations[p].push_back((p / 8) * 8 + (p % 8 + 2) % 8);
      feed_destinations[p].push_back(((p / 8 + 3) % 8) * 8 + p % 8);
      feed_remaining[p] = 400;
      if (p % 7 == 0) begin
        lock_object[p] = p % 4;
        lock_rounds[p] = 10;
        lock_state[p] = 0;
      end
    end
    u_memory.read_latency = 40;
    u_memory.write_latency = 30;
    send_descriptor(3, 64'h00C0_0000, PATTERN_ARRAY, 0, 128, 4, 64'h80, 16'h0000, 0);
    send_descriptor(4, 64'h00D0_0000, PATTERN_ARRAY, 1, 128, 2, 64'h80, 16'h0000, 0);
    send_descriptor(5, 64'h00E0_0000, PATTERN_BROADCAST, 0, 64, 2, 64'h40, 16'h1000, 0);
    waited = 0;
    while (!(u_memory.read_bursts.size() > 0 && u_memory.write_bursts.size() + u_memory.write_responses.size() > 0)
           && waited < 3000) begin
      tick();
      waited++;
    end
    if (waited >= 3000)
      report_error("memory reset: no read and write outstanding at the same time");

    // reset the memory side alone
    @(posedge mem_clk);
    #(mem_period_ns * 0.3);
    mem_rst_n = 0;
    reference.memory_reset();
    reference.memory_in_reset = 1;
    tick(2);
    from = reference.accept_log.size();
    send_descriptor(8, 64'h00F0_0000, PATTERN_SINGLE, 0, 2, 2, 64'h40, 16'h0000, 8);
    tick(30);
    @(posedge mem_clk);
    #(mem_period_ns * 0.4);
    mem_rst_n = 1;
    reference.memory_in_reset = 0;

    // a descriptor in the first cycle after the reset
    send_descriptor(9, 64'h00F1_0000, PATTERN_SINGLE, 0, 2, 2, 64'h40, 16'h0000, 9);
    waited = 0;
    while (reference.active_transfers() > 0 && waited < 3000) begin
      tick();
      waited++;
    end
    wait_reset_status(2'b10, 3000, "memory reset");
    reference.memory_side_down = 0;
    tick(20);
    aborted = reference.status_count[DONE_RESET_ABORT];
    $display("memory reset: %0d transfers ended with status 2", aborted);
    if (aborted == 0)
      report_error("memory reset: no transfer ended with status 2");

    // pushes of the ended write may be discarded; their number depends on timing
    waited = 0;
    while (waited < 5000) begin
      bit pushing;
      pushing = 0;
      for (int p = 0; p < CORES; p++)
        if (cores[p].service_queue.size() > 0)
          pushing = 1;
      if (!pushing)
        break;
      tick();
      waited++;
    end
    // words still in the ports' service buffers are discarded at the gather's pace
    tick(400);
    register_read(REG_DISCARDED_WORDS, value);
    $display("memory reset: %0d write words discarded", value);
    if (value > 1024)
      report_error($sformatf("memory reset: %0d words discarded, the cut write had 1024", value));
    reference.expected_discarded = 0;

    // transfers again
    run_transfer("after memory reset, read", 10, 64'h00C0_0000, PATTERN_ARRAY, 0, 128, 4, 64'h80, 16'h0000, 0);
    run_transfer("after memory reset, write", 11, 64'h00D8_0000, PATTERN_COLUMN, 1, 24, 2, 64'h40, 16'h0000, 8'o02);
    run_transfer("after memory reset, read back", 12, 64'h00D8_0000, PATTERN_COLUMN, 0, 24, 2, 64'h40, 16'h2000, 8'o02);
    u_memory.read_latency = 12;
    u_memory.write_latency = 8;
    end_run("memory reset");
  endtask

  // ==========================================================================
  // Stream helpers for the reset and rate tests
  // ==========================================================================

  // mem_rst_n low for the given number of mem_clk edges, falling the given
  // fraction of a core_clk period after the current falling edge
  task automatic memory_reset_pulse(real phase, int cycles);
    #(core_period_ns * phase);
    mem_rst_n = 0;
    reference.memory_reset();
    reference.memory_in_reset = 1;
    repeat (cycles) @(posedge mem_clk);
    #(mem_period_ns * 0.4);
    mem_rst_n = 1;
    reference.memory_in_reset = 0;
  endtask

  // first answer to a core from the given position of the log on
  task automatic wait_answer(string label, int core, int from, int limit, output bit found,
                             output accept_record_t answer);
    int waited;
    found = 0;
    waited = 0;
    while (!found && waited <= limit) begin
      for (int i = from; i < reference.accept_log.size() && !found; i++)
        if (reference.accept_log[i].core == core) begin
          answer = reference.accept_log[i];
          found = 1;
        end
      if (!found) begin
        tick();
        waited++;
      end
    end
    if (!found)
      report_error($sformatf("%s: no STREAM_ACCEPT at core %0d within %0d cycles", label, core, limit));
  endtask

  // end of an accepted transfer, and its status from STREAM_DONE
  task automatic wait_done(string label, int tag, int limit, output int status);
    int waited;
    waited = 0;
    status = -1;
    while (reference.transfers.exists(tag) && waited < limit) begin
      tick();
      waited++;
    end
    if (reference.transfers.exists(tag)) begin
      report_error($sformatf("%s: no STREAM_DONE for tag %0h within %0d cycles", label, tag, limit));
      return;
    end
    for (int i = reference.finished.size() - 1; i >= 0 && status < 0; i--)
      if (reference.finished[i].tag == tag)
        status = reference.finished[i].status;
  endtask

  function automatic stream_transfer finished_transfer(int tag);
    for (int i = reference.finished.size() - 1; i >= 0; i--)
      if (reference.finished[i].tag == tag)
        return reference.finished[i];
    return null;
  endfunction

  function automatic bit stream_event_seen(int first_event, int core);
    for (int i = first_event; i < mgmt.events.size(); i++)
      if (mgmt.events[i].header[7:0] == EVENT_STREAM_ERROR && int'(mgmt.events[i].header[21:16]) == core)
        return 1;
    return 0;
  endfunction

  task automatic wait_pushes_done(int limit);
    int waited;
    bit pushing;
    waited = 0;
    pushing = 1;
    while (pushing && waited < limit) begin
      pushing = 0;
      for (int p = 0; p < CORES; p++)
        if (cores[p].service_queue.size() > 0)
          pushing = 1;
      tick();
      waited++;
    end
  endtask

  // RESET_STATUS and the answer to one more descriptor, once a transfer
  // has not ended
  task automatic hung_stream_state(string label, int core);
    logic [31:0] value;
    int from;
    bit found;
    accept_record_t answer;
    string outcome;
    register_read(REG_RESET_STATUS, value);
    from = reference.accept_log.size();
    send_descriptor(core, 64'h00FF_0000, PATTERN_SINGLE, 0, 1, 1, 64'h20, 16'h0000, core);
    wait_answer(label, core, from, 400, found, answer);
    if (!found)
      outcome = "never";
    else if (answer.accepted)
      outcome = "accepted";
    else if (answer.descriptor_error)
      outcome = "with an error";
    else
      outcome = "busy";
    $display("  RESET_STATUS %h, a later descriptor from core %0d answered %s", value, core, outcome);
  endtask

  // ==========================================================================
  // Test: memory reset during a descriptor's decode
  // ==========================================================================

  // mem_rst_n falls a few cycles after a descriptor's second word, while the
  // descriptor is decoded and its answer is on its way, at one offset after
  // another, for reads and writes. Each descriptor is answered busy, or is
  // accepted and ends with STREAM_DONE status 2. The handshake must then
  // complete and the next descriptor start on engine 0. The sweep stops at
  // the first trial that fails, because a lost transfer holds the stream unit.
  task automatic test_stream_reset_decode();
    int accepted_count;
    int busy_count;
    accepted_count = 0;
    busy_count = 0;
    for (int p = 0; p < CORES; p++)
      cores[p].write_push_delay = 50;

    for (int trial = 0; trial < 16; trial++) begin
      string label;
      string direction;
      bit write;
      int offset;
      int requester;
      int target;
      int pattern;
      int from;
      int first_event;
      int errors_before;
      int status;
      longint unsigned address;
      longint sent_at;
      bit found;
      accept_record_t answer;
      stream_transfer transfer;

      write = trial % 2;
      offset = 4 + trial / 2;
      requester = (5 + 9 * trial) % CORES;
      target = (requester + 19) % CORES;
      pattern = write || trial % 4 == 0 ? PATTERN_COLUMN : PATTERN_BROADCAST_ROW;
      address = 64'h0100_0000 + 64'h1_0000 * trial;
      direction = "read";
      if (write)
        direction = "write";
      label = $sformatf("reset during decode, %s with pattern %0d, %0d cycles after the descriptor",
                        direction, pattern, offset);
      errors_before = error_count;
      first_event = mgmt.events.size();

      // descriptor, then the reset pulse of 2 to 4 mem_clk cycles
      for (int p = 0; p < CORES; p++)
        cores[p].clear_word_counts();
      from = reference.accept_log.size();
      send_descriptor(requester, address, pattern, write, 4, 8, 64'h100, 16'h0040, target);
      while (cores[requester].service_queue.size() > 0)
        tick();
      sent_at = cores[requester].last_send_cycle;
      while (cycle < sent_at + offset)
        tick();
      memory_reset_pulse(0.15 + 0.1 * (trial % 7), 2 + trial % 3);

      // busy, or accepted and ended by the reset
      wait_answer(label, requester, from, 400, found, answer);
      if (!found)
        return;
      if (answer.accepted) begin
        accepted_count++;
        wait_done(label, answer.tag, 2000, status);
        if (status < 0) begin
          hung_stream_state(label, requester);
          return;
        end
        if (status != DONE_RESET_ABORT)
          report_error($sformatf("%s: STREAM_DONE of tag %0h with status %0d, not 2", label, answer.tag, status));
        for (int waited = 0; waited < 100 && !stream_event_seen(first_event, requester); waited++)
          tick();
        if (!stream_event_seen(first_event, requester))
          report_error($sformatf("%s: no stream error event for core %0d", label, requester));
      end
      else begin
        busy_count++;
      end
      if (answer.accepted)
        $display("stream reset during decode: %s, offset %0d, tag %0h ended with status %0d", direction,
                 offset, answer.tag, status);
      else
        $display("stream reset during decode: %s, offset %0d, busy", direction, offset);

      // handshake, and what the cores pushed of an ended write before
      // their STREAM_DONE is discarded
      wait_reset_status(2'b10, 2000, label);
      if (error_count != errors_before)
        return;
      reference.memory_side_down = 0;
      wait_pushes_done(2000);
      tick(30);
      if (answer.accepted && write) begin
        transfer = finished_transfer(answer.tag);
        for (int p = 0; p < CORES; p++)
          if (transfer != null && transfer.start_seen[p])
            reference.stray_words_pushed(cores[p].words_pushed[answer.tag]);
      end
      check_counters(label);

      // the next descriptor runs on engine 0
      from = reference.accept_log.size();
      run_transfer({label, ", next read"}, requester, address + 64'h8000, PATTERN_SINGLE, 0, 1, 2, 64'h40,
                   16'h0000, requester);
      wait_answer(label, requester, from, 0, found, answer);
      if (found && (!answer.accepted || answer.tag / 16 != 0))
        report_error($sformatf("%s: the next descriptor was answered %0d with tag %0h, not accepted on engine 0",
                               label, answer.accepted, answer.tag));
      if (error_count != errors_before)
        return;
    end
    $display("stream reset during decode: %0d descriptors accepted and ended by the reset, %0d busy",
             accepted_count, busy_count);
    if (accepted_count == 0)
      report_error("reset during decode: no trial accepted its descriptor, so no abort met a decode");
    end_run("stream reset during decode");
  endtask

  // ==========================================================================
  // Test: words of ended writes and later writes with the same tags
  // ==========================================================================

  // Four writes from cores 10 to 13 to cores 27 to 30, one on each engine,
  // are ended by mem_rst_n while the four ports push their 512 words at one
  // word in 20 cycles. Each port gets its own STREAM_DONE with status 2 and
  // then pushes at full pace for the seven cycles that the interface allows
  // before it stops. Fifteen rounds of four reads take every engine's
  // sequence number round, and four more writes get the tags of the first
  // ones. No second write may send its STREAM_START while its port still
  // has words of the ended write queued. Memory must receive only the second
  // writes' own words, and every word of the first ones pushed after the
  // reset must be discarded and counted.
  int stale_ports [ENGINES] = '{27, 28, 29, 30};
  int stale_tags [ENGINES];
  bit stale_start_seen [ENGINES];

  // A START that reaches its port queues its words behind those still owed
  function automatic void check_stale_starts(int second_words);
    for (int e = 0; e < ENGINES; e++) begin
      int port;
      port = stale_ports[e];
      if (stale_start_seen[e] || stale_tags[e] < 0 || !reference.transfers.exists(stale_tags[e]) ||
          !reference.transfers[stale_tags[e]].start_seen[port])
        continue;
      stale_start_seen[e] = 1;
      if (cores[port].service_queue.size() > second_words)
        report_error($sformatf("stale words: STREAM_START of tag %0h reached core %0d with %0d words of the ended write still to push",
                               stale_tags[e], port, cores[port].service_queue.size() - second_words));
    end
  endfunction

  task automatic test_stream_stale_words();
    int requesters [ENGINES];
    int first_serial [ENGINES];
    int pushed_before [ENGINES];
    int from;
    int status;
    int stray;
    int waited;
    bit found;
    longint accepted_at;
    longint push_base;
    longint beats_before;
    accept_record_t answer;
    requesters = '{10, 11, 12, 13};

    // first writes, 32 blocks of 4 beats, 512 words from each port, the
    // e-th on engine e
    for (int e = 0; e < ENGINES; e++) begin
      cores[stale_ports[e]].write_push_interval = 20;
      cores[stale_ports[e]].abort_push_cycles = 7;
      cores[stale_ports[e]].clear_word_counts();
      from = reference.accept_log.size();
      send_descriptor(requesters[e], 64'h0200_0000 + 64'h1_0000 * e, PATTERN_SINGLE, 1, 32, 4, 64'h80,
                      16'h0000, stale_ports[e]);
      wait_answer("stale words, first write", requesters[e], from, 400, found, answer);
      if (!found)
        return;
      if (!answer.accepted || answer.tag != 16 * e) begin
        report_error($sformatf("stale words: first write %0d was answered %0d with tag %0h, not accepted with tag %0h",
                               e, answer.accepted, answer.tag, 16 * e));
        return;
      end
      first_serial[e] = reference.transfers[answer.tag].serial;
      accepted_at = answer.cycle;
    end

    // The ports push in the same cycles from here on
    waited = 0;
    foreach (stale_ports[e])
      while (reference.transfers.exists(16 * e) && !reference.transfers[16 * e].start_seen[stale_ports[e]] &&
             waited < 400) begin
        tick();
        waited++;
      end
    push_base = cycle + 20;
    foreach (stale_ports[e])
      foreach (cores[stale_ports[e]].service_queue[i])
        cores[stale_ports[e]].service_queue[i].not_before = push_base + 20 * i;

    // Reset 200 cycles after the last answer, 10 cycles after a push, so that
    // the gather has taken every word pushed before it.
    while (cycle < accepted_at + 200 || cores[stale_ports[0]].service_queue.size() == 0 ||
           cores[stale_ports[0]].service_queue[0].not_before != cycle + 10)
      tick();
    foreach (stale_ports[e]) begin
      pushed_before[e] = cores[stale_ports[e]].words_pushed[16 * e];
      $display("stale words: core %0d had pushed %0d of 512 words at the memory reset", stale_ports[e],
               pushed_before[e]);
    end
    memory_reset_pulse(0.3, 3);
    for (int e = 0; e < ENGINES; e++) begin
      wait_done("stale words, first write", 16 * e, 1000, status);
      if (status != DONE_RESET_ABORT) begin
        report_error($sformatf("stale words: first write %0d ended with status %0d, not 2", e, status));
        return;
      end
    end
    wait_reset_status(2'b10, 2000, "stale words");
    reference.memory_side_down = 0;

    // Fifteen rounds of four reads, the e-th of each on engine e, take the
    // sequence numbers from 1 to 15. Each read outlasts the decode of the
    // next ones.
    for (int round = 1; round <= 15; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        int reader;
        reader = 32 + 8 * e + round % 8;
        from = reference.accept_log.size();
        send_descriptor(reader, 64'h0300_0000 + 64'h1000 * (4 * round + e), PATTERN_SINGLE, 0, 1, 4, 64'h80,
                        16'h0100, reader);
        wait_answer("stale words, reads", reader, from, 400, found, answer);
        if (found && (!answer.accepted || answer.tag != 16 * e + round))
          report_error($sformatf("stale words: read %0d of round %0d was answered %0d with tag %0h, expected tag %0h",
                                 e, round, answer.accepted, answer.tag, 16 * e + round));
      end
      waited = 0;
      while (reference.active_transfers() > 0 && waited < 2000) begin
        tick();
        waited++;
      end
      if (waited >= 2000)
        report_error($sformatf("stale words: the reads of round %0d did not end within 2000 cycles", round));
      reference.check_reads_delivered($sformatf("stale words, round %0d", round));
    end

    // Each port stopped at its STREAM_DONE
    if (reference.source_dones_owed() > 0)
      report_error($sformatf("stale words: %0d source cores of the ended writes have no STREAM_DONE after the reads",
                             reference.source_dones_owed()));
    foreach (stale_ports[e]) begin
      int port;
      port = stale_ports[e];
      $display("stale words: core %0d pushed %0d words after the memory reset and dropped %0d", port,
               cores[port].words_pushed[16 * e] - pushed_before[e], cores[port].words_dropped[16 * e]);
      if (cores[port].words_queued(16 * e) > 0)
        report_error($sformatf("stale words: core %0d still queues %0d words of the ended write", port,
                               cores[port].words_queued(16 * e)));
      cores[port].abort_push_cycles = 0;
    end

    // second writes, 2 blocks of 2 beats, with the first writes' tags
    beats_before = u_memory.beats_written;
    for (int e = 0; e < ENGINES; e++) begin
      stale_tags[e] = -1;
      stale_start_seen[e] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      from = reference.accept_log.size();
      send_descriptor(requesters[e], 64'h0210_0000 + 64'h1000 * e, PATTERN_SINGLE, 1, 2, 2, 64'h40, 16'h0000,
                      stale_ports[e]);
      wait_answer("stale words, second write", requesters[e], from, 400, found, answer);
      if (!found)
        return;
      if (!answer.accepted || answer.tag != 16 * e)
        report_error($sformatf("stale words: second write %0d was answered %0d with tag %0h, not accepted with tag %0h",
                               e, answer.accepted, answer.tag, 16 * e));
      if (answer.accepted)
        stale_tags[e] = answer.tag;
      check_stale_starts(16);
    end

    // The second writes' words follow without a pause, port after port
    foreach (stale_ports[e]) begin
      int port;
      port = stale_ports[e];
      cores[port].write_push_interval = 0;
      foreach (cores[port].service_queue[i])
        cores[port].service_queue[i].not_before = 0;
      waited = 0;
      while (stale_tags[e] >= 0 && !stale_start_seen[e] && reference.transfers.exists(stale_tags[e]) &&
             waited < 4000) begin
        tick();
        waited++;
        check_stale_starts(16);
      end
      if (stale_tags[e] >= 0 && !stale_start_seen[e])
        report_error($sformatf("stale words: no STREAM_START of tag %0h at core %0d within 4000 cycles",
                               stale_tags[e], port));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (stale_tags[e] < 0)
        continue;
      wait_done("stale words, second write", stale_tags[e], 4000, status);
      if (status != DONE_OK)
        report_error($sformatf("stale words: second write %0d ended with status %0d, not 0", e, status));
      for (int word = 0; word < 16; word++) begin
        logic [63:0] stored;
        stored = memory_read_word(64'h0210_0000 + 64'h1000 * e + 64'(8 * word));
        for (int old_word = 0; old_word < 512; old_word++)
          if (stored === mix64({16'hC0DE, 16'(first_serial[e]), 8'(stale_ports[e]), 24'(old_word)}))
            report_error($sformatf("stale words: word %0d of second write %0d holds word %0d of the ended write",
                                   word, e, old_word));
      end
    end
    if (u_memory.beats_written - beats_before != 4 * ENGINES)
      report_error($sformatf("stale words: memory took %0d write beats for the second writes of %0d",
                             u_memory.beats_written - beats_before, 4 * ENGINES));

    // every word pushed with a first write's tag after the reset, but the
    // second write's 16, is discarded
    wait_pushes_done(4000);
    tick(400);
    stray = 0;
    foreach (pushed_before[e])
      stray += cores[stale_ports[e]].words_pushed[16 * e] - pushed_before[e] - (stale_tags[e] >= 0 ? 16 : 0);
    reference.stray_words_pushed(stray);
    end_run("stream stale words");
  endtask

  // ==========================================================================
  // Test: writes ended by mem_rst_n, then their tags again
  // ==========================================================================

  // A write of 32 blocks of 4 beats from requester to source, 512 words
  // pushed at one in 20 cycles, ended by mem_rst_n 200 cycles after its
  // answer and 10 cycles after a push, so that the gather has taken every
  // word pushed before the reset. The write must end with status 2.
  task automatic stale_first_write(string label, int requester, int source, longint unsigned address,
                                   output bit ok, output int serial, output int pushed_before);
    longint accepted_at;
    stale_first_accept(label, requester, source, address, ok, serial, accepted_at);
    pushed_before = 0;
    if (!ok)
      return;
    stale_first_reset(label, source, accepted_at, ok, pushed_before);
  endtask

  task automatic stale_first_accept(string label, int requester, int source, longint unsigned address,
                                    output bit ok, output int serial, output longint accepted_at);
    int from;
    bit found;
    accept_record_t answer;
    ok = 0;
    serial = -1;
    accepted_at = cycle;
    cores[source].write_push_interval = 20;
    cores[source].clear_word_counts();
    from = reference.accept_log.size();
    send_descriptor(requester, address, PATTERN_SINGLE, 1, 32, 4, 64'h80, 16'h0000, source);
    wait_answer(label, requester, from, 400, found, answer);
    if (!found)
      return;
    if (!answer.accepted || answer.tag != 0) begin
      report_error($sformatf("%s: first write answered %0d with tag %0h, not accepted with tag 00", label,
                             answer.accepted, answer.tag));
      return;
    end
    serial = reference.transfers[0].serial;
    accepted_at = answer.cycle;
    ok = 1;
  endtask

  task automatic stale_first_reset(string label, int source, longint accepted_at, output bit ok,
                                   output int pushed_before);
    int status;
    int waited;
    ok = 0;
    pushed_before = 0;
    waited = 0;
    while (cycle < accepted_at + 200 || cores[source].service_queue.size() == 0 ||
           cores[source].service_queue[0].not_before != cycle + 10) begin
      tick();
      if (++waited > 1000) begin
        report_error($sformatf("%s: core %0d pushes no words of tag 00", label, source));
        return;
      end
    end
    pushed_before = cores[source].words_pushed[0];
    memory_reset_pulse(0.3, 3);
    wait_done(label, 0, 1000, status);
    if (status != DONE_RESET_ABORT) begin
      report_error($sformatf("%s: first write ended with status %0d, not 2", label, status));
      return;
    end
    $display("%s: core %0d had pushed %0d of 512 words at the memory reset", label, source, pushed_before);
    ok = 1;
  endtask

  // Fifteen single-block reads, one after another, each on engine 0
  task automatic stale_reads(string label);
    for (int step = 1; step < 16; step++) begin
      int reader;
      int from;
      int status;
      bit found;
      accept_record_t answer;
      reader = 48 + step;
      from = reference.accept_log.size();
      send_descriptor(reader, 64'h0330_0000 + 64'h1000 * step, PATTERN_SINGLE, 0, 1, 4, 64'h80, 16'h0100,
                      reader);
      wait_answer(label, reader, from, 400, found, answer);
      if (!found)
        return;
      if (!answer.accepted || answer.tag != step) begin
        report_error($sformatf("%s: read %0d answered %0d with tag %0h, not accepted with tag %0h", label,
                               step, answer.accepted, answer.tag, step));
        return;
      end
      wait_done(label, answer.tag, 2000, status);
      if (status != DONE_OK)
        report_error($sformatf("%s: read %0d ended with status %0d, not 0", label, step, status));
    end
    tick(30);
    reference.check_reads_delivered(label);
  endtask

  // A write of 2 blocks of 2 beats, 16 words, accepted with the given tag
  task automatic stale_second_write(string label, int requester, int source, longint unsigned address,
                                    int tag, output bit ok);
    int from;
    bit found;
    accept_record_t answer;
    ok = 0;
    from = reference.accept_log.size();
    send_descriptor(requester, address, PATTERN_SINGLE, 1, 2, 2, 64'h100, 16'h0000, source);
    wait_answer(label, requester, from, 400, found, answer);
    if (!found)
      return;
    if (!answer.accepted || answer.tag != tag) begin
      report_error($sformatf("%s: write of core %0d answered %0d with tag %0h, not accepted with tag %0h", label,
                             requester, answer.accepted, answer.tag, tag));
      return;
    end
    ok = 1;
  endtask

  function automatic longint accept_cycle(int tag);
    return reference.transfers.exists(tag) ? reference.transfers[tag].accept_cycle : cycle;
  endfunction

  function automatic bit start_reached(int tag, int core);
    return !reference.transfers.exists(tag) || reference.transfers[tag].start_seen[core];
  endfunction

  task automatic wait_start(string label, int tag, int core, int limit, output bit seen);
    int waited;
    waited = 0;
    while (!start_reached(tag, core) && waited < limit) begin
      tick();
      waited++;
    end
    seen = start_reached(tag, core);
    if (!seen)
      report_error($sformatf("%s: no STREAM_START of tag %0h at core %0d by cycle %0d, %0d cycles after its STREAM_ACCEPT",
                             label, tag, core, cycle, cycle - accept_cycle(tag)));
  endtask

  // The 16 words of a finished write at its addresses, pushed by its source
  // for it and for no earlier write of the tag
  function automatic void check_second_write(string label, int tag, int source, int old_serial);
    stream_transfer transfer;
    transfer = finished_transfer(tag);
    if (transfer == null || transfer.word_count[source] != 16) begin
      report_error($sformatf("%s: no finished write of tag %0h with 16 words at core %0d", label, tag, source));
      return;
    end
    for (int word = 0; word < 16; word++) begin
      logic [63:0] stored;
      longint unsigned address;
      address = transfer.base + longint'(word / 8) * transfer.stride + longint'(8 * (word % 8));
      if (address != transfer.word_address[source][word])
        report_error($sformatf("%s: word %0d of tag %0h is placed at %h, expected %h", label, word, tag,
                               transfer.word_address[source][word], address));
      stored = memory_read_word(address);
      if (stored !== mix64({16'hC0DE, 16'(transfer.serial), 8'(source), 24'(word)})) begin
        int old_word;
        old_word = -1;
        for (int k = 0; k < 512 && old_word < 0; k++)
          if (old_serial >= 0 && stored === mix64({16'hC0DE, 16'(old_serial), 8'(source), 24'(k)}))
            old_word = k;
        if (old_word >= 0)
          report_error($sformatf("%s: memory %h, word %0d of tag %0h, holds word %0d of the ended write",
                                 label, address, word, tag, old_word));
        else
          report_error($sformatf("%s: memory %h, word %0d of tag %0h, holds %h, not the word that core %0d pushed",
                                 label, address, word, tag, stored, source));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Case 1: a source that stops pushing for its ended write
  // --------------------------------------------------------------------------

  // Core 38 writes its own scratchpad and is the write's only source, so
  // its STREAM_DONE with status 2 stops it with most of its 512 words never
  // pushed. After fifteen reads on engine 0, core 38 writes again with tag
  // 00 and core 28 writes on engine 1. Both writes must send their
  // STREAM_START, take their 16 words and end with status 0, although no
  // word of the ended write will come.
  task automatic stale_case_silent();
    string label;
    bit ok;
    bit seen;
    bit seen_other;
    int waited;
    int serial;
    int pushed_before;
    int status;
    longint beats_before;
    label = "stale silent";

    stale_first_write(label, 38, 38, 64'h0400_0000, ok, serial, pushed_before);
    if (!ok)
      return;
    wait_reset_status(2'b10, 2000, label);
    reference.memory_side_down = 0;
    $display("%s: core 38 pushed %0d words after the memory reset and dropped %0d", label,
             cores[38].words_pushed[0] - pushed_before, cores[38].words_dropped[0]);
    if (cores[38].words_queued(0) > 0)
      report_error($sformatf("%s: core 38 still queues %0d words of the ended write", label,
                             cores[38].words_queued(0)));

    stale_reads(label);

    // two writes at full pace, tags 00 and 10
    cores[38].write_push_interval = 0;
    cores[28].write_push_interval = 0;
    beats_before = u_memory.beats_written;
    stale_second_write(label, 38, 38, 64'h0410_0000, 'h00, ok);
    if (!ok)
      return;
    stale_second_write(label, 28, 28, 64'h0420_0000, 'h10, ok);
    if (!ok)
      return;
    waited = 0;
    while (!(start_reached('h00, 38) && start_reached('h10, 28)) && waited < 2000) begin
      tick();
      waited++;
    end
    wait_start(label, 'h00, 38, 0, seen);
    wait_start(label, 'h10, 28, 0, seen_other);
    if (!seen || !seen_other)
      return;
    wait_done(label, 'h00, 2000, status);
    if (status != DONE_OK)
      report_error($sformatf("%s: write of tag 00 ended with status %0d, not 0", label, status));
    wait_done(label, 'h10, 2000, status);
    if (status != DONE_OK)
      report_error($sformatf("%s: write of tag 10 ended with status %0d, not 0", label, status));
    check_second_write(label, 'h00, 38, serial);
    check_second_write(label, 'h10, 28, -1);
    if (u_memory.beats_written - beats_before != 8)
      report_error($sformatf("%s: memory took %0d write beats for the two writes of 4", label,
                             u_memory.beats_written - beats_before));

    wait_pushes_done(2000);
    tick(100);
    reference.stray_words_pushed(cores[38].words_pushed[0] - pushed_before - 16);
    end_run("stream stale silent");
  endtask

  // --------------------------------------------------------------------------
  // Case 2: words of an ended write's tag from another port
  // --------------------------------------------------------------------------

  // Core 3 writes to core 17, which pushes at one word in 20 cycles. After
  // the reset core 9, which has no STREAM_START of the tag, pushes 200
  // words with tag 00. Core 17 must get its STREAM_DONE with status 2 and
  // [2] = 1 and stop. After fifteen reads on engine 0, core 3 writes to
  // core 17 again with tag 00, and core 17 pushes at full pace from then
  // on. Memory must receive exactly the 16 words that core 17 pushed for
  // that write, and every word pushed with tag 00 after the reset must be
  // discarded and counted.
  localparam int FOREIGN_CORE = 9;

  task automatic stale_case_foreign();
    string label;
    bit ok;
    bit seen;
    int serial;
    int pushed_before;
    int status;
    int waited;
    longint beats_before;
    stream_transfer ended;
    label = "stale foreign";

    stale_first_write(label, 3, 17, 64'h0500_0000, ok, serial, pushed_before);
    if (!ok)
      return;

    // foreign words of the tag, then the source's own STREAM_DONE
    for (int word = 0; word < 200; word++)
      cores[FOREIGN_CORE].send(TYPE_WRITE_DATA, 6'h00, mix64({32'hF0E1_0000, 32'(word)}));
    reference.stray_words_pushed(200);
    ended = finished_transfer(0);
    waited = 0;
    while (ended != null && !ended.source_done[17] && waited < 400) begin
      tick();
      waited++;
    end
    if (ended == null || !ended.source_done[17])
      report_error($sformatf("%s: core 17 got no STREAM_DONE of tag 00 with [2] = 1 within 400 cycles of the requester's",
                             label));
    wait_reset_status(2'b10, 2000, label);
    reference.memory_side_down = 0;

    stale_reads(label);

    // the second write, then core 17 at full pace
    $display("%s: core 17 pushed %0d words after the memory reset, dropped %0d and still queues %0d", label,
             cores[17].words_pushed[0] - pushed_before, cores[17].words_dropped[0], cores[17].words_queued(0));
    beats_before = u_memory.beats_written;
    stale_second_write(label, 3, 17, 64'h0510_0000, 'h00, ok);
    if (!ok)
      return;
    cores[17].write_push_interval = 0;
    foreach (cores[17].service_queue[i])
      cores[17].service_queue[i].not_before = 0;
    wait_start(label, 'h00, 17, 4000, seen);
    if (!seen)
      return;
    wait_done(label, 'h00, 4000, status);
    if (status != DONE_OK)
      report_error($sformatf("%s: write of tag 00 ended with status %0d, not 0", label, status));
    check_second_write(label, 'h00, 17, serial);
    if (u_memory.beats_written - beats_before != 4)
      report_error($sformatf("%s: memory took %0d write beats for the write of 4", label,
                             u_memory.beats_written - beats_before));

    // all that core 17 pushed with tag 00 after the reset, but the second
    // write's 16 words, is discarded
    wait_pushes_done(4000);
    tick(400);
    reference.stray_words_pushed(cores[17].words_pushed[0] - pushed_before - 16);
    end_run("stream stale foreign");
  endtask

  // --------------------------------------------------------------------------
  // Case 3: a source that reads its STREAM_DONE late
  // --------------------------------------------------------------------------

  // Core 6 writes to core 22, which pushes at one word in 20 cycles. Once
  // core 22 has its STREAM_START it stops reading its service messages,
  // and six sync errors fill its buffer, so that its STREAM_DONE with
  // [2] = 1 waits in the hub after the memory reset. Core 22 pushes for the
  // whole seven cycles after that DONE. After fifteen reads on engine 0,
  // core 6 writes to core 22 again with tag 00, and 300 cycles later core
  // 22 reads again and pushes at full pace. The STREAM_START of that write
  // must reach core 22 at least 8 cycles after its STREAM_DONE, and memory
  // must receive exactly the 16 words that core 22 pushed for it.
  localparam int LATE_REQUESTER = 6;
  localparam int LATE_SOURCE = 22;
  localparam int LATE_FILL = 6;

  // Cycle in which the STREAM_DONE with [2] = 1 of tag 00 reached the
  // source's pins, read or not, else -1
  function automatic longint late_done_cycle(int first_log);
    received_message_t seen [$];
    for (int i = first_log; i < cores[LATE_SOURCE].service_log.size(); i++)
      seen.push_back(cores[LATE_SOURCE].service_log[i]);
    foreach (cores[LATE_SOURCE].service_buffer[i])
      seen.push_back(cores[LATE_SOURCE].service_buffer[i]);
    foreach (seen[i])
      if (seen[i].kind == TYPE_STREAM_DONE && seen[i].index == 0 && seen[i].data[2])
        return seen[i].cycle;
    return -1;
  endfunction

  task automatic stale_case_late_done();
    string label;
    bit ok;
    bit seen;
    int serial;
    int pushed_before;
    int status;
    int first_log;
    longint accepted_at;
    longint done_at;
    longint start_at;
    longint beats_before;
    label = "stale late done";
    first_log = cores[LATE_SOURCE].service_log.size();

    stale_first_accept(label, LATE_REQUESTER, LATE_SOURCE, 64'h0600_0000, ok, serial, accepted_at);
    if (!ok)
      return;
    cores[LATE_SOURCE].abort_push_cycles = 7;
    wait_start(label, 'h00, LATE_SOURCE, 400, seen);
    if (!seen)
      return;

    // releases of a FREE object go out ahead of the queued words, and
    // their sync errors fill the buffer that the core no longer reads
    tick(5);
    cores[LATE_SOURCE].service_read_interval = 1000000;
    cores[LATE_SOURCE].last_service_read = cycle;
    for (int k = 0; k < LATE_FILL; k++)
      cores[LATE_SOURCE].send_first(TYPE_LOCK_RELEASE, 0, 64'd900);
    stale_first_reset(label, LATE_SOURCE, accepted_at, ok, pushed_before);
    if (!ok)
      return;
    if (cores[LATE_SOURCE].service_buffer.size() < cores[LATE_SOURCE].service_depth)
      report_error($sformatf("%s: core %0d holds %0d unread service messages at the memory reset, not %0d", label,
                             LATE_SOURCE, cores[LATE_SOURCE].service_buffer.size(),
                             cores[LATE_SOURCE].service_depth));
    wait_reset_status(2'b10, 2000, label);
    reference.memory_side_down = 0;

    stale_reads(label);

    // the second write while the DONE still waits, then core 22 reads again
    beats_before = u_memory.beats_written;
    stale_second_write(label, LATE_REQUESTER, LATE_SOURCE, 64'h0610_0000, 'h00, ok);
    if (!ok)
      return;
    done_at = late_done_cycle(first_log);
    if (done_at >= 0)
      report_error($sformatf("%s: core %0d had its STREAM_DONE of the ended write at cycle %0d, before the next write was accepted",
                             label, LATE_SOURCE, done_at));
    tick(300);
    $display("%s: core %0d pushed %0d words after the memory reset before it reads again", label, LATE_SOURCE,
             cores[LATE_SOURCE].words_pushed[0] - pushed_before);
    cores[LATE_SOURCE].service_read_interval = 1;
    cores[LATE_SOURCE].write_push_interval = 0;
    foreach (cores[LATE_SOURCE].service_queue[i])
      cores[LATE_SOURCE].service_queue[i].not_before = 0;
    wait_start(label, 'h00, LATE_SOURCE, 3000, seen);
    if (!seen)
      return;

    // the START at the pins at least 8 cycles after the DONE
    done_at = late_done_cycle(first_log);
    start_at = -1;
    for (int i = first_log; i < cores[LATE_SOURCE].service_log.size(); i++) begin
      received_message_t message;
      message = cores[LATE_SOURCE].service_log[i];
      if (done_at >= 0 && message.index == 0 && message.kind == TYPE_STREAM_START && message.cycle > done_at)
        start_at = message.cycle;
    end
    if (done_at < 0 || start_at < 0)
      report_error($sformatf("%s: core %0d got no STREAM_DONE with [2] = 1 of tag 00 and then a STREAM_START of the tag",
                             label, LATE_SOURCE));
    else begin
      $display("%s: core %0d got its STREAM_DONE at cycle %0d and the next STREAM_START at cycle %0d", label,
               LATE_SOURCE, done_at, start_at);
      if (start_at < done_at + 8)
        report_error($sformatf("%s: STREAM_START of tag 00 reached core %0d %0d cycles after its STREAM_DONE with [2] = 1, less than 8",
                               label, LATE_SOURCE, start_at - done_at));
    end

    wait_done(label, 'h00, 3000, status);
    if (status != DONE_OK)
      report_error($sformatf("%s: write of tag 00 ended with status %0d, not 0", label, status));
    check_second_write(label, 'h00, LATE_SOURCE, serial);
    if (u_memory.beats_written - beats_before != 4)
      report_error($sformatf("%s: memory took %0d write beats for the write of 4", label,
                             u_memory.beats_written - beats_before));

    // all that core 22 pushed with tag 00 after the reset, but the second
    // write's 16 words, is discarded
    wait_pushes_done(4000);
    tick(400);
    reference.stray_words_pushed(cores[LATE_SOURCE].words_pushed[0] - pushed_before - 16);
    end_run("stream stale late done");
  endtask

  // --------------------------------------------------------------------------
  // Case 4: held tags on every engine, with sources on every port
  // --------------------------------------------------------------------------

  // One write on each engine, over one row each (rows 0 to 3, or 4 to 7),
  // is ended by mem_rst_n while its 32 source cores have their STREAM_START
  // but push nothing yet. The sources then stop reading their service
  // messages, so that their STREAM_DONEs with [2] = 1 wait in the hub. The
  // other four rows take every engine's sequence number round with fifteen
  // rounds of reads, and the same requesters write the same rows again with
  // the held tags. The engine given first gets its write accepted ahead of
  // the others, while the lower engines still run long reads, so that its
  // write heads the order of write STARTs during the hold. The sources then
  // read again, each pushes the words that the interface allows after its
  // STREAM_DONE, and the other rows push words of a tag that no write has.
  // Every STREAM_START of a held tag must reach its core 8 cycles or more
  // after the last STREAM_DONE of the ended write, and memory must receive
  // only the words pushed for the later writes.
  localparam int HELD_JUNK_TAG = 'h08;
  localparam int HELD_JUNK_WORDS = 4;

  function automatic bit held_source(int core, int late_base);
    return core / 8 >= late_base && core / 8 < late_base + ENGINES;
  endfunction

  // cycle of the first message of the kind with the tag at the core's pins
  // from the given position of its log on, read or not, else -1
  function automatic longint message_cycle(int core, int first_log, logic [3:0] kind, int tag,
                                           bit source_done);
    received_message_t seen [$];
    for (int i = first_log; i < cores[core].service_log.size(); i++)
      seen.push_back(cores[core].service_log[i]);
    foreach (cores[core].service_buffer[i])
      seen.push_back(cores[core].service_buffer[i]);
    foreach (seen[i])
      if (seen[i].kind == kind && int'(seen[i].index) == tag && (!source_done || seen[i].data[2]))
        return seen[i].cycle;
    return -1;
  endfunction

  task automatic held_accept(string label, int requester, longint unsigned address, int pattern,
                             bit write, int blocks, int beats, int target, int tag, output bit ok);
    int from;
    bit found;
    accept_record_t answer;
    ok = 0;
    from = reference.accept_log.size();
    send_descriptor(requester, address, pattern, write, blocks, beats, 64'h20 * beats, 16'h0100, target);
    wait_answer(label, requester, from, 400, found, answer);
    if (!found)
      return;
    if (!answer.accepted || answer.tag != tag) begin
      report_error($sformatf("%s: %s of core %0d answered %0d with tag %0h, not accepted with tag %0h", label,
                             write ? "write" : "read", requester, answer.accepted, answer.tag, tag));
      return;
    end
    ok = 1;
  endtask

  // ended is 0 when more than most transfers still run after limit cycles
  task automatic wait_active_at_most(int most, int limit, output bit ended);
    int waited;
    waited = 0;
    while (reference.active_transfers() > most && waited < limit) begin
      tick();
      waited++;
    end
    ended = waited < limit;
  endtask

  // Words of a finished write at every source, pushed for it and for no
  // earlier write of the tag
  function automatic void check_held_write(string label, int tag, int old_serial);
    stream_transfer transfer;
    transfer = finished_transfer(tag);
    if (transfer == null) begin
      report_error($sformatf("%s: no finished write of tag %0h", label, tag));
      return;
    end
    for (int core = 0; core < CORES; core++) begin
      if (!transfer.touched[core])
        continue;
      for (int word = 0; word < transfer.word_count[core]; word++) begin
        logic [63:0] stored;
        int old_word;
        stored = memory_read_word(transfer.word_address[core][word]);
        if (stored === mix64({16'hC0DE, 16'(transfer.serial), 8'(core), 24'(word)}))
          continue;
        old_word = -1;
        for (int k = 0; k < transfer.word_count[core] && old_word < 0; k++)
          if (stored === mix64({16'hC0DE, 16'(old_serial), 8'(core), 24'(k)}))
            old_word = k;
        if (old_word >= 0)
          report_error($sformatf("%s: memory %h, word %0d of core %0d in the write of tag %0h, holds word %0d of the ended write",
                                 label, transfer.word_address[core][word], word, core, tag, old_word));
        else
          report_error($sformatf("%s: memory %h, word %0d of core %0d in the write of tag %0h, holds %h",
                                 label, transfer.word_address[core][word], word, core, tag, stored));
        break;
      end
    end
  endfunction

  task automatic stale_case_held(int lead_engine, int late_base);
    string label;
    int requesters [ENGINES];
    int readers [ENGINES];
    int serials [ENGINES];
    int first_log [CORES];
    int waited;
    int status;
    int stray;
    int fewest_cycles;
    int gap_core;
    bit ok;
    bit ended;
    longint beats_before;
    label = $sformatf("stale held, engine %0d first", lead_engine);
    for (int e = 0; e < ENGINES; e++) begin
      requesters[e] = 8 * ((late_base + ENGINES + e) % 8);
      readers[e] = requesters[e] + 1;
    end

    // sources that queue their words and push none until their STREAM_DONE
    for (int p = 0; p < CORES; p++) begin
      first_log[p] = cores[p].service_log.size();
      if (held_source(p, late_base)) begin
        cores[p].write_push_delay = 1000000;
        cores[p].abort_push_cycles = 7;
      end
    end

    // ended writes, 16 blocks of 1 beat, 8 words at each core of the row
    for (int e = 0; e < ENGINES; e++) begin
      held_accept(label, requesters[e], 64'h0700_0000 + 64'h1_0000 * e, PATTERN_ROW, 1, 16, 1,
                  8 * (late_base + e), 16 * e, ok);
      if (!ok)
        return;
      serials[e] = reference.transfers[16 * e].serial;
    end
    waited = 0;
    for (int p = 0; p < CORES; p++)
      while (held_source(p, late_base) && !start_reached(16 * (p / 8 - late_base), p) && waited < 400) begin
        tick();
        waited++;
      end

    // four sync errors fill each source's receive buffer
    for (int p = 0; p < CORES; p++)
      if (held_source(p, late_base)) begin
        cores[p].service_read_interval = 1000000;
        cores[p].last_service_read = cycle;
        for (int k = 0; k < 4; k++)
          cores[p].send_first(TYPE_LOCK_RELEASE, 0, 64'd900);
      end
    waited = 0;
    for (int p = 0; p < CORES; p++)
      while (held_source(p, late_base) && cores[p].service_buffer.size() < cores[p].service_depth &&
             waited < 400) begin
        tick();
        waited++;
      end
    tick(20);
    for (int p = 0; p < CORES; p++)
      if (held_source(p, late_base) && cores[p].service_buffer.size() < cores[p].service_depth)
        report_error($sformatf("%s: core %0d holds %0d unread service messages at the memory reset, not %0d",
                               label, p, cores[p].service_buffer.size(), cores[p].service_depth));

    memory_reset_pulse(0.3, 3);
    for (int e = 0; e < ENGINES; e++) begin
      wait_done(label, 16 * e, 1000, status);
      if (status != DONE_RESET_ABORT) begin
        report_error($sformatf("%s: write of tag %0h ended with status %0d, not 2", label, 16 * e, status));
        return;
      end
    end
    wait_reset_status(2'b10, 2000, label);
    reference.memory_side_down = 0;

    // reads from the other rows, 15 rounds of one on each engine
    for (int round = 1; round < 15; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        held_accept(label, readers[e] + round % 7, 64'h0730_0000 + 64'h1000 * (4 * round + e), PATTERN_SINGLE, 0,
                    1, 4, readers[e] + round % 7, 16 * e + round, ok);
        if (!ok)
          return;
      end
      wait_active_at_most(0, 2000, ended);
      if (!ended)
        report_error($sformatf("%s: the reads of round %0d did not end within 2000 cycles", label, round));
    end

    // last round: long reads below the first engine, whose write then goes
    // ahead of the rest
    for (int e = 0; e < lead_engine; e++) begin
      held_accept(label, readers[e] + 6, 64'h0780_0000 + 64'h1_0000 * e, PATTERN_SINGLE, 0, 4, 16,
                  readers[e] + 6, 16 * e + 15, ok);
      if (!ok)
        return;
    end
    held_accept(label, readers[lead_engine] + 1, 64'h0770_0000 + 64'h1000 * lead_engine, PATTERN_SINGLE, 0, 1,
                4, readers[lead_engine] + 1, 16 * lead_engine + 15, ok);
    if (!ok)
      return;
    wait_done(label, 16 * lead_engine + 15, 2000, status);
    beats_before = u_memory.beats_written;
    held_accept(label, requesters[lead_engine], 64'h0710_0000 + 64'h1_0000 * lead_engine, PATTERN_ROW, 1, 16,
                1, 8 * (late_base + lead_engine), 16 * lead_engine, ok);
    if (!ok)
      return;
    for (int e = lead_engine + 1; e < ENGINES; e++) begin
      held_accept(label, readers[e] + 1, 64'h0770_0000 + 64'h1000 * e, PATTERN_SINGLE, 0, 1, 4,
                  readers[e] + 1, 16 * e + 15, ok);
      if (!ok)
        return;
    end
    wait_active_at_most(1, 4000, ended);
    if (!ended)
      report_error($sformatf("%s: the reads of round 15 did not end within 4000 cycles", label));
    reference.check_reads_delivered(label);
    for (int e = 0; e < ENGINES; e++) begin
      if (e == lead_engine)
        continue;
      held_accept(label, requesters[e], 64'h0710_0000 + 64'h1_0000 * e, PATTERN_ROW, 1, 16, 1,
                  8 * (late_base + e), 16 * e, ok);
      if (!ok)
        return;
    end

    // the sources still wait for their STREAM_DONEs
    for (int p = 0; p < CORES; p++)
      if (held_source(p, late_base) &&
          message_cycle(p, first_log[p], TYPE_STREAM_DONE, 16 * (p / 8 - late_base), 1) >= 0)
        report_error($sformatf("%s: core %0d had its STREAM_DONE of the ended write before the later writes were accepted",
                               label, p));

    // foreign words from the other rows, and the sources read again
    for (int p = 0; p < CORES; p++)
      if (!held_source(p, late_base))
        for (int k = 0; k < HELD_JUNK_WORDS; k++)
          cores[p].send(TYPE_WRITE_DATA, HELD_JUNK_TAG, mix64({32'hF1E2_0000 | 32'(p), 32'(k)}));
    reference.stray_words_pushed(HELD_JUNK_WORDS * (CORES - 8 * ENGINES));
    for (int p = 0; p < CORES; p++)
      if (held_source(p, late_base)) begin
        cores[p].service_read_interval = 1;
        cores[p].write_push_delay = 0;
      end

    for (int e = 0; e < ENGINES; e++) begin
      wait_done(label, 16 * e, 4000, status);
      if (status != DONE_OK)
        report_error($sformatf("%s: write of tag %0h ended with status %0d, not 0", label, 16 * e, status));
      else
        check_held_write(label, 16 * e, serials[e]);
    end
    if (u_memory.beats_written - beats_before != 16 * ENGINES)
      report_error($sformatf("%s: memory took %0d write beats for the later writes, not %0d", label,
                             u_memory.beats_written - beats_before, 16 * ENGINES));

    // the shortest wait from a source's STREAM_DONE to its next START
    fewest_cycles = -1;
    gap_core = -1;
    for (int p = 0; p < CORES; p++) begin
      longint done_at;
      longint start_at;
      int tag;
      if (!held_source(p, late_base))
        continue;
      tag = 16 * (p / 8 - late_base);
      done_at = message_cycle(p, first_log[p], TYPE_STREAM_DONE, tag, 1);
      start_at = -1;
      for (int i = first_log[p]; i < cores[p].service_log.size(); i++)
        if (done_at >= 0 && cores[p].service_log[i].kind == TYPE_STREAM_START &&
            int'(cores[p].service_log[i].index) == tag && cores[p].service_log[i].cycle > done_at)
          start_at = cores[p].service_log[i].cycle;
      if (done_at < 0 || start_at < 0) begin
        report_error($sformatf("%s: core %0d got no STREAM_DONE with [2] = 1 of tag %0h and then a STREAM_START of the tag",
                               label, p, tag));
        continue;
      end
      if (fewest_cycles < 0 || start_at - done_at < fewest_cycles) begin
        fewest_cycles = int'(start_at - done_at);
        gap_core = p;
      end
    end
    $display("%s: shortest wait from a STREAM_DONE with [2] = 1 to the next STREAM_START, %0d cycles (core %0d)",
             label, fewest_cycles, gap_core);

    // all that the sources pushed with the held tags, but the later writes'
    // 8 words each, is discarded
    wait_pushes_done(4000);
    tick(400);
    stray = 0;
    for (int p = 0; p < CORES; p++)
      if (held_source(p, late_base))
        stray += cores[p].words_pushed[16 * (p / 8 - late_base)] - 8;
    $display("%s: the sources pushed %0d words after their STREAM_DONEs", label, stray);
    reference.stray_words_pushed(stray);
    end_run(label);
  endtask

  // --------------------------------------------------------------------------
  // Case 8: a read's STREAM_DONE held for credit, then its tag on a write
  // --------------------------------------------------------------------------

  // Core 39 reads 32 blocks of 4 beats into core 36 and then stops reading
  // its service messages. The answers to descriptor errors take every credit
  // that the hub holds for core 39, so the read's STREAM_DONE with status 2
  // from mem_rst_n waits in port 39's stream slot. Fifteen reads take engine
  // 0 round, and core 3 writes 16 words from core 39 with tag 00, whose
  // STREAM_START queues behind that STREAM_DONE. Core 39 then frees its
  // entries and pushes at full pace. Memory must get the 16 words in order,
  // no word may be discarded, and core 3 must get STREAM_DONE with status 0.
  localparam int READ_REQUESTER = 39;
  localparam int READ_TARGET = 36;
  localparam int WRITE_REQUESTER = 3;

  task automatic stale_case_read_done();
    string label;
    stream_transfer ended_read;
    stream_transfer write;
    logic [31:0] discarded;
    bit ok;
    int waited;
    int status;
    int first_log;
    longint beats_before;
    label = "stale read done";
    first_log = cores[READ_REQUESTER].service_log.size();

    // The reference expects a stream error event when the core reads the
    // answer or STREAM_DONE, long after the hub has sent the event here, so
    // stream error events are turned off for the case.
    register_write(REG_EVENT_ENABLE, 32'h3);
    tick(10);

    // the read, then core 39 stops reading
    held_accept(label, READ_REQUESTER, 64'h0800_0000, PATTERN_SINGLE, 0, 32, 4, READ_TARGET, 'h00, ok);
    if (!ok)
      return;
    ended_read = reference.transfers['h00];
    cores[READ_REQUESTER].service_read_interval = 1000000;
    cores[READ_REQUESTER].last_service_read = cycle;

    // descriptor errors, one at a time, until the hub has no credit left
    for (int k = 0; k < cores[READ_REQUESTER].service_depth; k++) begin
      send_descriptor(READ_REQUESTER, 64'h0800_0000, 7, 0, 1, 1, 64'h20, 16'h0000, READ_REQUESTER);
      waited = 0;
      while (cores[READ_REQUESTER].service_buffer.size() <= k && waited < 400) begin
        tick();
        waited++;
      end
      if (cores[READ_REQUESTER].service_buffer.size() <= k) begin
        report_error($sformatf("%s: descriptor error %0d got no answer at core %0d within 400 cycles", label, k,
                               READ_REQUESTER));
        return;
      end
    end

    // mem_rst_n ends the read
    $display("%s: core %0d had %0d of 512 words of the read at the memory reset", label, READ_TARGET,
             ended_read.delivered[READ_TARGET]);
    memory_reset_pulse(0.3, 3);
    wait_reset_status(2'b10, 2000, label);
    reference.memory_side_down = 0;

    // The reference keys transfers by tag and hears of a STREAM_DONE only
    // when the core reads it, so it cannot hold the read and the write of
    // tag 00 at once. The read's record is set aside while engine 0 goes
    // round, and stands in for the write until core 39 has read the read's
    // STREAM_DONE.
    reference.transfers.delete('h00);
    stale_reads(label);

    // the write with tag 00 while the read's STREAM_DONE waits
    register_read(REG_DISCARDED_WORDS, discarded);
    if (discarded != 32'(reference.expected_discarded))
      report_error($sformatf("%s: DISCARDED_WORDS %0d before the write, expected %0d", label, discarded,
                             reference.expected_discarded));
    reference.expected_discarded = 0;
    beats_before = u_memory.beats_written;
    held_accept(label, WRITE_REQUESTER, 64'h0810_0000, PATTERN_SINGLE, 1, 2, 2, READ_REQUESTER, 'h00, ok);
    if (!ok)
      return;
    write = reference.transfers['h00];
    tick(50);

    // Core 39 frees all its entries in one cycle and then reads each message
    // as it arrives. Read one a cycle, its backlog would hold the write's
    // words back until the port had marked the stale words of the read's
    // STREAM_DONE, and no word would be in the buffer to be marked.
    reference.transfers['h00] = ended_read;
    while (cores[READ_REQUESTER].service_buffer.size() > 0)
      cores[READ_REQUESTER].read_service(cores[READ_REQUESTER].service_buffer.pop_front());
    cores[READ_REQUESTER].service_read_interval = 1;
    waited = 0;
    while (reference.transfers.exists('h00) && reference.transfers['h00] == ended_read && waited < 400) begin
      tick();
      waited++;
    end
    reference.transfers['h00] = write;
    if (!ended_read.done) begin
      report_error($sformatf("%s: no STREAM_DONE of the read at core %0d within 400 cycles of its credits",
                             label, READ_REQUESTER));
      return;
    end
    if (ended_read.status != DONE_RESET_ABORT)
      report_error($sformatf("%s: the read ended with status %0d, not 2", label, ended_read.status));

    wait_done(label, 'h00, 2000, status);
    $display("%s: core %0d got the read's STREAM_DONE at cycle %0d and the write's STREAM_START at cycle %0d, and pushed %0d words",
             label, READ_REQUESTER, ended_read.last_done_cycle,
             message_cycle(READ_REQUESTER, first_log, TYPE_STREAM_START, 'h00, 0),
             cores[READ_REQUESTER].words_pushed['h00]);
    if (status >= 0 && status != DONE_OK)
      report_error($sformatf("%s: write of tag 00 ended with status %0d, not 0", label, status));

    // the 16 words in order, and none discarded
    for (int word = 0; word < 16; word++) begin
      logic [63:0] stored;
      int pushed_word;
      stored = memory_read_word(write.word_address[READ_REQUESTER][word]);
      pushed_word = -1;
      for (int k = 0; k < 16 && pushed_word < 0; k++)
        if (stored === mix64({16'hC0DE, 16'(write.serial), 8'(READ_REQUESTER), 24'(k)}))
          pushed_word = k;
      if (pushed_word == word)
        continue;
      if (pushed_word >= 0)
        report_error($sformatf("%s: memory %h, word %0d of the write, holds word %0d", label,
                               write.word_address[READ_REQUESTER][word], word, pushed_word));
      else
        report_error($sformatf("%s: memory %h, word %0d of the write, holds %h, no word that core %0d pushed",
                               label, write.word_address[READ_REQUESTER][word], word, stored, READ_REQUESTER));
    end
    if (u_memory.beats_written - beats_before != 4)
      report_error($sformatf("%s: memory took %0d write beats for the write of 4", label,
                             u_memory.beats_written - beats_before));
    register_read(REG_DISCARDED_WORDS, discarded);
    if (discarded != 0)
      report_error($sformatf("%s: DISCARDED_WORDS grew by %0d during the write", label, discarded));

    // A write that never ended keeps engine 0, and the drain would only
    // wait for it.
    if (status < 0)
      return;
    end_run(label);
  endtask

  // --------------------------------------------------------------------------
  // Run: the cases, each from an idle hub
  // --------------------------------------------------------------------------

  // Each case needs every engine at sequence number 0, so a core reset parts
  // one case from the next. It also clears the tag holds and the ports,
  // and every core goes back to its default pace.
  task automatic stale_case_reset(string label);
    #(core_period_ns * 0.2);
    core_rst_n = 0;
    core_model_rst_n = 0;
    feed_clear();
    agents_clear();
    reference.reset_core_domain();
    mgmt.reset();
    for (int p = 0; p < CORES; p++) begin
      cores[p].write_push_delay = 0;
      cores[p].write_push_interval = 0;
      cores[p].push_enable = 1;
      cores[p].service_read_interval = 1;
      cores[p].abort_push_cycles = 0;
      cores[p].clear_word_counts();
    end
    tick(8);
    #(core_period_ns * 0.3);
    core_rst_n = 1;
    core_model_rst_n = 1;
    wait_credits(label);
    wait_reset_status(2'b10, 3000, label);
  endtask

  // Case 4 runs once with each engine first, on rows 0 to 3 and 4 to 7 in
  // turn
  localparam int STALE_CASES = 8;

  task automatic test_stream_stale_stop();
    string names [STALE_CASES] = '{"silent source", "foreign words", "late STREAM_DONE",
                                   "held tags, engine 0 first, rows 0 to 3",
                                   "held tags, engine 1 first, rows 4 to 7",
                                   "held tags, engine 2 first, rows 0 to 3",
                                   "held tags, engine 3 first, rows 4 to 7",
                                   "read's STREAM_DONE held for credit"};
    int errors_before [STALE_CASES];
    for (int number = 1; number <= STALE_CASES; number++) begin
      errors_before[number - 1] = error_count;
      if (number > 1)
        stale_case_reset($sformatf("stale stop, reset before case %0d", number));
      case (number)
        1:       stale_case_silent();
        2:       stale_case_foreign();
        3:       stale_case_late_done();
        8:       stale_case_read_done();
        default: stale_case_held(number - 4, 4 * (number % 2));
      endcase
    end

    // one line for each case
    for (int number = 1; number <= STALE_CASES; number++) begin
      int unsigned last;
      last = number < STALE_CASES ? errors_before[number] : error_count;
      if (last == errors_before[number - 1])
        $display("stale stop: case %0d (%s) PASS", number, names[number - 1]);
      else
        $display("stale stop: case %0d (%s) FAIL, %0d errors, first: %s", number, names[number - 1],
                 last - errors_before[number - 1], error_texts[errors_before[number - 1]]);
    end
  endtask

  // ==========================================================================
  // Test: stream rate at one port and on one delivery channel
  // ==========================================================================

  // Words at a port from its first STREAM_DATA to its last. Two words of
  // margin cover the phase of the credit loop at both ends of the window.
  function automatic bit port_rate_met(string label, int port, int words, real rate, bit report);
    longint span;
    real measured;
    span = stream_last[port] - stream_first[port] + 1;
    measured = real'(stream_words[port]) / real'(span);
    if (stream_words[port] != words) begin
      report_error($sformatf("%s: port %0d took %0d STREAM_DATA words of %0d", label, port,
                             stream_words[port], words));
      return 0;
    end
    if (real'(stream_words[port]) < rate * real'(span) - 2.0) begin
      if (report)
        report_error($sformatf("%s: port %0d took %0d words in %0d cycles, %0.4f a cycle, below %0.2f",
                               label, port, stream_words[port], span, measured, rate));
      return 0;
    end
    return 1;
  endfunction

  function automatic void clear_stream_words();
    for (int p = 0; p < CORES; p++) begin
      stream_words[p] = 0;
      stream_first[p] = 0;
      stream_last[p] = 0;
    end
  endfunction

  task automatic start_read(string label, int core, longint unsigned address, int blocks, int beats,
                            int engine);
    int from;
    bit found;
    accept_record_t answer;
    from = reference.accept_log.size();
    send_descriptor(core, address, PATTERN_SINGLE, 0, blocks, beats, 64'h800, 16'h0000, core);
    wait_answer(label, core, from, 400, found, answer);
    if (found && (!answer.accepted || answer.tag / 16 != engine))
      report_error($sformatf("%s: answered %0d with tag %0h, not accepted on engine %0d", label,
                             answer.accepted, answer.tag, engine));
  endtask

  // The memory returns a beat in every mem_clk cycle and every core returns
  // each service credit in the cycle after the message, so the stream slot's
  // credit loop alone sets the rate: 2 words in 5 cycles at a port.
  task automatic test_stream_rate();
    longint window_start;
    longint words_first [2];
    longint words_last [2];
    int ports [2];
    real rate;
    u_memory.read_latency = 1;
    count_stream_words = 1;

    // one port, 8 blocks of 64 beats
    clear_stream_words();
    run_transfer("stream rate, one port", 19, 64'h0400_0000, PATTERN_SINGLE, 0, 8, 64, 64'h800, 16'h0000, 19);
    $display("stream rate: port 19 took %0d words in %0d cycles, %0.4f a cycle", stream_words[19],
             stream_last[19] - stream_first[19] + 1,
             real'(stream_words[19]) / real'(stream_last[19] - stream_first[19] + 1));
    void'(port_rate_met("stream rate, one port", 19, 2048, 0.4, 1));

    // Two ports on channel 0, from engines 0 and 2. A short read holds
    // engine 1 while the second long read is accepted.
    clear_stream_words();
    ports = '{40, 42};
    start_read("stream rate, engine 0", ports[0], 64'h0500_0000, 2, 64, 0);
    start_read("stream rate, engine 1", 41, 64'h0510_0000, 1, 16, 1);
    start_read("stream rate, engine 2", ports[1], 64'h0520_0000, 2, 64, 2);
    while (stream_words[ports[1]] == 0 && cycle < 1000000)
      tick();
    tick(20);
    window_start = cycle;
    foreach (ports[i])
      words_first[i] = stream_words[ports[i]];
    tick(800);
    foreach (ports[i])
      words_last[i] = stream_words[ports[i]];
    foreach (ports[i]) begin
      rate = real'(words_last[i] - words_first[i]) / 800.0;
      $display("stream rate: port %0d took %0.4f words a cycle beside another port of channel 0",
               ports[i], rate);
      if (real'(words_last[i] - words_first[i]) < 0.4 * 800.0 - 2.0)
        report_error($sformatf("stream rate, channel 0: port %0d took %0d words in 800 cycles from cycle %0d, below 0.40 a cycle",
                               ports[i], words_last[i] - words_first[i], window_start));
    end
    wait_transfers("stream rate, channel 0");

    // a broadcast moves at the same rate at every port
    clear_stream_words();
    run_transfer("stream rate, broadcast", 5, 64'h0600_0000, PATTERN_BROADCAST, 0, 1, 64, 64'h800, 16'h0000, 0);
    $display("stream rate: the broadcast took %0d cycles at port 0, %0.4f words a cycle",
             stream_last[0] - stream_first[0] + 1,
             real'(stream_words[0]) / real'(stream_last[0] - stream_first[0] + 1));
    begin
      int slow;
      slow = 0;
      for (int p = 0; p < CORES; p++)
        if (!port_rate_met("stream rate, broadcast", p, 256, 0.4, slow == 0))
          slow++;
      if (slow > 1)
        report_error($sformatf("stream rate, broadcast: %0d of 64 ports below 0.40 words a cycle", slow));
    end

    count_stream_words = 0;
    u_memory.read_latency = 12;
    end_run("stream rate");
  endtask

  // ==========================================================================
  // Test: management
  // ==========================================================================

  // Objects 1, 5, 9 and 13 are locks in heavy use, all in bank 1 and in
  // table rows 0 to 3. Other objects of those rows, of bank 1 and of the
  // other banks stay as written, and are read four at a time meanwhile.
  task automatic object_reads_beside_sync();
    int object_list [12];
    logic [33:0] expected [12];
    int reads;
    object_list = '{17, 21, 25, 29, 16, 18, 19, 1021, 4, 6, 11, 12};
    for (int i = 0; i < 4; i++)
      mgmt.object_write(1 + 4 * i, KIND_LOCK, 0);
    mgmt.object_write(17, KIND_BARRIER, 4);
    mgmt.object_write(21, KIND_LOCK, 0);
    mgmt.object_write(25, 3, 0);
    mgmt.object_write(29, KIND_BARRIER, 64);
    mgmt.object_write(16, KIND_BARRIER, 9);
    mgmt.object_write(18, KIND_LOCK, 0);
    mgmt.object_write(19, KIND_BARRIER, 2);
    mgmt.object_write(1021, KIND_LOCK, 0);
    mgmt.object_write(4, KIND_BARRIER, 5);
    mgmt.object_write(6, KIND_LOCK, 0);
    mgmt.object_write(11, 3, 0);
    mgmt.object_write(12, KIND_BARRIER, 63);
    tick(20);
    for (int c = 0; c < 3; c++)
      cores[50 + c].send(TYPE_BARRIER_ARRIVE, 0, 17);
    cores[53].send(TYPE_LOCK_ACQUIRE, 0, 21);
    cores[54].send(TYPE_LOCK_ACQUIRE, 0, 1021);
    cores[56].send(TYPE_BARRIER_ARRIVE, 0, 19);
    wait_sync("management: quiet objects");
    expected[0] = barrier_entry(4, 3);
    expected[1] = lock_entry(1, 53, -1, -1);
    expected[2] = {2'd3, 32'd0};
    expected[3] = barrier_entry(64, 0);
    expected[4] = barrier_entry(9, 0);
    expected[5] = lock_entry(0, 0, -1, -1);
    expected[6] = barrier_entry(2, 1);
    expected[7] = lock_entry(1, 54, -1, -1);
    expected[8] = barrier_entry(5, 0);
    expected[9] = lock_entry(0, 0, -1, -1);
    expected[10] = {2'd3, 32'd0};
    expected[11] = barrier_entry(63, 0);

    reference.lock_tie_cycles = 1000000;
    for (int p = 0; p < 16; p++) begin
      lock_object[p] = 1 + 4 * (p % 4);
      lock_rounds[p] = 6;
      lock_state[p] = 0;
    end
    lock_hold = 1;
    lock_gap = 2;
    reads = 0;
    while (!feeds_done() && reads < 400) begin
      for (int i = 0; i < 4; i++)
        mgmt.object_read(object_list[(reads + i) % 12]);
      for (int i = 0; i < 4; i++) begin
        mgmt_packet_t packet;
        bit ok;
        int index;
        index = (reads + i) % 12;
        wait_response("OBJECT_READ beside lock traffic", packet, ok);
        if (!ok)
          break;
        if (packet.header[63:60] != MGMT_OBJECT_RESPONSE || packet.header[9:0] != 10'(object_list[index]))
          report_error($sformatf("object read %0d beside lock traffic: header %h, expected object %0d",
                                 reads + i, packet.header, object_list[index]));
        else if (!object_matches(packet.data[33:0], expected[index]) || packet.data[63:34] != 0)
          report_error($sformatf("object read %0d beside lock traffic: object %0d reads %h, expected %h",
                                 reads + i, object_list[index], packet.data, expected[index]));
      end
      reads += 4;
    end
    $display("management: %0d object reads beside lock traffic", reads);
    if (reads < 16)
      report_error($sformatf("management: only %0d object reads went beside the lock traffic", reads));
    wait_sync("management: lock traffic in bank 1");
    for (int i = 0; i < 12; i++)
      expect_object(object_list[i], expected[i], "quiet object after the lock traffic");

    cores[53].send(TYPE_BARRIER_ARRIVE, 0, 17);
    cores[53].send(TYPE_LOCK_RELEASE, 0, 21);
    cores[54].send(TYPE_LOCK_RELEASE, 0, 1021);
    cores[57].send(TYPE_BARRIER_ARRIVE, 0, 19);
    wait_sync("management: quiet objects released");
    reference.lock_tie_cycles = 8;
  endtask

  task automatic test_management();
    logic [31:0] value;
    logic [33:0] entry;

    // register map after reset
    expect_register(REG_ID, HUB_ID, "ID");
    expect_register(REG_DIVERT_CYCLES, DIVERT_CYCLES_RESET, "DIVERT_CYCLES reset");
    expect_register(REG_PASSED_OVER, PASSED_OVER_RESET, "PASSED_OVER_CYCLES reset");
    expect_register(REG_EVENT_ENABLE, 32'h7, "EVENT_ENABLE reset");
    expect_register(REG_RESET_STATUS, 32'h2, "RESET_STATUS idle");
    expect_register(16'h0008, 0, "unmapped 0x0008");
    expect_register(16'h0200, 0, "unmapped 0x0200");
    expect_register(16'hFFFC, 0, "unmapped 0xFFFC");

    // configuration registers
    register_write(REG_DIVERT_CYCLES, 5);
    expect_register(REG_DIVERT_CYCLES, 5, "DIVERT_CYCLES 5");
    register_write(REG_DIVERT_CYCLES, 0);
    expect_register(REG_DIVERT_CYCLES, 1, "DIVERT_CYCLES written 0");
    register_write(REG_DIVERT_CYCLES, 32'hFFFF_FF3C);
    expect_register(REG_DIVERT_CYCLES, 32'h3C, "DIVERT_CYCLES upper bits");

    // a register write whose data word comes 4 cycles after its header
    mgmt.send_queue.push_back({MGMT_REGISTER_WRITE, 44'd0, REG_DIVERT_CYCLES});
    while (mgmt.send_queue.size() > 0)
      tick();
    tick(4);
    mgmt.send_queue.push_back({32'd0, 32'd7});
    expect_register(REG_DIVERT_CYCLES, 7, "DIVERT_CYCLES with a late data word");
    register_write(REG_DIVERT_CYCLES, 32'h3C);
    expect_register(REG_DIVERT_CYCLES, 32'h3C, "DIVERT_CYCLES written back");
    register_write(REG_PASSED_OVER, 0);
    expect_register(REG_PASSED_OVER, 1, "PASSED_OVER_CYCLES written 0");
    register_write(REG_PASSED_OVER, 200);
    expect_register(REG_PASSED_OVER, 200, "PASSED_OVER_CYCLES 200");
    register_write(REG_ID, 32'h1234_5678);
    register_write(REG_SIZES, 0);
    register_write(16'h0040, 32'hFFFF_FFFF);
    expect_register(REG_ID, HUB_ID, "ID after a write");
    register_write(REG_RESET_STATUS, 0);
    expect_register(REG_RESET_STATUS, 32'h2, "RESET_STATUS after a write");

    // a header with an unknown opcode is one word, dropped
    mgmt.send_queue.push_back({4'h5, 60'h0_0000_0000_0010});
    mgmt.send_queue.push_back({4'h0, 60'h0});
    mgmt.send_queue.push_back({4'hF, 60'hFFF_FFFF_FFFF_FFFF});
    expect_register(REG_PASSED_OVER, 200, "after unknown opcodes");

    // operands still move with other arbitration settings, and the bus
    // queue takes operands for a stalled core after a short divert time
    register_write(REG_DIVERT_CYCLES, 2);
    register_write(REG_PASSED_OVER, 3);
    cores[9].stall_operands = 1;
    for (int i = 0; i < 6; i++)
      for (int c = 0; c < 8; c++)
        send_operand(8 + c, TYPE_OPERAND, 9 + (i % 2) * 2);
    tick(100);
    cores[9].stall_operands = 0;
    settle("management: short divert");
    register_write(REG_DIVERT_CYCLES, 8);
    register_write(REG_PASSED_OVER, 16);

    // events on and off, counters that clear on read
    register_write(REG_EVENT_ENABLE, 0);
    tick(10);
    send_operand(3, TYPE_OPERAND, 12);
    send_operand(4, TYPE_OPERAND, 13);
    tick(40);
    expect_register(REG_DROPPED_OPERANDS, 2, "DROPPED_OPERANDS, events off");
    expect_register(REG_DROPPED_OPERANDS, 0, "DROPPED_OPERANDS cleared by the read");
    reference.expected_dropped = 0;
    register_write(REG_EVENT_ENABLE, 32'h2);
    tick(10);
    mgmt.object_write(10, KIND_LOCK, 0);
    tick(10);
    send_operand(5, TYPE_OPERAND, 14);
    cores[6].send(TYPE_LOCK_RELEASE, 0, 10);
    settle("management: events of one kind");
    register_write(REG_EVENT_ENABLE, 32'h7);
    tick(10);
    send_operand(7, TYPE_OPERAND, 20);
    cores[8].send(TYPE_BARRIER_ARRIVE, 0, 10);
    send_descriptor(9, 64'h0, 7, 0, 1, 1, 64'h20, 0, 0);
    settle("management: events on");
    check_counters("management: events");
    // the event queue keeps one place for each port's drops
    for (int p = 0; p < CORES; p++)
      send_operand(p, TYPE_OPERAND, (p + 9) % 64);
    settle("management: a drop at every port");
    check_counters("management: a drop at every port");

    // drops of a few ports at once leave in round-robin order of the ports
    begin
      int state;
      int list [$];
      int ports [$];
      int batch;
      // batches follow one another in one list, each closed by -1. After a
      // batch that ends at port 63 the next one starts over at its lowest
      // port, and after one that ends at port 1 it starts beyond it.
      for (int low = 26; low < 58; low += 4)
        list = {list, 63, -1, low, low + 5, 63, -1, 1, -1, low, low + 3, -1};
      list = {list, 63, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21,
              26, 31, 45, -1, 40, -1, 24, 25, 26, 27, 28, 29, 30, 38, 39, -1};
      state = 12345;
      for (int random_batch = 0; random_batch < 8; random_batch++) begin
        bit chosen [64];
        foreach (chosen[p])
          chosen[p] = 0;
        for (int i = 0; i < 3 + random_batch * 3; i++) begin
          state = (state * 1103515245 + 12345) & 32'h7FFF_FFFF;
          chosen[(state >> 8) % 64] = 1;
        end
        foreach (chosen[p])
          if (chosen[p])
            list.push_back(p);
        list.push_back(-1);
      end
      batch = 0;
      ports.delete();
      foreach (list[i]) begin
        int first_event;
        int last_port;
        if (list[i] >= 0) begin
          ports.push_back(list[i]);
          continue;
        end
        wait_events_quiet();
        first_event = mgmt.events.size();
        last_port = last_drop_event_port();
        foreach (ports[k])
          send_operand(ports[k], TYPE_OPERAND, (ports[k] + 9) % 64);
        check_drop_batch($sformatf("management: drop batch %0d", batch), ports, first_event, last_port);
        settle("management: drop batches");
        ports.delete();
        batch++;
      end
      check_counters("management: drop batches");
    end

    // events and responses with the management core slow to take them
    mgmt.ready_pattern = 1;
    for (int p = 0; p < 8; p++)
      send_operand(p * 9, TYPE_OPERAND, (p * 9 + 9) % 64);
    expect_register(REG_ID, HUB_ID, "ID, slow management core");
    expect_register(REG_SIZES, {4'd0, 4'(STREAM_SLOT_DEPTH), 4'(ENGINES), 8'(QUEUE_ENTRIES),
                                4'(SERVICE_BUFFER_DEPTH), 4'(operand_buffer_depth(lanes)), 2'd0, 2'(lanes)},
                    "SIZES, slow management core");
    mgmt.ready_pattern = 2;
    expect_register(REG_EVENT_ENABLE, 32'h7, "EVENT_ENABLE, slower management core");
    settle("management: slow management core");
    mgmt.ready_pattern = 0;
    check_counters("management: slow management core");

    // objects: write, read back, follow their state
    expect_object(500, 34'd0, "object never written");
    mgmt.object_write(500, KIND_LOCK, 0);
    mgmt.object_write(501, KIND_BARRIER, 12);
    mgmt.object_write(502, KIND_BARRIER, 64);
    mgmt.object_write(503, 3, 5);
    mgmt.object_write(1023, KIND_LOCK, 17);
    expect_object(500, lock_entry(0, 0, -1, -1), "free lock");
    expect_object(501, barrier_entry(12, 0), "barrier of 12");
    expect_object(502, barrier_entry(64, 0), "barrier of 64");
    expect_object(503, {2'd3, 32'd0}, "kind 3");
    expect_object(1023, lock_entry(0, 0, -1, -1), "lock 1023, target ignored");
    cores[33].send(TYPE_LOCK_ACQUIRE, 0, 500);
    tick(30);
    cores[34].send(TYPE_LOCK_ACQUIRE, 0, 500);
    tick(30);
    cores[35].send(TYPE_LOCK_ACQUIRE, 0, 500);
    tick(30);
    expect_object(500, lock_entry(1, 33, 34, 35), "lock held by 33, 34 and 35 waiting");
    for (int c = 0; c < 5; c++)
      cores[40 + c].send(TYPE_BARRIER_ARRIVE, 0, 501);
    tick(40);
    expect_object(501, barrier_entry(12, 5), "barrier with 5 arrivals");
    cores[33].send(TYPE_LOCK_RELEASE, 0, 500);
    tick(30);
    expect_object(500, lock_entry(1, 34, 35, 35), "lock passed to 34");
    cores[34].send(TYPE_LOCK_RELEASE, 0, 500);
    tick(30);
    cores[35].send(TYPE_LOCK_RELEASE, 0, 500);
    tick(30);
    expect_object(500, lock_entry(0, 0, -1, -1), "lock free again");
    for (int c = 5; c < 12; c++)
      cores[40 + c].send(TYPE_BARRIER_ARRIVE, 0, 501);
    wait_sync("management: barrier of 12");
    expect_object(501, barrier_entry(12, 0), "barrier after its round");
    mgmt.object_write(503, KIND_FREE, 0);
    tick(10);
    cores[36].send(TYPE_LOCK_ACQUIRE, 0, 503);
    mgmt.object_write(504, KIND_BARRIER, 65);
    tick(10);
    cores[37].send(TYPE_BARRIER_ARRIVE, 0, 504);
    wait_sync("management: kind 3 and target 65");
    check_counters("management: objects");

    // object reads of quiet entries while locks of the same bank are busy
    object_reads_beside_sync();
    expect_register(REG_RESET_STATUS, 32'h2, "RESET_STATUS at the end");
    end_run("management");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    longint limit_cycles;
    trace_management = $test$plusargs("trace_management");
    begin
      int traced;
      if ($value$plusargs("trace_core=%d", traced))
        cores[traced].trace = 1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_cycles = 60000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    fork
      begin
        #(core_period_ns * real'(limit_cycles));
        report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
        describe_state();
        finish_run(" (watchdog)");
      end
    join_none
    #1;
    $display("test %s, core_clk period %0.3f ns", test_name, core_period_ns);
    // cores that take their sync answers slowly, so that their slots stay busy
    if (test_name == "sync")
      foreach (slow_service_cores[i])
        cores[slow_service_cores[i]].service_depth = 1;
    // cores that can take 15 stream messages before they return a credit
    if (test_name == "stream_rate")
      for (int p = 0; p < CORES; p++)
        cores[p].service_depth = 15;
    start_run();
    case (test_name)
      "workload":             test_workload();
      "latency":              test_latency();
      "bus_rules":            test_bus_rules();
      "sync":                 test_sync();
      "stream":               test_stream();
      "core_reset":           test_core_reset();
      "mem_reset":            test_mem_reset();
      "management":           test_management();
      "stream_reset_decode":  test_stream_reset_decode();
      "stream_stale_words":   test_stream_stale_words();
      "stream_stale_stop":    test_stream_stale_stop();
      "stream_rate":          test_stream_rate();
      default:                report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run("");
  end

endmodule
