// ============================================================================
// sap_beam_table.sv : beam table RAM and its access arbiter
// ============================================================================

module sap_beam_table (
  input  logic        clk,

  input  logic        step_request,
  input  logic [5:0]  step_beam,
  output logic        step_grant,

  input  logic        detector_read_request,
  input  logic        detector_read_low_priority,
  input  logic [5:0]  detector_read_beam,
  output logic        detector_read_grant,
  input  logic        detector_write_request,
  input  logic [5:0]  detector_write_beam,
  input  logic [18:0] detector_write_data,
  output logic        detector_write_grant,
  input  logic        detector_lock,

  input  logic        config_request,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_wdata,
  output logic        config_grant,

  output logic        snoop_valid,
  output logic [7:0]  snoop_address,
  output logic [15:0] snoop_data,
  output logic [31:0] rdata
);

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // The datapath's accesses go first. Configuration waits while the detector
  // holds a read-modify-write of its word, and sweep reads yield to
  // configuration because a sweep has no deadline.
  logic detector_urgent_read;
  logic datapath_busy;
  logic sweep_grant;

  assign detector_urgent_read = detector_read_request & ~detector_read_low_priority;
  assign datapath_busy        = detector_write_request | detector_urgent_read | step_request;

  assign detector_write_grant = detector_write_request;
  assign step_grant           = step_request & ~detector_write_request & ~detector_urgent_read;
  assign config_grant         = config_request & ~datapath_busy & ~detector_lock;
  assign sweep_grant          = detector_read_request & detector_read_low_priority
                              & ~step_request & ~config_request;
  assign detector_read_grant  = (detector_urgent_read & ~detector_write_request) | sweep_grant;

  // --------------------------------------------------------------------------
  // Beam table RAM
  // --------------------------------------------------------------------------

  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata;

  always_comb begin
    ram_select  = detector_write_grant | detector_read_grant | step_grant | config_grant;
    ram_write   = detector_write_grant | (config_grant & config_write);
    ram_address = config_address;
    ram_wdata   = config_wdata;
    if (detector_write_grant) begin
      ram_address = {2'b01, detector_write_beam};
      ram_wdata   = {13'd0, detector_write_data};
    end else if (detector_read_grant) begin
      ram_address = {2'b01, detector_read_beam};
    end else if (step_grant) begin
      ram_address = {2'b00, step_beam};
    end
  end

  sap_sram_1p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_beam_table_ram (
    .clk   (clk),
    .cs    (ram_select),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (rdata)
  );

  assign snoop_valid   = config_grant & config_write;
  assign snoop_address = config_address;
  assign snoop_data    = config_wdata[15:0];

endmodule
