// FP32 multiplier, two-cycle latency.
module fdp_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinite = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // SIGNIFICAND PRODUCT
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  fdp_fp_booth_tree #(
    .WIDTH_A(24),
    .WIDTH_B(24)
  ) u_tree (
    .a     ({1'b1, a[22:0]}),
    .b     ({1'b1, b[22:0]}),
    .addend(48'd0),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Two half-adder rows clear the two low carry bits of the upper half, so the upper half
  // takes the low-half carry and one rounding increment with a single compound adder.
  logic [23:0] half_sum;
  logic [23:0] half_carry;
  logic [23:0] upper_sum;
  logic [23:0] upper_carry;

  assign half_sum = tree_sum[47:24] ^ tree_carry[47:24];
  assign half_carry = {tree_sum[46:24] & tree_carry[46:24], 1'b0};
  assign upper_sum = half_sum ^ half_carry;
  assign upper_carry = {half_sum[22:0] & half_carry[22:0], 1'b0};

  // PRODUCT EXPONENT
  logic [9:0] exponent;

  assign exponent = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // STAGE 1 REGISTERS
  logic [23:0] lower_sum_q;
  logic [23:0] lower_carry_q;
  logic [23:0] upper_sum_q;
  logic [23:2] upper_carry_q;
  logic [9:0]  exponent_q;
  logic        sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    lower_sum_q <= tree_sum[23:0];
    lower_carry_q <= tree_carry[23:0];
    upper_sum_q <= upper_sum;
    upper_carry_q <= upper_carry[23:2];
    exponent_q <= exponent;
    sign_q <= a[31] ^ b[31];
    nan_q <= a_nan | b_nan | (a_zero & b_infinite) | (a_infinite & b_zero);
    infinite_q <= a_infinite | b_infinite;
    zero_q <= a_zero | b_zero;
  end

  // LOWER HALF
  // Carries into product bits 22, 23 and 24, the round and guard bits, and the sticky bit.
  logic       carry_22;
  logic       lower_plus_unused;
  logic [1:0] generate_top;
  logic [1:0] propagate_top;
  logic       carry_23;
  logic       carry_24;
  logic       bit_22;
  logic       bit_23;
  logic [21:0] zero_test;
  logic        sticky;

  fdp_fp_carry_tree #(
    .WIDTH(22)
  ) u_lower (
    .a         (lower_sum_q[21:0]),
    .b         (lower_carry_q[21:0]),
    .carry     (carry_22),
    .carry_plus(lower_plus_unused)
  );

  assign generate_top = lower_sum_q[23:22] & lower_carry_q[23:22];
  assign propagate_top = lower_sum_q[23:22] ^ lower_carry_q[23:22];
  assign carry_23 = generate_top[0] | (propagate_top[0] & carry_22);
  assign carry_24 = generate_top[1] | (propagate_top[1] & generate_top[0]) | (&propagate_top & carry_22);
  assign bit_22 = propagate_top[0] ^ carry_22;
  assign bit_23 = propagate_top[1] ^ carry_23;

  // The low 22 bits of sum + carry are zero exactly when every bit matches the carry it needs.
  assign zero_test = (lower_sum_q[21:0] ^ lower_carry_q[21:0]) ^ {lower_sum_q[20:0] | lower_carry_q[20:0], 1'b0};
  assign sticky = |zero_test;

  // UPPER HALF
  logic [21:0] upper;
  logic [21:0] upper_plus;
  logic        carry_unused;
  logic        carry_plus_unused;

  fdp_fp_prefix_add #(
    .WIDTH(22)
  ) u_upper (
    .a         (upper_sum_q[23:2]),
    .b         (upper_carry_q[23:2]),
    .sum       (upper),
    .sum_plus  (upper_plus),
    .carry     (carry_unused),
    .carry_plus(carry_plus_unused)
  );

  // ROUNDING
  logic [2:0]  low_bits;
  logic        high;
  logic        up_high;
  logic        up_low;
  logic        carry_low;
  logic [2:0]  low_high;
  logic [2:0]  low_low;
  logic [21:0] rounded_high;
  logic [21:0] rounded_low;

  assign low_bits = {1'b0, upper_sum_q[1:0]} + {2'b00, carry_24};
  assign high = low_bits[2] ? upper_plus[21] : upper[21];

  // A product of 2 or more keeps bits 47:24, a smaller one keeps bits 46:23.
  assign up_high = bit_23 & (low_bits[0] | bit_22 | sticky);
  assign up_low = bit_22 & (bit_23 | sticky);
  assign carry_low = bit_23 & up_low;
  assign low_high = {1'b0, upper_sum_q[1:0]} + {2'b00, carry_24} + {2'b00, up_high};
  assign low_low = {1'b0, upper_sum_q[1:0]} + {2'b00, carry_24} + {2'b00, carry_low};
  assign rounded_high = low_high[2] ? upper_plus : upper;
  assign rounded_low = low_low[2] ? upper_plus : upper;

  // EXPONENT
  // Both candidate exponents are checked for range while the sum settles.
  logic [9:0]  exponent_plus;
  logic [1:0]  low_range;
  logic [1:0]  high_range;
  logic        pick_plus;
  logic [22:0] fraction;
  logic [7:0]  biased;
  logic        overflow;
  logic        underflow;

  assign exponent_plus = exponent_q + 10'd1;
  assign low_range = {exponent_plus[9] | (exponent_plus == 10'd0), exponent_q[9] | (exponent_q == 10'd0)};
  assign high_range = {~exponent_plus[9] & (exponent_plus >= 10'd255), ~exponent_q[9] & (exponent_q >= 10'd255)};

  // Rounding up from all ones sets bit 47 of a product below 2.
  assign pick_plus = high ? rounded_high[21] : rounded_low[21];
  assign fraction = high ? {rounded_high[20:0], low_high[1:0]} : {rounded_low[19:0], low_low[1:0], bit_23 ^ up_low};
  assign biased = pick_plus ? exponent_plus[7:0] : exponent_q[7:0];
  assign underflow = pick_plus ? low_range[1] : low_range[0];
  assign overflow = pick_plus ? high_range[1] : high_range[0];

  // PACKING
  logic [31:0] result;

  always_comb begin
    if (nan_q) begin
      result = 32'h7FC00000;
    end else if (infinite_q) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else if (zero_q | underflow) begin
      result = {sign_q, 31'd0};
    end else if (overflow) begin
      result = {sign_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_q, biased, fraction};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
