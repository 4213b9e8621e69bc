// Integrated clock gate as the sign-off benches model it, with the enable caught while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_low;

  always_latch
    if (!CLK)
      enable_low = ENA | SE;

  assign GCLK = CLK & enable_low;

endmodule

// Each mutant is a shadow of the one register that it changes, next to the unchanged engine, which
// gets reset, frame and start as in the slice and free load and memory inputs.
module forward_mutants #(
  parameter int MUTANT    = 29,
  parameter bit HELD      = 1'b0,
  parameter int MIN_RESET = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  go_next,
  input  logic                  go_slot_next,
  input  logic                  go_half_next,
  input  logic                  go_payoff_next,
  input  logic [3:0][31:0]      alpha,
  input  logic [3:0][31:0]      beta,
  input  logic [3:0][31:0]      gamma,
  input  logic [3:0][31:0]      coef_a,
  input  logic [3:0][31:0]      coef_c,
  input  logic [3:0]            direction,
  input  logic [3:0][3:0][31:0] strike,
  input  logic [3:0][3:0][9:0]  barrier,
  input  logic [3:0][3:0][1:0]  side,
  input  logic [127:0]          f_rdata,
  input  logic [127:0]          v_rdata,
  input  logic [31:0]           sum,
  input  logic [31:0]           recurrence
);

  // RESET, FRAME AND START
  logic       rst_q;
  logic       rst;
  logic [1:0] frame;
  logic       go;
  logic       go_slot;
  logic       go_half;
  logic       go_payoff;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    frame <= rst ? 2'd0 : frame + 2'd1;
    go <= go_next;
    go_slot <= go_slot_next;
    go_half <= go_half_next;
    go_payoff <= go_payoff_next;
  end

  assign rst = ~rst_q;

  // ENGINE
  logic busy;
  logic forward_clk;

  fdp_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | go | busy),
    .test_enable(1'b0),
    .gated_clk  (forward_clk)
  );

  fdp_forward_engine u_forward (
    .clk(forward_clk), .rst(rst), .frame(frame), .go(go), .go_slot(go_slot), .go_half(go_half),
    .go_payoff(go_payoff), .alpha(alpha), .beta(beta), .gamma(gamma), .coef_a(coef_a),
    .coef_c(coef_c), .direction(direction), .strike(strike), .barrier(barrier), .side(side),
    .f_valid(), .f_slot(), .f_addr(), .f_rdata(f_rdata), .v_valid(), .v_slot(), .v_addr(),
    .v_rdata(v_rdata), .d_valid(), .d_slot(), .d_addr(), .d_pair(), .d_data(), .sum_a(), .sum_b(),
    .sum(sum), .product_a(), .product_b(), .t(), .zero(), .recurrence(recurrence),
    .payoff_flag_valid(), .payoff_flag_bank(), .payoff_flag_bits(), .step_flag_valid(),
    .step_flag_bank(), .step_flag_bits(), .busy(busy)
  );

  // MUTANT 29, LOWER_A BIT 27
  // The mutant inverts the output pin for every reader, the hold path included, so the stored bit
  // flips on every hold. The readers see the engine's bit while flipped is 1. HELD keeps the stored
  // bit on a hold instead, which every read then sees inverted.
  if (MUTANT == 29) begin : g_lower
    logic flipped;
    logic seen;

    always_ff @(posedge forward_clk)
      flipped <= u_forward.frame_hot[1] ? 1'b0 : HELD ? flipped : ~flipped;

    assign seen = u_forward.lower_a[27] ^ flipped ^ 1'b1;

    // M1 takes V[k-1] of option A for a valid node
    always_comb
      if (u_forward.frame_odd && u_forward.frame_hot[3] && !u_forward.stencil.boundary
          && u_forward.token[2].valid)
        assert (seen == u_forward.lower_a[27]);
  end

  // MUTANT 91, TOKEN[7]
  // The reset no longer blocks the shift in frame 3, and the shift wins over the clear. The other
  // tokens and the clock stay the engine's while the assertions hold, since only busy, the D merge
  // and the step flags read token[7].
  if (MUTANT == 91) begin : g_token
    logic [2:0]  low_count;
    logic [13:0] last;

    // resets of MIN_RESET cycles or more
    always_ff @(posedge clk) begin
      low_count <= rst_n ? 3'd0 : low_count == 3'd7 ? 3'd7 : low_count + 3'd1;
      if (rst_n && low_count != 3'd0)
        assume (low_count >= 3'(MIN_RESET));
    end

    always_ff @(posedge forward_clk) begin
      if (rst)
        last[13] <= 1'b0;
      if (u_forward.frame_hot[3])
        last <= u_forward.token[6];
    end

    // token[7] outside reset
    always_comb
      if (!rst) begin
        assert (last[13] == u_forward.token[7].valid);
        if (u_forward.token[7].valid)
          assert (last == u_forward.token[7]);
      end
  end

endmodule
