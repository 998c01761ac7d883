// ----------------------------------------------------------------------------
// bus_merge.sv
// OR stage of the operands sent toward a bus
// ----------------------------------------------------------------------------

// Kept as a unit, so that placement puts each stage between the pairs it
// merges and only one operand per lane crosses each column boundary.
(* keep_hierarchy *)
module bus_merge #(
  parameter int WIDTH = 66
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] merged
);

  assign merged = first | second;

endmodule
