// ----------------------------------------------------------------------------
// sync_release_walker.sv
// Farthest-first response walker and sync slot tracking
// ----------------------------------------------------------------------------

module sync_release_walker
  import hub_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic [63:0]  pending,
  input  logic [63:0]  inflight,
  input  logic         suppress,
  input  logic [63:0]  wait_lock,
  input  logic [639:0] wait_object,
  input  logic         error_valid,
  input  logic [5:0]   error_core,
  input  logic [3:0]   error_code,
  input  logic [9:0]   error_object,
  input  logic [63:0]  sync_slot_free,
  output logic         pick_valid,
  output logic [63:0]  pick,
  output logic [63:0]  sync_response_valid,
  output logic [3:0]   sync_response_type,
  output logic [15:0]  sync_response_data,
  output logic [63:0]  slot_busy_next
);

  logic [63:0] slot_busy;
  logic [63:0] eligible;
  logic [63:0] ranked;
  logic [63:0] ranked_first;
  logic [63:0] first;
  logic [9:0]  pick_object;
  logic        pick_lock;
  logic [63:0] error_select;

  // A core with a request in the pipeline waits, so that the request's error
  // answer finds the slot free. The pick register is excluded because its
  // core stays pending until the response is sent.
  assign eligible = pending & ~slot_busy & ~inflight & ~pick;

  // Farthest first: rows 0 and 7, then 1 and 6, 2 and 5, 3 and 4. Rank
  // 16k+j is row k, column j for j < 8, and row 7-k, column j-8 otherwise.
  for (genvar k = 0; k < 4; k++) begin : g_pair
    for (genvar j = 0; j < 8; j++) begin : g_column
      assign ranked[16 * k + j] = eligible[8 * k + j];
      assign ranked[16 * k + 8 + j] = eligible[8 * (7 - k) + j];
      assign first[8 * k + j] = ranked_first[16 * k + j];
      assign first[8 * (7 - k) + j] = ranked_first[16 * k + 8 + j];
    end
  end

  assign ranked_first = ranked & (~ranked + 64'd1);

  // Pick register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick <= 64'd0;
    end else if (suppress || ranked == 64'd0) begin
      pick_valid <= 1'b0;
      pick <= 64'd0;
    end else begin
      pick_valid <= 1'b1;
      pick <= first;
    end
  end

  // Object and kind of the picked core
  always_comb begin
    pick_object = 10'd0;
    pick_lock = 1'b0;
    for (int c = 0; c < 64; c++) begin
      pick_object = pick_object | ({10{pick[c]}} & wait_object[10 * c +: 10]);
      pick_lock = pick_lock | (pick[c] & wait_lock[c]);
    end
  end

  for (genvar c = 0; c < 64; c++) begin : g_error
    assign error_select[c] = error_valid && (error_core == 6'(c));
  end

  assign slot_busy_next = (slot_busy & ~sync_slot_free) | error_select | pick;

  // Response register: an error answer or the picked core's grant or release.
  // The pick is suppressed in the cycle before an error answer, so they never
  // meet here.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sync_response_valid <= 64'd0;
      slot_busy <= 64'd0;
    end else begin
      if (error_valid) begin
        sync_response_valid <= error_select;
      end else begin
        sync_response_valid <= pick;
      end
      slot_busy <= slot_busy_next;
    end
  end

  always_ff @(posedge clock) begin
    if (error_valid) begin
      sync_response_type <= TYPE_SYNC_ERROR;
      sync_response_data <= {error_code, 2'b00, error_object};
    end else if (pick_valid) begin
      sync_response_type <= pick_lock ? TYPE_LOCK_GRANT : TYPE_BARRIER_RELEASE;
      sync_response_data <= {6'd0, pick_object};
    end
  end

endmodule
