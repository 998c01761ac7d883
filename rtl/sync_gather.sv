// ----------------------------------------------------------------------------
// sync_gather.sv
// Two-level round-robin gather of sync requests
// ----------------------------------------------------------------------------

module sync_gather (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         group_reset_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic [63:0]  sync_request_valid,
  input  logic [127:0] sync_request_kind,
  input  logic [639:0] sync_request_object,
  output logic [63:0]  sync_request_take,
  input  logic [63:0]  blocked_next,
  input  logic         inflight_clear,
  input  logic [7:0]   inflight_clear_row,
  input  logic [7:0]   inflight_clear_column,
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
  logic [63:0] near_row_select;
  logic [15:0] near_kind;
  logic [79:0] near_object;
  logic [7:0]  group_blocked;
  logic [7:0]  eligible;
  logic [6:0]  last_pick;
  logic [7:0]  above;
  logic [7:0]  eligible_above;
  logic [7:0]  first;
  logic [7:0]  first_above;
  logic [7:0]  pick;
  logic        pick_valid;
  logic        load;
  logic [5:0]  pick_core;
  logic [7:0]  pick_row;
  logic [1:0]  pick_kind;
  logic [9:0]  pick_object;
  logic [7:0]  gather_row;
  logic [7:0]  gather_column;
  logic [63:0] inflight_flag;
  logic [63:0] inflight_set;
  logic [63:0] inflight_reset;
  logic [63:0] blocked;

  // A second register of the cores whose slot is busy or whose answer is
  // pending, loaded from the same next state as the walker's and the wait
  // table's, so that it sits beside the gather
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      blocked <= 64'd0;
    end else begin
      blocked <= blocked_next;
    end
  end

  // Column groups: group k holds ports k, 8+k, ..., 56+k
  for (genvar k = 0; k < 8; k++) begin : g_group
    logic [7:0]  column_valid;
    logic [15:0] column_kind;
    logic [79:0] column_object;
    logic [7:0]  column_take;
    logic [7:0]  column_blocked;

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign column_valid[r] = sync_request_valid[8 * r + k];
      assign column_kind[2 * r +: 2] = sync_request_kind[2 * (8 * r + k) +: 2];
      assign column_object[10 * r +: 10] = sync_request_object[10 * (8 * r + k) +: 10];
      assign sync_request_take[8 * r + k] = column_take[r];
      assign column_blocked[r] = blocked[8 * r + k] | inflight_flag[8 * r + k];
    end

    sync_gather_group u_group (
      .clock          (clock),
      .group_reset_n  (group_reset_n),
      .test_enable    (test_enable),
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
    // twice. The row is kept in binary and one-hot.
    assign near_load[k] = group_valid[k] && !near_valid[k];

    always_ff @(posedge clock) begin
      if (near_load[k]) begin
        near_row[3 * k +: 3] <= group_row[3 * k +: 3];
        near_row_select[8 * k +: 8] <= 8'd1 << group_row[3 * k +: 3];
        near_kind[2 * k +: 2] <= group_kind[2 * k +: 2];
        near_object[10 * k +: 10] <= group_object[10 * k +: 10];
      end
    end

    // A port waits while its slot is busy, its answer is pending or it has
    // a request in the pipeline, so an error answer always finds its slot.
    // The flag alone suffices here: the gather register's core is of this
    // column only if this near register was just emptied by the load, and
    // the flag is set before the register can hold that core's next request.
    assign group_blocked[k] = |(near_row_select[8 * k +: 8] & column_blocked);
  end

  assign eligible = near_valid & ~group_blocked;

  // Round robin, one-hot, from the group after the last pick
  assign above[0] = 1'b0;

  for (genvar i = 1; i < 8; i++) begin : g_above
    assign above[i] = |last_pick[i - 1:0];
  end

  assign eligible_above = eligible & above;
  assign first[0] = eligible[0];
  assign first_above[0] = eligible_above[0];

  for (genvar i = 1; i < 8; i++) begin : g_first
    assign first[i] = eligible[i] & ~|eligible[i - 1:0];
    assign first_above[i] = eligible_above[i] & ~|eligible_above[i - 1:0];
  end

  assign pick = (eligible_above != 8'd0) ? first_above : first;
  assign pick_valid = eligible != 8'd0;
  assign load = enable && pick_valid && (!gather_valid || gather_accept);

  // Picked request
  always_comb begin
    pick_core = 6'd0;
    pick_row = 8'd0;
    pick_kind = 2'd0;
    pick_object = 10'd0;
    for (int i = 0; i < 8; i++) begin
      pick_core = pick_core | ({6{pick[i]}} & {near_row[3 * i +: 3], 3'(i)});
      pick_row = pick_row | ({8{pick[i]}} & near_row_select[8 * i +: 8]);
      pick_kind = pick_kind | ({2{pick[i]}} & near_kind[2 * i +: 2]);
      pick_object = pick_object | ({10{pick[i]}} & near_object[10 * i +: 10]);
    end
  end

  // In-flight bits: a core is in flight from the cycle its request enters the
  // gather register until its answer. The flag is set from the gather
  // register one cycle after the load, and the register's own core is
  // added meanwhile, so the load does not reach the 64 flags. The register's
  // row is cleared when it empties.
  for (genvar c = 0; c < 64; c++) begin : g_inflight
    assign inflight_set[c] = gather_row[c / 8] & gather_column[c % 8];
    assign inflight_reset[c] = inflight_clear & inflight_clear_row[c / 8] & inflight_clear_column[c % 8];
  end

  assign inflight = inflight_flag | inflight_set;

  // Gather register and in-flight bits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gather_valid <= 1'b0;
      gather_row <= 8'd0;
      group_taken <= 8'd0;
      near_valid <= 8'd0;
      last_pick <= 7'd1;
      inflight_flag <= 64'd0;
    end else begin
      group_taken <= near_load;
      near_valid <= (near_valid | near_load) & ~({8{load}} & pick);
      if (load) begin
        gather_valid <= 1'b1;
        gather_row <= pick_row;
        last_pick <= pick[6:0];
      end else if (gather_accept) begin
        gather_valid <= 1'b0;
        gather_row <= 8'd0;
      end
      inflight_flag <= (inflight_flag & ~inflight_reset) | inflight_set;
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      gather_core <= pick_core;
      gather_column <= pick;
      gather_kind <= pick_kind;
      gather_object <= pick_object;
    end
  end

endmodule
