// =============================================================================
// txe_lane.v : BF16 multiply-accumulate lane with BF16 drain rounding
// =============================================================================

module txe_lane (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        c4_valid,
  input  wire        c5_valid,
  input  wire        c6_valid,
  input  wire        c4_drain,
  input  wire [15:0] c4_a,
  input  wire [15:0] c4_b,
  input  wire [31:0] acc_read_data,
  output wire [31:0] acc_write_data,
  output wire [15:0] drain_data
);

  // Internal exponents carry the FP32 bias plus 128. Every product exponent is
  // then positive, and 0 marks a zero operand in the magnitude compare.

  // ===========================================================================
  // C5: product, exponent sum, operand classes
  // ===========================================================================

  wire       a_sign = c4_a[15];
  wire [7:0] a_exponent = c4_a[14:7];
  wire [6:0] a_fraction = c4_a[6:0];
  wire       b_sign = c4_b[15];
  wire [7:0] b_exponent = c4_b[14:7];
  wire [6:0] b_fraction = c4_b[6:0];

  wire a_zero = ~|a_exponent;
  wire a_inf = (&a_exponent) & ~|a_fraction;
  wire a_nan = (&a_exponent) & |a_fraction;
  wire b_zero = ~|b_exponent;
  wire b_inf = (&b_exponent) & ~|b_fraction;
  wire b_nan = (&b_exponent) & |b_fraction;

  wire product_invalid = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);

  // A drain passes the entry through as acc + (-0), which returns every class
  // of accumulator value unchanged.
  wire product_nan_next = ~c4_drain & product_invalid;
  wire product_inf_next = ~c4_drain & ~product_invalid & (a_inf | b_inf);
  wire product_zero_next = c4_drain | (~product_invalid & (a_zero | b_zero));
  wire product_sign_next = c4_drain | (a_sign ^ b_sign);

  wire [15:0] product = {1'b1, a_fraction} * {1'b1, b_fraction};
  wire        product_carry = product[15];

  wire [14:0] product_fraction_normal = product_carry ? product[14:0] : {product[13:0], 1'b0};
  wire [8:0]  product_exponent_normal = {1'b0, a_exponent} + {1'b0, b_exponent} + {8'd0, product_carry} + 9'd1;

  wire [14:0] product_fraction_next = product_zero_next ? 15'd0 : product_fraction_normal;
  wire [8:0]  product_exponent_next = product_zero_next ? 9'd0 : product_exponent_normal;

  wire c5_clk;

  txe_clock_gate u_c5_gate (
    .clk         (clk),
    .enable      (c4_valid),
    .test_enable (test_enable),
    .gated_clk   (c5_clk)
  );

  reg        c5_product_sign;
  reg        c5_product_nan;
  reg        c5_product_inf;
  reg        c5_product_zero;
  reg [8:0]  c5_product_exponent;
  reg [14:0] c5_product_fraction;

  always @(posedge c5_clk) begin
    c5_product_sign     <= product_sign_next;
    c5_product_nan      <= product_nan_next;
    c5_product_inf      <= product_inf_next;
    c5_product_zero     <= product_zero_next;
    c5_product_exponent <= product_exponent_next;
    c5_product_fraction <= product_fraction_next;
  end

  // ===========================================================================
  // C6: accumulator classes, magnitude compare, alignment
  // ===========================================================================

  wire        acc_sign = acc_read_data[31];
  wire [7:0]  acc_biased = acc_read_data[30:23];
  wire [22:0] acc_fraction = acc_read_data[22:0];

  wire acc_zero = ~|acc_biased;
  wire acc_inf = (&acc_biased) & ~|acc_fraction;
  wire acc_nan = (&acc_biased) & |acc_fraction;

  wire [8:0] acc_exponent = {acc_biased[7], ~acc_biased[7] & |acc_biased[6:0], acc_biased[6:0]};

  wire [22:0] product_fraction_wide = {c5_product_fraction, 8'd0};

  // Hidden bits need no compare, because exponent 0 goes with fraction 0
  wire acc_larger = {acc_exponent, acc_fraction} >= {c5_product_exponent, product_fraction_wide};

  wire [8:0] acc_lead = acc_exponent - c5_product_exponent;
  wire [8:0] product_lead = c5_product_exponent - acc_exponent;

  wire [8:0]  shift_distance = acc_larger ? acc_lead : product_lead;
  wire [8:0]  large_exponent = acc_larger ? acc_exponent : c5_product_exponent;
  wire [22:0] large_fraction = acc_larger ? acc_fraction : product_fraction_wide;
  wire        large_sign = acc_larger ? acc_sign : c5_product_sign;
  wire [23:0] small_significand = acc_larger ? {~c5_product_zero, product_fraction_wide} : {~acc_zero, acc_fraction};

  // Alignment keeps guard and round bits and folds the rest into sticky
  wire [25:0] aligned_next = {small_significand, 2'b00} >> shift_distance;
  wire [25:0] below_mask = ~({26{1'b1}} << shift_distance);
  wire        sticky_next = |({small_significand, 2'b00} & below_mask);

  wire subtract_next = acc_sign ^ c5_product_sign;

  // Special results
  wire result_nan = c5_product_nan | acc_nan | (acc_inf & c5_product_inf & subtract_next);
  wire result_inf = acc_inf | c5_product_inf;
  wire result_zero = acc_zero & c5_product_zero;

  wire inf_sign = c5_product_inf ? c5_product_sign : acc_sign;
  wire zero_sign = acc_sign & c5_product_sign;
  wire sign_next = result_inf ? inf_sign : (result_zero ? zero_sign : large_sign);

  wire c6_clk;

  txe_clock_gate u_c6_gate (
    .clk         (clk),
    .enable      (c5_valid),
    .test_enable (test_enable),
    .gated_clk   (c6_clk)
  );

  reg [22:0] c6_large_fraction;
  reg [25:0] c6_aligned;
  reg        c6_sticky;
  reg [8:0]  c6_exponent;
  reg        c6_sign;
  reg        c6_subtract;
  reg        c6_nan;
  reg        c6_inf;
  reg        c6_zero;

  always @(posedge c6_clk) begin
    c6_large_fraction <= large_fraction;
    c6_aligned        <= aligned_next;
    c6_sticky         <= sticky_next;
    c6_exponent       <= large_exponent;
    c6_sign           <= sign_next;
    c6_subtract       <= subtract_next;
    c6_nan            <= result_nan;
    c6_inf            <= result_inf;
    c6_zero           <= result_zero;
  end

  // ===========================================================================
  // C7: significand addition, leading-zero count
  // ===========================================================================

  // The larger magnitude comes first and the difference is never negative
  wire [27:0] large_wide = {2'b01, c6_large_fraction, 3'b000};
  wire [27:0] small_wide = {1'b0, c6_aligned, c6_sticky};
  wire [27:0] sum = large_wide + (small_wide ^ {28{c6_subtract}}) + {27'd0, c6_subtract};

  // Leading-zero tree over 32 bits
  wire [31:0] count_input = {sum, 4'b0000};

  wire [15:0] pair_valid;
  wire [15:0] pair_count;
  wire [7:0]  quad_valid;
  wire [15:0] quad_count;
  wire [3:0]  octet_valid;
  wire [11:0] octet_count;
  wire [1:0]  half_valid;
  wire [7:0]  half_count;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_pair
      assign pair_valid[index] = count_input[2*index+1] | count_input[2*index];
      assign pair_count[index] = ~count_input[2*index+1];
    end

    for (index = 0; index < 8; index = index + 1) begin : g_quad
      assign quad_valid[index] = pair_valid[2*index+1] | pair_valid[2*index];
      assign quad_count[2*index +: 2] = pair_valid[2*index+1] ? {1'b0, pair_count[2*index+1]}
                                                              : {1'b1, pair_count[2*index]};
    end

    for (index = 0; index < 4; index = index + 1) begin : g_octet
      assign octet_valid[index] = quad_valid[2*index+1] | quad_valid[2*index];
      assign octet_count[3*index +: 3] = quad_valid[2*index+1] ? {1'b0, quad_count[4*index+2 +: 2]}
                                                               : {1'b1, quad_count[4*index +: 2]};
    end

    for (index = 0; index < 2; index = index + 1) begin : g_half
      assign half_valid[index] = octet_valid[2*index+1] | octet_valid[2*index];
      assign half_count[4*index +: 4] = octet_valid[2*index+1] ? {1'b0, octet_count[6*index+3 +: 3]}
                                                               : {1'b1, octet_count[6*index +: 3]};
    end
  endgenerate

  wire       sum_nonzero = half_valid[1] | half_valid[0];
  wire [4:0] leading_zeros = half_valid[1] ? {1'b0, half_count[7:4]} : {1'b1, half_count[3:0]};

  // Exact cancellation gives +0. An infinity keeps its sign even when the
  // operands behind it happen to cancel.
  wire cancelled = ~sum_nonzero & ~c6_zero & ~c6_inf;
  wire zero_next = c6_zero | ~sum_nonzero;
  wire sign_after_sum = c6_sign & ~cancelled;

  wire c7_clk;

  txe_clock_gate u_c7_gate (
    .clk         (clk),
    .enable      (c6_valid),
    .test_enable (test_enable),
    .gated_clk   (c7_clk)
  );

  reg [26:0] c7_sum;
  reg [4:0]  c7_shift;
  reg [8:0]  c7_exponent;
  reg        c7_sign;
  reg        c7_nan;
  reg        c7_inf;
  reg        c7_zero;

  always @(posedge c7_clk) begin
    c7_sum      <= sum[26:0];
    c7_shift    <= leading_zeros;
    c7_exponent <= c6_exponent;
    c7_sign     <= sign_after_sum;
    c7_nan      <= c6_nan;
    c7_inf      <= c6_inf;
    c7_zero     <= zero_next;
  end

  // ===========================================================================
  // C8: normalization, rounding, flush, accumulator write data
  // ===========================================================================

  // The shift drops the hidden bit, which only the count needed
  wire [26:0] normalized = c7_sum << c7_shift;
  wire [22:0] fraction = normalized[26:4];
  wire        round_bit = normalized[3];
  wire        sticky = |normalized[2:0];
  wire        round_up = round_bit & (sticky | fraction[0]);

  // Unbounded exponent in two's complement, rounded together with the fraction
  wire [9:0]  unrounded_exponent = {1'b0, c7_exponent} - 10'd127 - {5'd0, c7_shift};
  wire [32:0] rounded = {unrounded_exponent, fraction} + {32'd0, round_up};
  wire [9:0]  final_exponent = rounded[32:23];

  wire overflow = ~final_exponent[9] & (final_exponent[8] | &final_exponent[7:0]);
  wire underflow = final_exponent[9] | ~|final_exponent;

  reg [31:0] result;

  // Special classes first, because the sum behind them is not meaningful
  always @(*) begin
    if (c7_nan) begin
      result = 32'h7FC00000;
    end else if (c7_inf) begin
      result = {c7_sign, 8'hFF, 23'd0};
    end else if (c7_zero) begin
      result = {c7_sign, 31'd0};
    end else if (overflow) begin
      result = {c7_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {c7_sign, 31'd0};
    end else begin
      result = {c7_sign, rounded[30:0]};
    end
  end

  assign acc_write_data = result;

  // ===========================================================================
  // C8: drain rounding to BF16
  // ===========================================================================

  // A drain arrives here as the unchanged FP32 entry. The accumulator holds only
  // the canonical NaN, which rounds to 0x7FC0 with no case of its own.
  wire [14:0] drain_truncated = {c7_exponent[8], c7_exponent[6:0], c7_sum[25:19]};
  wire        drain_round_up = c7_sum[18] & (c7_sum[19] | |c7_sum[17:3]);
  wire [14:0] drain_rounded = drain_truncated + {14'd0, drain_round_up};

  assign drain_data = {c7_sign, drain_rounded};

endmodule
