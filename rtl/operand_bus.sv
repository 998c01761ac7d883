// ----------------------------------------------------------------------------
// operand_bus.sv
// Row or column operand bus with lanes and queue
// ----------------------------------------------------------------------------

module operand_bus
  import hub_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                 core_clk,
  input  logic                                 core_reset_n,
  input  logic                                 scan_en,

  // Arbitration settings
  input  logic [7:0]                           config_divert_cycles,
  input  logic [7:0]                           config_passed_over_cycles,

  // New request entries, one per port and cycle
  input  logic [BUS_PORTS-1:0]                 request_valid,
  input  logic [BUS_PORTS*BUS_PORTS-1:0]       request_mask,

  // Grants, and the operands at the first positions of each port
  output logic [LANES*BUS_PORTS-1:0]           grant,
  input  logic [LANES*BUS_PORTS*DATA_BITS-1:0] send_data,
  input  logic [LANES*BUS_PORTS*2-1:0]         send_type,

  // Lane broadcast and slot credits
  output logic [LANES*BUS_PORTS-1:0]           lane_deliver,
  output logic [LANES*DATA_BITS-1:0]           lane_data,
  output logic [LANES*2-1:0]                   lane_type,
  output logic [LANES*3-1:0]                   lane_source,
  input  logic [LANES*BUS_PORTS-1:0]           slot_credit
);

  localparam int PORTS = BUS_PORTS;
  localparam int ITEMS = 2 * BUS_PORTS;
  localparam int DEPTH = operand_buffer_depth(LANES);

  // Local reset
  logic reset_n;

  hub_reset_stage u_reset_stage (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .local_reset_n (reset_n)
  );

  // Settings
  // The management unit sits at the west end, so each bus keeps its own copy
  // of the settings, one cycle behind the registers.
  logic [7:0] divert_cycles;
  logic [7:0] passed_over_cycles;

  always_ff @(posedge core_clk) begin
    divert_cycles      <= config_divert_cycles;
    passed_over_cycles <= config_passed_over_cycles;
  end

  // Item k < PORTS is the oldest open entry of port k, item PORTS + d the
  // head of the queue list of destination d

  // --------------------------------------------------------------------------
  // Registered state
  // --------------------------------------------------------------------------

  logic [LANES-1:0][PORTS-1:0]            port_grant;
  logic [LANES-1:0][PORTS-1:0]            data_grant;
  logic [LANES-1:0][PORTS-1:0]            list_grant;
  logic [PORTS-1:0]                       divert_grant;
  logic [LANES-1:0][PORTS-1:0]            credit;
  logic [LANES-1:0][PORTS-1:0]            returned;
  logic [PORTS-1:0][DEPTH-1:0]            order_valid;
  logic [PORTS-1:0][DEPTH-1:0][PORTS-1:0] order_mask;
  logic [PORTS-1:0][2:0]       lead_dest;
  logic [PORTS-1:0]            lead_multi;
  logic [PORTS-1:0][2:0]       follow_dest;
  logic [PORTS-1:0]            follow_multi;
  logic [PORTS-1:0][7:0]       stall_count;
  logic [ITEMS-1:0][7:0]       wait_count;
  logic [ITEMS-1:0]            passed_over;
  logic                        reserve_active;
  logic [ITEMS-1:0]            reserve_item;
  logic [PORTS-1:0]            reserve_mask;
  logic                        read_pending;
  logic                        read_lane;
  logic [2:0]                  read_list;
  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0][PORTS-1:0] lane_mask;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [PORTS-1:0] expand(input logic [2:0] dest, input logic multi);
    return multi ? '1 : (PORTS'(1) << dest);
  endfunction

  function automatic logic [2:0] encode(input logic [PORTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Copy of each port's request order
  // --------------------------------------------------------------------------

  // The ports announce each new operand from flops, and the copy pops the
  // grants of the bus at the edge after them, as the port does. The whole
  // arbitration cycle then starts from flops beside the arbiter, and the
  // long request wires end in flops.
  for (genvar k = 0; k < PORTS; k++) begin : g_order
    logic [1:0]                  pops;
    logic [DEPTH-1:0]            shifted_valid;
    logic [DEPTH-1:0][PORTS-1:0] shifted_mask;
    logic [DEPTH-1:0]            open_position;
    logic [DEPTH-1:0]            place;

    always_comb begin
      pops = 2'(port_grant[0][k]);
      if (LANES == 2) begin
        pops = pops + 2'(port_grant[LANES-1][k]);
      end
      for (int i = 0; i < DEPTH; i++) begin
        shifted_valid[i] = 1'b0;
        shifted_mask[i]  = order_mask[k][i];
        for (int s = 0; s <= LANES; s++) begin
          if (pops == 2'(s) && i + s < DEPTH) begin
            shifted_valid[i] = order_valid[k][i + s];
            shifted_mask[i]  = order_mask[k][i + s];
          end
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        open_position[i] = !shifted_valid[i] && (i == 0 || shifted_valid[i > 0 ? i - 1 : 0]);
        place[i]         = request_valid[k] && open_position[i];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        order_valid[k] <= '0;
      end else begin
        order_valid[k] <= shifted_valid | place;
      end
    end

    always_ff @(posedge core_clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        order_mask[k][i] <= open_position[i] ? request_mask[PORTS*k +: PORTS] : shifted_mask[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request entries as seen after last cycle's grants
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][1:0]       entry_valid;
  logic [PORTS-1:0][1:0][7:0]  entry_mask;
  logic [PORTS-1:0]            taken_none;
  logic [PORTS-1:0]            taken_one;
  logic [PORTS-1:0]            lead_valid;
  logic [PORTS-1:0][7:0]       lead_mask;
  logic [PORTS-1:0]            follow_valid;
  logic [PORTS-1:0][7:0]       follow_mask;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      entry_valid[k] = order_valid[k][1:0];
      entry_mask[k]  = {order_mask[k][1], order_mask[k][0]};
    end
  end

  // The copy pops the granted entries one edge after the grant, so the
  // entries granted last cycle are still there and are skipped here.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      if (LANES == 2) begin
        taken_none[k] = !port_grant[0][k] && !port_grant[LANES-1][k];
        taken_one[k]  = port_grant[0][k] ^ port_grant[LANES-1][k];
      end else begin
        taken_none[k] = !port_grant[0][k];
        taken_one[k]  = port_grant[0][k];
      end
      // A port that diverted last cycle waits one cycle for its list to
      // show busy, so its next operand cannot overtake the diverted one
      lead_valid[k]   = taken_none[k] ? entry_valid[k][0]
                                      : (taken_one[k] && !divert_grant[k] && entry_valid[k][1]);
      lead_mask[k]    = taken_none[k] ? entry_mask[k][0] : entry_mask[k][1];
      follow_valid[k] = taken_none[k] && entry_valid[k][1];
      follow_mask[k]  = entry_mask[k][1];
    end
  end

  // --------------------------------------------------------------------------
  // Slot credits
  // --------------------------------------------------------------------------

  logic [LANES-1:0][PORTS-1:0] granted_port_mask [PORTS];
  logic [LANES-1:0][PORTS-1:0] consumed_port;
  logic [LANES-1:0][PORTS-1:0] available;
  logic [PORTS-1:0]            any_available;

  // The masks of last cycle's items are kept in flops, so the credits that
  // last cycle's grants took are known without waiting for the request wires
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (l > 0 && port_grant[0][k]) begin
          granted_port_mask[k][l] = expand(follow_dest[k], follow_multi[k]);
        end else begin
          granted_port_mask[k][l] = expand(lead_dest[k], lead_multi[k]);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      consumed_port[l] = '0;
      for (int k = 0; k < PORTS; k++) begin
        if (port_grant[l][k] && !(l == 0 && divert_grant[k])) begin
          consumed_port[l] = consumed_port[l] | granted_port_mask[k][l];
        end
      end
      for (int d = 0; d < PORTS; d++) begin
        available[l][d] = (credit[l][d] && !consumed_port[l][d] && !list_grant[l][d])
                        || returned[l][d];
      end
    end
    for (int d = 0; d < PORTS; d++) begin
      any_available[d] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        any_available[d] = any_available[d] | available[l][d];
      end
    end
  end

  // Slot credits come from the far ports and are registered here, at the
  // edge where the port's merge moves the operand out of its slot
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit   <= '1;
      returned <= '0;
    end else begin
      credit <= available;
      for (int l = 0; l < LANES; l++) begin
        for (int d = 0; d < PORTS; d++) begin
          returned[l][d] <= slot_credit[LANES*d + l];
        end
      end
    end
  end

  // Item masks of this cycle for next cycle's credit accounting
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      lead_dest[k]    <= encode(lead_mask[k]);
      lead_multi[k]   <= &lead_mask[k];
      follow_dest[k]  <= encode(follow_mask[k]);
      follow_multi[k] <= &follow_mask[k];
    end
  end

  // --------------------------------------------------------------------------
  // Stalled destinations
  // --------------------------------------------------------------------------

  // The comparison is registered to keep it off the arbitration path. The
  // incremented count is compared in parallel with the credit check, so
  // only the final select waits for any_available.
  logic [PORTS-1:0]      stalled;
  logic [PORTS-1:0][7:0] stall_count_up;
  logic [PORTS-1:0][7:0] stall_count_next;
  logic [PORTS-1:0]      stall_reached;
  logic                  stall_at_zero;

  assign stall_at_zero = divert_cycles == 8'd0;

  always_comb begin
    for (int d = 0; d < PORTS; d++) begin
      stall_count_up[d]   = (stall_count[d] != 8'hFF) ? stall_count[d] + 8'd1 : stall_count[d];
      stall_reached[d]    = stall_count_up[d] >= divert_cycles;
      stall_count_next[d] = any_available[d] ? '0 : stall_count_up[d];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stall_count <= '0;
      stalled     <= '0;
    end else begin
      stall_count <= stall_count_next;
      for (int d = 0; d < PORTS; d++) begin
        stalled[d] <= any_available[d] ? stall_at_zero : stall_reached[d];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]     list_busy;
  logic [PORTS-1:0]     head_valid;
  logic [PORTS-1:0]     head_take;
  logic                 accept_unicast;
  logic                 accept_multicast;
  logic                 divert_take;
  logic [PORTS-1:0]     divert_mask;
  logic                 divert_multicast;
  logic [DATA_BITS-1:0] read_data;
  logic [1:0]           read_type;
  logic [2:0]           read_source;
  logic [DATA_BITS-1:0] lane_zero_data;
  logic [1:0]           lane_zero_type;

  always_comb begin
    divert_mask      = '0;
    divert_multicast = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      if (divert_grant[k]) begin
        divert_mask      = divert_mask | expand(lead_dest[k], lead_multi[k]);
        divert_multicast = divert_multicast | lead_multi[k];
      end
    end
    head_take = '0;
    for (int l = 0; l < LANES; l++) begin
      head_take = head_take | list_grant[l];
    end
  end

  assign divert_take = |divert_grant;

  bus_queue u_queue (
    .core_clk         (core_clk),
    .core_reset_n     (reset_n),
    .scan_en          (scan_en),
    .divert_take      (divert_take),
    .divert_mask      (divert_mask),
    .divert_multicast (divert_multicast),
    .divert_source    (encode(divert_grant)),
    .divert_data      (lane_zero_data),
    .divert_type      (lane_zero_type),
    .accept_unicast   (accept_unicast),
    .accept_multicast (accept_multicast),
    .list_busy        (list_busy),
    .head_valid       (head_valid),
    .head_take        (head_take),
    .read_data        (read_data),
    .read_type        (read_type),
    .read_source      (read_source)
  );

  // --------------------------------------------------------------------------
  // Reservation of a passed-over request
  // --------------------------------------------------------------------------

  logic [ITEMS-1:0] taken_item;
  logic [ITEMS-1:0] item_waiting;
  logic [ITEMS-1:0] overdue;
  logic [ITEMS-1:0] reserve_select;
  logic [PORTS-1:0] list_ready;
  logic             reserve_taken;
  logic             reserve_live;
  logic             reserve_blocking;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      taken_item[k] = 1'b0;
      taken_item[PORTS + k] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        taken_item[k]         = taken_item[k] | port_grant[l][k];
        taken_item[PORTS + k] = taken_item[PORTS + k] | list_grant[l][k];
      end
    end
    list_ready   = head_valid & ~taken_item[ITEMS-1:PORTS];
    item_waiting = {list_ready, lead_valid};
    for (int x = 0; x < ITEMS; x++) begin
      overdue[x] = item_waiting[x] && !taken_item[x] && passed_over[x];
    end
  end

  assign reserve_select = reserve_active ? reserve_item : '0;
  assign reserve_taken  = |(reserve_select & taken_item);
  assign reserve_live   = reserve_active && !reserve_taken;

  // Suspended while one of its destinations is stalled. A port request is
  // also suspended while one of its destinations has a busy list, because it
  // must divert then and blocking that list head could hold the queue full.
  logic [PORTS-1:0] reserve_suspend;

  assign reserve_suspend  = (|reserve_item[ITEMS-1:PORTS]) ? stalled : (stalled | list_busy);
  assign reserve_blocking = reserve_live && !(|(reserve_mask & reserve_suspend));

  // The comparison with the setting is registered beside the count, as for
  // stalled, to keep it off the reservation pick
  logic [ITEMS-1:0][7:0] wait_count_up;
  logic [ITEMS-1:0][7:0] wait_count_next;
  logic [ITEMS-1:0]      wait_reached;
  logic [ITEMS-1:0]      wait_restart;
  logic                  wait_at_zero;

  assign wait_at_zero = passed_over_cycles == 8'd0;

  always_comb begin
    for (int x = 0; x < ITEMS; x++) begin
      wait_count_up[x]   = (wait_count[x] != 8'hFF) ? wait_count[x] + 8'd1 : wait_count[x];
      wait_reached[x]    = wait_count_up[x] >= passed_over_cycles;
      wait_restart[x]    = !item_waiting[x] || taken_item[x];
      wait_count_next[x] = wait_restart[x] ? '0 : wait_count_up[x];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      wait_count  <= '0;
      passed_over <= '0;
    end else begin
      wait_count <= wait_count_next;
      for (int x = 0; x < ITEMS; x++) begin
        passed_over[x] <= wait_restart[x] ? wait_at_zero : wait_reached[x];
      end
    end
  end

  logic [ITEMS-1:0] overdue_first;
  logic [PORTS-1:0] overdue_mask;

  always_comb begin
    overdue_mask = '0;
    for (int x = 0; x < ITEMS; x++) begin
      overdue_first[x] = overdue[x] && !(|(overdue & ((ITEMS'(1) << x) - ITEMS'(1))));
      if (overdue_first[x]) begin
        overdue_mask = overdue_mask | ((x < PORTS) ? lead_mask[x % PORTS] : (PORTS'(1) << (x % PORTS)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reserve_active <= 1'b0;
    end else if (reserve_active) begin
      reserve_active <= !reserve_taken && |(reserve_select & item_waiting);
    end else begin
      reserve_active <= |overdue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reserve_active) begin
      reserve_item <= overdue_first;
      reserve_mask <= overdue_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility, flat per item
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]            crowded;
  logic [PORTS-1:0]            lead_queued;
  logic [PORTS-1:0]            follow_queued;
  logic [PORTS-1:0]            lead_blocked;
  logic [PORTS-1:0]            follow_blocked;
  logic [PORTS-1:0]            list_blocked;
  logic [PORTS-1:0]            divert_ok;
  logic [PORTS-1:0]            pair_ok;
  logic [LANES-1:0]            lane_hold;
  logic [LANES-1:0][PORTS-1:0] lead_fits;
  logic [LANES-1:0][ITEMS-1:0] eligible;

  // Destinations that new operands must reach through the queue
  assign crowded = stalled | list_busy;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      // The lane register after a list grant carries the memory word
      lane_hold[l] = |list_grant[l];
    end
    for (int k = 0; k < PORTS; k++) begin
      lead_queued[k]    = |(lead_mask[k] & crowded);
      follow_queued[k]  = |(follow_mask[k] & crowded);
      lead_blocked[k]   = reserve_blocking && !reserve_select[k] && |(lead_mask[k] & reserve_mask);
      follow_blocked[k] = reserve_blocking && !reserve_select[k] && |(follow_mask[k] & reserve_mask);
      list_blocked[k]   = reserve_blocking && !reserve_select[PORTS + k] && reserve_mask[k];
      divert_ok[k]      = lead_valid[k] && lead_queued[k] && !lane_hold[0]
                       && ((&lead_mask[k]) ? accept_multicast : accept_unicast);
      for (int l = 0; l < LANES; l++) begin
        lead_fits[l][k] = &(~lead_mask[k] | available[l]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < PORTS; k++) begin
        eligible[l][k] = lead_valid[k] && !lead_queued[k] && !lead_blocked[k]
                      && lead_fits[l][k] && !lane_hold[l];
        eligible[l][PORTS + k] = list_ready[k] && available[l][k] && !list_blocked[k]
                              && !lane_hold[l];
      end
    end
    // Diverts take lane 0 only, so the queue sees one per cycle
    eligible[0][PORTS-1:0] = eligible[0][PORTS-1:0] | divert_ok;
    // The second entry of a port goes on lane 1 beside its first on lane 0.
    // Lane 1 chooses a port only when its first entry is eligible there, so
    // the first entry never diverts in that case.
    for (int k = 0; k < PORTS; k++) begin
      pair_ok[k] = (LANES == 2) && follow_valid[k] && !follow_queued[k]
                && !follow_blocked[k] && !lane_hold[LANES-1]
                && &(~follow_mask[k] | available[LANES-1]);
    end
  end

  // --------------------------------------------------------------------------
  // Lane picks
  // --------------------------------------------------------------------------

  logic [LANES-1:0][ITEMS-1:0] pick;
  logic [LANES-1:0][ITEMS-1:0] choice;
  logic [LANES-1:0][ITEMS-1:0] final_grant;

  // Both lanes search from one anchor, lane 0 upward and lane 1 downward,
  // so they meet on one item only when a single item is eligible. The anchor
  // follows the lane 0 pick, or the lane 1 pick when lane 0 has none. It
  // moves even where the bus drops a lane 1 pick, which keeps the final
  // grant out of its enable. It stays put where a reserved request took the
  // lane in place of the pick, so the picked item keeps its turn.
  //
  // The anchor is kept as each lane's window, the items past it in that
  // lane's search order, so the arbitration starts from flops. The window of
  // the other lane is the rest of the items less the anchor.
  logic [LANES-1:0][ITEMS-1:0] window;
  logic [LANES-1:0][ITEMS-1:0] after;
  logic [LANES-1:0]            favored;

  for (genvar l = 0; l < LANES; l++) begin : g_arbiter
    lane_arbiter #(
      .ITEMS   (ITEMS),
      .REVERSE (l > 0)
    ) u_arbiter (
      .window  (window[l]),
      .request (eligible[l]),
      .pick    (pick[l]),
      .after   (after[l])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      window <= '0;
    end else if (|eligible[0]) begin
      if (!favored[0]) begin
        window[0] <= after[0];
        if (LANES == 2) begin
          window[LANES-1] <= ~(after[0] | pick[0]);
        end
      end
    end else if (|eligible[LANES-1]) begin
      if (!favored[LANES-1]) begin
        window[LANES-1] <= after[LANES-1];
        if (LANES == 2) begin
          window[0] <= ~(after[LANES-1] | pick[LANES-1]);
        end
      end
    end
  end

  // A reserved request that fits gets the grant ahead of the round-robin
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      favored[l] = reserve_live && |(reserve_select & eligible[l]);
      if (l > 0) begin
        favored[l] = favored[l] && !favored[0];
      end
      choice[l] = favored[l] ? reserve_select : pick[l];
    end
  end

  // Lane 1 takes the second entry where both lanes chose one port, and no
  // list head when lane 0 took one, since the memory reads one per cycle
  always_comb begin
    final_grant[0] = choice[0];
    for (int l = 1; l < LANES; l++) begin
      for (int k = 0; k < PORTS; k++) begin
        final_grant[l][k] = choice[l][k] && (!choice[0][k] || pair_ok[k]);
        final_grant[l][PORTS + k] = choice[l][PORTS + k] && !(|choice[0][ITEMS-1:PORTS]);
      end
    end
  end

  // The port grants are kept twice: port_grant for the arbitration, and
  // data_grant for the lane data select and the grant wires to the ports
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_grant   <= '0;
      data_grant   <= '0;
      list_grant   <= '0;
      divert_grant <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        port_grant[l] <= final_grant[l][PORTS-1:0];
        data_grant[l] <= final_grant[l][PORTS-1:0];
        list_grant[l] <= final_grant[l][ITEMS-1:PORTS];
      end
      divert_grant <= final_grant[0][PORTS-1:0] & lead_queued;
    end
  end

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        grant[LANES*k + l] = data_grant[l][k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane registers and broadcast
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                           lane_here;
  logic [LANES-1:0]                           lane_load;
  logic [LANES-1:0][PORTS-1:0]                lane_mask_next;
  logic [LANES-1:0][2:0]                      lane_source_next;
  logic [LANES-1:0][DATA_BITS-1:0]            lane_data_next;
  logic [LANES-1:0][1:0]                      lane_type_next;
  logic [LANES-1:0][PORTS-1:0][DATA_BITS-1:0] port_data;
  logic [LANES-1:0][PORTS-1:0][1:0]           port_type;

  // Lane 1 carries a port's second operand when lane 0 took its first
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < PORTS; k++) begin
        if (l > 0 && data_grant[0][k]) begin
          port_data[l][k] = send_data[(LANES*k + l)*DATA_BITS +: DATA_BITS];
          port_type[l][k] = send_type[(LANES*k + l)*2 +: 2];
        end else begin
          port_data[l][k] = send_data[LANES*k*DATA_BITS +: DATA_BITS];
          port_type[l][k] = send_type[LANES*k*2 +: 2];
        end
      end
    end
  end

  // The granted operands merge in a tree of port pairs and then halves of
  // the bus, so that each stage can sit between the ports it serves
  localparam int SEND_BITS = DATA_BITS + 2;

  logic [LANES-1:0][PORTS-1:0][SEND_BITS-1:0]   port_send;
  logic [LANES-1:0][PORTS/2-1:0][SEND_BITS-1:0] pair_send;
  logic [LANES-1:0][1:0][SEND_BITS-1:0]         half_send;
  logic [LANES-1:0][SEND_BITS-1:0]              bus_send;

  for (genvar l = 0; l < LANES; l++) begin : g_merge
    for (genvar k = 0; k < PORTS; k++) begin : g_port
      assign port_send[l][k] = {port_type[l][k], port_data[l][k]};
    end

    for (genvar p = 0; p < PORTS / 2; p++) begin : g_pair
      bus_pick #(.WIDTH(SEND_BITS)) u_pick (
        .first        (port_send[l][2*p]),
        .first_grant  (data_grant[l][2*p]),
        .second       (port_send[l][2*p + 1]),
        .second_grant (data_grant[l][2*p + 1]),
        .picked       (pair_send[l][p])
      );
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      bus_merge #(.WIDTH(SEND_BITS)) u_merge (
        .first  (pair_send[l][2*h]),
        .second (pair_send[l][2*h + 1]),
        .merged (half_send[l][h])
      );
    end

    bus_merge #(.WIDTH(SEND_BITS)) u_merge (
      .first  (half_send[l][0]),
      .second (half_send[l][1]),
      .merged (bus_send[l])
    );
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_here[l] = read_pending && (LANES == 1 || read_lane == l[0]);
      lane_data_next[l] = (lane_here[l] ? read_data : '0) | bus_send[l][DATA_BITS-1:0];
      lane_type_next[l] = (lane_here[l] ? read_type : '0) | bus_send[l][DATA_BITS +: 2];
      lane_load[l] = |(port_grant[l] & ~((l == 0) ? divert_grant : '0)) || lane_here[l];
      lane_mask_next[l] = lane_here[l] ? (PORTS'(1) << read_list) : consumed_port[l];
      lane_source_next[l] = lane_here[l] ? read_source : encode(port_grant[l]);
    end
  end

  assign lane_zero_data = lane_data_next[0];
  assign lane_zero_type = lane_type_next[0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      lane_valid   <= '0;
    end else begin
      read_pending <= |head_take;
      lane_valid   <= lane_load;
    end
  end

  always_ff @(posedge core_clk) begin
    read_lane <= |list_grant[LANES-1] && (LANES == 2);
    read_list <= encode(head_take);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                 lane_clock;
    logic [PORTS-1:0]     mask_register;
    logic [2:0]           source_register;
    logic [DATA_BITS-1:0] data_register;
    logic [1:0]           type_register;

    hub_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (lane_load[l]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      mask_register   <= lane_mask_next[l];
      source_register <= lane_source_next[l];
      data_register   <= lane_data_next[l];
      type_register   <= lane_type_next[l];
    end

    assign lane_mask[l]                        = mask_register;
    assign lane_data[l*DATA_BITS +: DATA_BITS] = data_register;
    assign lane_type[l*2 +: 2]                 = type_register;
    assign lane_source[l*3 +: 3]               = source_register;

    for (genvar k = 0; k < PORTS; k++) begin : g_deliver
      assign lane_deliver[LANES*k + l] = lane_valid[l] && lane_mask[l][k];
    end
  end

endmodule
