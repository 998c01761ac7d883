// ----------------------------------------------------------------------------
// mgmt_link_out.sv
// Management output link register with one spare word
// ----------------------------------------------------------------------------

module mgmt_link_out (
  input  logic        core_clk,
  input  logic        core_reset_n,

  input  logic        push_valid,
  input  logic [63:0] push_word,
  output logic        push_ready,

  output logic        mgmt_out_valid,
  output logic [63:0] mgmt_out_data,
  input  logic        mgmt_out_ready
);

  logic        spare_valid;
  logic [63:0] spare_word;
  logic        advance;

  // The output register moves whenever it is empty or taken. A push is
  // offered only while the spare word is empty, so the ready pin reaches
  // nothing but the output and spare registers.
  assign advance    = ~mgmt_out_valid | mgmt_out_ready;
  assign push_ready = ~spare_valid;

  // Output registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mgmt_out_valid <= 1'b0;
    end else if (advance) begin
      mgmt_out_valid <= spare_valid | push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      mgmt_out_data <= spare_valid ? spare_word : push_word;
    end
  end

  // Spare word
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      spare_valid <= 1'b0;
    end else if (advance) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_valid & ~spare_valid) begin
      spare_word <= push_word;
    end
  end

endmodule
