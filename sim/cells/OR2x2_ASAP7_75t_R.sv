// Behavioural model of the two-input OR cell for the project's simulations.
module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule
