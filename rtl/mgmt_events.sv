// ----------------------------------------------------------------------------
// mgmt_events.sv
// Event selection and event queue of the management link
// ----------------------------------------------------------------------------

module mgmt_events
  import hub_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic [2:0]        event_enable,

  input  logic [CORES-1:0]  drop_seen,
  input  logic              sync_error_seen,
  input  logic [5:0]        sync_error_core_seen,
  input  logic              stream_error_seen,
  input  logic [5:0]        stream_error_core_seen,

  output logic              event_valid,
  output logic [63:0]       event_word,
  input  logic              event_pop
);

  localparam int QUEUE_DEPTH = 8;

  localparam logic [1:0] KIND_DROP   = 2'd1;
  localparam logic [1:0] KIND_SYNC   = 2'd2;
  localparam logic [1:0] KIND_STREAM = 2'd3;

  // Bits below each position that are set, in six doubling steps
  function automatic logic [63:0] lower_set(input logic [63:0] vector);
    logic [63:0] span;
    span = vector << 1;
    span = span | (span << 1);
    span = span | (span << 2);
    span = span | (span << 4);
    span = span | (span << 8);
    span = span | (span << 16);
    span = span | (span << 32);
    return span;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  logic              sync_waiting;
  logic [5:0]        sync_waiting_core;
  logic              stream_waiting;
  logic [5:0]        stream_waiting_core;
  logic [CORES-1:0]  drop_waiting;
  logic [CORES-1:0]  drop_mask;
  logic              pick_held_valid;
  logic [CORES-1:0]  pick_held;
  logic [CORES-1:0]  mask_held;

  logic              room;
  logic              sync_new;
  logic              stream_new;
  logic              take_sync;
  logic              take_stream;
  logic              take_drop;
  logic [CORES-1:0]  drop_masked;
  logic [CORES-1:0]  below_masked;
  logic [CORES-1:0]  below_all;
  logic              use_masked;
  logic [CORES-1:0]  pick;

  logic              chosen_valid;
  logic [1:0]        chosen_kind;
  logic [5:0]        chosen_core;
  logic [CORES-1:0]  chosen_drop;
  logic [7:0]        queue_input;

  logic [7:0]        queue [QUEUE_DEPTH];
  logic [2:0]        queue_write_pointer;
  logic [2:0]        queue_read_pointer;
  logic [3:0]        queue_count;
  logic [7:0]        queue_head;
  logic [7:0]        event_code;

  // Selection, one event a cycle while the queue has room
  assign room        = (queue_count + {3'd0, chosen_valid}) < 4'(QUEUE_DEPTH);
  assign sync_new    = sync_error_seen & event_enable[1];
  assign stream_new  = stream_error_seen & event_enable[2];
  assign take_sync   = room & sync_waiting;
  assign take_stream = room & ~sync_waiting & stream_waiting;
  assign take_drop   = room & ~sync_waiting & ~stream_waiting & pick_held_valid;

  // Round robin over the waiting drops: ports above the last one taken
  // first, then from port 0.
  assign drop_masked  = drop_waiting & drop_mask;
  assign below_masked = lower_set(drop_masked);
  assign below_all    = lower_set(drop_waiting);
  assign use_masked   = (drop_masked != '0);
  assign pick         = use_masked ? (drop_masked & ~below_masked) : (drop_waiting & ~below_all);

  // The pick is registered and taken in the next cycle, so the 64-port
  // round robin ends in flops. A pick made before a take is stale and is not
  // used, so drops leave at most every second cycle. Drops that arrive in
  // between only add waiting ports, so a held pick still names one.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pick_held_valid <= 1'b0;
    end else begin
      pick_held_valid <= (drop_waiting != '0) && !take_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    pick_held <= pick;
    mask_held <= use_masked ? below_masked : below_all;
  end

  // Waiting places. A new event whose place is still taken is counted by
  // the status registers but never sent.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sync_waiting   <= 1'b0;
      stream_waiting <= 1'b0;
      drop_waiting   <= '0;
      drop_mask      <= '0;
    end else begin
      sync_waiting   <= sync_new | (sync_waiting & ~take_sync);
      stream_waiting <= stream_new | (stream_waiting & ~take_stream);
      drop_waiting   <= (drop_waiting & ~(take_drop ? pick_held : '0)) | (drop_seen & {CORES{event_enable[0]}});
      if (take_drop) begin
        drop_mask <= mask_held;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sync_new & (~sync_waiting | take_sync)) begin
      sync_waiting_core <= sync_error_core_seen;
    end
    if (stream_new & (~stream_waiting | take_stream)) begin
      stream_waiting_core <= stream_error_core_seen;
    end
  end

  // Chosen event
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= take_sync | take_stream | take_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    chosen_kind <= take_sync ? KIND_SYNC : (take_stream ? KIND_STREAM : KIND_DROP);
    chosen_core <= take_sync ? sync_waiting_core : stream_waiting_core;
    chosen_drop <= pick_held;
  end

  assign queue_input = {chosen_kind, (chosen_kind == KIND_DROP) ? encode(chosen_drop) : chosen_core};

  // Event queue
  always_ff @(posedge core_clk) begin
    if (chosen_valid) begin
      queue[queue_write_pointer] <= queue_input;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer  <= 3'd0;
      queue_count         <= 4'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + {2'd0, chosen_valid};
      queue_read_pointer  <= queue_read_pointer + {2'd0, event_pop};
      queue_count         <= queue_count + {3'd0, chosen_valid} - {3'd0, event_pop};
    end
  end

  // Event packet
  assign queue_head  = queue[queue_read_pointer];
  assign event_valid = (queue_count != 4'd0);

  always_comb begin
    case (queue_head[7:6])
      KIND_SYNC:   event_code = EVENT_SYNC_ERROR;
      KIND_STREAM: event_code = EVENT_STREAM_ERROR;
      default:     event_code = EVENT_DROPPED_OPERAND;
    endcase
  end

  assign event_word = {MGMT_EVENT, 38'd0, queue_head[5:0], 8'd0, event_code};

endmodule
