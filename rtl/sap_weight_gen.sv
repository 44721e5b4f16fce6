// ============================================================================
// sap_weight_gen.sv : steering phase, sine table and shading
// ============================================================================

module sap_weight_gen #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   issue,
  input  logic [4:0]             element,
  input  logic [5:0]             fetch_beam,
  output logic                   step_ready,

  output logic                   step_request,
  output logic [5:0]             step_beam,
  input  logic                   step_grant,
  input  logic [31:0]            table_rdata,
  input  logic                   snoop_valid,
  input  logic [7:0]             snoop_address,
  input  logic [15:0]            snoop_data,

  input  logic                   shade_write,
  input  logic                   shade_read,
  input  logic [4:0]             shade_index,
  input  logic [15:0]            shade_wdata,
  output logic [15:0]            shade_rdata,

  output logic [LANES-1:0][15:0] weight_re,
  output logic [LANES-1:0][16:0] weight_sum,
  output logic [LANES-1:0][16:0] weight_difference
);

  // --------------------------------------------------------------------------
  // Quarter-wave table
  // --------------------------------------------------------------------------

  function automatic logic [14:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0:  quarter_sine = 15'd0;
      7'd1:  quarter_sine = 15'd804;
      7'd2:  quarter_sine = 15'd1608;
      7'd3:  quarter_sine = 15'd2410;
      7'd4:  quarter_sine = 15'd3212;
      7'd5:  quarter_sine = 15'd4011;
      7'd6:  quarter_sine = 15'd4808;
      7'd7:  quarter_sine = 15'd5602;
      7'd8:  quarter_sine = 15'd6393;
      7'd9:  quarter_sine = 15'd7179;
      7'd10: quarter_sine = 15'd7962;
      7'd11: quarter_sine = 15'd8739;
      7'd12: quarter_sine = 15'd9512;
      7'd13: quarter_sine = 15'd10278;
      7'd14: quarter_sine = 15'd11039;
      7'd15: quarter_sine = 15'd11793;
      7'd16: quarter_sine = 15'd12539;
      7'd17: quarter_sine = 15'd13279;
      7'd18: quarter_sine = 15'd14010;
      7'd19: quarter_sine = 15'd14732;
      7'd20: quarter_sine = 15'd15446;
      7'd21: quarter_sine = 15'd16151;
      7'd22: quarter_sine = 15'd16846;
      7'd23: quarter_sine = 15'd17530;
      7'd24: quarter_sine = 15'd18204;
      7'd25: quarter_sine = 15'd18868;
      7'd26: quarter_sine = 15'd19519;
      7'd27: quarter_sine = 15'd20159;
      7'd28: quarter_sine = 15'd20787;
      7'd29: quarter_sine = 15'd21403;
      7'd30: quarter_sine = 15'd22005;
      7'd31: quarter_sine = 15'd22594;
      7'd32: quarter_sine = 15'd23170;
      7'd33: quarter_sine = 15'd23731;
      7'd34: quarter_sine = 15'd24279;
      7'd35: quarter_sine = 15'd24811;
      7'd36: quarter_sine = 15'd25329;
      7'd37: quarter_sine = 15'd25832;
      7'd38: quarter_sine = 15'd26319;
      7'd39: quarter_sine = 15'd26790;
      7'd40: quarter_sine = 15'd27245;
      7'd41: quarter_sine = 15'd27683;
      7'd42: quarter_sine = 15'd28105;
      7'd43: quarter_sine = 15'd28510;
      7'd44: quarter_sine = 15'd28898;
      7'd45: quarter_sine = 15'd29268;
      7'd46: quarter_sine = 15'd29621;
      7'd47: quarter_sine = 15'd29956;
      7'd48: quarter_sine = 15'd30273;
      7'd49: quarter_sine = 15'd30571;
      7'd50: quarter_sine = 15'd30852;
      7'd51: quarter_sine = 15'd31113;
      7'd52: quarter_sine = 15'd31356;
      7'd53: quarter_sine = 15'd31580;
      7'd54: quarter_sine = 15'd31785;
      7'd55: quarter_sine = 15'd31971;
      7'd56: quarter_sine = 15'd32137;
      7'd57: quarter_sine = 15'd32285;
      7'd58: quarter_sine = 15'd32412;
      7'd59: quarter_sine = 15'd32521;
      7'd60: quarter_sine = 15'd32609;
      7'd61: quarter_sine = 15'd32678;
      7'd62: quarter_sine = 15'd32728;
      7'd63: quarter_sine = 15'd32757;
      default: quarter_sine = 15'd32767;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Shading registers
  // --------------------------------------------------------------------------

  // The gate also opens during reset, so that the reset value is loaded by a
  // clock edge as well as by the clear. A two-state simulator that starts
  // with the reset already low sees no falling edge to clear on.
  logic [31:0][15:0] shade;

  for (genvar n = 0; n < 32; n++) begin : g_shade
    logic row_clk;

    sap_clock_gate u_row_gate (
      .clk       (clk),
      .enable    ((shade_write & (shade_index == 5'(n))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        shade[n] <= '1;
      end else begin
        shade[n] <= shade_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step fetch
  // --------------------------------------------------------------------------

  // A configuration write to a step already fetched for the next beam
  // replaces it, so the write takes effect from the next start of that beam.
  logic                   fetch_wait;
  logic                   fetch_lane;
  logic                   fetch_last;
  logic                   beam_start;
  logic [LANES-1:0][15:0] step_next;
  logic [LANES-1:0][15:0] step_current;
  logic [LANES-1:0]       snoop_hit;

  assign fetch_last   = (LANES == 1) | fetch_lane;
  assign beam_start   = issue & (element == 5'd0);
  assign step_request = ~step_ready & ~fetch_wait;
  assign step_beam    = fetch_beam + 6'(fetch_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_lane <= 1'b0;
    end else if (beam_start) begin
      step_ready <= 1'b0;
    end else if (step_request && step_grant) begin
      fetch_wait <= 1'b1;
    end else if (fetch_wait) begin
      fetch_wait <= 1'b0;
      fetch_lane <= ~fetch_last;
      step_ready <= fetch_last;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_step
    assign snoop_hit[j] = snoop_valid & (snoop_address == {2'b00, fetch_beam + 6'(j)});

    logic next_clk;

    sap_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (snoop_hit[j] | (fetch_wait & (fetch_lane == 1'(j)))),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    logic current_clk;

    sap_clock_gate u_current_gate (
      .clk       (clk),
      .enable    (beam_start),
      .scan_en   (scan_en),
      .gated_clk (current_clk)
    );

    always_ff @(posedge next_clk) begin
      step_next[j] <= snoop_hit[j] ? snoop_data : table_rdata[15:0];
    end

    always_ff @(posedge current_clk) begin
      step_current[j] <= step_next[j];
    end
  end

  // --------------------------------------------------------------------------
  // Weight pipeline
  // --------------------------------------------------------------------------

  // Stages run freely; the sequencer's tokens mark the cycles that carry a
  // read. The phase register holds n * step for the element about to issue.
  // A configuration read of SHADE takes the first stage in a cycle without a
  // read and finds its value there on the next cycle.
  logic [15:0] shade_w0;

  always_ff @(posedge clk) begin
    shade_w0 <= shade[shade_read ? shade_index : element];
  end

  assign shade_rdata = shade_w0;


  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [15:0] phase;
    logic [15:0] step_effective;
    logic [1:0]  quadrant;
    logic [5:0]  offset;
    logic [14:0] table_direct;
    logic [14:0] table_mirror;

    logic [14:0] magnitude_re;
    logic [14:0] magnitude_im;
    logic        negate_re_w0;
    logic        negate_im_w0;

    logic [14:0] product_re_top;
    logic [14:0] product_im_top;
    logic        product_re_fraction;
    logic        product_im_fraction;
    logic        negate_re_w1;
    logic        negate_im_w1;

    logic [30:0] product_re;
    logic [30:0] product_im;
    logic [15:0] weight_re_w2;
    logic [15:0] weight_im_w2;

    // Phase accumulator
    assign step_effective = (element == 5'd0) ? step_next[j] : step_current[j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (issue) begin
        phase <= (element == 5'd31) ? 16'd0 : phase + step_effective;
      end
    end

    // Table lookup
    assign quadrant     = phase[15:14];
    assign offset       = phase[13:8];
    assign table_direct = quarter_sine({1'b0, offset});
    assign table_mirror = quarter_sine(7'd64 - {1'b0, offset});

    always_ff @(posedge clk) begin
      magnitude_im <= quadrant[0] ? table_mirror : table_direct;
      magnitude_re <= quadrant[0] ? table_direct : table_mirror;
      negate_re_w0 <= quadrant[1] ^ quadrant[0];
      negate_im_w0 <= ~quadrant[1];
    end

    // Shading multiply. Only the top 15 bits and whether any lower bit is
    // set survive the floor shift of a product of either sign.
    assign product_re = shade_w0 * magnitude_re;
    assign product_im = shade_w0 * magnitude_im;

    always_ff @(posedge clk) begin
      product_re_top      <= product_re[30:16];
      product_im_top      <= product_im[30:16];
      product_re_fraction <= |product_re[15:0];
      product_im_fraction <= |product_im[15:0];
      negate_re_w1        <= negate_re_w0;
      negate_im_w1        <= negate_im_w0;
    end

    // floor(-P / 65536) is ~top when a fraction is left, -top when none
    assign weight_re_w2 = negate_re_w1 ? ~{1'b0, product_re_top} + 16'(!product_re_fraction) : {1'b0, product_re_top};
    assign weight_im_w2 = negate_im_w1 ? ~{1'b0, product_im_top} + 16'(!product_im_fraction) : {1'b0, product_im_top};

    // Sums for the three-multiply complex product
    always_ff @(posedge clk) begin
      weight_re[j]         <= weight_re_w2;
      weight_sum[j]        <= 17'($signed(weight_re_w2)) + 17'($signed(weight_im_w2));
      weight_difference[j] <= 17'($signed(weight_im_w2)) - 17'($signed(weight_re_w2));
    end
  end

endmodule
