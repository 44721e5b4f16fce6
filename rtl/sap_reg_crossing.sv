// ============================================================================
// sap_reg_crossing.sv : request and acknowledge synchronizers
// ============================================================================

module sap_reg_crossing (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic reg_request,
  output logic core_request,
  input  logic core_acknowledge,
  output logic reg_acknowledge
);

  // Request into the core
  sap_sync2 u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_request),
    .q     (core_request)
  );

  // Acknowledge into the front end
  sap_sync2 u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_acknowledge),
    .q     (reg_acknowledge)
  );

endmodule
