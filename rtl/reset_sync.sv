// ============================================================================
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ============================================================================
module reset_sync #(
  // 1 clears both stages as soon as the port falls. Release still takes
  // two edges.
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // These flops stay out of the scan chains, and test_mode holds the reset
  // released so that scan controls every other flop.
  if (ASYNC_ASSERT) begin : g_async
    // The port reaches only the clear pins of the two stages. The kit's scan
    // flops have no clear, which is why these two must stay plain.
    always_ff @(posedge clk or negedge rst_n_async) begin
      if (!rst_n_async) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    // Assertion and release both pass the two stages, so the port reaches
    // nothing but the first stage's D input and no path runs from the port
    // to the logic.
    always_ff @(posedge clk) begin
      stage1 <= rst_n_async;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2 | test_mode;

endmodule
