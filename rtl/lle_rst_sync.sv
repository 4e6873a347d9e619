// ----------------------------------------------------------------------------
// lle_rst_sync.sv    Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module lle_rst_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // With SYNC_ASSERT the reset is also asserted through both flops, so that
  // the registers it clears change only a clock-to-output time after an edge.
  if (SYNC_ASSERT) begin : g_sync
    always_ff @(posedge clk) begin
      meta <= rst_in_n;
      held <= meta;
    end
  end else begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        meta <= 1'b0;
        held <= 1'b0;
      end else begin
        meta <= 1'b1;
        held <= meta;
      end
    end
  end

  // The tester drives the reset directly in test mode.
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
