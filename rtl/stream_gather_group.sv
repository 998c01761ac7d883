// ----------------------------------------------------------------------------
// stream_gather_group.sv
// Stream request gather over one column of ports
// ----------------------------------------------------------------------------

module stream_gather_group
  import hub_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                 clock,
  input  logic                 group_reset_n,
  input  logic                 test_enable,

  // Ports of the column, local index = row
  input  logic [7:0]           request_valid,
  input  logic [7:0]           request_is_data,
  input  logic [511:0]         request_word0,
  input  logic [511:0]         request_word1,
  input  logic [47:0]          request_tag,
  input  logic [7:0]           request_stale,
  output logic [7:0]           request_take,
  input  logic [7:0]           port_fence_busy,
  output logic                 fence_busy,

  // Engine state
  input  logic [ENGINES-1:0]   gather_active,
  input  logic [6*ENGINES-1:0] gather_tag,
  input  logic [ENGINES-1:0]   gather_enable,
  input  logic [6*ENGINES-1:0] gather_core,
  input  logic [ENGINES-1:0]   gather_final,
  output logic [ENGINES-1:0]   engine_take,

  // Group register toward the second stage
  output logic                 entry_valid,
  output logic [5:0]           entry_port,
  output logic                 entry_is_data,
  output logic                 entry_keep,
  output logic [63:0]          entry_word0,
  output logic [63:0]          entry_word1,
  output logic [5:0]           entry_tag,
  input  logic                 entry_taken
);

  logic       reset_n;
  logic [7:0] take_delayed;
  logic [7:0] eligible;
  logic [7:0] eligible_held;
  logic [7:0] keep;
  logic [7:0] keep_held;
  logic [7:0] candidate;
  logic [2:0] last_row;
  logic       pick_valid;
  logic [7:0] pick_grant;
  logic [2:0] pick_row;
  logic       room;
  logic [63:0] selected_word0;
  logic [63:0] selected_word1;
  logic [5:0]  selected_tag;

  logic [ENGINES-1:0]   active_held;
  logic [6*ENGINES-1:0] tag_held;
  logic [ENGINES-1:0]   enable_held;
  logic [6*ENGINES-1:0] core_held;
  logic [ENGINES-1:0]   final_held;
  logic [ENGINES-1:0]   engine_took;
  logic [ENGINES-1:0]   turn_open;

  // Local reset, since the group sits at its column
  hub_reset_stage u_reset_stage (
    .clock         (clock),
    .reset_n       (group_reset_n),
    .test_enable   (test_enable),
    .local_reset_n (reset_n)
  );

  // Engine state copy, and the column's fences toward the stream unit
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active_held <= '0;
      enable_held <= '0;
      engine_took <= '0;
      fence_busy  <= 1'b0;
    end else begin
      active_held <= gather_active;
      enable_held <= gather_enable;
      engine_took <= engine_take;
      fence_busy  <= |port_fence_busy;
    end
  end

  always_ff @(posedge clock) begin
    tag_held   <= gather_tag;
    core_held  <= gather_core;
    final_held <= gather_final;
  end

  // The copy is one cycle old and does not yet count a take of the last
  // cycle. If that take ended the port's turn, the turn stays shut until
  // the copy shows the engine's own answer to it.
  assign turn_open = enable_held & ~(engine_took & final_held);

  // Eligibility per port
  for (genvar row = 0; row < 8; row++) begin : g_port
    logic [5:0] tag;
    logic [1:0] engine;
    logic       match;
    logic       turn;

    assign tag    = request_tag[6*row +: 6];
    assign engine = tag[5:4];
    assign match  = active_held[engine] && tag_held[6*engine +: 6] == tag;
    assign turn   = turn_open[engine] && core_held[6*engine +: 6] == {row[2:0], COLUMN[2:0]};

    assign keep[row]     = request_is_data[row] && match && !request_stale[row];
    assign eligible[row] = request_valid[row]
                        && (!request_is_data[row] || !match || request_stale[row] || turn);
  end

  // Eligibility is registered, so it is one cycle old at the pick. A port
  // taken in one of the last two cycles may still show its old request and
  // waits.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      eligible_held <= '0;
    end else begin
      eligible_held <= eligible;
    end
  end

  always_ff @(posedge clock) begin
    keep_held <= keep;
  end

  assign candidate = eligible_held & ~request_take & ~take_delayed;

  stream_round_robin #(.WIDTH(8)) u_pick (
    .request (candidate),
    .last    (last_row),
    .valid   (pick_valid),
    .grant   (pick_grant),
    .index   (pick_row)
  );

  assign room = !entry_valid || entry_taken;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_take <= '0;
      take_delayed <= '0;
      last_row     <= '0;
      entry_valid  <= 1'b0;
      engine_take  <= '0;
    end else begin
      take_delayed <= request_take;
      request_take <= '0;
      engine_take  <= '0;
      if (entry_taken) begin
        entry_valid <= 1'b0;
      end
      if (pick_valid && room) begin
        request_take[pick_row] <= 1'b1;
        last_row               <= pick_row;
        entry_valid            <= 1'b1;
        if (keep_held[pick_row]) begin
          engine_take[selected_tag[5:4]] <= 1'b1;
        end
      end
    end
  end

  // One-hot selection of the picked port
  always_comb begin
    selected_word0 = '0;
    selected_word1 = '0;
    selected_tag   = '0;
    for (int row = 0; row < 8; row++) begin
      selected_word0 = selected_word0 | (request_word0[64*row +: 64] & {64{pick_grant[row]}});
      selected_word1 = selected_word1 | (request_word1[64*row +: 64] & {64{pick_grant[row]}});
      selected_tag   = selected_tag | (request_tag[6*row +: 6] & {6{pick_grant[row]}});
    end
  end

  always_ff @(posedge clock) begin
    if (pick_valid && room) begin
      entry_port    <= {pick_row, COLUMN[2:0]};
      entry_is_data <= request_is_data[pick_row];
      entry_keep    <= keep_held[pick_row];
      entry_word0   <= selected_word0;
      entry_word1   <= selected_word1;
      entry_tag     <= selected_tag;
    end
  end

endmodule
