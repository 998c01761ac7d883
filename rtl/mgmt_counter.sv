// ----------------------------------------------------------------------------
// mgmt_counter.sv
// Saturating status counter, cleared on read
// ----------------------------------------------------------------------------

module mgmt_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  logic [31:0] base;
  logic [32:0] sum;

  assign base = clear ? 32'd0 : value;
  assign sum  = {1'b0, base} + 33'(step);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      value <= 32'd0;
    end else begin
      value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
