// FP32 reciprocal, correctly rounded, fully pipelined.
module fdp_fp_rcp (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] y
);

  localparam int LATENCY = 9;

  // The significand d = 1.f is inverted with a seed y0 from a table, the series
  // y = y0 * (1 - e + e^2) with e = d * y0 - 1, and a final test of d against the midpoint
  // m next to y: 1/d lies above m exactly when d * m < 1. The series is within 2^-26.4 of
  // 1/d, so m is one of the two midpoints around 1/d, and d * m differs from 1 by less than
  // 2^-23, so bit 26 of the low product bits decides.

  // Seeds for the 256 intervals of f[22:15], each minimizing |e| over its interval.
  // Entry 255 comes first.
  localparam logic [256*12-1:0] SEEDS = {
    12'h802, 12'h806, 12'h80A, 12'h80E, 12'h812, 12'h816, 12'h81A, 12'h81E, 12'h823, 12'h827, 12'h82B, 12'h82F, 12'h833, 12'h837, 12'h83C, 12'h840,
    12'h844, 12'h848, 12'h84D, 12'h851, 12'h855, 12'h85A, 12'h85E, 12'h863, 12'h867, 12'h86B, 12'h870, 12'h874, 12'h879, 12'h87D, 12'h882, 12'h886,
    12'h88B, 12'h88F, 12'h894, 12'h899, 12'h89D, 12'h8A2, 12'h8A7, 12'h8AB, 12'h8B0, 12'h8B5, 12'h8B9, 12'h8BE, 12'h8C3, 12'h8C8, 12'h8CD, 12'h8D1,
    12'h8D6, 12'h8DB, 12'h8E0, 12'h8E5, 12'h8EA, 12'h8EF, 12'h8F4, 12'h8F9, 12'h8FE, 12'h903, 12'h908, 12'h90D, 12'h912, 12'h918, 12'h91D, 12'h922,
    12'h927, 12'h92C, 12'h932, 12'h937, 12'h93C, 12'h942, 12'h947, 12'h94C, 12'h952, 12'h957, 12'h95D, 12'h962, 12'h968, 12'h96D, 12'h973, 12'h978,
    12'h97E, 12'h984, 12'h989, 12'h98F, 12'h995, 12'h99B, 12'h9A0, 12'h9A6, 12'h9AC, 12'h9B2, 12'h9B8, 12'h9BE, 12'h9C4, 12'h9CA, 12'h9D0, 12'h9D6,
    12'h9DC, 12'h9E2, 12'h9E8, 12'h9EE, 12'h9F4, 12'h9FA, 12'hA01, 12'hA07, 12'hA0D, 12'hA14, 12'hA1A, 12'hA20, 12'hA27, 12'hA2D, 12'hA34, 12'hA3A,
    12'hA41, 12'hA47, 12'hA4E, 12'hA55, 12'hA5B, 12'hA62, 12'hA69, 12'hA70, 12'hA76, 12'hA7D, 12'hA84, 12'hA8B, 12'hA92, 12'hA99, 12'hAA0, 12'hAA7,
    12'hAAE, 12'hAB5, 12'hABD, 12'hAC4, 12'hACB, 12'hAD2, 12'hADA, 12'hAE1, 12'hAE8, 12'hAF0, 12'hAF7, 12'hAFF, 12'hB07, 12'hB0E, 12'hB16, 12'hB1E,
    12'hB25, 12'hB2D, 12'hB35, 12'hB3D, 12'hB45, 12'hB4D, 12'hB55, 12'hB5D, 12'hB65, 12'hB6D, 12'hB75, 12'hB7D, 12'hB86, 12'hB8E, 12'hB96, 12'hB9F,
    12'hBA7, 12'hBB0, 12'hBB8, 12'hBC1, 12'hBC9, 12'hBD2, 12'hBDB, 12'hBE4, 12'hBED, 12'hBF6, 12'hBFF, 12'hC08, 12'hC11, 12'hC1A, 12'hC23, 12'hC2C,
    12'hC35, 12'hC3F, 12'hC48, 12'hC52, 12'hC5B, 12'hC65, 12'hC6E, 12'hC78, 12'hC82, 12'hC8C, 12'hC95, 12'hC9F, 12'hCA9, 12'hCB3, 12'hCBE, 12'hCC8,
    12'hCD2, 12'hCDC, 12'hCE7, 12'hCF1, 12'hCFC, 12'hD06, 12'hD11, 12'hD1B, 12'hD26, 12'hD31, 12'hD3C, 12'hD47, 12'hD52, 12'hD5D, 12'hD68, 12'hD74,
    12'hD7F, 12'hD8A, 12'hD96, 12'hDA1, 12'hDAD, 12'hDB9, 12'hDC5, 12'hDD1, 12'hDDC, 12'hDE9, 12'hDF5, 12'hE01, 12'hE0D, 12'hE1A, 12'hE26, 12'hE33,
    12'hE3F, 12'hE4C, 12'hE59, 12'hE66, 12'hE73, 12'hE80, 12'hE8D, 12'hE9A, 12'hEA8, 12'hEB5, 12'hEC3, 12'hED0, 12'hEDE, 12'hEEC, 12'hEFA, 12'hF08,
    12'hF16, 12'hF24, 12'hF33, 12'hF41, 12'hF50, 12'hF5F, 12'hF6D, 12'hF7C, 12'hF8B, 12'hF9B, 12'hFAA, 12'hFB9, 12'hFC9, 12'hFD8, 12'hFE8, 12'hFF8
  };

  // CLASSES AND EXPONENT
  // An exact power of two gives 2^(127 - E) and anything else 2^(126 - E) times the
  // significand from the datapath. Underflow only comes from the largest exponents.
  logic       nan;
  logic       infinite_in;
  logic       zero_in;
  logic       power;
  logic [8:0] result_exponent;
  logic       result_zero;

  assign nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign infinite_in = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign zero_in = a[30:23] == 8'd0;
  assign power = a[22:0] == 23'd0;
  assign result_exponent = (power ? 9'd254 : 9'd253) - {1'b0, a[30:23]};
  assign result_zero = infinite_in | result_exponent[8] | (result_exponent == 9'd0);

  // Pipelined alongside the datapath.
  typedef struct packed {
    logic       sign;
    logic [7:0] exponent;
    logic       nan;
    logic       infinite;
    logic       zero;
    logic       power;
  } tag_t;

  tag_t tag;

  assign tag.sign = a[31];
  assign tag.exponent = result_exponent[7:0];
  assign tag.nan = nan;
  assign tag.infinite = zero_in;
  assign tag.zero = result_zero;
  assign tag.power = power;

  // STAGE 1: SEED
  // Every seed lies in [0.5, 1), so bit 11 is always set. It is not stored, to keep each
  // seed register a flip-flop of the netlist.
  tag_t        tag_1;
  logic [22:0] fraction_1;
  logic [10:0] seed_1;

  always_ff @(posedge clk) begin
    tag_1 <= tag;
    fraction_1 <= a[22:0];
    seed_1 <= SEEDS[a[22:15]*12 +: 11];
  end

  // STAGE 2: d * y0
  // The product is within 2^27 of 2^35, so its low 28 bits are e * 2^35.
  logic [27:0] error_sum;
  logic [27:0] error_carry;

  fdp_fp_booth_tree #(
    .WIDTH_A(24),
    .WIDTH_B(12),
    .WIDTH  (28)
  ) u_error (
    .a     ({1'b1, fraction_1}),
    .b     ({1'b1, seed_1}),
    .addend(28'd0),
    .sum   (error_sum),
    .carry (error_carry)
  );

  tag_t        tag_2;
  logic [22:0] fraction_2;
  logic [10:0] seed_2;
  logic [27:0] error_sum_2;
  logic [27:0] error_carry_2;

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    fraction_2 <= fraction_1;
    seed_2 <= seed_1;
    error_sum_2 <= error_sum;
    error_carry_2 <= error_carry;
  end

  // STAGE 3: e
  logic [27:0] error;
  logic [27:0] error_plus_unused;
  logic        error_carry_unused;
  logic        error_carry_plus_unused;

  fdp_fp_prefix_add #(
    .WIDTH(28),
    .PLUS (1'b0)
  ) u_error_add (
    .a         (error_sum_2),
    .b         (error_carry_2),
    .sum       (error),
    .sum_plus  (error_plus_unused),
    .carry     (error_carry_unused),
    .carry_plus(error_carry_plus_unused)
  );

  tag_t        tag_3;
  logic [22:0] fraction_3;
  logic [10:0] seed_3;
  logic [27:0] error_3;

  always_ff @(posedge clk) begin
    tag_3 <= tag_2;
    fraction_3 <= fraction_2;
    seed_3 <= seed_2;
    error_3 <= error;
  end

  // STAGE 4: e^2 - e
  // e is squared from bits 27:13 in ones' complement, and -e is taken as ~e. Both errors
  // are below 2^-29 and sit inside the bound above. The result is scaled by 2^44.
  logic [13:0] error_magnitude;
  logic [37:0] negated;
  logic [37:0] series_sum;
  logic [37:0] series_carry;

  assign error_magnitude = error_3[26:13] ^ {14{error_3[27]}};
  assign negated = ~{{1{error_3[27]}}, error_3, 9'd0};

  fdp_fp_booth_tree #(
    .WIDTH_A(14),
    .WIDTH_B(14),
    .WIDTH  (38),
    .ADDEND (1'b1)
  ) u_series (
    .a     (error_magnitude),
    .b     (error_magnitude),
    .addend(negated),
    .sum   (series_sum),
    .carry (series_carry)
  );

  tag_t        tag_4;
  logic [22:0] fraction_4;
  logic [10:0] seed_4;
  logic [37:0] series_sum_4;
  logic [37:0] series_carry_4;

  always_ff @(posedge clk) begin
    tag_4 <= tag_3;
    fraction_4 <= fraction_3;
    seed_4 <= seed_3;
    series_sum_4 <= series_sum;
    series_carry_4 <= series_carry;
  end

  // STAGE 5: t = e^2 - e, scaled by 2^29
  logic [37:0] series;
  logic [37:0] series_plus_unused;
  logic        series_carry_unused;
  logic        series_carry_plus_unused;

  fdp_fp_prefix_add #(
    .WIDTH(38),
    .PLUS (1'b0)
  ) u_series_add (
    .a         (series_sum_4),
    .b         (series_carry_4),
    .sum       (series),
    .sum_plus  (series_plus_unused),
    .carry     (series_carry_unused),
    .carry_plus(series_carry_plus_unused)
  );

  tag_t        tag_5;
  logic [22:0] fraction_5;
  logic [10:0] seed_5;
  logic [21:0] term_5;

  always_ff @(posedge clk) begin
    tag_5 <= tag_4;
    fraction_5 <= fraction_4;
    seed_5 <= seed_4;
    term_5 <= series[36:15];
  end

  // STAGE 6: y = y0 + y0 * t, scaled by 2^41
  logic [41:0] quotient_sum;
  logic [41:0] quotient_carry;

  fdp_fp_booth_tree #(
    .WIDTH_A (12),
    .WIDTH_B (22),
    .WIDTH   (42),
    .SIGNED_B(1'b1),
    .ADDEND  (1'b1)
  ) u_quotient (
    .a     ({1'b1, seed_5}),
    .b     (term_5),
    .addend({2'b01, seed_5, 29'd0}),
    .sum   (quotient_sum),
    .carry (quotient_carry)
  );

  tag_t        tag_6;
  logic [22:0] fraction_6;
  logic [41:0] quotient_sum_6;
  logic [41:0] quotient_carry_6;

  always_ff @(posedge clk) begin
    tag_6 <= tag_5;
    fraction_6 <= fraction_5;
    quotient_sum_6 <= quotient_sum;
    quotient_carry_6 <= quotient_carry;
  end

  // STAGE 7: truncated quotient
  logic [41:0] quotient;
  logic [41:0] quotient_plus_unused;
  logic        quotient_carry_unused;
  logic        quotient_carry_plus_unused;

  fdp_fp_prefix_add #(
    .WIDTH(42),
    .PLUS (1'b0)
  ) u_quotient_add (
    .a         (quotient_sum_6),
    .b         (quotient_carry_6),
    .sum       (quotient),
    .sum_plus  (quotient_plus_unused),
    .carry     (quotient_carry_unused),
    .carry_plus(quotient_carry_plus_unused)
  );

  tag_t        tag_7;
  logic [22:0] fraction_7;
  logic [23:0] truncated_7;

  always_ff @(posedge clk) begin
    tag_7 <= tag_6;
    fraction_7 <= fraction_6;
    truncated_7 <= quotient[40:17];
  end

  // STAGE 8: d * m with m = truncated + 1/2
  logic [26:0] check_sum;
  logic [26:0] check_carry;
  logic [23:0] next;

  fdp_fp_booth_tree #(
    .WIDTH_A(25),
    .WIDTH_B(24),
    .WIDTH  (27)
  ) u_check (
    .a     ({truncated_7, 1'b1}),
    .b     ({1'b1, fraction_7}),
    .addend(27'd0),
    .sum   (check_sum),
    .carry (check_carry)
  );

  logic [23:0] same_unused;
  logic        next_carry_unused;
  logic        next_carry_plus_unused;

  fdp_fp_prefix_add #(
    .WIDTH(24)
  ) u_next (
    .a         (truncated_7),
    .b         (24'd0),
    .sum       (same_unused),
    .sum_plus  (next),
    .carry     (next_carry_unused),
    .carry_plus(next_carry_plus_unused)
  );

  tag_t        tag_8;
  logic [26:0] check_sum_8;
  logic [26:0] check_carry_8;
  logic [22:0] truncated_8;
  logic [22:0] next_8;

  always_ff @(posedge clk) begin
    tag_8 <= tag_7;
    check_sum_8 <= check_sum;
    check_carry_8 <= check_carry;
    truncated_8 <= truncated_7[22:0];
    next_8 <= next[22:0];
  end

  // STAGE 9: rounding and packing
  logic        check_carry_26;
  logic        check_plus_unused;
  logic        below;
  logic [22:0] fraction;
  logic [31:0] result;

  fdp_fp_carry_tree #(
    .WIDTH(26)
  ) u_check_carry (
    .a         (check_sum_8[25:0]),
    .b         (check_carry_8[25:0]),
    .carry     (check_carry_26),
    .carry_plus(check_plus_unused)
  );

  assign below = check_sum_8[26] ^ check_carry_8[26] ^ check_carry_26;
  assign fraction = below ? next_8 : truncated_8;

  always_comb begin
    if (tag_8.nan) begin
      result = 32'h7FC00000;
    end else if (tag_8.infinite) begin
      result = {tag_8.sign, 8'hFF, 23'd0};
    end else if (tag_8.zero) begin
      result = {tag_8.sign, 31'd0};
    end else if (tag_8.power) begin
      result = {tag_8.sign, tag_8.exponent, 23'd0};
    end else begin
      result = {tag_8.sign, tag_8.exponent, fraction};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
