// ----------------------------------------------------------------------------
// mgmt_popcount.sv
// Pipelined population count of 64 pulses
// ----------------------------------------------------------------------------

module mgmt_popcount (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [63:0] bits,
  output logic [6:0]  count
);

  logic [2:0] quad_count  [16];
  logic [4:0] group_count [4];

  // Stage 1: sixteen sums of four bits
  for (genvar q = 0; q < 16; q++) begin : g_quad
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        quad_count[q] <= 3'd0;
      end else begin
        quad_count[q] <= 3'(bits[4*q]) + 3'(bits[4*q+1]) + 3'(bits[4*q+2]) + 3'(bits[4*q+3]);
      end
    end
  end

  // Stage 2: four sums of four quads
  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        group_count[g] <= 5'd0;
      end else begin
        group_count[g] <= 5'(quad_count[4*g]) + 5'(quad_count[4*g+1]) + 5'(quad_count[4*g+2]) + 5'(quad_count[4*g+3]);
      end
    end
  end

  // Stage 3: total
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count <= 7'd0;
    end else begin
      count <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2]) + 7'(group_count[3]);
    end
  end

endmodule
