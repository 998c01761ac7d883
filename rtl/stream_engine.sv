// ----------------------------------------------------------------------------
// stream_engine.sv
// One stream transfer, core clock side
// ----------------------------------------------------------------------------

module stream_engine
  import hub_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         operational,
  input  logic         abort_request,
  input  logic         clear,

  // Accepted descriptor
  input  logic         load,
  input  logic [47:0]  load_address,
  input  logic         load_write,
  input  logic [2:0]   load_pattern,
  input  logic [11:0]  load_count_minus1,
  input  logic [7:0]   load_beats_minus1,
  input  logic [23:0]  load_stride,
  input  logic [15:0]  load_scratchpad,
  input  logic [5:0]   load_target,
  input  logic [5:0]   load_requester,
  input  logic [5:0]   load_tag,
  input  logic [15:0]  load_words_low,
  input  logic [15:0]  load_words_high,
  input  logic [5:0]   load_remainder,
  output logic         idle,

  // Write STARTs go out one transfer at a time, in acceptance order
  input  logic         start_allowed,
  output logic         start_pending,

  // Messages toward the delivery channels
  output logic         message_valid,
  output logic [3:0]   message_type,
  output logic [5:0]   message_tag,
  output logic [63:0]  message_data,
  output logic [1:0]   message_kind,
  output logic [5:0]   message_index,
  output logic [7:0]   message_rows,
  output logic [7:0]   message_columns,
  input  logic         message_pop,

  // Read buffer
  output logic         read_request,
  input  logic         read_grant,
  input  logic         read_data_valid,
  input  logic [255:0] read_data,

  // Write gather
  output logic         gather_active,
  output logic [5:0]   gather_tag,
  output logic         gather_enable,
  output logic [5:0]   gather_core,
  output logic         gather_final,
  input  logic         gather_take,
  input  logic         gather_written,
  input  logic [5:0]   write_drained,

  // Memory side
  output logic         transfer_request,
  input  logic         transfer_done,
  input  logic         transfer_error,
  output logic [47:0]  hold_address,
  output logic [23:0]  hold_stride,
  output logic [11:0]  hold_count_minus1,
  output logic [7:0]   hold_beats_minus1,
  output logic         hold_write
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    START   = 3'd1,
    RUN     = 3'd2,
    FINISH  = 3'd3,
    NOTIFY  = 3'd4,
    ABORT   = 3'd5
  } state_t;

  state_t      state;

  // Descriptor
  logic [2:0]  pattern;
  logic [5:0]  target;
  logic [5:0]  requester;
  logic [5:0]  tag;
  logic [15:0] scratchpad;
  logic [15:0] words_low;
  logic [15:0] words_high;
  logic [5:0]  remainder;

  // Progress
  logic [5:0]  start_index;
  logic [6:0]  starts_sent;
  logic [5:0]  notify_index;
  logic [5:0]  notify_core;
  logic        notify_skip;
  logic        notify_last;
  logic [5:0]  block_index;
  logic [10:0] words_left;
  logic [12:0] blocks_left;
  logic [10:0] block_words;
  logic [255:0] beat;
  logic        beat_valid;
  logic [1:0]  beat_word;
  logic        read_pending;
  logic [5:0]  take_beat;
  logic [1:0]  take_lane;
  logic [2:0]  in_flight;
  logic        core_changed;

  // --------------------------------------------------------------------------
  // Pattern mapping
  // --------------------------------------------------------------------------

  function automatic logic [5:0] pattern_mask(input logic [2:0] kind);
    case (kind)
      PATTERN_ROW, PATTERN_COLUMN: pattern_mask = 6'd7;
      PATTERN_ARRAY:               pattern_mask = 6'd63;
      default:                     pattern_mask = 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] core_of(input logic [2:0] kind, input logic [5:0] base, input logic [5:0] index);
    case (kind)
      PATTERN_ROW:    core_of = {base[5:3], index[2:0]};
      PATTERN_COLUMN: core_of = {index[2:0], base[2:0]};
      PATTERN_ARRAY:  core_of = index;
      default:        core_of = base;
    endcase
  endfunction

  logic       broadcast;
  logic [1:0] broadcast_kind;
  logic [5:0] index_mask;

  assign broadcast  = (pattern == PATTERN_BROADCAST_ROW) || (pattern == PATTERN_BROADCAST_COL) || (pattern == PATTERN_BROADCAST);
  assign index_mask = pattern_mask(pattern);

  always_comb begin
    case (pattern)
      PATTERN_BROADCAST_ROW: broadcast_kind = 2'd1;
      PATTERN_BROADCAST_COL: broadcast_kind = 2'd2;
      PATTERN_BROADCAST:     broadcast_kind = 2'd3;
      default:               broadcast_kind = 2'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Message queue, two entries
  // --------------------------------------------------------------------------

  logic        push;
  logic [3:0]  push_type;
  logic [63:0] push_data;
  logic [1:0]  push_kind;
  logic [5:0]  push_index;
  logic [1:0]  queue_count;
  logic        queue_head;
  logic [3:0]  queue_type  [2];
  logic [63:0] queue_data  [2];
  logic [1:0]  queue_kind  [2];
  logic [5:0]  queue_index [2];
  logic        queue_room;
  logic        queue_tail;

  assign queue_room = (queue_count != 2'd2);
  assign queue_tail = queue_head ^ queue_count[0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, message_pop};
      if (message_pop) begin
        queue_head <= !queue_head;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      queue_type[queue_tail]  <= push_type;
      queue_data[queue_tail]  <= push_data;
      queue_kind[queue_tail]  <= push_kind;
      queue_index[queue_tail] <= push_index;
    end
  end

  assign message_valid = (queue_count != 2'd0);
  assign message_type  = queue_type[queue_head];
  assign message_tag   = tag;
  assign message_data  = queue_data[queue_head];
  assign message_kind  = queue_kind[queue_head];
  assign message_index = queue_index[queue_head];

  // Targets as rows and columns
  function automatic logic [15:0] rows_columns(input logic [1:0] kind, input logic [5:0] index);
    logic [7:0] rows;
    logic [7:0] columns;
    rows    = kind[1] ? 8'hFF : (8'd1 << index[5:3]);
    columns = kind[0] ? 8'hFF : (8'd1 << index[2:0]);
    return {rows, columns};
  endfunction

  // The delivery's eligibility reads the head's targets in the cycle after
  // a pop, so they are kept decoded in flops of their own, and cleared
  // while the queue is empty so that they need no valid bit beside them.
  // The next head is the pushed message when the push lands at the new
  // head position, the other entry after a pop, and the same entry
  // otherwise.
  logic [7:0] head_rows;
  logic [7:0] head_columns;
  logic       head_from_push;

  assign head_from_push = push && (queue_count[0] == message_pop);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_rows    <= '0;
      head_columns <= '0;
    end else if (head_from_push) begin
      {head_rows, head_columns} <= rows_columns(push_kind, push_index);
    end else if (message_pop) begin
      if (queue_count == 2'd2) begin
        {head_rows, head_columns} <= rows_columns(queue_kind[!queue_head], queue_index[!queue_head]);
      end else begin
        head_rows    <= '0;
        head_columns <= '0;
      end
    end
  end

  assign message_rows    = head_rows;
  assign message_columns = head_columns;

  // --------------------------------------------------------------------------
  // Message selection
  // --------------------------------------------------------------------------

  logic [15:0] start_words;
  logic        start_last;
  logic        deliver;
  logic        finish_ready;
  logic [1:0]  finish_status;

  assign start_words = (start_index < remainder) ? words_high : words_low;
  assign start_last  = broadcast
                    || (start_index == index_mask)
                    || (words_low == 16'd0 && (start_index + 6'd1) >= remainder);

  assign deliver       = (state == RUN) && !hold_write && beat_valid && queue_room;
  assign finish_ready  = (state == FINISH) && transfer_request && transfer_done && queue_room;
  assign finish_status = transfer_error ? DONE_AXI_ERROR : DONE_OK;

  // Source cores of an ended write, in the order of their STARTs. The
  // requester already has its own STREAM_DONE.
  assign notify_core = core_of(pattern, target, notify_index);
  assign notify_skip = (notify_core == requester);
  assign notify_last = ({1'b0, notify_index} + 7'd1 == starts_sent);

  always_comb begin
    push       = 1'b0;
    push_type  = TYPE_STREAM_DATA;
    push_data  = beat[64*beat_word +: 64];
    push_kind  = broadcast ? broadcast_kind : 2'd0;
    push_index = broadcast ? target : core_of(pattern, target, block_index);
    if (state == ABORT) begin
      push       = queue_room;
      push_type  = TYPE_STREAM_DONE;
      push_data  = {62'd0, DONE_RESET_ABORT};
      push_kind  = 2'd0;
      push_index = requester;
    end else if (state == NOTIFY) begin
      push       = queue_room && !notify_skip;
      push_type  = TYPE_STREAM_DONE;
      push_data  = {61'd0, 1'b1, DONE_RESET_ABORT};
      push_kind  = 2'd0;
      push_index = notify_core;
    end else if (state == START) begin
      push       = queue_room && (start_allowed || !hold_write);
      push_type  = TYPE_STREAM_START;
      push_data  = {31'd0, hold_write, start_words, scratchpad};
      push_kind  = broadcast ? broadcast_kind : 2'd0;
      push_index = broadcast ? target : core_of(pattern, target, start_index);
    end else if (finish_ready) begin
      push       = 1'b1;
      push_type  = TYPE_STREAM_DONE;
      push_data  = {62'd0, finish_status};
      push_kind  = 2'd0;
      push_index = requester;
    end else if (deliver) begin
      push = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Block walk
  // --------------------------------------------------------------------------

  logic step_word;
  logic block_end;

  assign step_word = deliver || (state == RUN && hold_write && gather_take);
  assign block_end = (words_left == 11'd1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state            <= IDLE;
      transfer_request <= 1'b0;
      beat_valid       <= 1'b0;
      read_pending     <= 1'b0;
    end else begin
      // The memory side sees a transfer as a request that rises and falls.
      // An engine is free once its STREAM_DONE has left, so the next
      // request waits here until the done bit of the last one has fallen.
      if (!transfer_request && !transfer_done && (state == START || state == RUN || state == FINISH)) begin
        transfer_request <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (load) begin
            state <= START;
          end
        end
        START: begin
          if (push && start_last) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (step_word && block_end && blocks_left == 13'd1) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finish_ready) begin
            state            <= IDLE;
            transfer_request <= 1'b0;
          end
        end
        NOTIFY: begin
          if ((push || notify_skip) && notify_last) begin
            state <= IDLE;
          end
        end
        default: begin
          if (push) begin
            state <= (hold_write && starts_sent != 7'd0) ? NOTIFY : IDLE;
          end
        end
      endcase

      // A reset of the memory side ends every transfer that has not yet
      // sent its completion.
      if (abort_request && state != IDLE && state != ABORT && state != NOTIFY) begin
        state            <= ABORT;
        transfer_request <= 1'b0;
      end

      // Beat register
      if (read_data_valid) begin
        beat_valid   <= 1'b1;
        read_pending <= 1'b0;
      end else if (read_grant) begin
        read_pending <= 1'b1;
      end
      if (deliver && beat_word == 2'd3) begin
        beat_valid <= 1'b0;
      end
      if (state == ABORT || state == IDLE) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_data_valid) begin
      beat <= read_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || state == IDLE) begin
      beat_word <= '0;
    end else if (deliver) begin
      beat_word <= beat_word + 2'd1;
    end
  end

  assign read_request = (state == RUN) && !hold_write && !beat_valid && !read_pending && !read_data_valid;

  // --------------------------------------------------------------------------
  // Descriptor and counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (load && state == IDLE) begin
      pattern           <= load_pattern;
      target            <= load_target;
      requester         <= load_requester;
      tag               <= load_tag;
      scratchpad        <= load_scratchpad;
      words_low         <= load_words_low;
      words_high        <= load_words_high;
      remainder         <= load_remainder;
      hold_address      <= load_address;
      hold_stride       <= load_stride;
      hold_count_minus1 <= load_count_minus1;
      hold_beats_minus1 <= load_beats_minus1;
      hold_write        <= load_write;
      block_words       <= {1'b0, load_beats_minus1, 2'b11} + 11'd1;
    end
  end

  logic [5:0]  block_index_next;
  logic [10:0] words_left_next;
  logic [12:0] blocks_left_next;

  always_comb begin
    block_index_next = block_index;
    words_left_next  = words_left;
    blocks_left_next = blocks_left;
    if (load && state == IDLE) begin
      block_index_next = '0;
      words_left_next  = {1'b0, load_beats_minus1, 2'b11} + 11'd1;
      blocks_left_next = {1'b0, load_count_minus1} + 13'd1;
    end else if (step_word) begin
      if (block_end) begin
        block_index_next = (block_index + 6'd1) & index_mask;
        words_left_next  = block_words;
        blocks_left_next = blocks_left - 13'd1;
      end else begin
        words_left_next = words_left - 11'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    block_index <= block_index_next;
    words_left  <= words_left_next;
    blocks_left <= blocks_left_next;
    if (load && state == IDLE) begin
      start_index <= '0;
      starts_sent <= '0;
    end else if (state == START && push) begin
      start_index <= start_index + 6'd1;
      starts_sent <= starts_sent + 7'd1;
    end
    if (state == ABORT) begin
      notify_index <= '0;
    end else if (state == NOTIFY && (push || notify_skip)) begin
      notify_index <= notify_index + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Write gather bookkeeping
  // --------------------------------------------------------------------------

  logic       next_core_differs;
  logic       buffer_full;
  logic [5:0] take_beat_next;
  logic [1:0] take_lane_next;
  logic [7:0] region_words_next;
  logic       turn_ends_next;

  assign next_core_differs = (core_of(pattern, target, (block_index + 6'd1) & index_mask) != core_of(pattern, target, block_index));
  assign take_beat_next    = take_beat + 6'((gather_take && take_lane == 2'd3) ? 1 : 0);
  assign take_lane_next    = take_lane + 2'(gather_take);
  assign region_words_next = 8'({take_beat_next, take_lane_next} - {write_drained, 2'b00});

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      take_beat    <= '0;
      take_lane    <= '0;
      in_flight    <= '0;
      core_changed <= 1'b0;
    end else begin
      in_flight <= in_flight + {2'd0, gather_take} - {2'd0, gather_written};
      take_beat <= take_beat_next;
      take_lane <= take_lane_next;
      if (step_word && hold_write && block_end && next_core_differs) begin
        core_changed <= 1'b1;
      end else if (in_flight == 3'd0) begin
        core_changed <= 1'b0;
      end
    end
  end

  // The gather groups sit at the columns, up to the full width away, and
  // each registers its own copy of the signals below, so they come from
  // flops through a few gates. The full flag is registered from the next
  // take count and the drained count of this cycle, so it may hold a take
  // one cycle longer than needed, never less.
  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= region_words_next >= 8'd128;
    end
  end

  always_ff @(posedge clock) begin
    gather_core <= core_of(pattern, target, block_index_next);
  end

  // A group sees this state one cycle late, so its next pick at the port it
  // has just taken from does not count that take. gather_final marks a take
  // that would end the port's turn, either as the last word of a block
  // before another core or of the transfer, or as the word that fills the
  // region, and the group then leaves the turn out for one cycle. Row,
  // column and array blocks always go to another core, single core blocks
  // never.
  assign turn_ends_next = (index_mask != 6'd0) || (blocks_left_next == 13'd1);

  always_ff @(posedge clock) begin
    gather_final <= (words_left_next == 11'd1 && turn_ends_next) || region_words_next >= 8'd127;
  end

  assign gather_active = hold_write && (state == START || state == RUN || state == FINISH) && operational;
  assign gather_enable = hold_write && (state == RUN) && !buffer_full && !core_changed && operational;
  assign gather_tag    = tag;

  assign idle = (state == IDLE) && (queue_count == 2'd0);

  // A write in RUN has only STARTs in its queue
  assign start_pending = (state == START) || (state == RUN && queue_count != 2'd0);

endmodule
