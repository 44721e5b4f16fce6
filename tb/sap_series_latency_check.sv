// ============================================================================
// sap_series_latency_check.sv : series read latency to the cross product
// ============================================================================

module sap_series_latency_check #(
  parameter int LATENCY  = 4,
  parameter int MESSAGES = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        write_valid,
  input logic [5:0]  write_beam,
  input logic [4:0]  write_slot,
  input logic [63:0] write_data,
  input logic        read_valid,
  input logic        read_ready,
  input logic [5:0]  read_beam,
  input logic [4:0]  read_slot,
  input logic        product_valid,
  input logic [32:0] product_k1,
  input logic [32:0] product_k2,
  input logic [32:0] product_k3
);

  typedef struct {
    longint      cycle;
    logic [10:0] address;
    bit          known;
    logic [63:0] word;
  } series_read_t;

  // ==========================================================================
  // Shadow of both banks
  // ==========================================================================

  // The store's contents are followed at its write port, by beam and slot,
  // so that the word a read must return does not depend on the bank logic
  logic [63:0]  shadow  [2048];
  bit           written [2048];
  series_read_t pending [$];

  longint cycle;
  int     reads;
  int     on_time;
  int     compared;
  int     failures;

  initial begin
    cycle    = 0;
    reads    = 0;
    on_time  = 0;
    compared = 0;
    failures = 0;
    foreach (written[i])
      written[i] = 1'b0;
  end

  // The three products of a * conj(b) that the cross-product register holds
  function automatic logic [98:0] products_of(logic [63:0] word);
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic signed [32:0] k1;
    logic signed [32:0] k2;
    logic signed [32:0] k3;

    a_i = word[15:0];
    a_q = word[31:16];
    b_i = word[47:32];
    b_q = word[63:48];
    k1  = 33'(b_i) * (33'(a_i) + 33'(a_q));
    k2  = 33'(a_i) * (33'(b_i) + 33'(b_q));
    k3  = 33'(a_q) * (33'(b_i) - 33'(b_q));
    return {k1, k2, k3};
  endfunction

  function automatic void report(string message);
    failures++;
    if (failures <= MESSAGES)
      $error("series read latency: %s", message);
  endfunction

  // ==========================================================================
  // Reads followed by cycle
  // ==========================================================================

  // A read is counted from the cycle in which the address register holds it
  // and the store takes it, to the cycle in which the cross-product register
  // holds its products with product_valid. The pipeline keeps reads in
  // order, so each valid cycle takes the oldest read in flight.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      pending.delete();
    end else begin
      series_read_t head;
      longint       latency;

      cycle++;

      if (product_valid === 1'b1) begin
        if (pending.size() == 0) begin
          report($sformatf("cross-product register valid at cycle %0d with no read in flight", cycle));
        end else begin
          head    = pending.pop_front();
          latency = cycle - head.cycle;
          if (head.known && {product_k1, product_k2, product_k3} !== products_of(head.word))
            report($sformatf("beam %0d slot %0d issued at cycle %0d: the cross-product register holds another word",
                             head.address[10:5], head.address[4:0], head.cycle));
          else if (head.known)
            compared++;
          if (latency != LATENCY)
            report($sformatf("beam %0d slot %0d issued at cycle %0d reached the cross-product register %0d cycles after its address register, not %0d",
                             head.address[10:5], head.address[4:0], head.cycle, latency, LATENCY));
          else
            on_time++;
        end
      end else if (product_valid !== 1'b0) begin
        report($sformatf("cross-product register valid unknown at cycle %0d", cycle));
      end

      // A read that no valid cycle has taken well after its time is lost
      if (pending.size() > 0 && pending[0].cycle + 2 * LATENCY < cycle) begin
        head = pending.pop_front();
        report($sformatf("beam %0d slot %0d issued at cycle %0d never reached the cross-product register",
                         head.address[10:5], head.address[4:0], head.cycle));
      end

      if (read_valid === 1'b1 && read_ready === 1'b1) begin
        reads++;
        pending.push_back('{cycle:   cycle,
                            address: {read_beam, read_slot},
                            known:   written[{read_beam, read_slot}],
                            word:    shadow[{read_beam, read_slot}]});
      end else if (read_valid !== 1'b0 && read_ready !== 1'b0) begin
        report($sformatf("read handshake unknown at cycle %0d", cycle));
      end

      // Writes land after the read of this cycle, which never shares its bank
      if (write_valid === 1'b1) begin
        shadow[{write_beam, write_slot}]  = write_data;
        written[{write_beam, write_slot}] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // Reads still in flight at the end count as failures
  final begin
    failures += pending.size();
    $display("LATENCY %m: %0d series reads, %0d at cycle %0d, %0d compared word for word, %0d failures",
             reads, on_time, LATENCY, compared, failures);
  end

endmodule

// The bind reaches inside the design, which the sign-off's bench rules
// refuse, so this file is kept out of the bench lists in designs/ and is
// compiled only by the project's own latency run. It binds RTL names, so it
// must not be compiled with a netlist either.
bind sap_sector sap_series_latency_check u_series_latency_check (
  .clk           (core_clk),
  .rst_n         (rst_n),
  .write_valid   (series_write),
  .write_beam    (pair_beam),
  .write_slot    (pair_slot),
  .write_data    (pair_data),
  .read_valid    (series_read_valid),
  .read_ready    (series_read_ready),
  .read_beam     (series_read_beam),
  .read_slot     (series_read_slot),
  .product_valid (u_search.u_cross.product_valid),
  .product_k1    (u_search.u_cross.product_k1),
  .product_k2    (u_search.u_cross.product_k2),
  .product_k3    (u_search.u_cross.product_k3)
);
