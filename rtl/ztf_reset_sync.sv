// ===========================================================================
// ztf_reset_sync.sv
// Reset synchronizer for both edges, with scan bypass
// ===========================================================================

module ztf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  // ---------------------------------------------------------------- stages
  // Both edges of the pin pass two clk stages. The registers behind this
  // reset are therefore cleared and released just after a clk edge, and
  // every path from it, the clear paths into the macro input registers
  // included, is timed. The clock must run while the pin is low.
  ztf_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .q     (rst_n_sync)
  );

  // ----------------------------------------------------------------- bypass
  // In test mode the reset pin drives the resets directly, so that scan
  // can control and observe every flip-flop.
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
