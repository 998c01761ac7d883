// ----------------------------------------------------------------------------
// sync_manager.sv
// Lock and barrier manager with its object table
// ----------------------------------------------------------------------------

module sync_manager (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  // Requests from the ports
  input  logic [63:0]  sync_request_valid,
  input  logic [127:0] sync_request_kind,
  input  logic [639:0] sync_request_object,
  output logic [63:0]  sync_request_take,

  // Responses to the ports
  output logic [63:0]  sync_response_valid,
  output logic [3:0]   sync_response_type,
  output logic [15:0]  sync_response_data,
  input  logic [63:0]  sync_slot_free,

  // Management unit
  output logic         sync_error_pulse,
  output logic [5:0]   sync_error_core,
  input  logic         object_request_valid,
  input  logic         object_request_write,
  input  logic [9:0]   object_request_index,
  input  logic [1:0]   object_request_kind,
  input  logic [6:0]   object_request_target,
  output logic         object_request_ready,
  output logic         object_response_valid,
  output logic [33:0]  object_response_entry,
  output logic         sync_sweep_busy
);

  logic         reset_n;
  logic         sweep_busy;
  logic [7:0]   sweep_row;
  logic         mgmt_valid;
  logic         mgmt_write;
  logic [9:0]   mgmt_object;
  logic [1:0]   mgmt_kind;
  logic [6:0]   mgmt_target;
  logic         mgmt_accept;
  logic         gather_valid;
  logic [5:0]   gather_core;
  logic [1:0]   gather_kind;
  logic [9:0]   gather_object;
  logic         gather_accept;
  logic [63:0]  inflight;
  logic         read_valid;
  logic [9:0]   read_object;
  logic [33:0]  read_entry;
  logic         write_valid;
  logic [9:0]   write_object;
  logic [33:0]  write_entry;
  logic [63:0]  wait_valid;
  logic [63:0]  wait_lock;
  logic [639:0] wait_object;
  logic [63:0]  pending;
  logic [383:0] next_core;
  logic         set_valid;
  logic [7:0]   set_row;
  logic [7:0]   set_column;
  logic [79:0]  set_object;
  logic         set_lock;
  logic         grant_valid;
  logic [5:0]   grant_core;
  logic         next_write;
  logic [5:0]   next_index;
  logic [47:0]  next_value;
  logic         compare_valid;
  logic         error_valid;
  logic [5:0]   error_core;
  logic [3:0]   error_code;
  logic [9:0]   error_object;
  logic         error_suppress;
  logic         done_valid;
  logic [7:0]   done_row;
  logic [7:0]   done_column;
  logic         pipeline_busy;
  logic         pick_valid;
  logic [63:0]  pick;
  logic [63:0]  slot_busy_next;
  logic [63:0]  pending_next;
  logic         wait_clock;
  logic         wait_clock_enable;

  // Local copy of the reset, so that its fan-out starts beside the manager.
  // The column groups of the gather make their own.
  hub_reset_stage u_reset_stage (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .local_reset_n (reset_n)
  );

  // Table sweep after reset: four entries a cycle, requests held meanwhile
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sweep_busy <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  assign sync_sweep_busy = sweep_busy;

  // Management request register
  assign object_request_ready = !mgmt_valid && !sweep_busy;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      mgmt_valid <= 1'b0;
    end else if (object_request_valid && object_request_ready) begin
      mgmt_valid <= 1'b1;
    end else if (mgmt_accept) begin
      mgmt_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (object_request_valid && object_request_ready) begin
      mgmt_write <= object_request_write;
      mgmt_object <= object_request_index;
      mgmt_kind <= object_request_kind;
      mgmt_target <= object_request_target;
    end
  end

  // Request gather
  sync_gather u_gather (
    .clock                 (core_clk),
    .reset_n               (reset_n),
    .group_reset_n         (core_reset_n),
    .test_enable           (scan_en),
    .enable                (!sweep_busy),
    .sync_request_valid    (sync_request_valid),
    .sync_request_kind     (sync_request_kind),
    .sync_request_object   (sync_request_object),
    .sync_request_take     (sync_request_take),
    .blocked_next          (slot_busy_next | pending_next),
    .inflight_clear        (done_valid),
    .inflight_clear_row    (done_row),
    .inflight_clear_column (done_column),
    .inflight              (inflight),
    .gather_valid          (gather_valid),
    .gather_core           (gather_core),
    .gather_kind           (gather_kind),
    .gather_object         (gather_object),
    .gather_accept         (gather_accept)
  );

  // Object table and its pipeline
  sync_pipeline u_pipeline (
    .clock                 (core_clk),
    .reset_n               (reset_n),
    .hold                  (sweep_busy),
    .gather_valid          (gather_valid),
    .gather_core           (gather_core),
    .gather_kind           (gather_kind),
    .gather_object         (gather_object),
    .gather_accept         (gather_accept),
    .mgmt_valid            (mgmt_valid),
    .mgmt_write            (mgmt_write),
    .mgmt_object           (mgmt_object),
    .mgmt_kind             (mgmt_kind),
    .mgmt_target           (mgmt_target),
    .mgmt_accept           (mgmt_accept),
    .read_valid            (read_valid),
    .read_object           (read_object),
    .read_entry            (read_entry),
    .write_valid           (write_valid),
    .write_object          (write_object),
    .write_entry           (write_entry),
    .wait_valid            (wait_valid),
    .next_core             (next_core),
    .set_valid             (set_valid),
    .set_row               (set_row),
    .set_column            (set_column),
    .set_object            (set_object),
    .set_lock              (set_lock),
    .grant_valid           (grant_valid),
    .grant_core            (grant_core),
    .next_write            (next_write),
    .next_index            (next_index),
    .next_value            (next_value),
    .compare_valid         (compare_valid),
    .error_valid           (error_valid),
    .error_core            (error_core),
    .error_code            (error_code),
    .error_object          (error_object),
    .error_suppress        (error_suppress),
    .done_valid            (done_valid),
    .done_row              (done_row),
    .done_column           (done_column),
    .sync_error_pulse      (sync_error_pulse),
    .sync_error_core       (sync_error_core),
    .object_response_valid (object_response_valid),
    .object_response_entry (object_response_entry),
    .busy                  (pipeline_busy)
  );

  sync_object_table u_table (
    .clock        (core_clk),
    .read_valid   (read_valid),
    .read_object  (read_object),
    .write_valid  (write_valid),
    .write_object (write_object),
    .write_entry  (write_entry),
    .sweep_valid  (sweep_busy),
    .sweep_row    (sweep_row),
    .read_entry   (read_entry)
  );

  // Wait table clock: runs only while the pipeline or walker can change it,
  // and through reset so that the synchronous reset takes effect.
  assign wait_clock_enable = pipeline_busy | pick_valid | !reset_n;

  hub_clock_gate u_wait_clock_gate (
    .clock       (core_clk),
    .enable      (wait_clock_enable),
    .test_enable (scan_en),
    .gated_clock (wait_clock)
  );

  sync_wait_table u_wait_table (
    .clock          (wait_clock),
    .reset_n        (reset_n),
    .set_valid      (set_valid),
    .set_row        (set_row),
    .set_column     (set_column),
    .set_object     (set_object),
    .set_lock       (set_lock),
    .grant_valid    (grant_valid),
    .grant_core     (grant_core),
    .next_write     (next_write),
    .next_index     (next_index),
    .next_value     (next_value),
    .compare_valid  (compare_valid),
    .clear          (pick),
    .wait_valid     (wait_valid),
    .wait_lock      (wait_lock),
    .wait_object    (wait_object),
    .pending        (pending),
    .pending_next   (pending_next),
    .next_core      (next_core)
  );

  // Responses
  sync_release_walker u_walker (
    .clock               (core_clk),
    .reset_n             (reset_n),
    .pending             (pending),
    .inflight            (inflight),
    .suppress            (error_suppress),
    .wait_lock           (wait_lock),
    .wait_object         (wait_object),
    .error_valid         (error_valid),
    .error_core          (error_core),
    .error_code          (error_code),
    .error_object        (error_object),
    .sync_slot_free      (sync_slot_free),
    .pick_valid          (pick_valid),
    .pick                (pick),
    .sync_response_valid (sync_response_valid),
    .sync_response_type  (sync_response_type),
    .sync_response_data  (sync_response_data),
    .slot_busy_next      (slot_busy_next)
  );

endmodule
