// ============================================================================
// sap_series_store.sv : two-bank series store and its read path
// ============================================================================

module sap_series_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [5:0]  wr_beam,
  input  logic [4:0]  wr_slot,
  input  logic [63:0] wr_data,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [5:0]  rd_beam,
  input  logic [4:0]  rd_slot,
  output logic        rd_data_valid,
  output logic [98:0] rd_data
);

  // --------------------------------------------------------------------------
  // Bank access selection
  // --------------------------------------------------------------------------

  logic       write_bank0;
  logic       write_bank1;
  logic       read_bank0;
  logic       read_bank1;
  logic       read_issue;
  logic [9:0] write_addr;
  logic [9:0] read_addr;
  logic [9:0] bank0_addr;
  logic [9:0] bank1_addr;

  assign write_bank0 = wr_valid & ~wr_beam[5];
  assign write_bank1 = wr_valid &  wr_beam[5];

  assign rd_ready   = ~(wr_valid & (wr_beam[5] == rd_beam[5]));
  assign read_issue = rd_valid & rd_ready;
  assign read_bank0 = read_issue & ~rd_beam[5];
  assign read_bank1 = read_issue &  rd_beam[5];

  assign write_addr = {wr_beam[4:0], wr_slot};
  assign read_addr  = {rd_beam[4:0], rd_slot};
  assign bank0_addr = write_bank0 ? write_addr : read_addr;
  assign bank1_addr = write_bank1 ? write_addr : read_addr;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;

  sap_sram_1p #(
    .DEPTH (1024),
    .WIDTH (64)
  ) u_series_bank0_ram (
    .clk   (clk),
    .cs    (write_bank0 | read_bank0),
    .we    (write_bank0),
    .addr  (bank0_addr),
    .wdata (wr_data),
    .rdata (bank0_rdata)
  );

  sap_sram_1p #(
    .DEPTH (1024),
    .WIDTH (64)
  ) u_series_bank1_ram (
    .clk   (clk),
    .cs    (write_bank1 | read_bank1),
    .we    (write_bank1),
    .addr  (bank1_addr),
    .wdata (wr_data),
    .rdata (bank1_rdata)
  );

  // --------------------------------------------------------------------------
  // Read pipeline control
  // --------------------------------------------------------------------------

  logic read_valid_d1;
  logic read_valid_d2;
  logic read_bank_d1;
  logic read_bank_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_d1 <= 1'b0;
      read_valid_d2 <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_valid_d1 <= read_issue;
      read_valid_d2 <= read_valid_d1;
      rd_data_valid <= read_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_d1 <= rd_beam[5];
    read_bank_d2 <= read_bank_d1;
  end

  // --------------------------------------------------------------------------
  // Bank output and merge registers
  // --------------------------------------------------------------------------

  // The bank registers load every cycle, because the macro's clock-to-output
  // leaves no room for an enable mux ahead of them. A macro changes its
  // outputs only on a read (the wrapper holds A_REN low on writes), so each
  // register still changes only after a read of its own bank.
  logic [63:0] bank0_q;
  logic [63:0] bank1_q;

  always_ff @(posedge clk) begin
    bank0_q <= bank0_rdata;
    bank1_q <= bank1_rdata;
  end

  // The merge register also holds the sums of the cross product's three
  // products, since its stage has room for the adders and the product
  // stage has none. The word is {b_i - b_q, b_i + b_q, a_i + a_q, b_i, a_q,
  // a_i}.
  logic        [63:0] merged;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign merged = read_bank_d2 ? bank1_q : bank0_q;
  assign a_i    = merged[15:0];
  assign a_q    = merged[31:16];
  assign b_i    = merged[47:32];
  assign b_q    = merged[63:48];

  always_ff @(posedge clk) begin
    rd_data <= {17'(b_i) - 17'(b_q), 17'(b_i) + 17'(b_q), 17'(a_i) + 17'(a_q), b_i, a_q, a_i};
  end

endmodule
