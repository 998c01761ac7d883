// ----------------------------------------------------------------------------
// core_port.sv
// Send and receive side of one core link
// ----------------------------------------------------------------------------

module core_port
  import hub_pkg::*;
#(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  // Core send link
  input  logic                       core_in_valid,
  input  logic [DATA_BITS-1:0]       core_in_data,
  input  logic [TYPE_BITS-1:0]       core_in_type,
  input  logic [INDEX_BITS-1:0]      core_in_dest,
  output logic [1:0]                 core_in_credit,

  // Core receive link
  output logic                       core_out_valid,
  output logic [DATA_BITS-1:0]       core_out_data,
  output logic [TYPE_BITS-1:0]       core_out_type,
  output logic [INDEX_BITS-1:0]      core_out_src,
  input  logic [1:0]                 core_out_credit,

  // Row bus
  output logic                       row_request_valid,
  output logic [BUS_PORTS-1:0]       row_request_mask,
  input  logic [LANES-1:0]           row_grant,
  output logic [LANES*DATA_BITS-1:0] row_send_data,
  output logic [LANES*2-1:0]         row_send_type,
  input  logic [LANES-1:0]           row_lane_deliver,
  input  logic [LANES*DATA_BITS-1:0] row_lane_data,
  input  logic [LANES*2-1:0]         row_lane_type,
  input  logic [LANES*3-1:0]         row_lane_source,
  output logic [LANES-1:0]           row_slot_credit,

  // Column bus
  output logic                       column_request_valid,
  output logic [BUS_PORTS-1:0]       column_request_mask,
  input  logic [LANES-1:0]           column_grant,
  output logic [LANES*DATA_BITS-1:0] column_send_data,
  output logic [LANES*2-1:0]         column_send_type,
  input  logic [LANES-1:0]           column_lane_deliver,
  input  logic [LANES*DATA_BITS-1:0] column_lane_data,
  input  logic [LANES*2-1:0]         column_lane_type,
  input  logic [LANES*3-1:0]         column_lane_source,
  output logic [LANES-1:0]           column_slot_credit,

  // Sync manager
  output logic                       sync_request_valid,
  output logic [1:0]                 sync_request_kind,
  output logic [OBJECT_BITS-1:0]     sync_request_object,
  input  logic                       sync_request_take,
  input  logic                       sync_response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 sync_response_type,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]                sync_response_data,
  output logic                       sync_slot_free,

  // Stream unit
  output logic                       stream_request_valid,
  output logic                       stream_request_is_data,
  output logic [DATA_BITS-1:0]       stream_request_word0,
  output logic [DATA_BITS-1:0]       stream_request_word1,
  output logic [TAG_BITS-1:0]        stream_request_tag,
  output logic                       stream_request_stale,
  input  logic                       stream_request_take,
  input  logic [1:0]                 delivery_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 delivery_type,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]                delivery_tag,
  input  logic [127:0]               delivery_data,
  input  logic [3:0]                 delivery_target_kind,
  input  logic [11:0]                delivery_target_index,
  output logic                       stream_slot_free,
  output logic                       stream_fence_busy,

  // Status
  output logic                       drop_pulse
);

  localparam logic [2:0] MY_ROW      = 3'(INDEX / COLUMNS);
  localparam logic [2:0] MY_COLUMN   = 3'(INDEX % COLUMNS);
  localparam int         BUSES_HERE  = 2;
  localparam int         CREDIT_BITS = 4;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // Credit and valid flops take this reset asynchronously, all others
  // synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  hub_reset_stage u_reset_stage (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .local_reset_n (reset_n)
  );

  // ==========================================================================
  // Send side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Type decode
  // --------------------------------------------------------------------------

  logic                 operand_class;
  logic                 same_row;
  logic                 same_column;
  logic                 row_operand;
  logic                 column_operand;
  logic                 service_known;
  logic                 operand_in;
  logic                 operand_drop;
  logic                 service_in;
  logic                 service_drop;

  assign operand_class = core_in_type[3:2] == 2'b00;
  assign same_row      = core_in_dest[5:3] == MY_ROW;
  assign same_column   = core_in_dest[2:0] == MY_COLUMN;

  // Flat decode, since it feeds the valid bits of the edge that samples the
  // input. An operand to the own row, the sender included, takes the row
  // bus. The operand types are OPERAND (0), ROW_MULTICAST (1) and
  // COLUMN_MULTICAST (2).
  assign row_operand    = !core_in_type[1] && same_row;
  assign column_operand = same_column
                       && (core_in_type[1:0] == 2'd2 || (core_in_type[1:0] == 2'd0 && !same_row));

  always_comb begin
    case (core_in_type)
      TYPE_LOCK_ACQUIRE,
      TYPE_LOCK_RELEASE,
      TYPE_BARRIER_ARRIVE,
      TYPE_DESCRIPTOR_0,
      TYPE_DESCRIPTOR_1,
      TYPE_WRITE_DATA:     service_known = 1'b1;
      default:             service_known = 1'b0;
    endcase
  end

  assign operand_in   = core_in_valid && operand_class && (row_operand || column_operand);
  assign operand_drop = core_in_valid && operand_class && !row_operand && !column_operand;
  assign service_in   = core_in_valid && !operand_class && service_known;
  assign service_drop = core_in_valid && !operand_class && !service_known;

  // --------------------------------------------------------------------------
  // Operand buffer entries
  // --------------------------------------------------------------------------

  localparam int OPERANDS   = operand_buffer_depth(LANES);
  localparam int ENTRY_BITS = $clog2(OPERANDS);

  logic [OPERANDS-1:0]                 entry_free;
  logic [OPERANDS-1:0]                 entry_write;
  logic [OPERANDS-1:0]                 entry_release;
  logic [OPERANDS-1:0][DATA_BITS-1:0]  entry_data;
  logic [OPERANDS-1:0][1:0]            entry_type;
  logic [OPERANDS-1:0]                 entry_pick;
  logic [ENTRY_BITS-1:0]               entry_allocation;

  always_comb begin
    entry_pick       = '0;
    entry_allocation = '0;
    for (int i = OPERANDS - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        entry_pick       = OPERANDS'(1) << i;
        entry_allocation = ENTRY_BITS'(i);
      end
    end
  end

  // Every valid input is written into the free entry, before its type is
  // decoded. Only an operand then takes the entry.
  assign entry_write = core_in_valid ? entry_pick : '0;

  for (genvar i = 0; i < OPERANDS; i++) begin : g_operand_entry
    logic entry_clock;

    hub_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [DATA_BITS-1:0] data_register;
    logic [1:0]           type_register;

    always_ff @(posedge entry_clock) begin
      data_register <= core_in_data;
      type_register <= core_in_type[1:0];
    end

    assign entry_data[i] = data_register;
    assign entry_type[i] = type_register;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      entry_free <= '1;
    end else begin
      entry_free <= (entry_free & ~(operand_in ? entry_pick : '0)) | entry_release;
    end
  end

  // --------------------------------------------------------------------------
  // Request order per bus
  // --------------------------------------------------------------------------

  // Position 0 is the oldest operand for the bus, position 1 the next. The
  // bus keeps its own copy of the order from the pushes below and pops its
  // grants itself, so only the entry numbers are kept here. A grant pops at
  // the following edge.
  logic [BUSES_HERE-1:0][LANES-1:0]                    grant_in;
  logic [BUSES_HERE-1:0][OPERANDS-1:0]                 order_valid;
  logic [BUSES_HERE-1:0][OPERANDS-1:0][ENTRY_BITS-1:0] order_entry;
  logic [BUSES_HERE-1:0][1:0]                          pops;
  logic [BUSES_HERE-1:0][LANES-1:0][DATA_BITS-1:0]     send_data;
  logic [BUSES_HERE-1:0][LANES-1:0][1:0]               send_type;

  assign grant_in[0] = row_grant;
  assign grant_in[1] = column_grant;

  always_comb begin
    entry_release = '0;
    for (int b = 0; b < BUSES_HERE; b++) begin
      pops[b] = 2'(grant_in[b][0]);
      if (LANES == 2) begin
        pops[b] = pops[b] + 2'(grant_in[b][LANES-1]);
      end
      if (pops[b] != 2'd0) begin
        entry_release[order_entry[b][0]] = 1'b1;
      end
      if (pops[b] == 2'd2) begin
        entry_release[order_entry[b][1]] = 1'b1;
      end
    end
  end

  // Lane l carries position l whatever the grant, and the bus takes the
  // word of the port it granted. The data leaves from the entry flops
  // through one select, so the grant does not go to the port and back
  // within the cycle.
  logic [BUSES_HERE-1:0][LANES-1:0][OPERANDS-1:0] lane_select;

  always_comb begin
    for (int b = 0; b < BUSES_HERE; b++) begin
      for (int l = 0; l < LANES; l++) begin
        send_data[b][l] = '0;
        send_type[b][l] = '0;
        for (int i = 0; i < OPERANDS; i++) begin
          lane_select[b][l][i] = order_entry[b][l] == ENTRY_BITS'(i);
          if (lane_select[b][l][i]) begin
            send_data[b][l] = send_data[b][l] | entry_data[i];
            send_type[b][l] = send_type[b][l] | entry_type[i];
          end
        end
      end
    end
  end

  // The entry field loads at the first open position whatever the input
  // is, and only the valid bit waits for the decode
  logic [BUSES_HERE-1:0][BUS_PORTS-1:0] new_mask;
  logic [BUSES_HERE-1:0]                push;
  logic [BUSES_HERE-1:0]                push_valid;
  logic [BUSES_HERE-1:0][BUS_PORTS-1:0] push_mask;

  assign new_mask[0] = (core_in_type[1:0] == 2'd1) ? '1 : (BUS_PORTS'(1) << core_in_dest[2:0]);
  assign new_mask[1] = (core_in_type[1:0] == 2'd2) ? '1 : (BUS_PORTS'(1) << core_in_dest[5:3]);
  assign push[0]     = core_in_valid && operand_class && row_operand;
  assign push[1]     = core_in_valid && operand_class && column_operand;

  for (genvar b = 0; b < BUSES_HERE; b++) begin : g_order
    logic [OPERANDS-1:0]                 shifted_valid;
    logic [OPERANDS-1:0][ENTRY_BITS-1:0] shifted_entry;
    logic [OPERANDS-1:0]                 open_position;
    logic [OPERANDS-1:0]                 place;

    always_comb begin
      for (int i = 0; i < OPERANDS; i++) begin
        shifted_valid[i] = 1'b0;
        shifted_entry[i] = order_entry[b][i];
        for (int s = 0; s <= LANES; s++) begin
          if (pops[b] == 2'(s) && i + s < OPERANDS) begin
            shifted_valid[i] = order_valid[b][i + s];
            shifted_entry[i] = order_entry[b][i + s];
          end
        end
      end
      for (int i = 0; i < OPERANDS; i++) begin
        open_position[i] = !shifted_valid[i] && (i == 0 || shifted_valid[i > 0 ? i - 1 : 0]);
        place[i]         = push[b] && open_position[i];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        order_valid[b] <= '0;
      end else begin
        order_valid[b] <= shifted_valid | place;
      end
    end

    always_ff @(posedge core_clk) begin
      for (int i = 0; i < OPERANDS; i++) begin
        order_entry[b][i] <= open_position[i] ? entry_allocation : shifted_entry[i];
      end
    end
  end

  // Each new operand for a bus is announced to it from flops, one cycle
  // after it is written
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= push;
    end
  end

  always_ff @(posedge core_clk) begin
    push_mask <= new_mask;
  end

  assign row_request_valid    = push_valid[0];
  assign row_request_mask     = push_mask[0];
  assign column_request_valid = push_valid[1];
  assign column_request_mask  = push_mask[1];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_send_data[l*DATA_BITS +: DATA_BITS]    = send_data[0][l];
      row_send_type[l*2 +: 2]                    = send_type[0][l];
      column_send_data[l*DATA_BITS +: DATA_BITS] = send_data[1][l];
      column_send_type[l*2 +: 2]                 = send_type[1][l];
    end
  end

  // --------------------------------------------------------------------------
  // Service buffer
  // --------------------------------------------------------------------------

  localparam int SERVICES = SERVICE_BUFFER_DEPTH;

  // Entry 0 is the oldest, so the requests toward the sync manager and the
  // stream unit come straight from flops. Entries move down on a pop.
  logic [SERVICES-1:0]                 service_valid;
  logic [SERVICES-1:0]                 service_shifted_valid;
  logic [SERVICES-1:0]                 service_open;
  logic [SERVICES-1:0]                 service_place;
  logic [SERVICES-1:0]                 service_load;
  logic [SERVICES-1:0][DATA_BITS-1:0]  service_data;
  logic [SERVICES-1:0][TYPE_BITS-1:0]  service_type_stored;
  logic [SERVICES-1:0][TAG_BITS-1:0]   service_tag;
  logic [SERVICES-1:0][DATA_BITS-1:0]  service_data_next;
  logic [SERVICES-1:0][TYPE_BITS-1:0]  service_type_next;
  logic [SERVICES-1:0][TAG_BITS-1:0]   service_tag_next;
  logic [1:0]                          service_pops;

  always_comb begin
    for (int i = 0; i < SERVICES; i++) begin
      service_shifted_valid[i] = 1'b0;
      service_data_next[i]     = core_in_data;
      service_type_next[i]     = core_in_type;
      service_tag_next[i]      = core_in_dest;
      for (int s = 0; s <= 2; s++) begin
        if (service_pops == 2'(s) && i + s < SERVICES) begin
          service_shifted_valid[i] = service_valid[i + s];
          if (s > 0 && service_valid[i + s]) begin
            service_data_next[i] = service_data[i + s];
            service_type_next[i] = service_type_stored[i + s];
            service_tag_next[i]  = service_tag[i + s];
          end
        end
      end
    end
    for (int i = 0; i < SERVICES; i++) begin
      service_open[i]  = !service_shifted_valid[i]
                      && (i == 0 || service_shifted_valid[i > 0 ? i - 1 : 0]);
      service_place[i] = service_in && service_open[i];
      service_load[i]  = (core_in_valid && service_open[i])
                      || (service_pops != 2'd0 && service_shifted_valid[i]);
    end
  end

  for (genvar i = 0; i < SERVICES; i++) begin : g_service_entry
    logic                 entry_clock;
    logic [DATA_BITS-1:0] data_register;
    logic [TYPE_BITS-1:0] type_register;
    logic [TAG_BITS-1:0]  tag_register;

    hub_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (service_load[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_register <= service_data_next[i];
      type_register <= service_type_next[i];
      tag_register  <= service_tag_next[i];
    end

    assign service_data[i]        = data_register;
    assign service_type_stored[i] = type_register;
    assign service_tag[i]         = tag_register;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      service_valid <= '0;
    end else begin
      service_valid <= service_shifted_valid | service_place;
    end
  end

  // Stale write words
  //
  // Once a STREAM_DONE with status 2 has been on core_out for STOP_CYCLES
  // cycles, the core pushes no more words of its tag, so in the next cycle
  // every write word of that tag in the buffer is marked, and the stream
  // unit discards it when it reaches the head, whatever transfer has the tag
  // by then. Only stored entries are compared, which keeps the input pins
  // off the compare.
  logic                      fence_mark;
  logic [TAG_BITS-1:0]       fence_tag;
  logic [SERVICES-1:0]       service_mark;
  logic [SERVICES-1:0]       mark_match;
  logic [SERVICES-1:0]       mark_kept;

  always_comb begin
    for (int i = 0; i < SERVICES; i++) begin
      mark_match[i] = service_type_stored[i] == TYPE_WRITE_DATA && service_tag[i] == fence_tag;
    end
    for (int i = 0; i < SERVICES; i++) begin
      mark_kept[i] = 1'b0;
      for (int s = 0; s <= 2; s++) begin
        if (service_pops == 2'(s) && i + s < SERVICES) begin
          mark_kept[i] = service_mark[i + s] || (fence_mark && mark_match[i + s]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      service_mark <= '0;
    end else begin
      service_mark <= service_shifted_valid & mark_kept;
    end
  end

  // Head and the entry behind it
  logic                 head_present;
  logic                 second_present;
  logic [TYPE_BITS-1:0] head_type;
  logic [TYPE_BITS-1:0] second_type;
  logic                 head_is_sync;
  logic                 head_pair;
  logic                 head_word;
  logic                 head_broken;
  logic                 head_drop;

  assign head_present   = service_valid[0];
  assign second_present = service_valid[1];
  // The raw type is stored and decoded here. Sync requests are the only
  // stored codes below 8, and their low bits give the request kind.
  assign head_type      = service_type_stored[0];
  assign second_type    = service_type_stored[1];
  assign head_is_sync   = head_present && !head_type[3];
  assign head_pair      = head_present && head_type == TYPE_DESCRIPTOR_0
                       && second_present && second_type == TYPE_DESCRIPTOR_1;
  assign head_word      = head_present && head_type == TYPE_WRITE_DATA;

  // Input drops are registered, and the pulse and the credit follow from
  // the flops
  logic input_drop_operand;
  logic input_drop_service;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      input_drop_operand <= 1'b0;
      input_drop_service <= 1'b0;
    end else begin
      input_drop_operand <= operand_drop;
      input_drop_service <= service_drop;
    end
  end

  // A descriptor word 1 without word 0, or a word 0 not followed by word 1,
  // is dropped. It waits one cycle when an input drop takes the pulse.
  assign head_broken = head_present
                    && (head_type == TYPE_DESCRIPTOR_1
                        || (head_type == TYPE_DESCRIPTOR_0 && second_present
                            && second_type != TYPE_DESCRIPTOR_1));
  assign head_drop   = head_broken && !input_drop_operand && !input_drop_service;

  // The descriptor pair is presented from the two oldest entries and both
  // leave together when taken
  assign sync_request_valid     = head_is_sync;
  assign sync_request_kind      = head_type[1:0];
  assign sync_request_object    = service_data[0][OBJECT_BITS-1:0];
  assign stream_request_valid   = head_pair || head_word;
  assign stream_request_is_data = head_word;
  assign stream_request_word0   = service_data[0];
  assign stream_request_word1   = service_data[1];
  assign stream_request_tag     = service_tag[0];
  assign stream_request_stale   = service_mark[0];

  always_comb begin
    service_pops = 2'd0;
    if (head_is_sync && sync_request_take) begin
      service_pops = 2'd1;
    end else if (head_word && stream_request_take) begin
      service_pops = 2'd1;
    end else if (head_pair && stream_request_take) begin
      service_pops = 2'd2;
    end else if (head_drop) begin
      service_pops = 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= input_drop_operand || input_drop_service || head_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Credits to the core
  // --------------------------------------------------------------------------

  // Credit flops reset with the pin, so core_in_credit falls with it
  logic [1:0][2:0] credit_owed;
  logic [1:0][2:0] credit_freed;
  logic [1:0]      credit_next;
  logic [2:0]      credit_delay;
  logic            credit_started;

  assign credit_freed[0] = 3'(pops[0]) + 3'(pops[1]) + 3'(input_drop_operand);
  assign credit_freed[1] = 3'(service_pops) + 3'(input_drop_service);
  assign credit_started  = credit_delay == 3'(CREDIT_START_DELAY - 1);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      credit_next[c] = credit_started && (credit_owed[c] != 3'd0 || credit_freed[c] != 3'd0);
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_delay   <= '0;
      credit_owed[0] <= 3'(OPERANDS);
      credit_owed[1] <= 3'(SERVICES);
      core_in_credit <= '0;
    end else begin
      if (!credit_started) begin
        credit_delay <= credit_delay + 3'd1;
      end
      for (int c = 0; c < 2; c++) begin
        credit_owed[c] <= credit_owed[c] + credit_freed[c] - 3'(credit_next[c]);
      end
      core_in_credit <= credit_next;
    end
  end

  // ==========================================================================
  // Receive side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Crosspoint slots, one per lane of each bus
  // --------------------------------------------------------------------------

  logic [BUSES_HERE-1:0][LANES-1:0]                deliver_in;
  logic [BUSES_HERE-1:0][LANES-1:0][DATA_BITS-1:0] lane_data_in;
  logic [BUSES_HERE-1:0][LANES-1:0][1:0]           lane_type_in;
  logic [BUSES_HERE-1:0][LANES-1:0][2:0]           lane_source_in;
  logic [BUSES_HERE-1:0][LANES-1:0]                slot_full;
  logic [BUSES_HERE-1:0][LANES-1:0][DATA_BITS-1:0] slot_data;
  logic [BUSES_HERE-1:0][LANES-1:0][1:0]           slot_type;
  logic [BUSES_HERE-1:0][LANES-1:0][2:0]           slot_source;
  logic [BUSES_HERE-1:0][LANES-1:0]                slot_leave;
  logic [BUSES_HERE-1:0]                           slot_order;

  assign deliver_in[0] = row_lane_deliver;
  assign deliver_in[1] = column_lane_deliver;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_data_in[0][l]   = row_lane_data[l*DATA_BITS +: DATA_BITS];
      lane_type_in[0][l]   = row_lane_type[l*2 +: 2];
      lane_source_in[0][l] = row_lane_source[l*3 +: 3];
      lane_data_in[1][l]   = column_lane_data[l*DATA_BITS +: DATA_BITS];
      lane_type_in[1][l]   = column_lane_type[l*2 +: 2];
      lane_source_in[1][l] = column_lane_source[l*3 +: 3];
    end
  end

  for (genvar b = 0; b < BUSES_HERE; b++) begin : g_bus_slot
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic slot_clock;

      hub_clock_gate u_gate (
        .clock       (core_clk),
        .enable      (deliver_in[b][l]),
        .test_enable (scan_en),
        .gated_clock (slot_clock)
      );

      logic [DATA_BITS-1:0] data_register;
      logic [1:0]           type_register;
      logic [2:0]           source_register;

      always_ff @(posedge slot_clock) begin
        data_register   <= lane_data_in[b][l];
        type_register   <= lane_type_in[b][l];
        source_register <= lane_source_in[b][l];
      end

      assign slot_data[b][l]   = data_register;
      assign slot_type[b][l]   = type_register;
      assign slot_source[b][l] = source_register;
    end

    // Slot order bit: lane 1 holds the older operand. Slots of one bus fill
    // in lane order within a cycle, and a slot never fills while it leaves.
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        slot_full[b]  <= '0;
        slot_order[b] <= 1'b0;
      end else begin
        slot_full[b] <= (slot_full[b] & ~slot_leave[b]) | deliver_in[b];
        if (LANES == 2) begin
          if (deliver_in[b][0] && slot_full[b][LANES-1] && !slot_leave[b][LANES-1]) begin
            slot_order[b] <= 1'b1;
          end else if (deliver_in[b][LANES-1]) begin
            slot_order[b] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sync slot
  // --------------------------------------------------------------------------

  logic        sync_full;
  logic        sync_leave;
  logic [1:0]  sync_code;
  logic [15:0] sync_data;
  logic        sync_clock;

  hub_clock_gate u_sync_gate (
    .clock       (core_clk),
    .enable      (sync_response_valid),
    .test_enable (scan_en),
    .gated_clock (sync_clock)
  );

  // Only the low type bits are kept, the three response codes differ there
  always_ff @(posedge sync_clock) begin
    sync_code <= sync_response_type[1:0];
    sync_data <= sync_response_data;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sync_full <= 1'b0;
    end else begin
      sync_full <= (sync_full && !sync_leave) || sync_response_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stream slot, two entries
  // --------------------------------------------------------------------------

  logic [1:0]                 delivery_hit;
  logic [1:0]                 stream_write;
  logic [1:0]                 stream_from_second;
  logic                       stream_write_pointer;
  logic                       stream_read_pointer;
  logic [1:0]                 stream_count;
  logic                       stream_leave;
  logic [1:0][DATA_BITS-1:0]  stream_data;
  logic [1:0][1:0]            stream_code;
  logic [1:0][TAG_BITS-1:0]   stream_tag;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (delivery_target_kind[2*c +: 2])
        2'd0:    delivery_hit[c] = delivery_target_index[6*c +: 6] == INDEX_BITS'(INDEX);
        2'd1:    delivery_hit[c] = delivery_target_index[6*c + 3 +: 3] == MY_ROW;
        2'd2:    delivery_hit[c] = delivery_target_index[6*c +: 3] == MY_COLUMN;
        default: delivery_hit[c] = 1'b1;
      endcase
      delivery_hit[c] = delivery_hit[c] && delivery_valid[c];
    end
    // Channel 0 is written ahead of channel 1
    for (int e = 0; e < 2; e++) begin
      stream_from_second[e] = delivery_hit[1] && ((stream_write_pointer ^ delivery_hit[0]) == e[0]);
      stream_write[e]       = (delivery_hit[0] && stream_write_pointer == e[0]) || stream_from_second[e];
    end
  end

  // Only the low type bits are kept, the four delivery codes differ there
  for (genvar e = 0; e < 2; e++) begin : g_stream_entry
    logic entry_clock;

    hub_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (stream_write[e]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [DATA_BITS-1:0] data_register;
    logic [1:0]           code_register;
    logic [TAG_BITS-1:0]  tag_register;

    always_ff @(posedge entry_clock) begin
      if (stream_from_second[e]) begin
        data_register <= delivery_data[DATA_BITS +: DATA_BITS];
        code_register <= delivery_type[5:4];
        tag_register  <= delivery_tag[11:6];
      end else begin
        data_register <= delivery_data[DATA_BITS-1:0];
        code_register <= delivery_type[1:0];
        tag_register  <= delivery_tag[5:0];
      end
    end

    assign stream_data[e] = data_register;
    assign stream_code[e] = code_register;
    assign stream_tag[e]  = tag_register;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stream_write_pointer <= 1'b0;
      stream_read_pointer  <= 1'b0;
      stream_count         <= '0;
    end else begin
      stream_write_pointer <= stream_write_pointer ^ delivery_hit[0] ^ delivery_hit[1];
      stream_read_pointer  <= stream_read_pointer ^ stream_leave;
      stream_count         <= stream_count + 2'(delivery_hit[0]) + 2'(delivery_hit[1])
                            - 2'(stream_leave);
    end
  end

  // --------------------------------------------------------------------------
  // Fence after a STREAM_DONE with status 2
  // --------------------------------------------------------------------------

  // One fence at a time, so a second such STREAM_DONE waits in the slot
  // until the first has marked its words.
  logic [1:0] stream_abort_done;
  logic       head_abort_done;
  logic       stream_hold;
  logic       fence_active;
  logic       fence_last;
  logic [2:0] fence_cycles;

  for (genvar e = 0; e < 2; e++) begin : g_abort_done
    assign stream_abort_done[e] = stream_code[e] == TYPE_STREAM_DONE[1:0]
                               && stream_data[e][1:0] == DONE_RESET_ABORT;
  end

  assign head_abort_done = stream_abort_done[stream_read_pointer];
  assign stream_hold     = fence_active && head_abort_done;
  assign fence_last      = fence_active && fence_cycles == 3'(STOP_CYCLES - 1);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fence_active <= 1'b0;
      fence_cycles <= '0;
      fence_mark   <= 1'b0;
    end else begin
      fence_mark <= fence_last;
      if (stream_leave && head_abort_done) begin
        fence_active <= 1'b1;
        fence_cycles <= '0;
      end else if (fence_active) begin
        fence_active <= !fence_last;
        fence_cycles <= fence_cycles + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stream_leave && head_abort_done) begin
      fence_tag <= stream_tag[stream_read_pointer];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stream_fence_busy <= 1'b0;
    end else begin
      stream_fence_busy <= fence_active || fence_mark
                        || (stream_count != 2'd0 && head_abort_done)
                        || (stream_count == 2'd2 && stream_abort_done[!stream_read_pointer]);
    end
  end

  // --------------------------------------------------------------------------
  // Merge onto core_out
  // --------------------------------------------------------------------------

  logic [1:0][CREDIT_BITS-1:0] out_credit;
  logic [BUSES_HERE-1:0]       bus_ready;
  logic [BUSES_HERE-1:0]       bus_lane;
  logic                        bus_turn;
  logic                        class_turn;
  logic                        pick_column;
  logic                        pick_lane;
  logic                        operand_ready;
  logic                        service_ready;
  logic                        send_operand;
  logic                        send_service;
  logic                        send_any;
  logic [DATA_BITS-1:0]        out_data_next;
  logic [TYPE_BITS-1:0]        out_type_next;
  logic [INDEX_BITS-1:0]       out_src_next;

  always_comb begin
    for (int b = 0; b < BUSES_HERE; b++) begin
      bus_ready[b] = |slot_full[b];
      if (LANES == 2) begin
        bus_lane[b] = slot_full[b][LANES-1] && (!slot_full[b][0] || slot_order[b]);
      end else begin
        bus_lane[b] = 1'b0;
      end
    end
  end

  // Row and column take turns, and so do the two classes
  assign pick_column   = bus_ready[1] && (!bus_ready[0] || bus_turn);
  assign pick_lane     = bus_lane[pick_column];
  assign operand_ready = |bus_ready && out_credit[0] != '0;
  assign service_ready = (sync_full || (stream_count != 2'd0 && !stream_hold)) && out_credit[1] != '0;
  assign send_service  = service_ready && (!operand_ready || class_turn);
  assign send_operand  = operand_ready && !send_service;
  assign send_any      = send_operand || send_service;
  assign sync_leave    = send_service && sync_full;
  assign stream_leave  = send_service && !sync_full;

  always_comb begin
    for (int b = 0; b < BUSES_HERE; b++) begin
      for (int l = 0; l < LANES; l++) begin
        slot_leave[b][l] = send_operand && pick_column == (b == 1) && pick_lane == (l == 1);
      end
    end
  end

  always_comb begin
    if (send_operand) begin
      out_data_next = slot_data[pick_column][pick_lane];
      out_type_next = {2'b00, slot_type[pick_column][pick_lane]};
      if (pick_column) begin
        out_src_next = {slot_source[1][pick_lane], MY_COLUMN};
      end else begin
        out_src_next = {MY_ROW, slot_source[0][pick_lane]};
      end
    end else if (sync_full) begin
      out_data_next = {48'd0, sync_data};
      out_type_next = {2'b01, sync_code};
      out_src_next  = '0;
    end else begin
      out_data_next = stream_data[stream_read_pointer];
      out_type_next = {1'b1,
                       stream_code[stream_read_pointer][0] && !stream_code[stream_read_pointer][1],
                       stream_code[stream_read_pointer]};
      out_src_next  = stream_tag[stream_read_pointer];
    end
  end

  logic out_clock;

  hub_clock_gate u_out_gate (
    .clock       (core_clk),
    .enable      (send_any),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    core_out_data <= out_data_next;
    core_out_type <= out_type_next;
    core_out_src  <= out_src_next;
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      core_out_valid <= 1'b0;
    end else begin
      core_out_valid <= send_any;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_credit <= '0;
      bus_turn   <= 1'b0;
      class_turn <= 1'b0;
    end else begin
      out_credit[0] <= out_credit[0] + CREDIT_BITS'(core_out_credit[0]) - CREDIT_BITS'(send_operand);
      out_credit[1] <= out_credit[1] + CREDIT_BITS'(core_out_credit[1]) - CREDIT_BITS'(send_service);
      if (send_operand) begin
        bus_turn <= !pick_column;
      end
      if (send_any) begin
        class_turn <= send_operand;
      end
    end
  end

  // Freed slots. The buses register the slot credits at their end of the
  // wire, the others are registered here toward their owners.
  assign row_slot_credit    = slot_leave[0];
  assign column_slot_credit = slot_leave[1];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sync_slot_free   <= 1'b0;
      stream_slot_free <= 1'b0;
    end else begin
      sync_slot_free   <= sync_leave;
      stream_slot_free <= stream_leave;
    end
  end

endmodule
