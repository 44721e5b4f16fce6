// ============================================================================
// sap_handover.sv : edge-beam quality capture and comparison
// ============================================================================

module sap_handover (
  input  logic            clk,
  input  logic            scan_en,

  input  logic            write_valid,
  input  logic            write_store,
  input  logic [7:0]      write_addr,
  input  logic            write_fit,
  input  logic [15:0]     write_quality,

  output logic [1:0][2:0] lower_left
);

  // Pair s joins sector s beam 63 (left) with sector s+1 beam 0 (right).
  // lower_left[p][s] set flags the left beam, clear flags the right beam.
  // A failed fit ranks below a successful one of any quality, and equal
  // ranks flag the right beam.
  for (genvar p = 0; p < 2; p++) begin : g_store
    for (genvar s = 0; s < 3; s++) begin : g_pair
      logic        store_write;
      logic        left_enable;
      logic        right_enable;
      logic        left_clk;
      logic        right_clk;
      logic        left_fit;
      logic        right_fit;
      logic [15:0] left_quality;
      logic [15:0] right_quality;

      assign store_write  = write_valid && (write_store == 1'(p));
      assign left_enable  = store_write && (write_addr == {2'(s), 6'd63});
      assign right_enable = store_write && (write_addr == {2'(s + 1), 6'd0});

      // Left capture
      sap_clock_gate u_left_gate (
        .clk       (clk),
        .enable    (left_enable),
        .scan_en   (scan_en),
        .gated_clk (left_clk)
      );

      always_ff @(posedge left_clk) begin
        left_fit     <= write_fit;
        left_quality <= write_quality;
      end

      // Right capture
      sap_clock_gate u_right_gate (
        .clk       (clk),
        .enable    (right_enable),
        .scan_en   (scan_en),
        .gated_clk (right_clk)
      );

      always_ff @(posedge right_clk) begin
        right_fit     <= write_fit;
        right_quality <= write_quality;
      end

      // Comparison
      always_ff @(posedge clk) begin
        lower_left[p][s] <= {left_fit, left_quality} < {right_fit, right_quality};
      end
    end
  end

endmodule
