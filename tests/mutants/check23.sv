module check23 (
  input  logic        clk,
  input  logic [31:0] sum_a,
  input  logic [31:0] sum_b,
  input  logic [31:0] u
);
  logic [31:0] sum;
  logic [31:0] y_design;
  logic [31:0] y_mutant;
  logic [1:0]  age = 2'd0;

  fdp_fp_add u_sum (.clk, .a(sum_a), .b(sum_b), .y(sum));
  fdp_fp_max u_design (.a(u), .b(sum), .y(y_design));
  `MUTANT u_mutant (.a(u), .b(sum), .y(y_mutant));

  always @(posedge clk)
    if (age != 2'd3)
      age <= age + 2'd1;

  // PROPERTY
  // The adder holds no state after two edges, so its outputs from then on are every output it
  // can give.
  always @(*)
    if (age >= 2'd2) begin
      assert (!(sum[30:23] == 8'hFF && sum[22:0] != 23'd0) || sum == 32'h7FC00000);
      assert (y_design == y_mutant);
    end
endmodule
