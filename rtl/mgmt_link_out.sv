// ----------------------------------------------------------------------------
// mgmt_link_out.sv
// Management output link with a two-word buffer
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

  logic [127:0] word;
  logic         full;
  logic         write_pointer;
  logic [15:0]  read_pointer;
  logic         push;
  logic         pop;

  // The ready pin reaches only the pointer, fill and valid flops, never
  // the data words. Each four output bits have their own copy of the read
  // pointer, so that the select in front of the pins stays one gate deep.
  assign push = push_valid & ~full;
  assign pop  = mgmt_out_valid & mgmt_out_ready;

  assign push_ready = ~full;

  // Output valid: one or two words held. A push never meets a full buffer.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mgmt_out_valid <= 1'b0;
    end else begin
      mgmt_out_valid <= push | full | (mgmt_out_valid & ~pop);
    end
  end

  // Fill state and pointers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      full <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 16'd0;
    end else begin
      full <= ~pop & (full | (mgmt_out_valid & push));
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ {16{pop}};
    end
  end

  // Words
  always_ff @(posedge core_clk) begin
    if (push & ~write_pointer) begin
      word[63:0] <= push_word;
    end
    if (push & write_pointer) begin
      word[127:64] <= push_word;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_nibble
    assign mgmt_out_data[4 * b +: 4] = read_pointer[b] ? word[64 + 4 * b +: 4] :
                                                         word[4 * b +: 4];
  end

endmodule
