// ----------------------------------------------------------------------------
// stream_unit.sv
// Stream engines, buffers and AXI master
// ----------------------------------------------------------------------------

module stream_unit
  import hub_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   mem_clk,
  input  logic                   mem_reset_n,
  input  logic                   scan_en,

  // Descriptor and write data gather
  input  logic [CORES-1:0]       stream_request_valid,
  input  logic [CORES-1:0]       stream_request_is_data,
  input  logic [64*CORES-1:0]    stream_request_word0,
  input  logic [64*CORES-1:0]    stream_request_word1,
  input  logic [6*CORES-1:0]     stream_request_tag,
  input  logic [CORES-1:0]       stream_request_stale,
  output logic [CORES-1:0]       stream_request_take,

  // Delivery channels
  output logic [1:0]             delivery_valid,
  output logic [7:0]             delivery_type,
  output logic [11:0]            delivery_tag,
  output logic [127:0]           delivery_data,
  output logic [3:0]             delivery_target_kind,
  output logic [11:0]            delivery_target_index,
  input  logic [CORES-1:0]       stream_slot_free,
  input  logic [CORES-1:0]       stream_fence_busy,

  // Management
  output logic                   stream_error_pulse,
  output logic [5:0]             stream_error_core,
  output logic                   discard_pulse,
  output logic                   memory_side_ready,

  // AXI4, mem_clk
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [3:0]             axi_awid,
  output logic [47:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [255:0]           axi_wdata,
  output logic [31:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [3:0]             axi_arid,
  output logic [47:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [3:0]             axi_rid,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------

  // The column gather groups stand apart and make their own copies
  logic reset_n;

  hub_reset_stage u_reset_stage (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .local_reset_n (reset_n)
  );

  // --------------------------------------------------------------------------
  // Shared signals
  // --------------------------------------------------------------------------

  logic                   operational;
  logic                   staying;
  logic                   abort;
  logic                   core_clear;
  logic [ENGINES-1:0]     engine_idle;
  logic [ENGINES-1:0]     gather_active;
  logic [ENGINES-1:0]     engine_gather_active;
  logic [ENGINES-1:0]     start_blocked;
  logic [6*ENGINES-1:0]   gather_tag;
  logic [ENGINES-1:0]     gather_enable;
  logic [6*ENGINES-1:0]   gather_core;
  logic [ENGINES-1:0]     gather_final;

  // --------------------------------------------------------------------------
  // Gather, first stage: one register per column of ports
  // --------------------------------------------------------------------------

  logic [7:0]             entry_valid;
  logic [5:0]             entry_port    [8];
  logic [7:0]             entry_is_data;
  logic [7:0]             entry_keep;
  logic [63:0]            entry_word0   [8];
  logic [63:0]            entry_word1   [8];
  logic [5:0]             entry_tag     [8];
  logic [7:0]             entry_taken;
  logic [ENGINES-1:0]     group_engine_take [8];
  logic [7:0]             group_fence_busy;

  for (genvar column = 0; column < 8; column++) begin : g_group
    logic [7:0]   valid;
    logic [7:0]   is_data;
    logic [511:0] word0;
    logic [511:0] word1;
    logic [47:0]  tag;
    logic [7:0]   stale;
    logic [7:0]   take;
    logic [7:0]   fence;

    for (genvar row = 0; row < 8; row++) begin : g_row
      localparam int PORT = 8 * row + column;

      assign valid[row]            = stream_request_valid[PORT];
      assign is_data[row]          = stream_request_is_data[PORT];
      assign word0[64*row +: 64]   = stream_request_word0[64*PORT +: 64];
      assign word1[64*row +: 64]   = stream_request_word1[64*PORT +: 64];
      assign tag[6*row +: 6]       = stream_request_tag[6*PORT +: 6];
      assign stale[row]            = stream_request_stale[PORT];
      assign fence[row]            = stream_fence_busy[PORT];
      assign stream_request_take[PORT] = take[row];
    end

    stream_gather_group #(.COLUMN(column)) u_group (
      .clock           (core_clk),
      .group_reset_n   (core_reset_n),
      .test_enable     (scan_en),
      .request_valid   (valid),
      .request_is_data (is_data),
      .request_word0   (word0),
      .request_word1   (word1),
      .request_tag     (tag),
      .request_stale   (stale),
      .request_take    (take),
      .port_fence_busy (fence),
      .fence_busy      (group_fence_busy[column]),
      .gather_active   (gather_active),
      .gather_tag      (gather_tag),
      .gather_enable   (gather_enable),
      .gather_core     (gather_core),
      .gather_final    (gather_final),
      .engine_take     (group_engine_take[column]),
      .entry_valid     (entry_valid[column]),
      .entry_port      (entry_port[column]),
      .entry_is_data   (entry_is_data[column]),
      .entry_keep      (entry_keep[column]),
      .entry_word0     (entry_word0[column]),
      .entry_word1     (entry_word1[column]),
      .entry_tag       (entry_tag[column]),
      .entry_taken     (entry_taken[column])
    );
  end

  logic [ENGINES-1:0] engine_take;

  always_comb begin
    engine_take = '0;
    for (int column = 0; column < 8; column++) begin
      engine_take = engine_take | group_engine_take[column];
    end
  end

  // --------------------------------------------------------------------------
  // Gather, second stage
  // --------------------------------------------------------------------------

  logic        descriptor_busy;
  logic [7:0]  group_eligible;
  logic [2:0]  last_group;
  logic        group_pick_valid;
  logic [2:0]  group_pick;
  logic        second_valid;
  logic        second_is_data;
  logic        second_keep;
  logic [5:0]  second_port;
  logic [63:0] second_word0;
  logic [63:0] second_word1;
  logic [1:0]  second_engine;

  // A group register taken in the last cycle still shows its old entry.
  for (genvar column = 0; column < 8; column++) begin : g_group_eligible
    assign group_eligible[column] = entry_valid[column]
                                 && !entry_taken[column]
                                 && (entry_is_data[column] || !descriptor_busy);
  end

  logic [7:0] group_grant;
  logic [7:0] unused_group_grant;

  assign unused_group_grant = group_grant;

  stream_round_robin #(.WIDTH(8)) u_group_pick (
    .request (group_eligible),
    .last    (last_group),
    .valid   (group_pick_valid),
    .grant   (group_grant),
    .index   (group_pick)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      entry_taken   <= '0;
      last_group    <= '0;
      second_valid  <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      entry_taken   <= '0;
      second_valid  <= group_pick_valid;

      // A kept word that reaches here after the core side has left RUN is
      // not written, and counts as discarded.
      discard_pulse <= second_valid && second_is_data && (!second_keep || !operational);

      if (group_pick_valid) begin
        entry_taken[group_pick] <= 1'b1;
        last_group              <= group_pick;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (group_pick_valid) begin
      second_is_data <= entry_is_data[group_pick];
      second_keep    <= entry_keep[group_pick];
      second_port    <= entry_port[group_pick];
      second_word0   <= entry_word0[group_pick];
      second_word1   <= entry_word1[group_pick];
      second_engine  <= entry_tag[group_pick][5:4];
    end
  end

  // Write words kept at the first stage always find their buffer space,
  // because the engine counted them against it when they were taken.
  logic               write_valid;
  logic [ENGINES-1:0] engine_written;

  assign write_valid = second_valid && second_is_data && second_keep;

  for (genvar e = 0; e < ENGINES; e++) begin : g_written
    assign engine_written[e] = write_valid && second_engine == e[1:0];
  end

  // --------------------------------------------------------------------------
  // Descriptor decode, one descriptor at a time
  // --------------------------------------------------------------------------

  logic        decode_start;
  logic [2:0]  decode_step;
  logic [5:0]  requester;
  logic [63:0] word0;
  logic [63:0] word1;

  logic [2:0]  pattern;
  logic        write;
  logic [12:0] block_count;
  logic [8:0]  block_beats;
  logic        format_error;
  logic [12:0] quotient;
  logic [8:0]  beats_held;
  logic [5:0]  remainder;
  logic [16:0] partial_low;
  logic [17:0] partial_high;
  logic [21:0] product;
  logic [23:0] words_high;
  logic        size_error;

  assign decode_start = second_valid && !second_is_data;
  assign pattern      = word0[50:48];
  assign write        = word0[51];
  assign block_count  = {1'b0, word0[63:52]} + 13'd1;
  assign block_beats  = {1'b0, word1[7:0]} + 9'd1;

  always_ff @(posedge core_clk) begin
    if (decode_start) begin
      requester <= second_port;
      word0     <= second_word0;
      word1     <= second_word1;
    end
  end

  // Step 1: blocks per core and format checks
  always_ff @(posedge core_clk) begin
    if (decode_step == 3'd1) begin
      beats_held   <= block_beats;
      format_error <= (pattern == 3'd7)
                   || (write && pattern >= PATTERN_BROADCAST_ROW)
                   || (word0[4:0] != 5'd0)
                   || (word1[12:8] != 5'd0);
      case (pattern)
        PATTERN_ROW, PATTERN_COLUMN: begin
          quotient  <= block_count >> 3;
          remainder <= {3'd0, block_count[2:0]};
        end
        PATTERN_ARRAY: begin
          quotient  <= block_count >> 6;
          remainder <= block_count[5:0];
        end
        default: begin
          quotient  <= block_count;
          remainder <= '0;
        end
      endcase
    end
  end

  // Steps 2 and 3: beats per core, the product split over two cycles
  always_ff @(posedge core_clk) begin
    if (decode_step == 3'd2) begin
      partial_low  <= quotient * beats_held[3:0];
      partial_high <= quotient * beats_held[8:4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (decode_step == 3'd3) begin
      product <= {5'd0, partial_low} + {partial_high, 4'd0};
    end
  end

  // Step 4: the larger count must fit the 16-bit count of STREAM_START
  always_ff @(posedge core_clk) begin
    if (decode_step == 3'd4) begin
      words_high <= {product, 2'b00} + ((remainder != 6'd0) ? {13'd0, block_beats, 2'b00} : 24'd0);
    end
  end

  assign size_error = (words_high[23:16] != 8'd0);

  // Reserved bits of word 1 are ignored
  logic [9:0] unused_reserved;

  assign unused_reserved = word1[63:54];

  // --------------------------------------------------------------------------
  // Engine allocation and STREAM_ACCEPT
  // --------------------------------------------------------------------------

  logic               answer_valid;
  logic               answer_accepted;
  logic               answer_error;
  logic [1:0]         answer_engine;
  logic [3:0]         sequence_number [ENGINES];
  logic               answer_pop;
  logic [ENGINES-1:0] engine_load;
  logic               free_found;
  logic [1:0]         free_engine;

  always_comb begin
    free_found  = 1'b0;
    free_engine = 2'd0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_idle[e]) begin
        free_found  = 1'b1;
        free_engine = e[1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      decode_step     <= '0;
      descriptor_busy <= 1'b0;
      answer_valid    <= 1'b0;
    end else begin
      if (group_pick_valid && !entry_is_data[group_pick]) begin
        descriptor_busy <= 1'b1;
      end
      if (decode_start) begin
        decode_step <= 3'd1;
      end else if (decode_step != 3'd0 && decode_step != 3'd5 && decode_step != 3'd6) begin
        decode_step <= decode_step + 3'd1;
      end else if (decode_step == 3'd5) begin
        decode_step  <= 3'd6;
        answer_valid <= 1'b1;
      end
      if (answer_pop) begin
        answer_valid    <= 1'b0;
        decode_step     <= '0;
        descriptor_busy <= 1'b0;
      end
    end
  end

  // The answer's target as a row and a column for the delivery, set with
  // answer_valid and cleared with it
  logic [7:0] answer_row;
  logic [7:0] answer_column;

  always_ff @(posedge core_clk) begin
    if (!reset_n || answer_pop) begin
      answer_row    <= '0;
      answer_column <= '0;
    end else if (decode_step == 3'd5) begin
      answer_row    <= 8'd1 << requester[5:3];
      answer_column <= 8'd1 << requester[2:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (decode_step == 3'd5) begin
      answer_error  <= format_error || size_error;
      answer_engine <= free_engine;
    end
  end

  // Engines are counted busy when the memory side is not ready, so no
  // transfer starts before the reset handshake has completed. The answer
  // may wait many cycles for the delivery, and it turns busy when the core
  // side leaves RUN meanwhile, because an engine loaded after the one-cycle
  // abort would wait for the memory side for good.
  always_ff @(posedge core_clk) begin
    if (decode_step == 3'd5) begin
      answer_accepted <= !format_error && !size_error && free_found && staying;
    end else if (!staying) begin
      answer_accepted <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write START order
  // --------------------------------------------------------------------------

  // Cores push write words in the order of their STARTs, and each write
  // takes its words block by block. If two writes over the same cores
  // reached two cores in opposite orders, each would wait for the other,
  // so write STARTs go out one transfer at a time, in acceptance order.
  logic [1:0]         order_engine [ENGINES];
  logic [2:0]         order_count;
  logic [1:0]         order_head;
  logic [1:0]         order_tail;
  logic               order_push;
  logic               order_pop;
  logic [ENGINES-1:0] start_allowed;
  logic [ENGINES-1:0] start_pending;

  assign order_push = answer_pop && answer_accepted && write;
  assign order_pop  = (order_count != 3'd0) && !start_pending[order_engine[order_head]];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      order_count   <= '0;
      order_head    <= '0;
      order_tail    <= '0;
      start_allowed <= '0;
    end else begin
      order_count <= order_count + {2'd0, order_push} - {2'd0, order_pop};
      if (order_push) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      for (int e = 0; e < ENGINES; e++) begin
        start_allowed[e] <= (order_count != 3'd0) && !order_pop && order_engine[order_head] == e[1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (order_push) begin
      order_engine[order_tail] <= answer_engine;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_sequence
    assign engine_load[e] = answer_pop && answer_accepted && answer_engine == e[1:0];

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        sequence_number[e] <= '0;
      end else if (engine_load[e]) begin
        sequence_number[e] <= sequence_number[e] + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]    message_valid;
  logic [4*ENGINES-1:0]  message_type;
  logic [6*ENGINES-1:0]  message_tag;
  logic [64*ENGINES-1:0] message_data;
  logic [2*ENGINES-1:0]  message_kind;
  logic [6*ENGINES-1:0]  message_index;
  logic [8*ENGINES-1:0]  message_rows;
  logic [8*ENGINES-1:0]  message_columns;
  logic [ENGINES-1:0]    message_pop;

  logic [ENGINES-1:0]    read_request;
  logic [ENGINES-1:0]    read_grant;
  logic [ENGINES-1:0]    read_available;
  logic                  read_data_valid;
  logic [1:0]            read_data_engine;
  logic [255:0]          read_data;
  logic [6*ENGINES-1:0]  write_drained;

  logic [ENGINES-1:0]    transfer_request;
  logic [ENGINES-1:0]    transfer_done;
  logic [ENGINES-1:0]    transfer_error;
  logic [48*ENGINES-1:0] hold_address;
  logic [24*ENGINES-1:0] hold_stride;
  logic [12*ENGINES-1:0] hold_count_minus1;
  logic [8*ENGINES-1:0]  hold_beats_minus1;
  logic [ENGINES-1:0]    hold_write;

  logic [ENGINES-1:0]    unused_read_available;

  assign unused_read_available = read_available;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    stream_engine u_engine (
      .clock             (core_clk),
      .reset_n           (reset_n),
      .operational       (operational),
      .abort_request     (abort),
      .clear             (core_clear),
      .load              (engine_load[e]),
      .load_address      (word0[47:0]),
      .load_write        (write),
      .load_pattern      (pattern),
      .load_count_minus1 (word0[63:52]),
      .load_beats_minus1 (word1[7:0]),
      .load_stride       (word1[31:8]),
      .load_scratchpad   (word1[47:32]),
      .load_target       (word1[53:48]),
      .load_requester    (requester),
      .load_tag          ({e[1:0], sequence_number[e]}),
      .load_words_low    ({product[13:0], 2'b00}),
      .load_words_high   (words_high[15:0]),
      .load_remainder    (remainder),
      .idle              (engine_idle[e]),
      .start_allowed     (start_allowed[e] && !start_blocked[e]),
      .start_pending     (start_pending[e]),
      .message_valid     (message_valid[e]),
      .message_type      (message_type[4*e +: 4]),
      .message_tag       (message_tag[6*e +: 6]),
      .message_data      (message_data[64*e +: 64]),
      .message_kind      (message_kind[2*e +: 2]),
      .message_index     (message_index[6*e +: 6]),
      .message_rows      (message_rows[8*e +: 8]),
      .message_columns   (message_columns[8*e +: 8]),
      .message_pop       (message_pop[e]),
      .read_request      (read_request[e]),
      .read_grant        (read_grant[e]),
      .read_data_valid   (read_data_valid && read_data_engine == e[1:0]),
      .read_data         (read_data),
      .gather_active     (engine_gather_active[e]),
      .gather_tag        (gather_tag[6*e +: 6]),
      .gather_enable     (gather_enable[e]),
      .gather_core       (gather_core[6*e +: 6]),
      .gather_final      (gather_final[e]),
      .gather_take       (engine_take[e]),
      .gather_written    (engine_written[e]),
      .write_drained     (write_drained[6*e +: 6]),
      .transfer_request  (transfer_request[e]),
      .transfer_done     (transfer_done[e]),
      .transfer_error    (transfer_error[e]),
      .hold_address      (hold_address[48*e +: 48]),
      .hold_stride       (hold_stride[24*e +: 24]),
      .hold_count_minus1 (hold_count_minus1[12*e +: 12]),
      .hold_beats_minus1 (hold_beats_minus1[8*e +: 8]),
      .hold_write        (hold_write[e])
    );
  end

  // --------------------------------------------------------------------------
  // Tags of ended transfers
  // --------------------------------------------------------------------------

  // A tag comes round after 16 transfers of an engine. The tags of transfers
  // ended by a memory reset, reads as well as writes, are held until every
  // engine has sent its STREAM_DONEs, every port has sent them on and marked
  // the stale words behind them, and the port flags have been quiet for
  // QUIET_CYCLES. The flags reach here up to four cycles after a STREAM_DONE
  // leaves its engine, which the quiet count covers. The abort itself
  // restarts the count, since the tags it holds would otherwise be released
  // by a count that ended before it. A transfer loaded with a held tag sends
  // no write START and gathers nothing until then.
  localparam int QUIET_CYCLES = 8;

  logic [15:0]        held_tags [ENGINES];
  logic [ENGINES-1:0] notifying;
  logic [ENGINES-1:0] load_blocked;
  logic               fence_busy;
  logic [3:0]         quiet_cycles;
  logic               release_tags;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fence_busy   <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      fence_busy <= |group_fence_busy;
      if (fence_busy || notifying != '0 || abort) begin
        quiet_cycles <= '0;
      end else if (!release_tags) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end
    end
  end

  assign release_tags = (quiet_cycles == 4'(QUIET_CYCLES));

  for (genvar e = 0; e < ENGINES; e++) begin : g_held
    logic transfer_ended;

    // The abort may come before the last STARTs have left, and the engine
    // sends its STREAM_DONEs after them. A read's STREAM_DONE starts a port
    // fence too, which must not fall on a later write's words.
    assign transfer_ended = abort && !engine_idle[e];

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        notifying[e] <= 1'b0;
      end else if (transfer_ended) begin
        notifying[e] <= 1'b1;
      end else if (engine_idle[e]) begin
        notifying[e] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        held_tags[e] <= '0;
      end else if (transfer_ended) begin
        held_tags[e][sequence_number[e] - 4'd1] <= 1'b1;
      end else if (release_tags) begin
        held_tags[e] <= '0;
      end
    end

    // Registered a cycle ahead of the load, which no abort can come near
    always_ff @(posedge core_clk) begin
      load_blocked[e] <= held_tags[e][sequence_number[e]];
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        start_blocked[e] <= 1'b0;
      end else if (engine_load[e]) begin
        start_blocked[e] <= load_blocked[e];
      end else if (held_tags[e] == '0) begin
        start_blocked[e] <= 1'b0;
      end
    end
  end

  assign gather_active = engine_gather_active & ~start_blocked;

  // --------------------------------------------------------------------------
  // Delivery
  // --------------------------------------------------------------------------

  logic [ENGINES:0]        source_pop;

  assign answer_pop  = source_pop[0];
  assign message_pop = source_pop[ENGINES:1];

  stream_delivery u_delivery (
    .clock                 (core_clk),
    .reset_n               (reset_n),
    .source_valid          ({message_valid, answer_valid}),
    .source_type           ({message_type, TYPE_STREAM_ACCEPT}),
    .source_tag            ({message_tag, answer_accepted ? {answer_engine, sequence_number[answer_engine]} : 6'd0}),
    .source_data           ({message_data, {62'd0, answer_error, answer_accepted}}),
    .source_kind           ({message_kind, 2'd0}),
    .source_index          ({message_index, requester}),
    .source_rows           ({message_rows, answer_row}),
    .source_columns        ({message_columns, answer_column}),
    .source_pop            (source_pop),
    .delivery_valid        (delivery_valid),
    .delivery_type         (delivery_type),
    .delivery_tag          (delivery_tag),
    .delivery_data         (delivery_data),
    .delivery_target_kind  (delivery_target_kind),
    .delivery_target_index (delivery_target_index),
    .stream_slot_free      (stream_slot_free),
    .stream_error_pulse    (stream_error_pulse),
    .stream_error_core     (stream_error_core)
  );

  // --------------------------------------------------------------------------
  // Buffers and clock crossing
  // --------------------------------------------------------------------------

  logic                  mem_idle;
  logic                  mem_run;
  logic                  mem_clear;
  logic                  fill_valid;
  logic [1:0]            fill_engine;
  logic [255:0]          fill_data;
  logic [6*ENGINES-1:0]  fill_space;
  logic                  drain_valid;
  logic [1:0]            drain_engine;
  logic [255:0]          drain_data;
  logic [6*ENGINES-1:0]  drain_available;
  logic [ENGINES-1:0]    mem_transfer_request;
  logic [ENGINES-1:0]    mem_transfer_done;
  logic [ENGINES-1:0]    mem_transfer_error;

  stream_buffer u_buffer (
    .core_clk             (core_clk),
    .core_reset_n         (reset_n),
    .core_idle            (&engine_idle),
    .core_operational     (operational),
    .core_staying         (staying),
    .core_abort           (abort),
    .core_clear           (core_clear),
    .read_request         (read_request),
    .read_available       (read_available),
    .read_grant           (read_grant),
    .read_data_valid      (read_data_valid),
    .read_data_engine     (read_data_engine),
    .read_data            (read_data),
    .write_valid          (write_valid && operational),
    .write_engine         (second_engine),
    .write_data           (second_word0),
    .write_drained        (write_drained),
    .transfer_request     (transfer_request),
    .transfer_done        (transfer_done),
    .transfer_error       (transfer_error),
    .mem_clk              (mem_clk),
    .mem_reset_n          (mem_reset_n),
    .mem_idle             (mem_idle),
    .mem_run              (mem_run),
    .mem_clear            (mem_clear),
    .fill_valid           (fill_valid),
    .fill_engine          (fill_engine),
    .fill_data            (fill_data),
    .fill_space           (fill_space),
    .drain_valid          (drain_valid),
    .drain_engine         (drain_engine),
    .drain_data           (drain_data),
    .drain_available      (drain_available),
    .mem_transfer_request (mem_transfer_request),
    .mem_transfer_done    (mem_transfer_done),
    .mem_transfer_error   (mem_transfer_error)
  );

  assign memory_side_ready = operational;

  axi_master u_axi (
    .clock             (mem_clk),
    .reset_n           (mem_reset_n),
    .run               (mem_run),
    .clear             (mem_clear),
    .idle              (mem_idle),
    .transfer_request  (mem_transfer_request),
    .transfer_done     (mem_transfer_done),
    .transfer_error    (mem_transfer_error),
    .hold_address      (hold_address),
    .hold_stride       (hold_stride),
    .hold_count_minus1 (hold_count_minus1),
    .hold_beats_minus1 (hold_beats_minus1),
    .hold_write        (hold_write),
    .fill_valid        (fill_valid),
    .fill_engine       (fill_engine),
    .fill_data         (fill_data),
    .fill_space        (fill_space),
    .drain_valid       (drain_valid),
    .drain_engine      (drain_engine),
    .drain_data        (drain_data),
    .drain_available   (drain_available),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

endmodule
