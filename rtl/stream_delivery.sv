// ----------------------------------------------------------------------------
// stream_delivery.sv
// Two delivery channels with stream slot credits
// ----------------------------------------------------------------------------

module stream_delivery
  import hub_pkg::*;
#(
  parameter int SOURCES = ENGINES + 1
) (
  input  logic                   clock,
  input  logic                   reset_n,

  // Message heads; source 0 is the descriptor answer, source 1 + e engine e
  input  logic [SOURCES-1:0]     source_valid,
  input  logic [4*SOURCES-1:0]   source_type,
  input  logic [6*SOURCES-1:0]   source_tag,
  input  logic [64*SOURCES-1:0]  source_data,
  input  logic [2*SOURCES-1:0]   source_kind,
  input  logic [6*SOURCES-1:0]   source_index,
  input  logic [8*SOURCES-1:0]   source_rows,
  input  logic [8*SOURCES-1:0]   source_columns,
  output logic [SOURCES-1:0]     source_pop,

  // Channels toward the ports
  output logic [1:0]             delivery_valid,
  output logic [7:0]             delivery_type,
  output logic [11:0]            delivery_tag,
  output logic [127:0]           delivery_data,
  output logic [3:0]             delivery_target_kind,
  output logic [11:0]            delivery_target_index,
  input  logic [CORES-1:0]       stream_slot_free,

  // Failed descriptors and transfers
  output logic                   stream_error_pulse,
  output logic [5:0]             stream_error_core
);

  // Channel 0 carries the answers and engines 0 and 2, channel 1 engines 1
  // and 3, so every source keeps its order on one channel.
  localparam logic [4:0] CHANNEL_SOURCES [2] = '{5'b01011, 5'b10100};

  // --------------------------------------------------------------------------
  // Targets
  // --------------------------------------------------------------------------

  // Every source keeps its head's targets decoded into rows and columns in
  // flops of its own, all clear while it has nothing to send, so a port's
  // hit is a single AND and needs no valid bit.
  logic [CORES-1:0] hits [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_hits
    for (genvar p = 0; p < CORES; p++) begin : g_port
      assign hits[s][p] = source_rows[8*s + p/8] && source_columns[8*s + p%8];
    end
  end

  // --------------------------------------------------------------------------
  // Credits and target masks
  // --------------------------------------------------------------------------

  // Both channels pick on every edge, from requests registered in the cycle
  // before, which cannot see that cycle's picks. A source is therefore
  // registered only if its ports keep a credit after the worst case of those
  // picks, one word to each port that another source requests on either
  // channel. A picked source sits out one cycle, until its next head's
  // targets are in flops. No port is granted more words on an edge than its
  // count holds, so the count stays within 0 to 2. It is kept as two flags,
  // at least one credit and two.
  logic [CORES-1:0]        credit_one;
  logic [CORES-1:0]        credit_two;
  logic [CORES-1:0]        free_pulse;
  logic [CORES-1:0]        one_credit;
  logic [CORES-1:0]        two_credits;
  logic [CORES-1:0]        target_mask [SOURCES];
  logic [SOURCES-1:0]      eligible [2];
  logic [SOURCES-1:0]      request_next;
  logic [SOURCES-1:0]      request;
  logic [SOURCES-1:0][7:0] request_copy;
  logic [CORES-1:0]        claim [SOURCES];
  logic [CORES-1:0]        claimed [2];
  logic [CORES-1:0]        wanted_by_first;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_pulse <= '0;
    end else begin
      free_pulse <= stream_slot_free;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_mask
    always_ff @(posedge clock) begin
      target_mask[s] <= hits[s];
    end
  end

  // Credits with the returned ones
  assign one_credit  = credit_one | free_pulse;
  assign two_credits = credit_two | (credit_one & free_pulse);

  // Requests and their claims. Each row of ports reads its own copy of the
  // requests, which keeps the round robin's inputs free of that load.
  assign request_next = eligible[0] | eligible[1];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= '0;
    end else begin
      request <= request_next;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_claim
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        request_copy[s] <= '0;
      end else begin
        request_copy[s] <= {8{request_next[s]}};
      end
    end

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign claim[s][8*r +: 8] = target_mask[s][8*r +: 8] & {8{request_copy[s][r]}};
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_claimed
    always_comb begin
      claimed[c] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (CHANNEL_SOURCES[c][s]) begin
          claimed[c] = claimed[c] | claim[s];
        end
      end
    end
  end

  // Channel 1 may use the last credit of a port only when no head of
  // channel 0 wants that port, because both may be granted on one edge.
  always_comb begin
    wanted_by_first = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (CHANNEL_SOURCES[0][s]) begin
        wanted_by_first = wanted_by_first | hits[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel arbitration
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0] error_pending;
  logic [5:0]         error_core [SOURCES];
  logic [SOURCES-1:0] is_error;
  logic [2:0]         last_source [2];
  logic [1:0]         pick_valid;
  logic [2:0]         pick_source [2];
  logic [SOURCES-1:0] pick_grant  [2];
  logic [CORES-1:0]   taken [2];

  for (genvar s = 0; s < SOURCES; s++) begin : g_error_kind
    assign is_error[s] = (source_type[4*s +: 4] == TYPE_STREAM_DONE && source_data[64*s +: 2] != DONE_OK
                          && !source_data[64*s + 2])
                      || (source_type[4*s +: 4] == TYPE_STREAM_ACCEPT && source_data[64*s + 1]);
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    // A source is ready when every port in its rows and columns is usable,
    // checked row by row
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      logic [CORES-1:0] same;
      logic [CORES-1:0] usable;
      logic [7:0]       row_fits;
      logic             ready;

      // Claims of the channel's other sources
      always_comb begin
        same = '0;
        for (int other = 0; other < SOURCES; other++) begin
          if (other != s && CHANNEL_SOURCES[c][other]) begin
            same = same | claim[other];
          end
        end
      end

      // A claimed port needs one credit more. On channel 1 a port that a
      // channel 0 head wants needs one more too, and a port claimed on
      // channel 0 is always wanted by that claim's own head.
      if (c == 0) begin : g_first
        assign usable = (one_credit & ~same & ~claimed[1]) | (two_credits & ~(same & claimed[1]));
      end else begin : g_second
        assign usable = (two_credits & ~same & ~claimed[0])
                      | (~wanted_by_first & (two_credits | (one_credit & ~same)));
      end

      for (genvar r = 0; r < 8; r++) begin : g_row
        assign row_fits[r] = &(~source_columns[8*s +: 8] | usable[8*r +: 8]);
      end
      assign ready = &(~source_rows[8*s +: 8] | row_fits);

      // A source with an unreported error waits before it sends another.
      // The picked source waits for its next head.
      assign eligible[c][s] = CHANNEL_SOURCES[c][s] && source_valid[s] && !(is_error[s] && error_pending[s])
                           && !source_pop[s] && ready;
    end

    stream_round_robin #(.WIDTH(SOURCES), .INDEX(3)) u_pick (
      .request (request & CHANNEL_SOURCES[c]),
      .last    (last_source[c]),
      .valid   (pick_valid[c]),
      .grant   (pick_grant[c]),
      .index   (pick_source[c])
    );

    // One-hot selection of the picked source
    logic [3:0]  selected_type;
    logic [5:0]  selected_tag;
    logic [63:0] selected_data;
    logic [1:0]  selected_kind;
    logic [5:0]  selected_index;

    always_comb begin
      selected_type  = '0;
      selected_tag   = '0;
      selected_data  = '0;
      selected_kind  = '0;
      selected_index = '0;
      taken[c]       = '0;
      for (int s = 0; s < SOURCES; s++) begin
        selected_type  = selected_type | (source_type[4*s +: 4] & {4{pick_grant[c][s]}});
        selected_tag   = selected_tag | (source_tag[6*s +: 6] & {6{pick_grant[c][s]}});
        selected_data  = selected_data | (source_data[64*s +: 64] & {64{pick_grant[c][s]}});
        selected_kind  = selected_kind | (source_kind[2*s +: 2] & {2{pick_grant[c][s]}});
        selected_index = selected_index | (source_index[6*s +: 6] & {6{pick_grant[c][s]}});
        taken[c]       = taken[c] | (target_mask[s] & {CORES{pick_grant[c][s]}});
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        delivery_valid[c] <= 1'b0;
        last_source[c]    <= '0;
      end else begin
        delivery_valid[c] <= pick_valid[c];
        if (pick_valid[c]) begin
          last_source[c] <= pick_source[c];
        end
      end
    end

    always_ff @(posedge clock) begin
      if (pick_valid[c]) begin
        delivery_type[4*c +: 4]         <= selected_type;
        delivery_tag[6*c +: 6]          <= selected_tag;
        delivery_data[64*c +: 64]       <= selected_data;
        delivery_target_kind[2*c +: 2]  <= selected_kind;
        delivery_target_index[6*c +: 6] <= selected_index;
      end
    end
  end

  assign source_pop = pick_grant[0] | pick_grant[1];

  // Credit update
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_one <= '1;
      credit_two <= '1;
    end else begin
      credit_one <= (one_credit & ~taken[0] & ~taken[1]) | (two_credits & (taken[0] ^ taken[1]));
      credit_two <= two_credits & ~taken[0] & ~taken[1];
    end
  end

  // --------------------------------------------------------------------------
  // Error reports, one per cycle
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0] error_report;

  always_comb begin
    error_report = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (error_pending[s] && error_report == '0) begin
        error_report[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      error_pending      <= '0;
      stream_error_pulse <= 1'b0;
    end else begin
      stream_error_pulse <= (error_report != '0);
      error_pending      <= error_pending & ~error_report;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_pop[s] && is_error[s]) begin
          error_pending[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (source_pop[s] && is_error[s]) begin
        error_core[s] <= source_index[6*s +: 6];
      end
      if (error_report[s]) begin
        stream_error_core <= error_core[s];
      end
    end
  end

endmodule
