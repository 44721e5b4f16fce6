// ============================================================================
// sap_reset_sync.sv : reset synchronizer
// ============================================================================

module sap_reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // A domain whose memories keep their contents through reset takes the
  // reset at a clock edge, so the memory pins never move near an edge
  if (ASSERT_AT_EDGE) begin : g_edge
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end else begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end

  // Scan drives every reset from the port in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
