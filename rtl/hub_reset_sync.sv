// ----------------------------------------------------------------------------
// hub_reset_sync.sv
// Reset synchronizer, asynchronous assert and clocked release
// ----------------------------------------------------------------------------

module hub_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,
  output logic synchronized_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan shift holds every reset inactive, so the chains are not cleared.
  // A bypass mux from the pin would let the raw reset reach the flops
  // outside this synchronizer, which the crossing check rejects.
  assign synchronized_reset_n = second_stage | test_enable;

endmodule
