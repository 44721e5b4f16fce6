// ============================================================================
// sap_sounding_collect.sv : round-robin collection of four sounding ports
// ============================================================================

module sap_sounding_collect (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       sdg_valid,
  output logic [3:0]       sdg_ready,
  input  logic [3:0][63:0] sdg_data,

  output logic             sounding_valid,
  output logic [63:0]      sounding_data,
  output logic [1:0]       sounding_sector
);

  logic [3:0]       hold_valid;
  logic [3:0]       hold_next;
  logic [3:0][63:0] hold_data;

  logic [3:0]       pending;
  logic [3:0]       grant;
  logic [3:0]       grant_stage;
  logic [1:0]       grant_sector;
  logic [1:0]       last_sector;

  logic [63:0]      selected_data;
  logic [1:0]       selected_sector;

  // --------------------------------------------------------------------------
  // Holding stage beside each partition
  // --------------------------------------------------------------------------

  // The ready flop is the inverse of next cycle's occupancy. A sector can
  // therefore deliver one sounding every third cycle, well above its need.
  assign hold_next = (hold_valid & ~grant_stage) | (sdg_valid & sdg_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      sdg_ready  <= '0;
    end else begin
      hold_valid <= hold_next;
      sdg_ready  <= ~hold_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (sdg_valid[s] && sdg_ready[s]) begin
        hold_data[s] <= sdg_data[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin arbitration
  // --------------------------------------------------------------------------

  // A registered grant keeps the long wires to the far partitions one way
  // per cycle. A holding register granted last cycle is not offered again.
  assign pending = hold_valid & ~grant_stage;

  always_comb begin
    grant        = '0;
    grant_sector = last_sector;
    for (int step = 4; step >= 1; step--) begin
      if (pending[2'(last_sector + 2'(step))]) begin
        grant        = '0;
        grant[2'(last_sector + 2'(step))] = 1'b1;
        grant_sector = 2'(last_sector + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_stage <= '0;
      last_sector <= '0;
    end else begin
      grant_stage <= grant;
      last_sector <= grant_sector;
    end
  end

  // --------------------------------------------------------------------------
  // Collected sounding
  // --------------------------------------------------------------------------

  always_comb begin
    selected_data   = '0;
    selected_sector = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant_stage[s]) begin
        selected_data   = selected_data | hold_data[s];
        selected_sector = selected_sector | 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sounding_valid <= 1'b0;
    end else begin
      sounding_valid <= |grant_stage;
    end
  end

  always_ff @(posedge clk) begin
    sounding_data   <= selected_data;
    sounding_sector <= selected_sector;
  end

endmodule
