// ============================================================================
// sap_stream_formatter.sv : AXI4-Stream sounding output with skid buffer
// ============================================================================

module sap_stream_formatter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            offer_valid,
  input  logic            offer_store,
  output logic            stream_start,
  output logic            stream_done,
  output logic            read_enable,
  output logic            read_store,
  output logic [7:0]      read_addr,
  input  logic [63:0]     read_data,
  input  logic [1:0][2:0] lower_left,

  output logic            snd_tvalid,
  input  logic            snd_tready,
  output logic [63:0]     snd_tdata,
  output logic            snd_tlast
);

  logic        streaming;
  logic        issue_done;
  logic [1:0]  occupancy;
  logic [1:0]  issue_sector;
  logic [5:0]  issue_beam;
  logic [2:0]  store_flags;
  logic        issue_flag;

  logic        inflight_valid;
  logic [1:0]  inflight_sector;
  logic        inflight_flag;
  logic        inflight_last;
  logic [63:0] landing_data;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        out_load;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Reads issue only while the output and skid registers can take every word
  // in flight, so that the decision needs no snd_tready.
  assign occupancy    = 2'(snd_tvalid) + 2'(skid_valid) + 2'(inflight_valid);
  assign stream_start = !streaming && offer_valid;
  assign read_enable  = streaming && !issue_done && (occupancy <= 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming  <= 1'b0;
      read_store <= 1'b0;
      read_addr  <= '0;
      issue_done <= 1'b0;
    end else begin
      if (stream_start) begin
        streaming  <= 1'b1;
        read_store <= offer_store;
        read_addr  <= '0;
        issue_done <= 1'b0;
      end else if (stream_done) begin
        streaming <= 1'b0;
      end
      if (read_enable) begin
        read_addr <= read_addr + 8'd1;
        if (read_addr == 8'd255) begin
          issue_done <= 1'b1;
        end
      end
    end
  end

  // Sector and handover fields
  assign issue_sector = read_addr[7:6];
  assign issue_beam   = read_addr[5:0];
  assign store_flags  = lower_left[read_store];

  always_comb begin
    issue_flag = 1'b0;
    if (issue_beam == 6'd63) begin
      case (issue_sector)
        2'd0:    issue_flag = store_flags[0];
        2'd1:    issue_flag = store_flags[1];
        2'd2:    issue_flag = store_flags[2];
        default: issue_flag = 1'b0;
      endcase
    end else if (issue_beam == 6'd0) begin
      case (issue_sector)
        2'd1:    issue_flag = !store_flags[0];
        2'd2:    issue_flag = !store_flags[1];
        2'd3:    issue_flag = !store_flags[2];
        default: issue_flag = 1'b0;
      endcase
    end
  end

  // Word in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    inflight_sector <= issue_sector;
    inflight_flag   <= issue_flag;
    inflight_last   <= read_addr == 8'd255;
  end

  assign landing_data = {read_data[63:51], inflight_flag, inflight_sector, read_data[47:0]};

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  assign out_load = !snd_tvalid || snd_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snd_tvalid <= 1'b0;
      snd_tdata  <= '0;
      snd_tlast  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      snd_tvalid <= skid_valid || inflight_valid;
      if (skid_valid) begin
        snd_tdata <= skid_data;
        snd_tlast <= skid_last;
      end else if (inflight_valid) begin
        snd_tdata <= landing_data;
        snd_tlast <= inflight_last;
      end
      skid_valid <= skid_valid && inflight_valid;
    end else begin
      skid_valid <= skid_valid || inflight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inflight_valid && (skid_valid || !out_load)) begin
      skid_data <= landing_data;
      skid_last <= inflight_last;
    end
  end

  // Last word taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_done <= 1'b0;
    end else begin
      stream_done <= snd_tvalid && snd_tready && snd_tlast;
    end
  end

endmodule
