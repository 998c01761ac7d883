// ----------------------------------------------------------------------------
// stream_round_robin.sv
// Round-robin pick starting after the last grant
// ----------------------------------------------------------------------------

module stream_round_robin #(
  parameter int WIDTH = 8,
  parameter int INDEX = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  input  logic [INDEX-1:0] last,
  output logic             valid,
  output logic [WIDTH-1:0] grant,
  output logic [INDEX-1:0] index
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] chosen;

  for (genvar i = 0; i < WIDTH; i++) begin : g_after
    assign after_last[i] = (i > int'(last));
  end

  // Requests after the last grant come first, then the rest from the bottom
  assign upper  = request & after_last;
  assign chosen = (upper != '0) ? upper : request;
  assign grant  = chosen & (~chosen + WIDTH'(1));
  assign valid  = (request != '0);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        index = INDEX'(i);
      end
    end
  end

endmodule
