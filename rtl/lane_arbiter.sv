// ----------------------------------------------------------------------------
// lane_arbiter.sv
// Round-robin pick for one bus lane
// ----------------------------------------------------------------------------

module lane_arbiter #(
  parameter int ITEMS   = 16,
  parameter bit REVERSE = 1'b0
) (
  input  logic [ITEMS-1:0] anchor,
  input  logic [ITEMS-1:0] request,
  output logic [ITEMS-1:0] pick
);

  logic [ITEMS-1:0] window;
  logic [ITEMS-1:0] beyond;
  logic [ITEMS-1:0] first_beyond;
  logic [ITEMS-1:0] first_any;

  // First request in search order, as flat reductions
  function automatic logic [ITEMS-1:0] first_of(input logic [ITEMS-1:0] vector);
    logic [ITEMS-1:0] ahead;
    logic [ITEMS-1:0] result;
    for (int i = 0; i < ITEMS; i++) begin
      for (int j = 0; j < ITEMS; j++) begin
        ahead[j] = REVERSE ? (j > i) : (j < i);
      end
      result[i] = vector[i] & ~|(vector & ahead);
    end
    return result;
  endfunction

  // Items past the one-hot anchor in search order, from flops
  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      window[i] = 1'b0;
      for (int j = 0; j < ITEMS; j++) begin
        if (REVERSE ? (j > i) : (j < i)) begin
          window[i] = window[i] | anchor[j];
        end
      end
    end
  end

  // Two encoders, masked and plain
  assign beyond       = request & window;
  assign first_beyond = first_of(beyond);
  assign first_any    = first_of(request);
  assign pick         = |beyond ? first_beyond : first_any;

endmodule
