// Behavioural model of the three-input OR cell for the project's simulations.
module OR3x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C
);

  assign Y = A | B | C;

endmodule
