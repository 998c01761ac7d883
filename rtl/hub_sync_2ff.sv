// ----------------------------------------------------------------------------
// hub_sync_2ff.sv
// Two-flop synchronizer into the destination clock
// ----------------------------------------------------------------------------

module hub_sync_2ff #(
  parameter int   WIDTH       = 1,
  parameter bit   USE_RESET   = 1'b0,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Every bit crosses on its own, so a multi-bit input must be Gray coded
  // or held stable until the destination has seen it.
  if (USE_RESET) begin : g_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        first_stage  <= {WIDTH{RESET_VALUE}};
        second_stage <= {WIDTH{RESET_VALUE}};
      end else begin
        first_stage  <= data_in;
        second_stage <= first_stage;
      end
    end
  end else begin : g_plain
    logic unused_reset_n;

    assign unused_reset_n = reset_n;

    always_ff @(posedge clock) begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
