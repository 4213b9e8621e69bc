module check108 (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start_valid,
  input  logic [223:0]    beat0,
  input  logic [223:0]    beat1,
  input  logic            price_valid,
  input  logic            price_last,
  input  logic            abort,
  input  logic            job_ready,
  input  logic            factor_valid,
  input  logic [2:0]      factor_slice,
  input  logic [5:0]      factor_soon,
  input  logic            done_valid,
  input  logic [2:0]      done_slice,
  input  logic            done_slot,
  input  logic            done_invalid,
  input  logic            done_overflow,
  input  logic [5:0][1:0] sts_free,
  input  logic [2:0]      lookup_slice,
  input  logic            lookup_slot,
  input  logic            sent_valid,
  input  logic [2:0]      sent_slice,
  input  logic            sent_slot
);
  logic [15:0] tag_design;
  logic [15:0] tag_mutant;
  logic        first = 1'b1;
  logic [1:0]  pending = 2'd0;
  logic        sent_one;

  fdp_dispatcher_formal #(.SLICES(6)) u_design (
    .clk, .rst_n, .test_enable(1'b0), .start_valid, .beat0, .beat1, .start_grant(), .start_take(),
    .price_valid, .price_last, .price_take(), .abort, .job_ready, .job_a(), .job_b(), .job_c(),
    .job_direction(), .job_slice(), .job_slot(), .cancel_valid(), .cancel_slice(), .cancel_slot(),
    .factor_valid, .factor_slice, .factor_soon, .done_valid, .done_slice, .done_slot, .done_invalid,
    .done_overflow, .sts_free, .load_valid(), .load_slice(), .load_slot(), .load_kind(), .load_addr(),
    .load_data(), .lookup_slice, .lookup_slot, .lookup_tag(tag_design), .sent_valid, .sent_slice,
    .sent_slot, .slots_busy()
  );

  `MUTANT #(.SLICES(6)) u_mutant (
    .clk, .rst_n, .test_enable(1'b0), .start_valid, .beat0, .beat1, .start_grant(), .start_take(),
    .price_valid, .price_last, .price_take(), .abort, .job_ready, .job_a(), .job_b(), .job_c(),
    .job_direction(), .job_slice(), .job_slot(), .cancel_valid(), .cancel_slice(), .cancel_slot(),
    .factor_valid, .factor_slice, .factor_soon, .done_valid, .done_slice, .done_slot, .done_invalid,
    .done_overflow, .sts_free, .load_valid(), .load_slice(), .load_slot(), .load_kind(), .load_addr(),
    .load_data(), .lookup_slice, .lookup_slot, .lookup_tag(tag_mutant), .sent_valid, .sent_slice,
    .sent_slot, .slots_busy()
  );

  // SLOT 1
  // Slot 1 is slot 0 of slice 1. Its batches in flight are counted from the design's starts.
  assign sent_one = sent_valid && sent_slice == 3'd1 && !sent_slot;

  always @(posedge clk)
    if (!rst_n)
      pending <= 2'd0;
    else
      pending <= pending + {1'b0, u_design.g_slot[1].started} - {1'b0, sent_one && u_design.holding[1]};

  always @(posedge clk)
    first <= 1'b0;

  // PROPERTY
  always @(*) begin
    // The collector sends a result only for a batch that its slice has started.
    if (sent_one)
      assume (pending != 2'd0);
    if (first)
      assume (!rst_n);
    else begin
      assert (u_design.holding == u_mutant.holding);
      if (lookup_slice == 3'd1 && !lookup_slot && u_design.holding[1])
        assert (tag_design == tag_mutant);
    end
  end
endmodule
