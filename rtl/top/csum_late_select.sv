// Late select

// A two-way multiplexer kept as a module of its own
// Synthesis maps each module apart and takes every input of it as ready at
// the clock edge. A signal that comes late from another unit, such as the
// dispatch's grant at an ingress port, could then be put deep inside the logic
// that it chooses between. Here it passes one level of logic.
module csum_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] result
);

  assign result = select ? when_set : when_clear;

endmodule
