// Behavioural model of the integrated clock gate for the project's simulations.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // TIMING PATHS
  // Zero here, so that SDF annotation has a path to fill for every arc that
  // the Liberty view has, its conditional falling ones included.
  // verilator lint_off SPECIFYIGN
  specify
    if (ENA | SE) (negedge CLK => (GCLK +: 1'b0)) = 0;
    if (!ENA & !SE) (negedge CLK => (GCLK +: 1'b0)) = 0;
    ifnone (CLK => GCLK) = 0;
  endspecify
  // verilator lint_on SPECIFYIGN

endmodule
