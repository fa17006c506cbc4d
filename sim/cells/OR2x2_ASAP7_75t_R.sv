// Behavioural model of the two-input OR cell for the project's simulations.
module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

  // TIMING PATHS
  // verilator lint_off SPECIFYIGN
  specify
    (A => Y) = 0;
    (B => Y) = 0;
  endspecify
  // verilator lint_on SPECIFYIGN

endmodule
