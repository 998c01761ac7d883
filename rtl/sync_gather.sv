// ----------------------------------------------------------------------------
// sync_gather.sv
// Two-level round-robin gather of sync requests
// ----------------------------------------------------------------------------

module sync_gather (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         enable,
  input  logic [63:0]  sync_request_valid,
  input  logic [127:0] sync_request_kind,
  input  logic [639:0] sync_request_object,
  output logic [63:0]  sync_request_take,
  input  logic [63:0]  slot_busy,
  input  logic [63:0]  pending,
  input  logic         inflight_clear,
  input  logic [5:0]   inflight_clear_core,
  output logic [63:0]  inflight,
  output logic         gather_valid,
  output logic [5:0]   gather_core,
  output logic [1:0]   gather_kind,
  output logic [9:0]   gather_object,
  input  logic         gather_accept
);

  logic [7:0]  group_valid;
  logic [23:0] group_row;
  logic [15:0] group_kind;
  logic [79:0] group_object;
  logic [7:0]  group_taken;
  logic [7:0]  near_load;
  logic [7:0]  near_valid;
  logic [23:0] near_row;
  logic [15:0] near_kind;
  logic [79:0] near_object;
  logic [7:0]  group_blocked;
  logic [7:0]  eligible;
  logic [7:0]  eligible_above;
  logic [2:0]  pointer;
  logic [2:0]  pick;
  logic        pick_valid;
  logic        load;
  logic [5:0]  pick_core;

  // Column groups: group k holds ports k, 8+k, ..., 56+k
  for (genvar k = 0; k < 8; k++) begin : g_group
    logic [7:0]  column_valid;
    logic [15:0] column_kind;
    logic [79:0] column_object;
    logic [7:0]  column_take;

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign column_valid[r] = sync_request_valid[8 * r + k];
      assign column_kind[2 * r +: 2] = sync_request_kind[2 * (8 * r + k) +: 2];
      assign column_object[10 * r +: 10] = sync_request_object[10 * (8 * r + k) +: 10];
      assign sync_request_take[8 * r + k] = column_take[r];
    end

    sync_gather_group u_group (
      .clock          (clock),
      .reset_n        (reset_n),
      .enable         (enable),
      .request_valid  (column_valid),
      .request_kind   (column_kind),
      .request_object (column_object),
      .request_take   (column_take),
      .group_taken    (group_taken[k]),
      .group_valid    (group_valid[k]),
      .group_row      (group_row[3 * k +: 3]),
      .group_kind     (group_kind[2 * k +: 2]),
      .group_object   (group_object[10 * k +: 10])
    );

    // Near register: the group register sits at its column, up to the full
    // width away, so its contents are registered again beside the gather
    // before any decision is made on them. The group clears one cycle after
    // the load, while the near register is still full, so it is never loaded
    // twice.
    assign near_load[k] = group_valid[k] && !near_valid[k];

    always_ff @(posedge clock) begin
      if (near_load[k]) begin
        near_row[3 * k +: 3] <= group_row[3 * k +: 3];
        near_kind[2 * k +: 2] <= group_kind[2 * k +: 2];
        near_object[10 * k +: 10] <= group_object[10 * k +: 10];
      end
    end

    // A port waits while its slot is busy, its answer is pending or it has
    // a request in the pipeline, so an error answer always finds its slot.
    logic [5:0] near_core;
    assign near_core = {near_row[3 * k +: 3], 3'(k)};
    assign group_blocked[k] = slot_busy[near_core] | pending[near_core] | inflight[near_core];
  end

  assign eligible = near_valid & ~group_blocked;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      eligible_above[i] = eligible[i] && (3'(i) > pointer);
    end
  end

  always_comb begin
    pick = 3'd0;
    pick_valid = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (eligible[i]) begin
        pick = 3'(i);
        pick_valid = 1'b1;
      end
    end
    for (int i = 7; i >= 0; i--) begin
      if (eligible_above[i]) begin
        pick = 3'(i);
      end
    end
  end

  assign load = enable && pick_valid && (!gather_valid || gather_accept);
  assign pick_core = {near_row[3 * pick +: 3], pick};

  // Gather register and in-flight bits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gather_valid <= 1'b0;
      group_taken <= 8'd0;
      near_valid <= 8'd0;
      pointer <= 3'd0;
      inflight <= 64'd0;
    end else begin
      group_taken <= near_load;
      near_valid <= near_valid | near_load;
      if (load) begin
        gather_valid <= 1'b1;
        near_valid[pick] <= 1'b0;
        pointer <= pick;
      end else if (gather_accept) begin
        gather_valid <= 1'b0;
      end
      if (inflight_clear) begin
        inflight[inflight_clear_core] <= 1'b0;
      end
      if (load) begin
        inflight[pick_core] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      gather_core <= pick_core;
      gather_kind <= near_kind[2 * pick +: 2];
      gather_object <= near_object[10 * pick +: 10];
    end
  end

endmodule
