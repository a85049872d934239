// Drain select within one partition pair, kept as its own instance so that it
// stays beside the pair's pins instead of merging with the select between pairs
(* keep_hierarchy *)
module mop_pair_select #(
  parameter int WIDTH = 256
) (
  input  logic             select,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] selected
);

  assign selected = select ? second : first;

endmodule
