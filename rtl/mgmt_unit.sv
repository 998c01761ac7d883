// ----------------------------------------------------------------------------
// mgmt_unit.sv
// Management link, registers, counters and event packets
// ----------------------------------------------------------------------------

module mgmt_unit
  import hub_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              scan_en,

  // Management link
  input  logic              mgmt_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       mgmt_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              mgmt_in_ready,
  output logic              mgmt_out_valid,
  output logic [63:0]       mgmt_out_data,
  input  logic              mgmt_out_ready,

  // Configuration
  output logic [7:0]        config_divert_cycles,
  output logic [7:0]        config_passed_over_cycles,

  // Error reports
  input  logic [CORES-1:0]  drop_pulse,
  input  logic              sync_error_pulse,
  input  logic [5:0]        sync_error_core,
  input  logic              stream_error_pulse,
  input  logic [5:0]        stream_error_core,
  input  logic              discard_pulse,

  // Object table
  output logic              object_request_valid,
  output logic              object_request_write,
  output logic [9:0]        object_request_index,
  output logic [1:0]        object_request_kind,
  output logic [6:0]        object_request_target,
  input  logic              object_request_ready,
  input  logic              object_response_valid,
  input  logic [33:0]       object_response_entry,

  // Status
  input  logic              sync_sweep_busy,
  input  logic              memory_side_ready
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_WRITE_DATA,
    STATE_READ,
    STATE_OBJECT,
    STATE_OBJECT_WAIT,
    STATE_RESPOND
  } state_t;

  localparam int REGISTERS = 10;

  localparam int SELECT_ID             = 0;
  localparam int SELECT_SIZES          = 1;
  localparam int SELECT_DIVERT_CYCLES  = 2;
  localparam int SELECT_PASSED_OVER    = 3;
  localparam int SELECT_EVENT_ENABLE   = 4;
  localparam int SELECT_DROPPED        = 5;
  localparam int SELECT_SYNC_ERRORS    = 6;
  localparam int SELECT_STREAM_ERRORS  = 7;
  localparam int SELECT_DISCARDED      = 8;
  localparam int SELECT_RESET_STATUS   = 9;

  localparam logic [31:0] SIZES = {4'd0, 4'(STREAM_SLOT_DEPTH), 4'(ENGINES), 8'(QUEUE_ENTRIES), 4'(SERVICE_BUFFER_DEPTH), 4'(operand_buffer_depth(LANES)), 2'd0, 2'(LANES)};

  // Only the opcode and bits 24:0 are kept. No header field and no
  // writable register reaches above bit 24.
  logic [28:0]          link_word_in;
  logic                 word_valid;
  logic [28:0]          word;
  logic                 word_pop;
  logic [3:0]           opcode;
  logic [24:0]          payload;

  state_t               state;
  logic [15:0]          command_address;
  logic [REGISTERS-1:0] select;
  logic [REGISTERS-1:0] select_next;
  logic [REGISTERS-1:0] read_clear;
  logic                 write_strobe;

  logic [7:0]           cycles_written;
  logic [2:0]           event_enable;
  logic [31:0]          dropped_operands;
  logic [31:0]          sync_errors;
  logic [31:0]          stream_errors;
  logic [31:0]          discarded_words;
  logic [31:0]          read_value;

  logic [CORES-1:0]     drop_seen;
  logic                 sync_error_seen;
  logic [5:0]           sync_error_core_seen;
  logic                 stream_error_seen;
  logic [5:0]           stream_error_core_seen;
  logic                 discard_seen;
  logic                 sweep_busy_seen;
  logic                 memory_ready_seen;
  logic                 object_response_seen;
  logic [33:0]          object_entry_seen;
  logic [6:0]           drop_count;

  logic [63:0]          response_header;
  logic [63:0]          response_data;
  logic                 response_phase;
  logic                 event_valid;
  logic [63:0]          event_word;
  logic                 event_pop;
  logic                 push_valid;
  logic [63:0]          push_word;
  logic                 push_ready;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // Clears the link's ready and valid flops asynchronously, the rest on
  // the clock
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
  // Input link
  // ==========================================================================

  assign link_word_in = {mgmt_in_data[63:60], mgmt_in_data[24:0]};

  mgmt_link_in #(
    .WIDTH (29)
  ) u_link_in (
    .core_clk      (core_clk),
    .core_reset_n  (reset_n),
    .mgmt_in_valid (mgmt_in_valid),
    .mgmt_in_word  (link_word_in),
    .mgmt_in_ready (mgmt_in_ready),
    .word_valid    (word_valid),
    .word          (word),
    .word_pop      (word_pop)
  );

  assign opcode  = word[28:25];
  assign payload = word[24:0];

  // ==========================================================================
  // Unit inputs
  // ==========================================================================

  // Every report arrives over a long wire, so it is registered here first.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drop_seen            <= '0;
      sync_error_seen      <= 1'b0;
      stream_error_seen    <= 1'b0;
      discard_seen         <= 1'b0;
      sweep_busy_seen      <= 1'b0;
      memory_ready_seen    <= 1'b0;
      object_response_seen <= 1'b0;
    end else begin
      drop_seen            <= drop_pulse;
      sync_error_seen      <= sync_error_pulse;
      stream_error_seen    <= stream_error_pulse;
      discard_seen         <= discard_pulse;
      sweep_busy_seen      <= sync_sweep_busy;
      memory_ready_seen    <= memory_side_ready;
      object_response_seen <= object_response_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sync_error_core_seen   <= sync_error_core;
    stream_error_core_seen <= stream_error_core;
    object_entry_seen      <= object_response_entry;
  end

  mgmt_popcount u_drop_count (
    .core_clk     (core_clk),
    .core_reset_n (reset_n),
    .bits         (drop_seen),
    .count        (drop_count)
  );

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  assign select_next[SELECT_ID]            = (payload[15:0] == REG_ID);
  assign select_next[SELECT_SIZES]         = (payload[15:0] == REG_SIZES);
  assign select_next[SELECT_DIVERT_CYCLES] = (payload[15:0] == REG_DIVERT_CYCLES);
  assign select_next[SELECT_PASSED_OVER]   = (payload[15:0] == REG_PASSED_OVER);
  assign select_next[SELECT_EVENT_ENABLE]  = (payload[15:0] == REG_EVENT_ENABLE);
  assign select_next[SELECT_DROPPED]       = (payload[15:0] == REG_DROPPED_OPERANDS);
  assign select_next[SELECT_SYNC_ERRORS]   = (payload[15:0] == REG_SYNC_ERRORS);
  assign select_next[SELECT_STREAM_ERRORS] = (payload[15:0] == REG_STREAM_ERRORS);
  assign select_next[SELECT_DISCARDED]     = (payload[15:0] == REG_DISCARDED_WORDS);
  assign select_next[SELECT_RESET_STATUS]  = (payload[15:0] == REG_RESET_STATUS);

  assign word_pop = word_valid & ((state == STATE_HEADER) | (state == STATE_WRITE_DATA));

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state                <= STATE_HEADER;
      object_request_valid <= 1'b0;
      response_phase       <= 1'b0;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (word_valid) begin
            case (opcode)
              MGMT_REGISTER_WRITE: begin
                state <= STATE_WRITE_DATA;
              end
              MGMT_REGISTER_READ: begin
                state <= STATE_READ;
              end
              MGMT_OBJECT_WRITE,
              MGMT_OBJECT_READ: begin
                state                <= STATE_OBJECT;
                object_request_valid <= 1'b1;
              end
              default: begin
                state <= STATE_HEADER;
              end
            endcase
          end
        end
        STATE_WRITE_DATA: begin
          if (word_valid) begin
            state <= STATE_HEADER;
          end
        end
        STATE_READ: begin
          state <= STATE_RESPOND;
        end
        STATE_OBJECT: begin
          if (object_request_ready) begin
            object_request_valid <= 1'b0;
            state                <= object_request_write ? STATE_HEADER : STATE_OBJECT_WAIT;
          end
        end
        STATE_OBJECT_WAIT: begin
          if (object_response_seen) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (push_ready) begin
            response_phase <= ~response_phase;
            if (response_phase) begin
              state <= STATE_HEADER;
            end
          end
        end
        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  // Header fields
  always_ff @(posedge core_clk) begin
    if ((state == STATE_HEADER) & word_valid) begin
      command_address       <= payload[15:0];
      select                <= select_next;
      object_request_write  <= (opcode == MGMT_OBJECT_WRITE);
      object_request_index  <= payload[9:0];
      object_request_kind   <= payload[17:16];
      object_request_target <= payload[24:18];
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  assign write_strobe = (state == STATE_WRITE_DATA) & word_valid;

  // A written 0 is stored as 1, because the buses compare a count
  // against these values and must never match in the first cycle.
  assign cycles_written = (payload[7:0] == 8'd0) ? 8'd1 : payload[7:0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      config_divert_cycles      <= 8'(DIVERT_CYCLES_RESET);
      config_passed_over_cycles <= 8'(PASSED_OVER_RESET);
      event_enable              <= 3'b111;
    end else if (write_strobe) begin
      if (select[SELECT_DIVERT_CYCLES]) begin
        config_divert_cycles <= cycles_written;
      end
      if (select[SELECT_PASSED_OVER]) begin
        config_passed_over_cycles <= cycles_written;
      end
      if (select[SELECT_EVENT_ENABLE]) begin
        event_enable <= payload[2:0];
      end
    end
  end

  // Counters clear when read and saturate. The increment of the read cycle
  // is kept, so no report is lost between two reads.
  assign read_clear = (state == STATE_READ) ? select : '0;

  mgmt_counter #(
    .STEP_BITS (7)
  ) u_dropped_operands (
    .core_clk     (core_clk),
    .core_reset_n (reset_n),
    .clear        (read_clear[SELECT_DROPPED]),
    .step         (drop_count),
    .value        (dropped_operands)
  );

  mgmt_counter #(
    .STEP_BITS (1)
  ) u_sync_errors (
    .core_clk     (core_clk),
    .core_reset_n (reset_n),
    .clear        (read_clear[SELECT_SYNC_ERRORS]),
    .step         (sync_error_seen),
    .value        (sync_errors)
  );

  mgmt_counter #(
    .STEP_BITS (1)
  ) u_stream_errors (
    .core_clk     (core_clk),
    .core_reset_n (reset_n),
    .clear        (read_clear[SELECT_STREAM_ERRORS]),
    .step         (stream_error_seen),
    .value        (stream_errors)
  );

  mgmt_counter #(
    .STEP_BITS (1)
  ) u_discarded_words (
    .core_clk     (core_clk),
    .core_reset_n (reset_n),
    .clear        (read_clear[SELECT_DISCARDED]),
    .step         (discard_seen),
    .value        (discarded_words)
  );

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    if (select[SELECT_ID]) begin
      read_value = read_value | HUB_ID;
    end
    if (select[SELECT_SIZES]) begin
      read_value = read_value | SIZES;
    end
    if (select[SELECT_DIVERT_CYCLES]) begin
      read_value = read_value | {24'd0, config_divert_cycles};
    end
    if (select[SELECT_PASSED_OVER]) begin
      read_value = read_value | {24'd0, config_passed_over_cycles};
    end
    if (select[SELECT_EVENT_ENABLE]) begin
      read_value = read_value | {29'd0, event_enable};
    end
    if (select[SELECT_DROPPED]) begin
      read_value = read_value | dropped_operands;
    end
    if (select[SELECT_SYNC_ERRORS]) begin
      read_value = read_value | sync_errors;
    end
    if (select[SELECT_STREAM_ERRORS]) begin
      read_value = read_value | stream_errors;
    end
    if (select[SELECT_DISCARDED]) begin
      read_value = read_value | discarded_words;
    end
    if (select[SELECT_RESET_STATUS]) begin
      read_value = read_value | {30'd0, memory_ready_seen, sweep_busy_seen};
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (state == STATE_READ) begin
      response_header <= {MGMT_READ_RESPONSE, 44'd0, command_address};
      response_data   <= {32'd0, read_value};
    end else if ((state == STATE_OBJECT_WAIT) & object_response_seen) begin
      response_header <= {MGMT_OBJECT_RESPONSE, 50'd0, object_request_index};
      response_data   <= {30'd0, object_entry_seen};
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  mgmt_events u_events (
    .core_clk               (core_clk),
    .core_reset_n           (reset_n),
    .event_enable           (event_enable),
    .drop_seen              (drop_seen),
    .sync_error_seen        (sync_error_seen),
    .sync_error_core_seen   (sync_error_core_seen),
    .stream_error_seen      (stream_error_seen),
    .stream_error_core_seen (stream_error_core_seen),
    .event_valid            (event_valid),
    .event_word             (event_word),
    .event_pop              (event_pop)
  );

  // ==========================================================================
  // Output link
  // ==========================================================================

  // A response packet goes out as two words in a row. Events wait
  // until it has gone.
  assign push_valid = (state == STATE_RESPOND) | event_valid;
  assign push_word  = (state == STATE_RESPOND) ? (response_phase ? response_data : response_header) : event_word;
  assign event_pop  = push_ready & event_valid & (state != STATE_RESPOND);

  mgmt_link_out u_link_out (
    .core_clk       (core_clk),
    .core_reset_n   (reset_n),
    .push_valid     (push_valid),
    .push_word      (push_word),
    .push_ready     (push_ready),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_ready (mgmt_out_ready)
  );

endmodule
