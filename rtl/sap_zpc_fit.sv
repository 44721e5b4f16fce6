// ============================================================================
// sap_zpc_fit.sv : least-squares crossing fit and sounding register
// ============================================================================

module sap_zpc_fit (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic               in_detected,
  input  logic               in_truncated,
  input  logic [3:0]         in_ping,
  input  logic [5:0]         in_beam,
  input  logic [7:0]         in_t0,
  input  logic [4:0]         in_len,
  input  logic signed [24:0] in_sum_u,
  input  logic signed [27:0] in_sum_running,
  input  logic [15:0]        in_quality,
  output logic               sdg_valid,
  input  logic               sdg_ready,
  output logic [63:0]        sdg_data
);

  // --------------------------------------------------------------------------
  // Weights by gate length
  // --------------------------------------------------------------------------

  // With Q the sum of the running sums of u:
  //   N = L(L-1)(L+1)/6 * Su - L(L-1)/2 * Q
  //   M = L(L+1)/2 * Su      - L * Q
  localparam logic [15:0] N_SU_WEIGHT [32] = '{
    16'd0,    16'd0,    16'd1,    16'd4,    16'd10,   16'd20,   16'd35,   16'd56,
    16'd84,   16'd120,  16'd165,  16'd220,  16'd286,  16'd364,  16'd455,  16'd560,
    16'd680,  16'd816,  16'd969,  16'd1140, 16'd1330, 16'd1540, 16'd1771, 16'd2024,
    16'd2300, 16'd0,    16'd0,    16'd0,    16'd0,    16'd0,    16'd0,    16'd0
  };

  localparam logic [15:0] N_Q_WEIGHT [32] = '{
    16'd0,    16'd0,    16'd1,    16'd3,    16'd6,    16'd10,   16'd15,   16'd21,
    16'd28,   16'd36,   16'd45,   16'd55,   16'd66,   16'd78,   16'd91,   16'd105,
    16'd120,  16'd136,  16'd153,  16'd171,  16'd190,  16'd210,  16'd231,  16'd253,
    16'd276,  16'd0,    16'd0,    16'd0,    16'd0,    16'd0,    16'd0,    16'd0
  };

  localparam logic [15:0] M_SU_WEIGHT [32] = '{
    16'd0,    16'd1,    16'd3,    16'd6,    16'd10,   16'd15,   16'd21,   16'd28,
    16'd36,   16'd45,   16'd55,   16'd66,   16'd78,   16'd91,   16'd105,  16'd120,
    16'd136,  16'd153,  16'd171,  16'd190,  16'd210,  16'd231,  16'd253,  16'd276,
    16'd300,  16'd0,    16'd0,    16'd0,    16'd0,    16'd0,    16'd0,    16'd0
  };

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_PRODUCT,
    ENGINE_ABS,
    ENGINE_DIVIDE,
    ENGINE_FINISH
  } engine_state_t;

  engine_state_t state;
  logic [4:0]    step;

  logic               hold_full;
  logic               hold_detected;
  logic               hold_truncated;
  logic [3:0]         hold_ping;
  logic [5:0]         hold_beam;
  logic [7:0]         hold_t0;
  logic [4:0]         hold_len;
  logic signed [24:0] hold_sum_u;
  logic signed [27:0] hold_sum_running;
  logic [15:0]        hold_quality;

  logic output_free;
  logic finish_done;
  logic start;
  logic hold_release;
  logic hold_load;

  logic        skid_valid;
  logic        output_take;

  // The sequencer waits on the skid register alone, so the port's ready
  // never reaches the sequencer or the pipeline behind it
  assign output_free  = ~skid_valid;
  assign output_take  = ~sdg_valid | sdg_ready;
  assign finish_done  = (state == ENGINE_FINISH) & output_free;
  assign start        = hold_full & ((state == ENGINE_IDLE) | finish_done);
  assign hold_release = (start & ~hold_detected) | ((state == ENGINE_PRODUCT) & (step == 5'd0));
  assign in_ready     = ~hold_full | hold_release;
  assign hold_load    = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (hold_load) begin
      hold_full <= 1'b1;
    end else if (hold_release) begin
      hold_full <= 1'b0;
    end
  end

  // The sums stay here through the products, so the next entry's sums can
  // wait in this register while the division runs
  logic hold_clk;

  sap_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    begin
      hold_detected    <= in_detected;
      hold_truncated   <= in_truncated;
      hold_ping        <= in_ping;
      hold_beam        <= in_beam;
      hold_t0          <= in_t0;
      hold_len         <= in_len;
      hold_sum_u       <= in_sum_u;
      hold_sum_running <= in_sum_running;
      hold_quality     <= in_quality;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // The start cycle forms product bit 11, then bits 10 to 0 follow, then
  // the absolute values and 17 quotient bits (bit 16 flags saturation)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      step  <= '0;
    end else if (start) begin
      state <= hold_detected ? ENGINE_PRODUCT : ENGINE_FINISH;
      step  <= 5'd10;
    end else begin
      case (state)
        ENGINE_PRODUCT: begin
          if (step == 5'd0) begin
            state <= ENGINE_ABS;
          end
          step <= step - 5'd1;
        end
        ENGINE_ABS: begin
          state <= ENGINE_DIVIDE;
          step  <= 5'd16;
        end
        ENGINE_DIVIDE: begin
          if (step == 5'd0) begin
            state <= ENGINE_FINISH;
          end
          step <= step - 5'd1;
        end
        ENGINE_FINISH: begin
          if (output_free) begin
            state <= ENGINE_IDLE;
          end
        end
        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Entry fields for the sounding
  // --------------------------------------------------------------------------

  logic        entry_detected;
  logic        entry_truncated;
  logic [3:0]  entry_ping;
  logic [5:0]  entry_beam;
  logic [7:0]  entry_t0;
  logic [4:0]  entry_len;
  logic [15:0] entry_quality;

  logic entry_clk;

  sap_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    begin
      entry_detected  <= hold_detected;
      entry_truncated <= hold_truncated;
      entry_ping      <= hold_ping;
      entry_beam      <= hold_beam;
      entry_t0        <= hold_t0;
      entry_len       <= hold_len;
      entry_quality   <= hold_quality;
    end
  end

  // --------------------------------------------------------------------------
  // Product operands
  // --------------------------------------------------------------------------

  logic [3:0]         weight_bit;
  logic [15:0]        m_q_weight;
  logic               n_su_bit;
  logic               n_q_bit;
  logic               m_su_bit;
  logic               m_q_bit;
  logic signed [27:0] sum_difference;

  assign weight_bit = start ? 4'd11 : step[3:0];
  assign n_su_bit   = N_SU_WEIGHT[hold_len][weight_bit];
  assign n_q_bit    = N_Q_WEIGHT[hold_len][weight_bit];
  assign m_su_bit   = M_SU_WEIGHT[hold_len][weight_bit];
  assign m_q_weight = 16'(hold_len);
  assign m_q_bit    = m_q_weight[weight_bit];

  // Each product step adds Su, -Q or Su - Q, the last held in sum_difference
  function automatic logic [37:0] product_operand(logic su_bit, logic q_bit,
                                                  logic signed [24:0] sum_u,
                                                  logic signed [27:0] sum_running,
                                                  logic signed [27:0] difference);
    case ({q_bit, su_bit})
      2'b01:   return {37'(sum_u), 1'b0};
      2'b10:   return {~37'(sum_running), 1'b1};
      2'b11:   return {37'(difference), 1'b0};
      default: return '0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // N adder: products of N, |N|, then the trial subtraction of the division
  // --------------------------------------------------------------------------

  logic signed [36:0] n_accumulator;
  logic signed [33:0] m_accumulator;
  logic [16:0]        quotient;
  logic               sign_n;
  logic               sign_m;
  logic               m_zero;

  logic [36:0]        n_left;
  logic [37:0]        n_right;
  logic signed [36:0] n_sum;

  always_comb begin
    n_left  = '0;
    n_right = '0;
    case (state)
      ENGINE_ABS: begin
        n_right = {n_accumulator ^ {37{n_accumulator[36]}}, n_accumulator[36]};
      end
      ENGINE_DIVIDE: begin
        n_left  = {n_accumulator[35:0], quotient[16]};
        n_right = {~37'(m_accumulator), 1'b1};
      end
      default: begin
        n_left  = {n_accumulator[35:0], 1'b0};
        n_right = product_operand(n_su_bit, n_q_bit, hold_sum_u, hold_sum_running, sum_difference);
      end
    endcase
    if (start) begin
      n_left  = '0;
      n_right = product_operand(n_su_bit, 1'b0, hold_sum_u, hold_sum_running, sum_difference);
    end
  end

  assign n_sum = n_left + n_right[37:1] + 37'(n_right[0]);

  // --------------------------------------------------------------------------
  // M adder: Su - Q at the start, products of M, then |M|
  // --------------------------------------------------------------------------

  logic [33:0]        m_left;
  logic [34:0]        m_right;
  logic signed [33:0] m_sum;

  always_comb begin
    m_left  = {m_accumulator[32:0], 1'b0};
    m_right = 35'(product_operand(m_su_bit, m_q_bit, hold_sum_u, hold_sum_running, sum_difference));
    if (state == ENGINE_ABS) begin
      m_left  = '0;
      m_right = {m_accumulator ^ {34{m_accumulator[33]}}, m_accumulator[33]};
    end
    if (start) begin
      m_left  = 34'(hold_sum_u);
      m_right = {~34'(hold_sum_running), 1'b1};
    end
  end

  assign m_sum = m_left + m_right[34:1] + 34'(m_right[0]);

  // --------------------------------------------------------------------------
  // Accumulators and quotient
  // --------------------------------------------------------------------------

  // |N| * 256 / |M| is formed by restoring division. n_accumulator takes
  // |N| >> 9 as the first partial remainder and quotient holds the bits still
  // to be shifted in, so the remainder never needs more than 35 bits.
  logic n_engine_clk;

  sap_clock_gate u_n_engine_gate (
    .clk       (clk),
    .enable    (start | (state == ENGINE_PRODUCT) | (state == ENGINE_ABS) | (state == ENGINE_DIVIDE)),
    .scan_en   (scan_en),
    .gated_clk (n_engine_clk)
  );

  logic m_engine_clk;

  sap_clock_gate u_m_engine_gate (
    .clk       (clk),
    .enable    (start | (state == ENGINE_PRODUCT) | (state == ENGINE_ABS)),
    .scan_en   (scan_en),
    .gated_clk (m_engine_clk)
  );

  logic difference_clk;

  sap_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  logic divide_clk;

  sap_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (~start & ((state == ENGINE_ABS) | (state == ENGINE_DIVIDE))),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  logic signs_clk;

  sap_clock_gate u_signs_gate (
    .clk       (clk),
    .enable    (~start & (state == ENGINE_ABS)),
    .scan_en   (scan_en),
    .gated_clk (signs_clk)
  );

  always_ff @(posedge n_engine_clk) begin
    if (start || state == ENGINE_PRODUCT) begin
      n_accumulator <= n_sum;
    end else if (state == ENGINE_ABS) begin
      n_accumulator <= n_sum >>> 9;
    end else begin
      n_accumulator <= n_sum[36] ? 37'(n_left) : n_sum;
    end
  end

  always_ff @(posedge m_engine_clk) begin
    m_accumulator <= start ? '0 : m_sum;
  end

  always_ff @(posedge difference_clk) begin
    sum_difference <= 28'(m_sum);
  end

  always_ff @(posedge divide_clk) begin
    if (state == ENGINE_ABS) begin
      quotient <= {n_sum[8:0], 8'd0};
    end else begin
      quotient <= {quotient[15:0], ~n_sum[36]};
    end
  end

  always_ff @(posedge signs_clk) begin
    sign_n <= n_accumulator[36];
    sign_m <= m_accumulator[33];
    m_zero <= (m_accumulator == '0);
  end

  // --------------------------------------------------------------------------
  // Crossing time and sounding word
  // --------------------------------------------------------------------------

  logic [15:0]        quotient_clamped;
  logic               crossing_negative;
  logic signed [17:0] crossing_time;
  logic               fit_ok;
  logic [63:0]        sounding;

  assign quotient_clamped  = quotient[16] ? 16'hFFFF : quotient[15:0];
  assign crossing_negative = sign_n ^ sign_m;
  assign crossing_time     = {2'b00, entry_t0, 8'd0}
                           + (crossing_negative ? ~{2'b00, quotient_clamped} : {2'b00, quotient_clamped})
                           + 18'(crossing_negative);
  assign fit_ok            = entry_detected & ~m_zero & (crossing_time[17:16] == 2'b00);

  assign sounding = {entry_ping,
                     entry_beam,
                     entry_detected,
                     entry_truncated,
                     fit_ok,
                     1'b0,
                     2'b00,
                     fit_ok ? crossing_time[15:0] : 16'd0,
                     fit_ok ? entry_quality : 16'd0,
                     entry_t0,
                     3'b000,
                     entry_len};

  // Output and skid registers, without the bits that the partition drives
  // as 0 (handover, sector and reserved)
  logic [57:0] sounding_fields;
  logic [57:0] output_fields;
  logic [57:0] skid_fields;

  assign sounding_fields = {sounding[63:51], sounding[47:8], sounding[4:0]};
  assign sdg_data        = {output_fields[57:45], 3'b000, output_fields[44:5], 3'b000, output_fields[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdg_valid <= 1'b0;
    end else if (output_take) begin
      sdg_valid <= skid_valid | finish_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_take) begin
      skid_valid <= 1'b0;
    end else if (finish_done) begin
      skid_valid <= 1'b1;
    end
  end

  logic output_clk;

  sap_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_take & (skid_valid | finish_done)),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  logic skid_clk;

  sap_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (finish_done & ~output_take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    output_fields <= skid_valid ? skid_fields : sounding_fields;
  end

  always_ff @(posedge skid_clk) begin
    skid_fields <= sounding_fields;
  end

endmodule
