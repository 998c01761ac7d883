// ----------------------------------------------------------------------------
// hub_reset_stage.sv
// Registered local copy of a synchronized reset
// ----------------------------------------------------------------------------

module hub_reset_stage (
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,
  output logic local_reset_n
);

  logic stage;

  // Asserts with its input, without waiting for the clock, and releases one
  // edge after it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Inactive in scan shift, as the synchronizer's output is
  assign local_reset_n = stage | test_enable;

endmodule
