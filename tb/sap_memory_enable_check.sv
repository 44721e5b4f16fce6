// ============================================================================
// sap_memory_enable_check.sv : SRAM enables against their schedules
// ============================================================================

module sap_memory_enable_check #(
  parameter int WRITE_DELAY = 0,
  parameter int MESSAGES    = 8
) (
  input logic clk,
  input logic rst_n,
  input logic write_request,
  input logic read_request,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  longint cycle;
  int     writes;
  int     reads;
  int     idle;
  int     failures;

  logic [7:0] write_line;
  string      path;

  initial begin
    path     = $sformatf("%m");
    cycle    = 0;
    writes   = 0;
    reads    = 0;
    idle     = 0;
    failures = 0;
  end

  function automatic void report(string message);
    failures++;
    if (failures <= MESSAGES)
      $error("memory enables: %s: %s", path, message);
  endfunction

  // ==========================================================================
  // Pins by cycle
  // ==========================================================================

  // A write request reaches the pins WRITE_DELAY cycles after it is made,
  // at most eight, so it runs down a line that reset clears
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1)
      write_line <= '0;
    else
      write_line <= {write_line[6:0], write_request};
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      logic write;
      logic read;

      cycle++;
      write = (WRITE_DELAY == 0) ? write_request : write_line[WRITE_DELAY - 1];
      read  = read_request;

      if ($isunknown({A_MEN, A_WEN, A_REN, write, read})) begin
        report($sformatf("unknown in cycle %0d: A_MEN %b A_WEN %b A_REN %b, write %b read %b scheduled",
                         cycle, A_MEN, A_WEN, A_REN, write, read));
      end else begin
        if (write && read)
          report($sformatf("a read and a write scheduled in cycle %0d", cycle));
        if (A_MEN && !write && !read)
          report($sformatf("A_MEN high in cycle %0d, which schedules no read or write", cycle));
        else if (A_MEN && A_REN && !A_WEN && !read)
          report($sformatf("a read in cycle %0d, which schedules none", cycle));
        if (A_WEN && !write)
          report($sformatf("A_WEN high in cycle %0d, which schedules no write", cycle));
        if (A_REN && A_WEN)
          report($sformatf("A_REN high with A_WEN in cycle %0d", cycle));
        if (write && !(A_MEN && A_WEN))
          report($sformatf("the write scheduled in cycle %0d does not reach the pins", cycle));
        if (read && !write && !(A_MEN && A_REN && !A_WEN))
          report($sformatf("the read scheduled in cycle %0d does not reach the pins", cycle));

        writes += int'(A_MEN && A_WEN);
        reads  += int'(A_MEN && A_REN && !A_WEN);
        idle   += int'(!A_MEN);
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final
    $display("ENABLES %m: %0d cycles, %0d writes, %0d reads, %0d idle, %0d failures",
             cycle, writes, reads, idle, failures);

endmodule

// ============================================================================
// Partition memories
// ============================================================================

// The binds reach inside the design, which the sign-off's bench refuses, so
// this file is compiled only by the project's own enable run, and never with
// a netlist, where these names are gone.

// An accepted beat is written four cycles later, when it reaches the element
// counter. The lanes read only in cycles without such a write.
bind sap_sector sap_memory_enable_check #(.WRITE_DELAY(4)) u_snapshot_enable_check (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .write_request (sec_valid && sec_ready),
  .read_request  (read_valid),
  .A_MEN         (u_snapshot_buffer.u_snapshot_ram.g_64x64.u_macro.A_MEN),
  .A_WEN         (u_snapshot_buffer.u_snapshot_ram.g_64x64.u_macro.A_WEN),
  .A_REN         (u_snapshot_buffer.u_snapshot_ram.g_64x64.u_macro.A_REN)
);

bind sap_sector sap_memory_enable_check u_beam_table_enable_check (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .write_request (detector_write_grant || (config_table_grant && config_table_write)),
  .read_request  (step_grant || detector_read_grant || (config_table_grant && !config_table_write)),
  .A_MEN         (u_beam_table.u_beam_table_ram.g_256x32.u_macro.A_MEN),
  .A_WEN         (u_beam_table.u_beam_table_ram.g_256x32.u_macro.A_WEN),
  .A_REN         (u_beam_table.u_beam_table_ram.g_256x32.u_macro.A_REN)
);

bind sap_sector sap_memory_enable_check u_bank0_enable_check (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .write_request (series_write && !pair_beam[5]),
  .read_request  (series_read_valid && series_read_ready && !series_read_beam[5]),
  .A_MEN         (u_series_store.u_series_bank0_ram.g_1024x64.u_macro.A_MEN),
  .A_WEN         (u_series_store.u_series_bank0_ram.g_1024x64.u_macro.A_WEN),
  .A_REN         (u_series_store.u_series_bank0_ram.g_1024x64.u_macro.A_REN)
);

bind sap_sector sap_memory_enable_check u_bank1_enable_check (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .write_request (series_write && pair_beam[5]),
  .read_request  (series_read_valid && series_read_ready && series_read_beam[5]),
  .A_MEN         (u_series_store.u_series_bank1_ram.g_1024x64.u_macro.A_MEN),
  .A_WEN         (u_series_store.u_series_bank1_ram.g_1024x64.u_macro.A_WEN),
  .A_REN         (u_series_store.u_series_bank1_ram.g_1024x64.u_macro.A_REN)
);

// ============================================================================
// Sounding stores
// ============================================================================

// A store is read only by the formatter, and only while it streams (state 3)
bind sap_sounding_store sap_memory_enable_check u_store0_enable_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_request (write_valid && write_store == 1'b0),
  .read_request  (read_enable && read_store == 1'b0 && store_state[0] == 2'd3),
  .A_MEN         (u_sounding_store0_ram.g_256x64.u_macro.A_MEN),
  .A_WEN         (u_sounding_store0_ram.g_256x64.u_macro.A_WEN),
  .A_REN         (u_sounding_store0_ram.g_256x64.u_macro.A_REN)
);

bind sap_sounding_store sap_memory_enable_check u_store1_enable_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_request (write_valid && write_store == 1'b1),
  .read_request  (read_enable && read_store == 1'b1 && store_state[1] == 2'd3),
  .A_MEN         (u_sounding_store1_ram.g_256x64.u_macro.A_MEN),
  .A_WEN         (u_sounding_store1_ram.g_256x64.u_macro.A_WEN),
  .A_REN         (u_sounding_store1_ram.g_256x64.u_macro.A_REN)
);
