// FP32 adder, two-cycle latency.
module fdp_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // OPERAND CLASSES
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        subtract;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinite = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign subtract = a[31] ^ b[31];

  // EXPONENT ORDER
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic [8:0] difference_unused;
  logic [8:0] difference_other_unused;
  logic [1:0] borrow_unused;
  logic [1:0] borrow_plus_unused;
  logic       a_first;
  logic [7:0] distance;

  fdp_fp_prefix_add #(
    .WIDTH(9)
  ) u_a_minus_b (
    .a         ({1'b0, a[30:23]}),
    .b         (~{1'b0, b[30:23]}),
    .sum       (difference_unused),
    .sum_plus  (a_minus_b),
    .carry     (borrow_unused[0]),
    .carry_plus(borrow_plus_unused[0])
  );

  fdp_fp_prefix_add #(
    .WIDTH(9)
  ) u_b_minus_a (
    .a         ({1'b0, b[30:23]}),
    .b         (~{1'b0, a[30:23]}),
    .sum       (difference_other_unused),
    .sum_plus  (b_minus_a),
    .carry     (borrow_unused[1]),
    .carry_plus(borrow_plus_unused[1])
  );

  // A zero operand is always the smaller one and is shifted out without a sticky bit, so
  // the significands need no masking.
  assign a_first = b_zero | (~a_minus_b[8] & ~a_zero);
  assign distance = a_first ? a_minus_b[7:0] : b_minus_a[7:0];

  // Exponents equal or one apart, found without a carry chain: x - y = 1 exactly when
  // x + ~y is zero modulo 256, and a wrap to 1 needs an exponent of 255.
  logic       same_exponent;
  logic       a_one_above;
  logic       b_one_above;
  logic [7:0] a_test;
  logic [7:0] b_test;

  assign same_exponent = a[30:23] == b[30:23];
  assign a_test = (a[30:23] ^ ~b[30:23]) ^ {a[29:23] | ~b[29:23], 1'b0};
  assign b_test = (b[30:23] ^ ~a[30:23]) ^ {b[29:23] | ~a[29:23], 1'b0};
  assign a_one_above = a_test == 8'd0;
  assign b_one_above = b_test == 8'd0;

  // FAR PATH ALIGNMENT
  // Sums sit one bit lower than differences, so both land in [2^26, 2^28). A difference
  // shifts in the complement of the smaller operand, and ones fill from the top.
  logic [23:0] larger;
  logic [23:0] smaller;
  logic [7:0]  larger_exponent;
  logic [27:0] smaller_placed;
  logic [59:0] smaller_filled;
  logic [27:0] smaller_shifted;
  logic [27:0] shifted_out;
  logic        far_sticky;
  logic        beyond;

  assign larger = a_first ? {1'b1, a[22:0]} : {1'b1, b[22:0]};
  assign smaller = a_first ? {1'b1, b[22:0]} : {1'b1, a[22:0]};
  assign larger_exponent = a_first ? a[30:23] : b[30:23];
  assign smaller_placed = subtract ? {smaller, 4'd0} : {1'b0, smaller, 3'd0};
  assign beyond = (distance[7:5] != 3'd0) | a_zero | b_zero;
  assign smaller_filled = {{32{subtract}}, smaller_placed ^ {28{subtract}}} >> distance[4:0];
  assign smaller_shifted = beyond ? {28{subtract}} : smaller_filled[27:0];

  always_comb begin
    for (int i = 0; i < 28; i++) begin
      shifted_out[i] = smaller_placed[i] & (beyond | (i < distance[4:0]));
    end
  end

  assign far_sticky = ~a_zero & ~b_zero & (|shifted_out);

  // CLOSE PATH DIFFERENCE
  // Effective subtraction one or zero places apart, exact in 25 bits. The operands are
  // chosen from the two low exponent bits alone, which settle the order when the exponents
  // are at most one apart, and the full test above only qualifies the result.
  logic [1:0]  low_difference;
  logic        close_same;
  logic        close_a_above;
  logic        close_b_above;
  logic [24:0] minuend;
  logic [24:0] subtrahend;
  logic [24:0] difference_minus;
  logic [24:0] difference;
  logic        no_borrow;
  logic        close_carry_unused;
  logic [24:0] close_magnitude;
  logic        close_sign;

  assign low_difference = a[24:23] - b[24:23];
  assign close_same = low_difference[0] == 1'b0;
  assign close_a_above = low_difference == 2'd1;
  assign close_b_above = low_difference == 2'd3;
  assign minuend = close_b_above ? {1'b1, b[22:0], 1'b0} : {1'b1, a[22:0], 1'b0};
  assign subtrahend = close_same ? {1'b1, b[22:0], 1'b0} : (close_a_above ? {2'b01, b[22:0]} : {2'b01, a[22:0]});

  fdp_fp_prefix_add #(
    .WIDTH(25)
  ) u_close (
    .a         (minuend),
    .b         (~subtrahend),
    .sum       (difference_minus),
    .sum_plus  (difference),
    .carry     (close_carry_unused),
    .carry_plus(no_borrow)
  );

  assign close_magnitude = no_borrow ? difference : ~difference_minus;
  assign close_sign = (no_borrow ^ close_b_above) ? a[31] : b[31];

  // STAGE 1 REGISTERS
  logic [27:0] larger_q;
  logic [27:0] smaller_q;
  logic        sticky_q;
  logic [7:0]  exponent_q;
  logic        subtract_q;
  logic        far_sign_q;
  logic [24:0] close_magnitude_q;
  logic [7:0]  close_exponent_q;
  logic        close_sign_q;
  logic        close_q;
  logic        nan_q;
  logic        infinite_q;
  logic        infinite_sign_q;
  logic        zeros_q;
  logic        zero_sign_q;

  always_ff @(posedge clk) begin
    larger_q <= subtract ? {larger, 4'd0} : {1'b0, larger, 3'd0};
    smaller_q <= smaller_shifted;
    sticky_q <= far_sticky;
    exponent_q <= larger_exponent;
    subtract_q <= subtract;
    far_sign_q <= a_first ? a[31] : b[31];
    close_magnitude_q <= close_magnitude;
    close_exponent_q <= larger_exponent - 8'd1;
    close_sign_q <= close_sign;
    close_q <= subtract & ~a_zero & ~b_zero & (same_exponent | a_one_above | b_one_above);
    nan_q <= a_nan | b_nan | (a_infinite & b_infinite & subtract);
    infinite_q <= a_infinite | b_infinite;
    infinite_sign_q <= a_infinite ? a[31] : b[31];
    zeros_q <= a_zero & b_zero;
    zero_sign_q <= a[31] & b[31];
  end

  // FAR PATH SUM
  // The smaller operand arrives complemented for a difference. Its sticky bit joins as
  // bit 0, and the +1 of the two's complement only carries past the three low bits when
  // they are all zero.
  logic [27:0] addend;
  logic [2:0]  low;
  logic        carry_low;

  assign addend = {smaller_q[27:1], subtract_q ? smaller_q[0] & ~sticky_q : smaller_q[0] | sticky_q};
  assign low = addend[2:0] + {2'd0, subtract_q};
  assign carry_low = subtract_q & (addend[2:0] == 3'b111);

  // A carry-save row with the low carry and a half-adder row clear the two low carry bits.
  logic [24:0] row_sum;
  logic [24:0] row_carry;
  logic [24:0] upper_sum;
  logic [24:0] upper_carry;

  assign row_sum = larger_q[27:3] ^ addend[27:3] ^ {24'd0, carry_low};
  assign row_carry = {(larger_q[26:3] & addend[26:3]) | ((larger_q[26:3] | addend[26:3]) & {23'd0, carry_low}), 1'b0};
  assign upper_sum = row_sum ^ row_carry;
  assign upper_carry = {row_sum[23:0] & row_carry[23:0], 1'b0};

  logic [22:0] upper;
  logic [22:0] upper_plus;
  logic        upper_carry_unused;
  logic        upper_carry_plus_unused;

  fdp_fp_prefix_add #(
    .WIDTH(23)
  ) u_upper (
    .a         (upper_sum[24:2]),
    .b         (upper_carry[24:2]),
    .sum       (upper),
    .sum_plus  (upper_plus),
    .carry     (upper_carry_unused),
    .carry_plus(upper_carry_plus_unused)
  );

  // FAR PATH ROUNDING
  // The sum keeps bits 27:4 when bit 27 is set and bits 26:3 otherwise.
  logic        high;
  logic        up_high;
  logic        up_low;
  logic [2:0]  low_high;
  logic [2:0]  low_low;
  logic [22:0] rounded_high;
  logic [22:0] rounded_low;
  logic [22:0] far_fraction;

  assign high = upper[22];
  assign up_high = upper_sum[0] & (upper_sum[1] | (|low));
  assign up_low = low[2] & (upper_sum[0] | low[1] | low[0]);
  assign low_high = {1'b0, upper_sum[1:0]} + {1'b0, up_high, 1'b0};
  assign low_low = {1'b0, upper_sum[1:0]} + {2'b00, up_low};
  assign rounded_high = low_high[2] ? upper_plus : upper;
  assign rounded_low = low_low[2] ? upper_plus : upper;
  assign far_fraction = high ? {rounded_high[21:0], low_high[1]} : {rounded_low[20:0], low_low[1:0]};

  // FAR PATH EXPONENT
  // A difference leaves the exponent one lower than a sum. The candidates are checked for
  // range while the sum settles.
  logic [8:0] base;
  logic [8:0] base_plus;
  logic       pick_plus;
  logic [7:0] far_exponent;
  logic       far_overflow;
  logic       far_underflow;

  assign base = subtract_q ? {1'b0, exponent_q} - 9'd1 : {1'b0, exponent_q};
  assign base_plus = base + 9'd1;
  assign pick_plus = high ? rounded_high[22] : rounded_low[22];
  assign far_exponent = pick_plus ? base_plus[7:0] : base[7:0];
  assign far_overflow = pick_plus ? base_plus >= 9'd255 : base >= 9'd255;
  assign far_underflow = ~pick_plus & (base == 9'd0);

  // CLOSE PATH NORMALIZATION
  logic [4:0]  leading;
  logic        close_zero;
  logic [23:0] close_normalized;
  logic [7:0]  close_exponent;
  logic        close_underflow;
  logic        close_taken;

  fdp_fp_lzc #(
    .WIDTH(24)
  ) u_leading (
    .value(close_magnitude_q[23:0]),
    .count(leading),
    .zero (close_zero)
  );

  assign close_normalized = close_magnitude_q[23:0] << leading;
  assign close_exponent = close_exponent_q - {3'd0, leading};
  assign close_underflow = {3'd0, leading} >= close_exponent_q;

  // A one-place difference of 1 or more needs rounding, so the far path takes it.
  assign close_taken = close_q & ~close_magnitude_q[24];

  // PACKING
  logic [31:0] result;

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC00000;
    end else if (infinite_q) begin
      result = {infinite_sign_q, 8'hFF, 23'd0};
    end else if (zeros_q) begin
      result = {zero_sign_q, 31'd0};
    end else if (close_taken) begin
      if (close_zero || close_underflow) begin
        result = {close_sign_q & ~close_zero, 31'd0};
      end else begin
        result = {close_sign_q, close_exponent, close_normalized[22:0]};
      end
    end else if (far_underflow) begin
      result = {far_sign_q, 31'd0};
    end else if (far_overflow) begin
      result = {far_sign_q, 8'hFF, 23'd0};
    end else begin
      result = {far_sign_q, far_exponent, far_fraction};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
