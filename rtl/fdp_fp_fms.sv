// FP32 fused multiply-subtract x - y * z with a single rounding, three-cycle latency.
module fdp_fp_fms (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] z,
  output logic [31:0] r
);

  // OPERAND CLASSES
  logic x_zero;
  logic y_zero;
  logic z_zero;
  logic x_infinite;
  logic y_infinite;
  logic z_infinite;
  logic x_nan;
  logic y_nan;
  logic z_nan;
  logic product_zero;
  logic product_infinite;
  logic product_sign;
  logic term_sign;
  logic subtract;

  assign x_zero = x[30:23] == 8'd0;
  assign y_zero = y[30:23] == 8'd0;
  assign z_zero = z[30:23] == 8'd0;
  assign x_infinite = x[30:23] == 8'hFF && x[22:0] == 23'd0;
  assign y_infinite = y[30:23] == 8'hFF && y[22:0] == 23'd0;
  assign z_infinite = z[30:23] == 8'hFF && z[22:0] == 23'd0;
  assign x_nan = x[30:23] == 8'hFF && x[22:0] != 23'd0;
  assign y_nan = y[30:23] == 8'hFF && y[22:0] != 23'd0;
  assign z_nan = z[30:23] == 8'hFF && z[22:0] != 23'd0;
  assign product_zero = y_zero | z_zero;
  assign product_infinite = y_infinite | z_infinite;
  assign product_sign = y[31] ^ z[31];
  assign term_sign = ~product_sign;
  assign subtract = x[31] ^ term_sign;

  // SIGNIFICAND PRODUCT
  // z is the multiplicand, so its path is the Booth select alone.
  logic [48:0] tree_sum;
  logic [48:0] tree_carry;

  fdp_fp_booth_tree #(
    .WIDTH_A(24),
    .WIDTH_B(24),
    .WIDTH  (49)
  ) u_tree (
    .a     ({1'b1, z[22:0]}),
    .b     ({1'b1, y[22:0]}),
    .addend(49'd0),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // ADDEND ALIGNMENT
  // The window holds the product in bits 47:0 and x from bit 73 down. An x more than two
  // places above the product stays at the top, and the product then only acts as sticky.
  // For a subtraction x is complemented before the shift and ones fill from the top. The
  // shifter takes the raw distance, and the out-of-range cases are selected after it.
  localparam logic [10:0] OFFSET = -11'sd99;

  logic [10:0]  exponents_sum;
  logic [10:0]  exponents_carry;
  logic [10:0]  distance_sum;
  logic [10:0]  distance_carry;
  logic [10:0]  distance;
  logic [10:0]  distance_plus_unused;
  logic         distance_out_unused;
  logic         distance_out_plus_unused;
  logic         clamp;
  logic         beyond;
  logic [73:0]  x_placed;
  logic [201:0] x_filled;
  logic [73:0]  window;

  // distance = ey + ez - ex - 100, with -ex taken as ~ex + 1
  assign exponents_sum = {3'd0, y[30:23]} ^ {3'd0, z[30:23]} ^ {3'd7, ~x[30:23]};
  assign exponents_carry = {(({2'd0, y[30:23]} & {2'd0, z[30:23]}) | (({2'd0, y[30:23]} | {2'd0, z[30:23]}) & {2'd3, ~x[30:23]})), 1'b0};
  assign distance_sum = exponents_sum ^ exponents_carry ^ OFFSET;
  assign distance_carry = {((exponents_sum[9:0] & exponents_carry[9:0]) | ((exponents_sum[9:0] | exponents_carry[9:0]) & OFFSET[9:0])), 1'b0};

  fdp_fp_prefix_add #(
    .WIDTH(11),
    .FAST (1'b1)
  ) u_distance (
    .a         (distance_sum),
    .b         (distance_carry),
    .sum       (distance),
    .sum_plus  (distance_plus_unused),
    .carry     (distance_out_unused),
    .carry_plus(distance_out_plus_unused)
  );

  assign clamp = (distance[10] & ~x_zero) | product_zero;
  assign beyond = ~distance[10] & (distance[9:7] != 3'd0);
  assign x_placed = {1'b1, x[22:0], 50'd0} ^ {74{subtract}};
  assign x_filled = {{128{subtract}}, x_placed} >> distance[6:0];

  always_comb begin
    if (x_zero) begin
      window = {74{subtract}};
    end else if (clamp) begin
      window = x_placed;
    end else if (beyond) begin
      window = {74{subtract}};
    end else begin
      window = x_filled[73:0];
    end
  end

  // ADDEND STICKY AND EXPONENT
  // Bits of x fall below the window when its lowest one lands under bit 0.
  logic [23:0] x_reversed;
  logic [4:0]  x_trailing;
  logic        x_zero_unused;
  logic        x_sticky;
  logic [10:0] top_exponent;

  for (genvar i = 0; i < 24; i++) begin : g_x_reverse
    assign x_reversed[i] = (i == 0) ? 1'b1 : x[23-i];
  end

  fdp_fp_lzc #(
    .WIDTH(24)
  ) u_x_trailing (
    .value(x_reversed),
    .count(x_trailing),
    .zero (x_zero_unused)
  );

  assign x_sticky = ~x_zero & ~clamp & ($signed(distance) > $signed({6'd0, x_trailing} + 11'd50));
  assign top_exponent = clamp ? {3'd0, x[30:23]} : {3'd0, y[30:23]} + {3'd0, z[30:23]} - 11'd100;

  // STAGE A REGISTERS
  logic [47:0] differ_q;   // tree sum ^ carry
  logic [47:0] both_q;     // tree sum & carry
  logic [73:0] addend_q;
  logic        x_sticky_q;
  logic        subtract_q;
  logic [10:0] top_exponent_q;
  logic        x_sign_q;
  logic        term_sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        infinite_sign_q;
  logic        zeros_q;
  logic        zero_sign_q;

  always_ff @(posedge clk) begin
    differ_q <= tree_sum[47:0] ^ tree_carry[47:0];
    both_q <= tree_sum[47:0] & tree_carry[47:0];
    addend_q <= window;
    x_sticky_q <= x_sticky;
    subtract_q <= subtract;
    top_exponent_q <= top_exponent;
    x_sign_q <= x[31];
    term_sign_q <= term_sign;
    nan_q <= x_nan | y_nan | z_nan | (y_zero & z_infinite) | (y_infinite & z_zero) | (x_infinite & product_infinite & (x[31] == product_sign));
    infinite_q <= x_infinite | product_infinite;
    infinite_sign_q <= x_infinite ? x[31] : term_sign;
    zeros_q <= x_zero & product_zero;
    zero_sign_q <= x[31] & term_sign;
  end

  // CARRY-SAVE ADDITION
  // The low 48 bits of the tree's sum and carry never carry out of bit 47, so bit 48 is
  // left unread. Keep the tree 49 bits wide, since the property is proved for this tree only.
  logic [47:0] row_sum;
  logic [47:0] row_majority;
  logic [47:0] row_carry;
  logic        row_out;
  logic [74:0] left;
  logic [74:0] right;

  assign row_sum = differ_q[47:0] ^ addend_q[47:0];
  assign row_majority = both_q | (differ_q[47:0] & addend_q[47:0]);
  assign row_carry = {row_majority[46:0], 1'b0};
  assign row_out = row_majority[47];

  assign left = {subtract_q, addend_q[73:48], row_sum};
  assign right[47:0] = row_carry;
  assign right[74:48] = {26'd0, row_out};

  // MAGNITUDE
  logic [47:0] lower;
  logic [47:0] lower_plus;
  logic        lower_carry;
  logic        lower_carry_plus;
  logic [25:0] upper_same_unused;
  logic [25:0] upper_plus;
  logic        upper_carry_unused;
  logic        upper_full;
  logic        upper_carry;
  logic        upper_carry_plus;
  logic [73:0] total;
  logic [73:0] total_plus;
  logic        carry_in;
  logic        positive;
  logic [73:0] magnitude;
  logic        result_sign;

  fdp_fp_prefix_add #(
    .WIDTH(48),
    .FAST (1'b1)
  ) u_lower (
    .a         (row_sum),
    .b         (row_carry),
    .sum       (lower),
    .sum_plus  (lower_plus),
    .carry     (lower_carry),
    .carry_plus(lower_carry_plus)
  );

  // The upper part is x alone, plus a carry from the lower part.
  fdp_fp_prefix_add #(
    .WIDTH(26)
  ) u_upper (
    .a         (addend_q[73:48]),
    .b         (26'd0),
    .sum       (upper_same_unused),
    .sum_plus  (upper_plus),
    .carry     (upper_carry_unused),
    .carry_plus(upper_full)
  );

  assign upper_carry = row_out | lower_carry;
  assign upper_carry_plus = row_out | lower_carry_plus;
  assign total = {upper_carry ? upper_plus : addend_q[73:48], lower};
  assign total_plus = {upper_carry_plus ? upper_plus : addend_q[73:48], lower_plus};

  // A subtraction with nothing below the window needs the +1 of the two's complement.
  assign carry_in = subtract_q & ~x_sticky_q;
  assign positive = ~subtract_q | (carry_in ? (upper_carry_plus & upper_full) : (upper_carry & upper_full));

  always_comb begin
    if (!positive) begin
      magnitude = ~total;
    end else if (carry_in) begin
      magnitude = total_plus;
    end else begin
      magnitude = total;
    end
  end

  assign result_sign = positive ? term_sign_q : x_sign_q;

  // LEADING-DIGIT ANTICIPATION
  // Predicts the leading digit of left + right exactly or one place high. The magnitude is
  // that sum, its complement, or one more than it, and its leading one ends up at bit 73 or
  // 72 after the shift.
  logic [74:0] differ;
  logic [74:0] both;
  logic [74:0] neither;
  logic [75:0] differ_above;
  logic [75:0] both_below;
  logic [75:0] neither_below;
  logic [74:0] digit;
  logic [73:0] digit_window;
  logic [6:0]  leading;
  logic        digit_none_unused;

  assign differ = left ^ right;
  assign both = left & right;
  assign neither = ~(left | right);
  assign differ_above = {1'b0, differ};
  assign both_below = {both, 1'b0};
  assign neither_below = {neither, 1'b0};

  for (genvar i = 0; i < 75; i++) begin : g_digit
    assign digit[i] = differ_above[i+1] ? ((both[i] & ~neither_below[i]) | (neither[i] & ~both_below[i]))
                                        : ((neither[i] & ~neither_below[i]) | (both[i] & ~both_below[i]));
  end

  assign digit_window = {digit[73] | digit[74], digit[72:0]};

  fdp_fp_lzc #(
    .WIDTH      (74),
    .COUNT_WIDTH(7)
  ) u_leading (
    .value(digit_window),
    .count(leading),
    .zero (digit_none_unused)
  );

  // TRAILING ZEROS
  // Bits of a two-operand sum are zero from the bottom up to bit i exactly when every bit
  // matches the carry it receives, checked without propagating carries.
  logic [74:0] zero_bit;
  logic [48:0] trailing_input;
  logic [5:0]  trailing;
  logic        trailing_none_unused;
  logic        magnitude_zero;

  for (genvar i = 0; i < 75; i++) begin : g_zero
    if (i == 0) begin : g_first
      assign zero_bit[i] = carry_in ? differ[i] : ~differ[i];
    end else begin : g_other
      assign zero_bit[i] = carry_in ? differ[i] : ~(differ[i] ^ (left[i-1] | right[i-1]));
    end
  end

  for (genvar i = 0; i < 49; i++) begin : g_trailing_reverse
    assign trailing_input[i] = ~zero_bit[48-i];
  end

  fdp_fp_lzc #(
    .WIDTH      (49),
    .COUNT_WIDTH(6)
  ) u_trailing (
    .value(trailing_input),
    .count(trailing),
    .zero (trailing_none_unused)
  );

  assign magnitude_zero = (&zero_bit[73:0]) & ~x_sticky_q;

  // STAGE B REGISTERS
  logic [73:0] magnitude_q;
  logic [6:0]  leading_q;
  logic [5:0]  trailing_q;
  logic        sticky_q;
  logic        sign_q;
  logic        magnitude_zero_q;
  logic [10:0] top_exponent_b_q;
  logic        nan_b_q;
  logic        infinite_b_q;
  logic        infinite_sign_b_q;
  logic        zeros_b_q;
  logic        zero_sign_b_q;

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    leading_q <= leading;
    trailing_q <= trailing;
    sticky_q <= x_sticky_q;
    sign_q <= result_sign;
    magnitude_zero_q <= magnitude_zero;
    top_exponent_b_q <= top_exponent_q;
    nan_b_q <= nan_q;
    infinite_b_q <= infinite_q;
    infinite_sign_b_q <= infinite_sign_q;
    zeros_b_q <= zeros_q;
    zero_sign_b_q <= zero_sign_q;
  end

  // NORMALIZATION
  // Largest shift first, so each later step needs fewer bits of the 27 kept.
  logic [74:0] shifted [8];
  logic [74:0] normalized;

  assign shifted[7] = {1'b0, magnitude_q};

  for (genvar k = 6; k >= 0; k--) begin : g_shift
    assign shifted[k] = leading_q[k] ? (shifted[k+1] << (1 << k)) : shifted[k+1];
  end

  assign normalized = shifted[0];

  // STICKY
  // Bits below the round bit are zero when the trailing zeros reach past them.
  logic [6:0] below;
  logic [6:0] below_plus_unused;
  logic       below_carry_unused;
  logic       below_carry_plus_unused;
  logic       sticky_73;
  logic       sticky_72;

  fdp_fp_prefix_add #(
    .WIDTH(7)
  ) u_below (
    .a         ({1'b0, trailing_q}),
    .b         (leading_q),
    .sum       (below),
    .sum_plus  (below_plus_unused),
    .carry     (below_carry_unused),
    .carry_plus(below_carry_plus_unused)
  );

  assign sticky_73 = sticky_q | (below <= 7'd48);
  assign sticky_72 = sticky_q | (below <= 7'd47);

  // EXPONENT
  // Candidates for a leading one at bit 72 and 73, ready before the significand.
  logic [10:0] exponent_72;
  logic [10:0] exponent_73;
  logic        carry_unused;
  logic        carry_plus_unused;

  fdp_fp_prefix_add #(
    .WIDTH(11)
  ) u_exponent (
    .a         (top_exponent_b_q),
    .b         (~{4'd0, leading_q}),
    .sum       (exponent_72),
    .sum_plus  (exponent_73),
    .carry     (carry_unused),
    .carry_plus(carry_plus_unused)
  );

  // ROUNDING
  // The exponent and fraction are rounded as one 31-bit field, so a carry out of the
  // fraction steps the exponent, and from 254 lands on the infinity pattern.
  logic [30:0] packed_73;
  logic [30:0] packed_72;
  logic [30:0] next_73;
  logic [30:0] next_72;
  logic [30:0] same_73_unused;
  logic [30:0] same_72_unused;
  logic [1:0]  packed_carry_unused;
  logic [1:0]  packed_carry_plus_unused;
  logic        up_73;
  logic        up_72;
  logic        full_73;
  logic        full_72;

  assign packed_73 = {exponent_73[7:0], normalized[72:50]};
  assign packed_72 = {exponent_72[7:0], normalized[71:49]};
  assign up_73 = normalized[49] & (sticky_73 | normalized[50]);
  assign up_72 = normalized[48] & (sticky_72 | normalized[49]);
  assign full_73 = &normalized[72:50];
  assign full_72 = &normalized[71:49];

  fdp_fp_prefix_add #(
    .WIDTH(31)
  ) u_next_73 (
    .a         (packed_73),
    .b         (31'd0),
    .sum       (same_73_unused),
    .sum_plus  (next_73),
    .carry     (packed_carry_unused[0]),
    .carry_plus(packed_carry_plus_unused[0])
  );

  fdp_fp_prefix_add #(
    .WIDTH(31)
  ) u_next_72 (
    .a         (packed_72),
    .b         (31'd0),
    .sum       (same_72_unused),
    .sum_plus  (next_72),
    .carry     (packed_carry_unused[1]),
    .carry_plus(packed_carry_plus_unused[1])
  );

  // RANGE
  // Below exponent 1 the result is zero, unless exponent 0 rounds up to the smallest
  // normal. From 255 up it is infinite.
  logic [1:0] negative;
  logic [1:0] bottom;
  logic [1:0] top;

  assign negative = {exponent_73[10], exponent_72[10]};
  assign bottom = {exponent_73 == 11'd0, exponent_72 == 11'd0};
  assign top = {~exponent_73[10] & (exponent_73[9:0] >= 10'd255), ~exponent_72[10] & (exponent_72[9:0] >= 10'd255)};

  // SELECTION
  logic [30:0] rounded;
  logic        overflow;
  logic        underflow;

  always_comb begin
    if (normalized[73]) begin
      rounded = up_73 ? next_73 : packed_73;
      overflow = top[1];
      underflow = negative[1] | (bottom[1] & ~(up_73 & full_73));
    end else begin
      rounded = up_72 ? next_72 : packed_72;
      overflow = top[0];
      underflow = negative[0] | (bottom[0] & ~(up_72 & full_72));
    end
  end

  // PACKING
  logic [31:0] result;

  always_comb begin
    if (nan_b_q) begin
      result = 32'h7FC00000;
    end else if (infinite_b_q) begin
      result = {infinite_sign_b_q, 8'hFF, 23'd0};
    end else if (zeros_b_q) begin
      result = {zero_sign_b_q, 31'd0};
    end else if (magnitude_zero_q) begin
      result = 32'd0;
    end else if (underflow) begin
      result = {sign_q, 31'd0};
    end else if (overflow) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, rounded};
    end
  end

  always_ff @(posedge clk) begin
    r <= result;
  end

endmodule
