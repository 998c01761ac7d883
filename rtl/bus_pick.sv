// ----------------------------------------------------------------------------
// bus_pick.sv
// Granted operand of a pair of ports
// ----------------------------------------------------------------------------

// Kept as a unit, so that placement puts it beside the two ports it serves
// and only the granted operand travels on toward the bus.
(* keep_hierarchy *)
module bus_pick #(
  parameter int WIDTH = 66
) (
  input  logic [WIDTH-1:0] first,
  input  logic             first_grant,
  input  logic [WIDTH-1:0] second,
  input  logic             second_grant,
  output logic [WIDTH-1:0] picked
);

  assign picked = (first & {WIDTH{first_grant}}) | (second & {WIDTH{second_grant}});

endmodule
