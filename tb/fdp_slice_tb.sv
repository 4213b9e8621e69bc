`timescale 1ns/1ps

module fdp_slice_tb;

  // CASE RECORDS
  localparam int DRIVE_DEPTH  = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int RESET_CYCLES = 12;
  localparam int ERROR_LIMIT  = 10;

  localparam logic [3:0] DRIVE_LOAD   = 4'h1;
  localparam logic [3:0] DRIVE_READY  = 4'h2;
  localparam logic [3:0] DRIVE_RESET  = 4'h3;
  localparam logic [3:0] DRIVE_RESET_CHECKED = 4'h4;
  localparam logic [3:0] RECORD_END   = 4'hF;
  localparam logic [3:0] EXPECT_WORD  = 4'h1;
  localparam logic [3:0] EXPECT_FREE  = 4'h2;

  localparam logic [1:0] READY_LOW    = 2'd0;
  localparam logic [1:0] READY_HIGH   = 2'd1;
  localparam logic [1:0] READY_RANDOM = 2'd2;

  logic [183:0] drive_records  [DRIVE_DEPTH];   // cycle, type, slot or mode, kind, addr, data
  logic [71:0]  expect_records [EXPECT_DEPTH];  // cycle, type, last or free, data

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n;
  logic         ld_valid;
  logic         ld_slot;
  logic [1:0]   ld_kind;
  logic [7:0]   ld_addr;
  logic [127:0] ld_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         res_last;
  logic [1:0]   sts_free;

  fdp_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ld_valid  (ld_valid),
    .ld_slot   (ld_slot),
    .ld_kind   (ld_kind),
    .ld_addr   (ld_addr),
    .ld_data   (ld_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .sts_free  (sts_free),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // RUN STATE
  string       run_name;
  string       drive_path;
  string       expect_path;
  int          drive_index;
  int          expect_index;
  int          end_cycle;
  int          errors;
  int          words_seen;
  int          words_expected;
  logic [1:0]  ready_mode;
  logic [15:0] ready_lfsr;
  logic [1:0]  free_expected;
  int          reset_until;
  logic        reset_checked;
  logic        seen_valid;
  logic [31:0] seen_data;
  logic        seen_last;
  logic [1:0]  seen_free;

  function automatic logic [31:0] drive_cycle(int index);
    return drive_records[index][183:152];
  endfunction

  function automatic logic [3:0] drive_type(int index);
    return drive_records[index][151:148];
  endfunction

  function automatic logic [31:0] expect_cycle(int index);
    return expect_records[index][71:40];
  endfunction

  function automatic logic [3:0] expect_type(int index);
    return expect_records[index][39:36];
  endfunction

  task automatic finish_fail(string reason);
    $display("run %s: %s", run_name, reason);
    $display("BENCH FAIL");
    $error("fdp_slice_tb run %s failed", run_name);
    $finish;
  endtask

  task automatic mismatch(int cycle, string port, logic [31:0] expected, logic [31:0] seen);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("run %s cycle %0d port %s expected %h seen %h", run_name, cycle, port, expected, seen);
    if (errors == ERROR_LIMIT)
      finish_fail($sformatf("stopped after %0d mismatches", errors));
  endtask

  // OUTPUT CHECK
  // Outputs are compared half a period before the edge that would sample them.
  task automatic check_outputs(int cycle);
    logic       word_expected;
    logic [3:0] last_expected;
    logic [31:0] data_expected;

    word_expected = 1'b0;
    last_expected = 4'h0;
    data_expected = 32'h0;
    while (expect_type(expect_index) != RECORD_END && int'(expect_cycle(expect_index)) == cycle) begin
      if (expect_type(expect_index) == EXPECT_FREE) begin
        free_expected = expect_records[expect_index][33:32];
      end
      else begin
        word_expected = 1'b1;
        last_expected = expect_records[expect_index][35:32];
        data_expected = expect_records[expect_index][31:0];
      end
      expect_index++;
    end

    if (seen_free !== free_expected)
      mismatch(cycle, "sts_free", 32'(free_expected), 32'(seen_free));
    if (seen_valid !== word_expected)
      mismatch(cycle, "res_valid", 32'(word_expected), 32'(seen_valid));
    if (word_expected) begin
      words_seen++;
      if (seen_data !== data_expected)
        mismatch(cycle, "res_data", data_expected, seen_data);
      if (seen_last !== last_expected[0])
        mismatch(cycle, "res_last", 32'(last_expected[0]), 32'(seen_last));
    end
    else if (seen_last !== 1'b0)
      mismatch(cycle, "res_last", 32'h0, 32'(seen_last));
  endtask

  // INPUT DRIVE
  // Load fields carry other values between this slice's loads, as the shared load bus does.
  task automatic drive_inputs(int cycle);
    ld_valid = 1'b0;
    ld_slot  = 1'($urandom);
    ld_kind  = 2'($urandom);
    ld_addr  = 8'($urandom);
    ld_data  = {$urandom, $urandom, $urandom, $urandom};
    while (drive_type(drive_index) != RECORD_END && int'(drive_cycle(drive_index)) == cycle) begin
      if (drive_type(drive_index) == DRIVE_LOAD) begin
        ld_valid = 1'b1;
        ld_slot  = drive_records[drive_index][144];
        ld_kind  = drive_records[drive_index][141:140];
        ld_addr  = drive_records[drive_index][135:128];
        ld_data  = drive_records[drive_index][127:0];
      end
      else if (drive_type(drive_index) inside {DRIVE_RESET, DRIVE_RESET_CHECKED}) begin
        reset_until = cycle + int'(drive_records[drive_index][15:0]);
        reset_checked = drive_type(drive_index) == DRIVE_RESET_CHECKED;
      end
      else begin
        ready_mode = drive_records[drive_index][145:144];
        if (ready_mode == READY_RANDOM)
          ready_lfsr = drive_records[drive_index][15:0];
      end
      drive_index++;
    end

    case (ready_mode)
      READY_HIGH:   res_ready = 1'b1;
      READY_RANDOM: res_ready = ready_lfsr[1:0] != 2'b00;
      default:      res_ready = 1'b0;
    endcase
    ready_lfsr = {1'b0, ready_lfsr[15:1]} ^ (ready_lfsr[0] ? 16'hB400 : 16'h0000);
  endtask

  // CASE FILES
  task automatic read_case();
    int index;

    drive_path  = {"tests/cases/slice_", run_name, "_drive.hex"};
    expect_path = {"tests/cases/slice_", run_name, "_expect.hex"};
    for (index = 0; index < DRIVE_DEPTH; index++)
      drive_records[index] = '0;
    for (index = 0; index < EXPECT_DEPTH; index++)
      expect_records[index] = '0;
    $readmemh(drive_path, drive_records);
    $readmemh(expect_path, expect_records);

    // Both files must end with an end record, so a missing or cut file fails.
    index = 0;
    while (index < DRIVE_DEPTH && drive_type(index) != RECORD_END && drive_type(index) != 4'h0)
      index++;
    if (index == DRIVE_DEPTH || drive_type(index) != RECORD_END)
      finish_fail({"no end record in ", drive_path});
    index = 0;
    words_expected = 0;
    while (index < EXPECT_DEPTH && expect_type(index) != RECORD_END && expect_type(index) != 4'h0) begin
      if (expect_type(index) == EXPECT_WORD)
        words_expected++;
      index++;
    end
    if (index == EXPECT_DEPTH || expect_type(index) != RECORD_END)
      finish_fail({"no end record in ", expect_path});
    end_cycle = int'(expect_cycle(index));
  endtask

  // MAIN SEQUENCE
  initial begin : main
    int cycle;

    rst_n         = 1'b0;
    ld_valid      = 1'b0;
    ld_slot       = 1'b0;
    ld_kind       = 2'd0;
    ld_addr       = 8'd0;
    ld_data       = '0;
    res_ready     = 1'b0;
    ready_mode    = READY_LOW;
    ready_lfsr    = 16'h0001;
    free_expected = 2'b11;
    reset_until   = 0;
    reset_checked = 1'b0;
    drive_index   = 0;
    expect_index  = 0;
    errors        = 0;
    words_seen    = 0;
    run_name      = "";

    if (!$value$plusargs("run=%s", run_name))
      finish_fail("no +run=NAME given");
    read_case();
    $display("run %s: %0d cycles, %0d result words", run_name, end_cycle + 1, words_expected);

    fork
      begin : watchdog
        #((end_cycle + RESET_CYCLES + 1000) * period_ns);
        finish_fail("watchdog expired");
      end
    join_none

    // Cycle 0 is the first edge that samples rst_n high, and a reset record starts the count again.
    for (cycle = -RESET_CYCLES; cycle <= end_cycle; cycle++) begin
      @(negedge clk);
      seen_valid = res_valid;
      seen_data  = res_data;
      seen_last  = res_last;
      seen_free  = sts_free;
      if (cycle >= 0)
        drive_inputs(cycle);
      rst_n = cycle >= 0 && cycle >= reset_until;
      if (rst_n || reset_checked)
        check_outputs(cycle);
    end

    if (drive_type(drive_index) != RECORD_END)
      finish_fail("drive records left over");
    if (expect_type(expect_index) != RECORD_END)
      finish_fail("expected records left over");
    if (errors != 0)
      finish_fail($sformatf("%0d mismatches", errors));
    $display("run %s: %0d result words matched", run_name, words_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
