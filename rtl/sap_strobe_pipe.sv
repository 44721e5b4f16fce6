// ============================================================================
// sap_strobe_pipe.sv : strobe edge detection, ping numbering and delay
// ============================================================================

module sap_strobe_pipe (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            strobe_enable,
  input  logic [3:0]      txs_strobe,
  output logic [3:0]      sector_strobe,
  output logic [3:0][3:0] sector_ping
);

  logic [3:0]      pin_sample;
  logic [3:0]      previous_sample;
  logic [3:0]      counted;
  logic [3:0][3:0] ping_count;

  logic [3:0]      strobe_stage1;
  logic [3:0]      strobe_stage2;
  logic [3:0][3:0] ping_stage1;
  logic [3:0][3:0] ping_stage2;

  // Pin register and edge detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_sample      <= '0;
      previous_sample <= '0;
    end else begin
      pin_sample      <= txs_strobe;
      previous_sample <= pin_sample;
    end
  end

  assign counted = pin_sample & ~previous_sample & {4{strobe_enable}};

  // Ping numbering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (counted[s]) begin
          ping_count[s] <= ping_count[s] + 4'd1;
        end
      end
    end
  end

  // Delay stages, the last beside each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_stage1 <= '0;
      strobe_stage2 <= '0;
      sector_strobe <= '0;
    end else begin
      strobe_stage1 <= counted;
      strobe_stage2 <= strobe_stage1;
      sector_strobe <= strobe_stage2;
    end
  end

  always_ff @(posedge clk) begin
    ping_stage1 <= ping_count;
    ping_stage2 <= ping_stage1;
    sector_ping <= ping_stage2;
  end

endmodule
