// ----------------------------------------------------------------------------
// lane_arbiter.sv
// Round-robin pick for one bus lane
// ----------------------------------------------------------------------------

module lane_arbiter #(
  parameter int ITEMS   = 16,
  parameter bit REVERSE = 1'b0
) (
  input  logic [ITEMS-1:0] window,
  input  logic [ITEMS-1:0] request,
  output logic [ITEMS-1:0] pick,
  output logic [ITEMS-1:0] after
);

  logic [ITEMS-1:0] beyond;
  logic [ITEMS-1:0] beyond_ahead;
  logic [ITEMS-1:0] request_ahead;

  // Requests ahead of each item in search order, as flat reductions
  function automatic logic [ITEMS-1:0] ahead_of(input logic [ITEMS-1:0] vector);
    logic [ITEMS-1:0] ahead;
    logic [ITEMS-1:0] result;
    for (int i = 0; i < ITEMS; i++) begin
      for (int j = 0; j < ITEMS; j++) begin
        ahead[j] = REVERSE ? (j > i) : (j < i);
      end
      result[i] = |(vector & ahead);
    end
    return result;
  endfunction

  // Two encoders, masked and plain
  assign beyond        = request & window;
  assign beyond_ahead  = ahead_of(beyond);
  assign request_ahead = ahead_of(request);
  assign pick          = |beyond ? (beyond & ~beyond_ahead) : (request & ~request_ahead);

  // Items past the pick in search order, the window if the pick becomes the
  // anchor. An item is past the first request exactly when a request is
  // ahead of it, so this comes from the encoders' own terms.
  assign after         = |beyond ? beyond_ahead : request_ahead;

endmodule
