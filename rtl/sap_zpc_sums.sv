// ============================================================================
// sap_zpc_sums.sv : phase unwrap, fit sums and smoothness sum
// ============================================================================

module sap_zpc_sums (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic signed [15:0] in_phase,
  output logic               done,
  input  logic               take,
  output logic signed [24:0] sum_u,
  output logic signed [27:0] sum_running,
  output logic [15:0]        quality
);

  // --------------------------------------------------------------------------
  // Phase step
  // --------------------------------------------------------------------------

  logic                entry_start;
  logic signed [15:0]  phase_previous;
  logic                step_valid;
  logic                step_first;
  logic                step_last;
  logic signed [15:0]  step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_start <= 1'b1;
      step_valid  <= 1'b0;
      step_first  <= 1'b0;
      step_last   <= 1'b0;
    end else begin
      if (in_valid) begin
        entry_start <= in_last;
      end
      step_valid <= in_valid;
      step_first <= entry_start;
      step_last  <= in_last;
    end
  end

  // The first sample steps from zero, so that u_0 = phi_0
  logic phase_clk;

  sap_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_previous <= in_phase;
  end

  always_ff @(posedge clk) begin
    step <= entry_start ? in_phase : in_phase - phase_previous;
  end

  // --------------------------------------------------------------------------
  // Unwrapped phase and second difference
  // --------------------------------------------------------------------------

  logic                unwrap_valid;
  logic                unwrap_first;
  logic                unwrap_last;
  logic [1:0]          sample_index;
  logic signed [15:0]  step_previous;
  logic signed [20:0]  unwrapped;
  logic signed [15:0]  curvature;
  logic signed [16:0]  weight_addend;
  logic signed [15:0]  weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_valid <= 1'b0;
      unwrap_first <= 1'b0;
      unwrap_last  <= 1'b0;
      sample_index <= '0;
    end else begin
      unwrap_valid <= step_valid;
      unwrap_first <= step_first;
      unwrap_last  <= step_last;
      if (step_valid) begin
        if (step_first) begin
          sample_index <= 2'd1;
        end else if (!sample_index[1]) begin
          sample_index <= sample_index + 2'd1;
        end
      end
    end
  end

  // wrap16(phi_k - 2 phi_(k-1) + phi_(k-2)) is the wrapped difference of two
  // successive steps. The weight 2048 - |e| is formed as 2048 + e for a
  // negative e and as 2048 + ~e + 1 otherwise.
  assign curvature     = step - step_previous;
  assign weight_addend = curvature[15] ? 17'(curvature) : ~17'(curvature);

  logic step_clk;

  sap_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    begin
      step_previous <= step;
      unwrapped     <= step_first ? 21'(step) : unwrapped + 21'(step);
      if (!step_first && sample_index[1]) begin
        weight <= 16'(17'sd2048 + weight_addend + 17'(!curvature[15]));
      end else begin
        weight <= 16'sd2048;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  // sum_running holds Q = sum of the running sums of u, so that
  // Sku = L * Su - Q and the products need no per-sample multiply
  logic signed [24:0] running_next;
  logic signed [20:0] smooth_sum;

  assign running_next = sum_u + 25'(unwrapped);

  logic sums_clk;

  sap_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (unwrap_valid),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    begin
      if (unwrap_first) begin
        sum_u       <= 25'(unwrapped);
        sum_running <= 28'(unwrapped);
        smooth_sum  <= 21'(weight);
      end else begin
        sum_u       <= running_next;
        sum_running <= sum_running + 28'(running_next);
        smooth_sum  <= smooth_sum + 21'(weight);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (unwrap_valid && unwrap_last) begin
      done <= 1'b1;
    end else if (take) begin
      done <= 1'b0;
    end
  end

  // 2048 is added per sample, so smooth_sum = 2048 L - R
  assign quality = smooth_sum[20] ? 16'd0 : smooth_sum[15:0];

endmodule
