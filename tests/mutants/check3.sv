module check3 (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   frame,
  input  logic         go,
  input  logic         go_slot,
  input  logic         go_half,
  input  logic [3:0]   direction,
  input  logic [127:0] f_rdata,
  input  logic [127:0] d_rdata,
  input  logic [31:0]  sum,
  input  logic [31:0]  v_result,
  input  logic [1:0]   v_special
);
  logic busy_design;
  logic busy_mutant;
  logic first = 1'b1;

  fdp_backward_engine u_design (
    .clk, .rst, .frame, .go, .go_slot, .go_half,
    .coef_a('0), .coef_c('0), .direction, .strike('0), .barrier('0), .side('0), .american('0),
    .f_valid(), .f_slot(), .f_addr(), .f_rdata, .d_valid(), .d_slot(), .d_addr(), .d_rdata,
    .v_valid(), .v_slot(), .v_addr(), .v_pair(), .v_data(), .sum_a(), .sum_b(), .sum,
    .product_a(), .product_b(), .r(), .zero(), .g(), .knock(), .v_result, .v_special,
    .flag_valid(), .flag_bank(), .flag_bits(), .busy(busy_design)
  );

  `MUTANT u_mutant (
    .clk, .rst, .frame, .go, .go_slot, .go_half,
    .coef_a('0), .coef_c('0), .direction, .strike('0), .barrier('0), .side('0), .american('0),
    .f_valid(), .f_slot(), .f_addr(), .f_rdata, .d_valid(), .d_slot(), .d_addr(), .d_rdata,
    .v_valid(), .v_slot(), .v_addr(), .v_pair(), .v_data(), .sum_a(), .sum_b(), .sum,
    .product_a(), .product_b(), .r(), .zero(), .g(), .knock(), .v_result, .v_special,
    .flag_valid(), .flag_bank(), .flag_bits(), .busy(busy_mutant)
  );

  always @(posedge clk)
    first <= 1'b0;

  // PROPERTY
  always @(*) begin
    if (first)
      assume (rst);
    else
      assert (busy_design == busy_mutant);
  end
endmodule
