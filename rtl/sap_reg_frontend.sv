// ============================================================================
// sap_reg_frontend.sv : four-phase register port on the register clock
// ============================================================================

module sap_reg_frontend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    START,
    SETTLE,
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   accept;
  logic   complete;

  assign accept   = (state == IDLE) && reg_req && !acknowledge;
  assign complete = (state == REQUEST) && acknowledge;

  // Handshake sequence
  // START and SETTLE wait out the acknowledge synchronizer after reset, whose
  // reset value would otherwise pass for a low acknowledge from the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= START;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        START: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= IDLE;
        end
        IDLE: begin
          if (accept) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (complete) begin
            state   <= ACKNOWLEDGE;
            request <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!reg_req) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state <= START;
        end
      endcase
    end
  end

  // Held access fields
  // No reset, so that a register-port reset leaves the access in flight intact.
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= response_data;
    end
  end

endmodule
