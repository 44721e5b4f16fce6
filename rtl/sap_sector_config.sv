// ============================================================================
// sap_sector_config.sv : configuration port and sector registers
// ============================================================================

module sap_sector_config #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_wdata,
  input  logic        table_grant,
  input  logic [31:0] table_rdata,

  output logic        shade_write,
  output logic        shade_read,
  output logic [4:0]  shade_index,
  output logic [15:0] shade_wdata,
  input  logic [15:0] shade_rdata,

  output logic [17:0] det_on,
  output logic [17:0] det_off,
  output logic [7:0]  det_blank,
  output logic [7:0]  window,

  input  logic [3:0]  strobe_ping,
  input  logic        strobe_seen,
  input  logic        queue_overflow,
  input  logic [7:0]  last_sidx,
  input  logic [15:0] stalls,
  input  logic [15:0] snapshots
);

  localparam logic [31:0] ID_VALUE = 32'h5A5C_0000 + 32'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    SHADE_DATA,
    TABLE,
    TABLE_DATA
  } state_t;

  state_t      state;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_wdata;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  logic request_clk;

  sap_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (cfg_valid & cfg_ready),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= cfg_write;
    request_address <= cfg_addr;
    request_wdata   <= cfg_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      cfg_ready  <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= 1'b0;
      case (state)
        IDLE: begin
          cfg_ready <= 1'b1;
          if (cfg_valid && cfg_ready) begin
            cfg_ready <= 1'b0;
            state     <= cfg_addr[8] ? REGISTER : TABLE;
          end
        end

        REGISTER: begin
          if (shade_read) begin
            state <= SHADE_DATA;
          end else begin
            cfg_rvalid <= 1'b1;
            cfg_ready  <= 1'b1;
            state      <= IDLE;
          end
        end

        SHADE_DATA: begin
          cfg_rvalid <= 1'b1;
          cfg_ready  <= 1'b1;
          state      <= IDLE;
        end

        TABLE: begin
          if (table_grant) begin
            if (request_write) begin
              cfg_rvalid <= 1'b1;
              cfg_ready  <= 1'b1;
              state      <= IDLE;
            end else begin
              state <= TABLE_DATA;
            end
          end
        end

        TABLE_DATA: begin
          cfg_rvalid <= 1'b1;
          cfg_ready  <= 1'b1;
          state      <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Beam table access
  // --------------------------------------------------------------------------

  // A detector word holds 19 bits, and the rest of it reads as 0
  logic detector_word;

  assign detector_word = (request_address[7:6] == 2'b01);

  assign table_request = (state == TABLE);
  assign table_write   = request_write;
  assign table_address = request_address[7:0];
  assign table_wdata   = detector_word ? {13'd0, request_wdata[18:0]} : request_wdata;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic register_write;
  logic shade_address;

  assign shade_address  = (request_address[8:5] == 4'b1000);
  assign register_write = (state == REGISTER) & request_write;
  assign shade_write    = register_write & shade_address;
  assign shade_read     = (state == REGISTER) & ~request_write & shade_address;
  assign shade_index    = request_address[4:0];
  assign shade_wdata    = request_wdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_on    <= 18'h01000;
      det_off   <= 18'h00800;
      det_blank <= 8'd2;
      window    <= 8'd64;
    end else if (register_write) begin
      case (request_address)
        9'h120:  det_on    <= request_wdata[17:0];
        9'h121:  det_off   <= request_wdata[17:0];
        9'h122:  det_blank <= request_wdata[7:0];
        9'h123:  window    <= request_wdata[7:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_rdata;

  always_comb begin
    case (request_address)
      9'h120:  register_rdata = {14'd0, det_on};
      9'h121:  register_rdata = {14'd0, det_off};
      9'h122:  register_rdata = {24'd0, det_blank};
      9'h123:  register_rdata = {24'd0, window};
      9'h124:  register_rdata = {16'd0, last_sidx, 2'd0, queue_overflow, strobe_seen, strobe_ping};
      9'h125:  register_rdata = {16'd0, stalls};
      9'h126:  register_rdata = {16'd0, snapshots};
      9'h127:  register_rdata = ID_VALUE;
      default: register_rdata = '0;
    endcase
  end

  logic rdata_clk;

  sap_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    ((state == REGISTER) | (state == SHADE_DATA) | ((state == TABLE) & table_grant & request_write) | (state == TABLE_DATA)),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == REGISTER) begin
      cfg_rdata <= request_write ? 32'd0 : register_rdata;
    end else if (state == SHADE_DATA) begin
      cfg_rdata <= {16'd0, shade_rdata};
    end else if (state == TABLE_DATA) begin
      cfg_rdata <= detector_word ? {13'd0, table_rdata[18:0]} : table_rdata;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
