// ----------------------------------------------------------------------------
// fakeram7_256x34.v
// Behavioural model of the 256 x 34 single-port RAM
// ----------------------------------------------------------------------------

module fakeram7_256x34 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [33:0] wd_in,
  output reg [33:0] rd_out
);

  reg [33:0] memory [0:255];

  // A write replaces the word, and rd_out shows the old word after it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
