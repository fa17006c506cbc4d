// Behavioural model of the three-input OR cell for the project's simulations.
module OR3x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C
);

  assign Y = A | B | C;

  // TIMING PATHS
  // verilator lint_off SPECIFYIGN
  specify
    (A => Y) = 0;
    (B => Y) = 0;
    (C => Y) = 0;
  endspecify
  // verilator lint_on SPECIFYIGN

endmodule
