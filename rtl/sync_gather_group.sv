// ----------------------------------------------------------------------------
// sync_gather_group.sv
// Sync request gather over one core column
// ----------------------------------------------------------------------------

module sync_gather_group (
  input  logic        clock,
  input  logic        reset_n,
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

  logic [7:0] eligible;
  logic [7:0] eligible_above;
  logic [2:0] pointer;
  logic [2:0] pick;
  logic       pick_valid;
  logic       load;

  // A port shows a taken request until the cycle after the take pulse. The
  // group register stays full until the gather's take arrives, at least two
  // cycles after the load, so a port is never taken twice in that window.
  assign eligible = request_valid;

  // Round robin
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

  assign load = enable && !group_valid && pick_valid;

  // Group register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
      request_take <= 8'd0;
      pointer <= 3'd0;
    end else begin
      request_take <= 8'd0;
      if (load) begin
        group_valid <= 1'b1;
        request_take[pick] <= 1'b1;
        pointer <= pick;
      end else if (group_taken) begin
        group_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      group_row <= pick;
      group_kind <= request_kind[2 * pick +: 2];
      group_object <= request_object[10 * pick +: 10];
    end
  end

endmodule
