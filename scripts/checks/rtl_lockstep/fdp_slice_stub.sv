// Behavioural stand-in for the solver slice, shared by both copies of the tile in the lockstep testbench.
module fdp_slice #(
  localparam int SCAN_CHAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   ld_valid,
  input  logic                   ld_slot,
  input  logic [1:0]             ld_kind,
  input  logic [7:0]             ld_addr,
  input  logic [127:0]           ld_data,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_data,
  output logic                   res_last,

  output logic [1:0]             sts_free,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam logic [1:0] KIND_START = 2'd3;
  localparam int         FULL_STREAM = 1025;

  // SETTINGS
  int unsigned seed = 1;
  int          stream_words = FULL_STREAM;  // 0 draws a length per stream
  int          spontaneous_bits = 0;         // a stream appears unasked with odds 2^-bits per cycle, 0 never
  int          skip_percent = 0;             // permissions left unused

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stub_words=%d", stream_words));
    void'($value$plusargs("stub_spontaneous=%d", spontaneous_bits));
    void'($value$plusargs("stub_skip=%d", skip_percent));
  end

  // PIN REGISTERS
  logic         rst_q;
  logic         rst;
  logic         ld_valid_q;
  logic         ld_slot_q;
  logic [1:0]   ld_kind_q;
  logic [7:0]   ld_addr_q;
  logic [127:0] ld_data_q;
  logic         res_ready_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    res_ready_q <= res_ready;
    ld_valid_q <= ld_valid;
    if (ld_valid) begin
      ld_slot_q <= ld_slot;
      ld_kind_q <= ld_kind;
      ld_addr_q <= ld_addr;
      ld_data_q <= ld_data;
    end
  end

  assign rst = ~rst_q;

  // RANDOM SOURCE
  // The permissions and loads are folded in, so that the six slices part ways after reset.
  logic [31:0] lfsr;
  logic [31:0] lfsr_next;
  logic [31:0] digest;

  // Every load enters a CRC-32 whole, so that a wrong bit anywhere in a load shows in the result
  // streams.
  function automatic logic [31:0] crc(logic [138:0] word, logic [31:0] state);
    for (int b = 0; b < 139; b++)
      state = {state[30:0], 1'b0} ^ ((state[31] ^ word[b]) ? 32'h04C1_1DB7 : 32'd0);
    return state;
  endfunction

  always_comb begin
    lfsr_next = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'hA300_0000 : 32'd0);
    lfsr_next[0] = lfsr_next[0] ^ res_ready_q ^ (ld_valid_q & ld_data_q[0]);
    if (lfsr_next == 32'd0)
      lfsr_next = 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= seed | 32'd1;
      digest <= 32'h5A5A_0F0F;
    end else begin
      lfsr <= lfsr_next;
      if (ld_valid_q)
        digest <= crc({ld_data_q, ld_addr_q, ld_kind_q, ld_slot_q}, digest);
    end
  end

  // SLOTS
  // A start queues its slot for a while, and the slot then owes one result stream.
  logic             start;
  logic [1:0]       queued;
  logic [1:0][8:0]  queue_timer;
  logic [1:0][1:0]  owed;
  logic [1:0][1:0]  owed_next;
  logic             unasked;

  // STREAM
  logic        streaming;
  logic        stream_slot;
  logic        stream_slot_next;
  logic        header_pending;
  logic [10:0] words_left;
  logic [10:0] length;
  logic [1:0]  flags;
  logic [6:0]  gap;
  logic        begin_stream;
  logic        permit;
  logic        send;
  logic        send_last;
  logic [31:0] send_data;

  assign start = ld_valid_q && ld_kind_q == KIND_START && !rst;
  assign unasked = spontaneous_bits != 0 && ((lfsr[31:8] & ((24'd1 << spontaneous_bits) - 24'd1)) == 24'd0);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0] count;
      count = {1'b0, owed[s]};
      if (queued[s] && queue_timer[s] == 9'd0 && !(start && ld_slot_q == 1'(s)))
        count = count + 3'd1;
      if (unasked && lfsr[3] == 1'(s))
        count = count + 3'd1;
      if (begin_stream && stream_slot_next == 1'(s))
        count = count - 3'd1;
      owed_next[s] = count > 3'd3 ? 2'd3 : count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 2'b00;
      owed <= '0;
    end else begin
      owed <= owed_next;
      for (int s = 0; s < 2; s++) begin
        if (start && ld_slot_q == 1'(s)) begin
          queued[s] <= 1'b1;
          queue_timer[s] <= {1'b0, lfsr[7:0]} + 9'd8;
        end else if (queued[s]) begin
          if (queue_timer[s] == 9'd0)
            queued[s] <= 1'b0;
          else
            queue_timer[s] <= queue_timer[s] - 9'd1;
        end
      end
    end
  end

  always_comb begin
    if (stream_words == 0)
      length = lfsr[14:12] == 3'd0 ? 11'(FULL_STREAM) : {5'd0, lfsr[21:16]} + 11'd2;
    else
      length = 11'(stream_words);
  end

  assign stream_slot_next = owed[0] != 2'd0 && owed[1] != 2'd0 ? lfsr[5] : owed[1] != 2'd0;
  assign begin_stream = !streaming && gap == 7'd0 && (owed[0] != 2'd0 || owed[1] != 2'd0);
  assign permit = res_ready_q && (skip_percent == 0 || int'(lfsr[30:24]) % 100 >= skip_percent);
  assign send = streaming && permit;
  assign send_last = words_left == 11'd1;
  assign send_data = header_pending ? {stream_slot, 29'd0, flags} : digest ^ lfsr ^ {21'd0, words_left};

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming <= 1'b0;
      gap <= 7'd4;
    end else if (begin_stream) begin
      streaming <= 1'b1;
      stream_slot <= stream_slot_next;
      header_pending <= 1'b1;
      words_left <= length;
      flags <= lfsr[11:8] == 4'd0 ? lfsr[7:6] : 2'b00;
    end else if (send) begin
      header_pending <= 1'b0;
      words_left <= words_left - 11'd1;
      if (send_last) begin
        streaming <= 1'b0;
        gap <= {1'b0, lfsr[19:14]} + 7'd4;
      end
    end else if (!streaming && gap != 7'd0) begin
      gap <= gap - 7'd1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      sts_free <= 2'b11;
    end else begin
      res_valid <= send;
      res_last <= send && send_last;
      sts_free <= ~queued;
    end
    res_data <= send_data;
  end

  assign scan_out = '0;

  logic unused;

  assign unused = ^{scan_en, scan_mode, scan_in};

endmodule
