// ============================================================================
// sap_top_config.sv : top registers and routing of sector accesses
// ============================================================================

module sap_top_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request,
  output logic             acknowledge,
  input  logic             access_write,
  input  logic [11:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      response_data,

  output logic             strobe_enable,
  input  logic [3:0]       oldest_ping,
  input  logic [1:0]       store0_state,
  input  logic [1:0]       store1_state,
  input  logic             dropped_event,
  input  logic             discarded_event,
  input  logic             sent_event,

  output logic [3:0]       cfg_valid,
  input  logic [3:0]       cfg_ready,
  output logic [3:0]       cfg_write,
  output logic [3:0][8:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE         = 32'h5A70_0001;
  localparam logic [7:0]  ID_OFFSET        = 8'h00;
  localparam logic [7:0]  CONTROL_OFFSET   = 8'h01;
  localparam logic [7:0]  DROPPED_OFFSET   = 8'h02;
  localparam logic [7:0]  DISCARDED_OFFSET = 8'h03;
  localparam logic [7:0]  STATUS_OFFSET    = 8'h04;
  localparam logic [7:0]  SENT_OFFSET      = 8'h05;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SECTOR,
    DONE
  } state_t;

  state_t           state;
  logic             start;
  logic             finish_top;
  logic             finish_sector;
  logic             complete;
  logic [3:0]       issue;

  logic             is_write;
  logic [11:0]      address;
  logic [31:0]      write_data;
  logic             is_top;
  logic [1:0]       sector;
  logic [7:0]       offset;

  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;
  logic [31:0]      top_read_value;
  logic [31:0]      response_value;

  logic [15:0]      dropped_count;
  logic [15:0]      discarded_count;
  logic [15:0]      sent_count;

  logic             request_clk;
  logic             response_clk;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  assign is_top = address[11];
  assign sector = address[10:9];
  assign offset = address[7:0];

  assign start         = (state == IDLE) && request;
  assign finish_top    = (state == DECODE) && is_top;
  assign finish_sector = (state == SECTOR) && return_valid[sector];
  assign complete      = finish_top || finish_sector;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      issue[s] = (state == DECODE) && !is_top && (sector == 2'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_top) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end else begin
            state <= SECTOR;
          end
        end
        SECTOR: begin
          if (finish_sector) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end
        DONE: begin
          if (!request) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Access bank
  // The front end holds its fields while the request is up, so they are
  // sampled here without a synchronizer.
  sap_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    is_write   <= access_write;
    address    <= access_addr;
    write_data <= access_wdata;
  end

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------

  always_comb begin
    case (offset)
      ID_OFFSET:        top_read_value = ID_VALUE;
      CONTROL_OFFSET:   top_read_value = {31'b0, strobe_enable};
      DROPPED_OFFSET:   top_read_value = {16'b0, dropped_count};
      DISCARDED_OFFSET: top_read_value = {16'b0, discarded_count};
      STATUS_OFFSET:    top_read_value = {24'b0, store1_state, store0_state, oldest_ping};
      SENT_OFFSET:      top_read_value = {16'b0, sent_count};
      default:          top_read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_enable <= 1'b0;
    end else if (finish_top && is_write && (offset == CONTROL_OFFSET)) begin
      strobe_enable <= write_data[0];
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count   <= '0;
      discarded_count <= '0;
      sent_count      <= '0;
    end else begin
      if (dropped_event && (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (discarded_event && (discarded_count != 16'hFFFF)) begin
        discarded_count <= discarded_count + 16'd1;
      end
      if (sent_event) begin
        sent_count <= sent_count + 16'd1;
      end
    end
  end

  // Response bank
  // No reset, so that the front end still reads valid data when a core reset
  // removes the acknowledge while it is passing the synchronizer.
  assign response_value = !is_top   ? return_data[sector] :
                          is_write  ? 32'b0 :
                                      top_read_value;

  sap_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_value;
  end

  // --------------------------------------------------------------------------
  // Sector stages beside each partition
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_sector
    logic field_clk;

    sap_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (issue[s]),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      cfg_write[s] <= is_write;
      cfg_addr[s]  <= address[8:0];
      cfg_wdata[s] <= write_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_valid[s] <= 1'b0;
      end else if (issue[s]) begin
        cfg_valid[s] <= 1'b1;
      end else if (cfg_ready[s]) begin
        cfg_valid[s] <= 1'b0;
      end
    end

    // Return stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid[s] <= 1'b0;
      end else begin
        return_valid[s] <= cfg_rvalid[s];
      end
    end

    always_ff @(posedge clk) begin
      return_data[s] <= cfg_rdata[s];
    end
  end

endmodule
