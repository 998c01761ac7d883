// ----------------------------------------------------------------------------
// sync_gather_group.sv
// Sync request gather over one core column
// ----------------------------------------------------------------------------

module sync_gather_group (
  input  logic        clock,
  input  logic        group_reset_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [7:0]  request_valid,
  input  logic [15:0] request_kind,
  input  logic [79:0] request_object,
  output logic [7:0]  request_take,
  input  logic        group_taken,
  output logic        group_valid,
  output logic [2:0]  group_row,
  output logic [1:0]  group_kind,
  output logic [9:0]  group_object
);

  logic       reset_n;
  logic [7:0] eligible;
  logic [6:0] last_grant;
  logic [7:0] above;
  logic [7:0] eligible_above;
  logic [7:0] first;
  logic [7:0] first_above;
  logic [7:0] pick;
  logic       load;
  logic       loading;
  logic [7:0] grant;
  logic [1:0] grant_kind;
  logic [9:0] grant_object;
  logic [2:0] grant_row;

  // Local reset, since the group sits at its column
  hub_reset_stage u_reset_stage (
    .clock         (clock),
    .reset_n       (group_reset_n),
    .test_enable   (test_enable),
    .local_reset_n (reset_n)
  );

  // The valid inputs are registered before the round robin. A port holds
  // its request until the take, so a registered valid never names a port
  // with nothing to take. After a take the port shows its next entry one
  // cycle later, and the group stays busy until the gather's take arrives,
  // at least three cycles after the grant, so a port is never taken twice
  // in that window.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      eligible <= 8'd0;
    end else begin
      eligible <= request_valid;
    end
  end

  // Round robin, one-hot. The ports above the last grant are found from
  // flops before the requests arrive.
  assign above[0] = 1'b0;

  for (genvar i = 1; i < 8; i++) begin : g_above
    assign above[i] = |last_grant[i - 1:0];
  end

  assign eligible_above = eligible & above;

  assign first[0] = eligible[0];
  assign first_above[0] = eligible_above[0];

  for (genvar i = 1; i < 8; i++) begin : g_first
    assign first[i] = eligible[i] & ~|eligible[i - 1:0];
    assign first_above[i] = eligible_above[i] & ~|eligible_above[i - 1:0];
  end

  assign pick = (eligible_above != 8'd0) ? first_above : first;
  assign load = enable && !group_valid && !loading;

  // Grant register: the port is chosen in one cycle and its request copied
  // in the next, while the take pulse is out and the port still shows it.
  // The port inputs then meet only the round robin or a select of flops.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loading <= 1'b0;
      group_valid <= 1'b0;
      grant <= 8'd0;
      request_take <= 8'd0;
      last_grant <= 7'd1;
    end else begin
      loading <= load && (eligible != 8'd0);
      grant <= {8{load}} & pick;
      request_take <= {8{load}} & pick;
      if (load && (eligible != 8'd0)) begin
        last_grant <= pick[6:0];
      end
      if (loading) begin
        group_valid <= 1'b1;
      end else if (group_taken) begin
        group_valid <= 1'b0;
      end
    end
  end

  // Group register
  always_comb begin
    grant_kind = 2'd0;
    grant_object = 10'd0;
    grant_row = 3'd0;
    for (int i = 0; i < 8; i++) begin
      grant_kind = grant_kind | ({2{grant[i]}} & request_kind[2 * i +: 2]);
      grant_object = grant_object | ({10{grant[i]}} & request_object[10 * i +: 10]);
      grant_row = grant_row | ({3{grant[i]}} & 3'(i));
    end
  end

  always_ff @(posedge clock) begin
    if (loading) begin
      group_row <= grant_row;
      group_kind <= grant_kind;
      group_object <= grant_object;
    end
  end

endmodule
