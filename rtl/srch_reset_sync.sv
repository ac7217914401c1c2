// Reset synchronizer with asynchronous assertion and a two-flop release.
module srch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  srch_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // Test-mode bypass, so scan controls the resets from the port. released
  // is low whenever rst_n is, so this OR equals a multiplexer on test_mode
  // and cannot glitch when test_mode and rst_n change together.
  assign rst_n_out = released | (test_mode & rst_n);

endmodule
