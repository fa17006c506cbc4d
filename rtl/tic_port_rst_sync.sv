// Register port reset synchronizer. It asserts at once, so that the port
// acknowledges nothing from the first port clock edge of its reset, and
// releases after two clock edges.
module tic_port_rst_sync (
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
