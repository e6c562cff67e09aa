// ============================================================================
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass the two stages, so the port reaches
  // nothing but the first stage's D input and no path runs from the port to
  // the logic. These flops stay out of the scan chains, and test_mode holds
  // the reset released so that scan controls every other flop.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2 | test_mode;

endmodule
