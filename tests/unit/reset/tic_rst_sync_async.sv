// Fault for the core reset test: the synchronizer's output is its second
// stage, cleared at once by the raw reset, as before the core reset's
// assertion was made synchronous. The core reset test must fail on it.
module tic_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic release_meta;
  logic release_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  assign rst_n_sync = release_sync;

endmodule
