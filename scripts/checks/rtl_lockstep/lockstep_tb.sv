// Lockstep testbench: the tile's RTL and its gate netlist on the same clocks, resets and stimulus.
module lockstep_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int BATCH_BEATS = 39;
  localparam int CASE_LINES  = 187;
  localparam int CASE_LIMIT  = 48;
  localparam int PRINT_LIMIT = 20;

  localparam logic [1:0] HEAD = 2'b01;
  localparam logic [1:0] TAIL = 2'b10;
  localparam logic [1:0] BAD  = 2'b11;

  localparam logic [11:0] CTRL_ADDR = 12'h008;

  // SETTINGS
  longint      cycles = 1000000;
  int unsigned seed = 1;
  string       style = "packets";
  string       cases_path = "tests/cases/mixed.hex";
  logic        compare_scan_out = 1'b1;
  logic        compare_named = 1'b1;
  logic        random_style;

  // CLOCKS
  // pclk is offset by half a picosecond, so that its edges never meet those of clk.
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;

  initial begin
    forever begin
      #556 clk = 1'b1;
      #555 clk = 1'b0;
    end
  end

  // The phase waits for the seed, which the setup block reads at time 0.
  initial begin
    realtime phase;
    #1;
    phase = real'((seed * 7919) % 10000) + 0.5;
    #(phase);
    forever begin
      #5000 pclk = 1'b1;
      #5000 pclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // RANDOM NUMBERS
  // Every process draws from its own sequence, so that a seed gives the same stimulus whatever
  // order the simulator runs the processes in.
  localparam int RESET_DRAWS  = 0;
  localparam int INPUT_DRAWS  = 1;
  localparam int OUTPUT_DRAWS = 2;
  localparam int APB_DRAWS    = 3;
  localparam int PRESET_DRAWS = 4;

  int unsigned draw_state [5];

  function automatic int unsigned draw(int which);
    int unsigned state;
    state = draw_state[which];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    draw_state[which] = state;
    return state;
  endfunction

  function automatic int draw_below(int which, int unsigned range);
    return int'(draw(which) % range);
  endfunction

  // INPUTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         noc_in_valid = 1'b0;
  logic [255:0] noc_in_data = '0;
  logic         noc_out_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [109:0] scan_in = '0;

  // TWO COPIES
  logic         rtl_noc_in_ready,  gate_noc_in_ready;
  logic         rtl_noc_out_valid, gate_noc_out_valid;
  logic [255:0] rtl_noc_out_data,  gate_noc_out_data;
  logic [31:0]  rtl_apb_prdata,    gate_apb_prdata;
  logic         rtl_apb_pready,    gate_apb_pready;
  logic         rtl_apb_pslverr,   gate_apb_pslverr;
  logic         rtl_irq,           gate_irq;
  logic [109:0] rtl_scan_out,      gate_scan_out;

  fdp_tile rtl (
    .clk          (clk),
    .rst_n        (rst_n),
    .noc_in_valid (noc_in_valid),
    .noc_in_ready (rtl_noc_in_ready),
    .noc_in_data  (noc_in_data),
    .noc_out_valid(rtl_noc_out_valid),
    .noc_out_ready(noc_out_ready),
    .noc_out_data (rtl_noc_out_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (rtl_apb_prdata),
    .apb_pready   (rtl_apb_pready),
    .apb_pslverr  (rtl_apb_pslverr),
    .irq          (rtl_irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (rtl_scan_out)
  );

  fdp_tile_gate gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .noc_in_valid (noc_in_valid),
    .noc_in_ready (gate_noc_in_ready),
    .noc_in_data  (noc_in_data),
    .noc_out_valid(gate_noc_out_valid),
    .noc_out_ready(noc_out_ready),
    .noc_out_data (gate_noc_out_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (gate_apb_prdata),
    .apb_pready   (gate_apb_pready),
    .apb_pslverr  (gate_apb_pslverr),
    .irq          (gate_irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (gate_scan_out)
  );

  // CASES
  logic [255:0] case_lines [1 + CASE_LIMIT * CASE_LINES];
  int           case_count = 0;

  // RESETS
  // Both start low. rst_n rises after 16 to 47 clk cycles and presetn after 3 to 6 pclk cycles.
  // Later pulses are rare with packets and frequent with random stimulus.
  int rst_release;
  int rst_left = 0;
  int presetn_release;
  int presetn_left = 0;
  int core_resets = 0;
  int apb_resets = 0;

  always @(posedge clk) begin
    if (cycle < longint'(rst_release)) begin
      rst_n <= 1'b0;
    end else if (rst_left > 0) begin
      rst_left--;
      rst_n <= rst_left == 0;
    end else if (draw_below(RESET_DRAWS, random_style ? 40000 : 400000) == 0) begin
      rst_left = random_style ? 1 + draw_below(RESET_DRAWS, 40) : 4 + draw_below(RESET_DRAWS, 40);
      core_resets++;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (pcycle < longint'(presetn_release)) begin
      presetn <= 1'b0;
    end else if (presetn_left > 0) begin
      presetn_left--;
      presetn <= presetn_left == 0;
    end else if (draw_below(PRESET_DRAWS, random_style ? 4000 : 40000) == 0) begin
      presetn_left = 1 + draw_below(PRESET_DRAWS, 6);
      apb_resets++;
      presetn <= 1'b0;
    end else begin
      presetn <= 1'b1;
    end
  end

  // NETWORK INPUT
  // Packets are batch cases with fresh tags. One in 32 is cut short, mistyped or of a wrong kind.
  int          beat_case = -1;
  int          beat_index = 0;
  int          beat_count = BATCH_BEATS;
  int          broken = 0;
  int          gap_left = 0;
  int          gap_percent = 0;
  logic [15:0] tag = '0;
  longint      beats_in = 0;
  longint      packets_in = 0;

  function automatic logic [255:0] packet_beat();
    logic [255:0] value;
    value = case_lines[1 + beat_case * CASE_LINES + beat_index];
    if (beat_index == 0)
      value[15:0] = tag;
    if (beat_index == 0 && broken == 1)
      value[31:24] = 8'h02;
    if (broken == 2 && beat_index == beat_count - 1)
      value[255:254] = TAIL;
    if (broken == 3 && beat_index == beat_count - 1)
      value[255:254] = BAD;
    return value;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32 * w +: 32] = draw(INPUT_DRAWS);
    return value;
  endfunction

  function automatic void next_packet();
    beat_case = draw_below(INPUT_DRAWS, case_count);
    beat_index = 0;
    beat_count = BATCH_BEATS;
    tag = tag + 16'h3C6F;
    broken = draw_below(INPUT_DRAWS, 32) == 0 ? 1 + draw_below(INPUT_DRAWS, 3) : 0;
    if (broken >= 2)
      beat_count = 2 + draw_below(INPUT_DRAWS, BATCH_BEATS - 2);
    packets_in++;
  endfunction

  always @(posedge clk) begin
    if (noc_in_valid && rtl_noc_in_ready) begin
      beats_in++;
      beat_index++;
      if (!random_style && beat_index == beat_count)
        beat_case = -1;
      if (draw_below(INPUT_DRAWS, 100) < gap_percent)
        gap_left = 1 + draw_below(INPUT_DRAWS, 12);
    end
    if (cycle % 20000 == 0)
      gap_percent = draw_below(INPUT_DRAWS, 4) * 20;
    if (random_style) begin
      logic [255:0] value;
      value = random_beat();
      if (value[100])
        value[31:24] = 8'h01;
      noc_in_valid <= draw_below(INPUT_DRAWS, 4) != 0;
      noc_in_data <= value;
    end else if (noc_in_valid && !rtl_noc_in_ready) begin
      noc_in_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      noc_in_valid <= 1'b0;
    end else begin
      if (beat_case < 0)
        next_packet();
      noc_in_valid <= 1'b1;
      noc_in_data <= packet_beat();
    end
  end

  // NETWORK OUTPUT
  // noc_out_ready changes its manner every 5,000 cycles: high, low, or random bursts.
  int     ready_mode = 0;
  int     ready_percent = 100;
  int     ready_left = 0;
  logic   ready_state = 1'b1;
  longint beats_out = 0;
  longint heads_out = 0;

  always @(posedge clk) begin
    if (rtl_noc_out_valid && noc_out_ready) begin
      beats_out++;
      if (rtl_noc_out_data[255:254] == HEAD)
        heads_out++;
    end
    if (cycle % 5000 == 0) begin
      ready_mode = draw_below(OUTPUT_DRAWS, 8);
      ready_percent = 10 + draw_below(OUTPUT_DRAWS, 91);
    end
    if (ready_mode == 0) begin
      noc_out_ready <= 1'b0;
    end else if (ready_mode < 4) begin
      noc_out_ready <= 1'b1;
    end else begin
      if (ready_left == 0) begin
        ready_state = draw_below(OUTPUT_DRAWS, 100) < ready_percent;
        ready_left = 1 + draw_below(OUTPUT_DRAWS, 16);
      end
      ready_left--;
      noc_out_ready <= ready_state;
    end
  end

  // APB
  // With packets the master makes legal accesses to the register map and seldom sets CTRL's
  // hold bit; with random stimulus every APB input takes a new value on every pclk edge.
  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;

  int     apb_state = APB_IDLE;
  int     apb_waits = 0;
  longint apb_accesses = 0;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && rtl_apb_pready)
      apb_accesses++;
    if (random_style) begin
      apb_psel <= draw_below(APB_DRAWS, 2) != 0;
      apb_penable <= draw_below(APB_DRAWS, 2) != 0;
      apb_pwrite <= draw_below(APB_DRAWS, 2) != 0;
      apb_paddr <= draw_below(APB_DRAWS, 4) != 0 ? 12'(draw_below(APB_DRAWS, 32)) : 12'(draw_below(APB_DRAWS, 4096));
      apb_pwdata <= draw(APB_DRAWS);
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (draw_below(APB_DRAWS, 4) == 0) begin
            logic [11:0] address;
            logic [31:0] data;
            address = draw_below(APB_DRAWS, 16) == 0 ? 12'(draw_below(APB_DRAWS, 4096)) : 12'(4 * draw_below(APB_DRAWS, 8));
            data = draw(APB_DRAWS);
            if (address == CTRL_ADDR && draw_below(APB_DRAWS, 8) != 0)
              data[0] = 1'b0;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= draw_below(APB_DRAWS, 3) == 0;
            apb_paddr <= address;
            apb_pwdata <= data;
            apb_state = APB_SETUP;
          end
        end
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_waits = 0;
          apb_state = APB_ACCESS;
        end
        default: begin
          apb_waits++;
          if (rtl_apb_pready || !presetn || apb_waits > 200) begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = APB_IDLE;
          end
        end
      endcase
    end
  end

  // ACTIVITY
  longint slice_words = 0;
  longint starts = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (rtl.res_valid[s])
        slice_words++;
      if (rtl.ld_valid[s] && rtl.ld_kind[s] == 2'd3)
        starts++;
    end
  end

  // SETUP
  initial begin
    logic [255:0] index;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("style=%s", style));
    void'($value$plusargs("cases=%s", cases_path));
    if ($test$plusargs("no_scan_out"))
      compare_scan_out = 1'b0;
    if ($test$plusargs("no_registers"))
      compare_named = 1'b0;
    random_style = style == "random";
    if (style != "random" && style != "packets") begin
      $display("FAIL: cannot run: unknown style %s", style);
      $fatal(1);
    end
    if (cycles < 1) begin
      $display("FAIL: cannot run: %0d cycles asked for", cycles);
      $fatal(1);
    end

    for (int d = 0; d < 5; d++) begin
      draw_state[d] = (32'h9E37_79B9 * (d + 1)) ^ (seed * 32'h0101_0101);
      if (draw_state[d] == 0)
        draw_state[d] = 1;
    end
    tag = 16'(draw(INPUT_DRAWS));
    rst_release = 16 + draw_below(RESET_DRAWS, 32);
    presetn_release = 3 + draw_below(PRESET_DRAWS, 4);

    if (!random_style) begin
      $readmemh(cases_path, case_lines);
      index = case_lines[0];
      case_count = int'(index[63:32]);
      if (index[31:0] != 32'h4644_5043 || index[95:64] != CASE_LINES || case_count < 1 || case_count > CASE_LIMIT) begin
        $display("FAIL: cannot run: %s does not hold batch cases", cases_path);
        $fatal(1);
      end
    end
  end

  // COMPARISON
  // Both copies are sampled on the falling edge of clk, half a cycle after their inputs moved.
  int     differences = 0;
  longint compared = 0;

  function automatic void difference(string name, logic [255:0] rtl_value, logic [255:0] gate_value);
    differences++;
    if (differences <= PRINT_LIMIT)
      $display("FAIL cycle %0d %s: rtl %0h gate %0h", cycle, name, rtl_value, gate_value);
  endfunction

  function automatic void check_register(string name, logic rtl_value, logic gate_value);
    if (rtl_value !== gate_value)
      difference({"register ", name}, 256'(rtl_value), 256'(gate_value));
  endfunction

  `include "registers.svh"

  function automatic string activity();
    string text;
    text = $sformatf("%0d batch packets and %0d beats in, %0d beats and %0d result heads out, ",
                     packets_in, beats_in, beats_out, heads_out);
    return {text, $sformatf("%0d slice words, %0d starts, %0d APB accesses, %0d core and %0d APB resets after power-on",
                            slice_words, starts, apb_accesses, core_resets, apb_resets)};
  endfunction

  always @(negedge clk) begin
    string outputs;
    if (rtl_noc_in_ready !== gate_noc_in_ready)
      difference("port noc_in_ready", 256'(rtl_noc_in_ready), 256'(gate_noc_in_ready));
    if (rtl_noc_out_valid !== gate_noc_out_valid)
      difference("port noc_out_valid", 256'(rtl_noc_out_valid), 256'(gate_noc_out_valid));
    if (rtl_noc_out_data !== gate_noc_out_data)
      difference("port noc_out_data", rtl_noc_out_data, gate_noc_out_data);
    if (rtl_apb_prdata !== gate_apb_prdata)
      difference("port apb_prdata", 256'(rtl_apb_prdata), 256'(gate_apb_prdata));
    if (rtl_apb_pready !== gate_apb_pready)
      difference("port apb_pready", 256'(rtl_apb_pready), 256'(gate_apb_pready));
    if (rtl_apb_pslverr !== gate_apb_pslverr)
      difference("port apb_pslverr", 256'(rtl_apb_pslverr), 256'(gate_apb_pslverr));
    if (rtl_irq !== gate_irq)
      difference("port irq", 256'(rtl_irq), 256'(gate_irq));
    if (compare_scan_out && rtl_scan_out !== gate_scan_out)
      difference("port scan_out", 256'(rtl_scan_out), 256'(gate_scan_out));
    if (compare_named)
      compare_registers();
    compared++;

    if (differences > 0) begin
      $display("lockstep %s seed %0d: FAIL, %0d ports or registers differ in cycle %0d after %0d equal cycles; %s",
               style, seed, differences, cycle, compared - 1, activity());
      $fatal(1);
    end
    if (cycle >= cycles) begin
      if (compared == 0 || beats_out == 0 || slice_words == 0 || apb_accesses == 0) begin
        $display("lockstep %s seed %0d: FAIL, too little traffic to judge after %0d cycles; %s",
                 style, seed, compared, activity());
        $fatal(1);
      end
      outputs = compare_scan_out ? "every output" : "every output but scan_out";
      $display("lockstep %s seed %0d: PASS, %0d cycles equal on %s and %0d registers; %s",
               style, seed, compared, outputs, compare_named ? REGISTER_COUNT : 0, activity());
      $finish;
    end
  end

endmodule
