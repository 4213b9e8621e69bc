`timescale 1ns/1ps

module fdp_tile_tb;

  // LIMITS
  localparam int BATCH_BEATS  = 39;
  localparam int RESULT_BEATS = 148;
  localparam int CASE_LINES   = BATCH_BEATS + RESULT_BEATS;
  localparam int CASE_LIMIT   = 48;
  localparam int PACKET_LIMIT = 256;
  localparam int ERROR_LIMIT  = 40;
  localparam int PHASE_CYCLES = 2048;
  localparam int APB_LIMIT    = 40;       // pclk cycles in one access
  localparam int APB_RELEASE_WAITS = 2;   // extra wait states of an access begun before the APB side left reset
  localparam int IRQ_LIMIT    = 8;        // pclk cycles for irq to follow ERROR
  localparam int LOAD_MIN     = 1024;     // cycles from head to tail of a batch packet into an idle tile
  localparam int LOAD_MAX     = 2048 + 128;
  localparam int DISCARD_RATE = 4;        // cycles per beat while the receiver discards
  localparam int COUNT_DELAY  = 64;       // cycles from a batch tail to its BATCHES_IN check

  // The core is in reset from the fourth clk edge after rst_n falls to the fourth after it
  // rises, and the slices follow the spine by three cycles.
  localparam int CORE_RESET_EDGES  = 4;
  localparam int SLICE_RESET_DELAY = 3;

  // SLOT PLACEMENT
  // The bench places batches in slots by the dispatch order and the phase schedule of the
  // interface note. When a batch becomes ready after its head is the design's own, so the bench
  // assumes a window around the factorization time of the specification and confirms every
  // placement from the result heads.
  localparam int READY_EARLY     = 3000;
  localparam int READY_LATE      = 4600;
  localparam int PLACE_MARGIN    = 300;
  localparam int FILL_PACKET     = 2250;  // port cycles per packet while the slots are filled
  localparam int STREAM_STEPS    = 32;
  localparam int STREAM_CASES    = 8;
  localparam int LEAD_STEPS_MAX  = 28;
  localparam int LEAD_GROUP      = 2;     // first batches that end in the same phase
  localparam int RESULT_DELAY    = 600;   // most cycles from a batch's end to its result head, output idle
  localparam int FINISH_WAIT     = 14000; // most cycles from the last tail until every slice has ended a batch, output held

  localparam logic [1:0] HEAD = 2'b01;
  localparam logic [1:0] BODY = 2'b00;
  localparam logic [1:0] TAIL = 2'b10;
  localparam logic [1:0] BAD  = 2'b11;

  // register map
  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] SLICES_ADDR      = 12'h004;
  localparam logic [11:0] CTRL_ADDR        = 12'h008;
  localparam logic [11:0] STATUS_ADDR      = 12'h00C;
  localparam logic [11:0] ERROR_ADDR       = 12'h010;
  localparam logic [11:0] IRQ_EN_ADDR      = 12'h014;
  localparam logic [11:0] BATCHES_IN_ADDR  = 12'h018;
  localparam logic [11:0] RESULTS_OUT_ADDR = 12'h01C;
  localparam logic [31:0] ID_VALUE         = 32'h4644_5031;

  localparam logic [3:0] INVALID   = 4'b0001;
  localparam logic [3:0] OVERFLOW  = 4'b0010;
  localparam logic [3:0] MALFORMED = 4'b0100;
  localparam logic [3:0] RESYNC    = 4'b1000;

  // packet states
  localparam int WAITING   = 0;         // no beat moved
  localparam int LOADING   = 1;         // head moved
  localparam int LOADED    = 2;         // last beat moved
  localparam int RETURNING = 3;         // result head received
  localparam int DONE      = 4;
  localparam int LOST      = 5;         // cut by rst_n

  // broken packets
  localparam int BROKEN_KIND    = 0;    // packet kind 0x02
  localparam int BROKEN_STEPS   = 1;    // step count 0
  localparam int BROKEN_SHORT   = 2;    // tail at beat 21
  localparam int BROKEN_LONG    = 3;    // no tail at beat 39
  localparam int BROKEN_TYPE    = 4;    // beat of type 11
  localparam int BROKEN_HEAD    = 5;    // next head after 16 beats
  localparam int BROKEN_NO_HEAD = 6;    // body and tail beats only
  localparam int BROKEN_TAIL    = 7;    // a tail alone
  localparam int BROKEN_BODY    = 8;    // one body beat alone
  localparam int BROKEN_STUB    = 9;    // head, descriptor and tail
  localparam int BROKEN_LONE    = 10;   // a head and then the next head
  localparam int BROKEN_PAIR    = 11;   // head and tail
  localparam int BROKEN_SECOND  = 12;   // beat of type 11 after the head
  localparam int BROKEN_STRAY   = 13;   // one beat of type 11 alone
  localparam int BROKEN_CUT     = 14;   // packet kind 0x02, next head after 6 beats

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // CLOCKS
  real         period_ns;
  real         pclk_phase_ns;
  int unsigned seed;
  logic        clk  = 1'b0;
  logic        pclk = 1'b0;
  longint      cycle = 0;
  longint      pcycle = 0;

  initial begin
    real high_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_phase_ns = ((seed * 7919) % 10000) / 1000.0;
    #(pclk_phase_ns);
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // DUT
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_ready;
  logic [255:0] noc_in_data = '0;
  logic         noc_out_valid;
  logic         noc_out_ready = 1'b0;
  logic [255:0] noc_out_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  fdp_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .noc_in_valid  (noc_in_valid),
    .noc_in_ready  (noc_in_ready),
    .noc_in_data   (noc_in_data),
    .noc_out_valid (noc_out_valid),
    .noc_out_ready (noc_out_ready),
    .noc_out_data  (noc_out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // RUN STATE
  string       test;
  int          errors = 0;
  int          slices = 0;
  longint      watchdog = 200000;
  int unsigned rng_state = 32'h1234_5678;

  logic [255:0] case_lines [1 + CASE_LIMIT * CASE_LINES];
  int           case_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT)
      $display("ERROR further errors are not printed");
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return (random32() % 1000) / 1000.0;
  endfunction

  // CASE FILES
  task automatic load_cases(string name);
    string path;
    logic [255:0] index;
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_lines);
    index = case_lines[0];
    case_count = int'(index[63:32]);
    if (index[31:0] != 32'h4644_5043 || index[95:64] != CASE_LINES || case_count < 1 || case_count > CASE_LIMIT) begin
      fail($sformatf("%s does not hold batch cases", path));
      case_count = 0;
    end
  endtask

  function automatic logic [255:0] input_beat(int case_index, int n);
    return case_lines[1 + case_index * CASE_LINES + n];
  endfunction

  function automatic logic [255:0] expected_beat(int case_index, int n);
    return case_lines[1 + case_index * CASE_LINES + BATCH_BEATS + n];
  endfunction

  function automatic int case_steps(int case_index);
    logic [255:0] head;
    head = input_beat(case_index, 0);
    return int'(head[47:32]);
  endfunction

  function automatic logic [1:0] case_flags(int case_index);
    logic [255:0] head;
    head = expected_beat(case_index, 0);
    return head[33:32];
  endfunction

  // PACKETS
  int          packets = 0;
  int          packet_case   [PACKET_LIMIT];
  logic [15:0] packet_tag    [PACKET_LIMIT];
  logic        packet_expect [PACKET_LIMIT];    // a well-formed batch that must return
  int          packet_variant [PACKET_LIMIT];   // broken-packet variant, or -1
  int          packet_state  [PACKET_LIMIT];
  longint      packet_head_cycle   [PACKET_LIMIT];
  longint      packet_tail_cycle   [PACKET_LIMIT];
  longint      packet_first_cycle  [PACKET_LIMIT];  // first beat moved, head or not
  longint      packet_third_cycle  [PACKET_LIMIT];  // third beat moved
  int          packet_beats  [PACKET_LIMIT];         // beats moved
  longint      result_head_cycle   [PACKET_LIMIT];
  longint      result_tail_cycle   [PACKET_LIMIT];
  int          result_slice  [PACKET_LIMIT];
  int          result_slot   [PACKET_LIMIT];
  int          result_rank   [PACKET_LIMIT];
  int          tag_packet    [65536];
  logic [15:0] next_tag;

  int          batches_accepted = 0;       // since the last core reset
  longint      accepted_cycle = -1;        // tail of the last batch packet accepted
  longint      accepted_tails [$];         // tail cycles since the last core reset
  int          results_total = 0;
  int          lost_total = 0;

  function automatic int new_packet(int case_index, logic expect_result);
    int pk;
    pk = packets;
    if (pk >= PACKET_LIMIT) begin
      fail("packet table full");
      return PACKET_LIMIT - 1;
    end
    packets++;
    packet_case[pk]   = case_index;
    packet_tag[pk]    = next_tag;
    packet_expect[pk] = expect_result;
    packet_variant[pk] = -1;
    packet_state[pk]  = WAITING;
    packet_head_cycle[pk] = -1;
    packet_tail_cycle[pk] = -1;
    packet_first_cycle[pk] = -1;
    packet_third_cycle[pk] = -1;
    packet_beats[pk] = 0;
    result_head_cycle[pk] = -1;
    result_tail_cycle[pk] = -1;
    result_slice[pk] = -1;
    result_slot[pk]  = -1;
    result_rank[pk]  = -1;
    tag_packet[next_tag] = pk;
    next_tag = next_tag + 16'h3C6F;
    return pk;
  endfunction

  // INPUT DRIVER
  // The queue holds references into the case lines, and a beat is built when it is offered.
  int   tx_packet [$];
  int   tx_index  [$];                    // position in its packet
  int   tx_source [$];                    // beat of the case that it copies
  int   tx_type   [$];                    // beat type written over the copy, or -1
  logic tx_last   [$];
  logic tx_pause = 1'b0;
  int   tx_pause_packet = -1;             // pause after this beat moves
  int   tx_pause_index  = -1;
  int   tx_mark_packet  = -1;             // mark the cycle in which this beat is first offered
  int   tx_mark_index   = -1;
  logic tx_marked = 1'b0;
  int   gap_percent = 0;
  int   gap_limit   = 0;
  int   gap_left    = 0;

  // Loop bounds kept in a variable set by its own process, so that the compiled bench keeps
  // these loops rolled.
  int   beats_in_batch;

  initial
    beats_in_batch = BATCH_BEATS;

  // receiver framing as the sender sees it
  logic rx_inside = 1'b0;
  logic resync_due = 1'b0;                // a body or tail moved outside a packet

  function automatic void queue_beat(int pk, int index, int source, int beat_type, logic last);
    tx_packet.push_back(pk);
    tx_index.push_back(index);
    tx_source.push_back(source);
    tx_type.push_back(beat_type);
    tx_last.push_back(last);
  endfunction

  function automatic logic [255:0] beat_data(int pk, int index, int source, int beat_type);
    logic [255:0] value;
    value = input_beat(packet_case[pk], source);
    if (source == 0)
      value[15:0] = packet_tag[pk];
    if (index == 0 && (packet_variant[pk] == BROKEN_KIND || packet_variant[pk] == BROKEN_CUT))
      value[31:24] = 8'h02;
    if (index == 0 && packet_variant[pk] == BROKEN_STEPS)
      value[47:32] = 16'h0000;
    if (beat_type >= 0)
      value[255:254] = 2'(beat_type);
    return value;
  endfunction

  function automatic int send_batch(int case_index);
    int pk;
    pk = new_packet(case_index, 1'b1);
    for (int n = 0; n < beats_in_batch; n++)
      queue_beat(pk, n, n, -1, n == beats_in_batch - 1);
    return pk;
  endfunction

  // Beats of the queue behind the one on the port; the offered beat stays until it moves.
  function automatic void drop_queued_beats();
    int keep;
    keep = noc_in_valid ? 1 : 0;
    while (tx_packet.size() > keep) begin
      void'(tx_packet.pop_back());
      void'(tx_index.pop_back());
      void'(tx_source.pop_back());
      void'(tx_type.pop_back());
      void'(tx_last.pop_back());
    end
  endfunction

  function automatic void input_moved(int pk, int index, logic last, logic [255:0] data);
    if (data[255:254] == HEAD)
      rx_inside = 1'b1;
    else if (!rx_inside)
      resync_due = 1'b1;
    if (data[255:254] == TAIL)
      rx_inside = 1'b0;
    if (packet_first_cycle[pk] < 0)
      packet_first_cycle[pk] = cycle;
    packet_beats[pk]++;
    if (packet_beats[pk] == 3)
      packet_third_cycle[pk] = cycle;
    if (index == 0) begin
      packet_head_cycle[pk] = cycle;
      if (packet_state[pk] == WAITING)
        packet_state[pk] = LOADING;
    end
    if (last) begin
      packet_tail_cycle[pk] = cycle;
      if (packet_state[pk] == LOADING) begin
        packet_state[pk] = LOADED;
        if (packet_expect[pk]) begin
          batches_accepted++;
          accepted_cycle = cycle;
          accepted_tails.push_back(cycle);
        end
      end
    end
    if (pk == tx_pause_packet && index == tx_pause_index) begin
      tx_pause = 1'b1;
      tx_pause_packet = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (noc_in_valid && noc_in_ready) begin
      input_moved(tx_packet[0], tx_index[0], tx_last[0], noc_in_data);
      void'(tx_packet.pop_front());
      void'(tx_index.pop_front());
      void'(tx_source.pop_front());
      void'(tx_type.pop_front());
      void'(tx_last.pop_front());
      if (gap_percent > 0 && random_range(0, 99) < gap_percent)
        gap_left = random_range(1, gap_limit);
    end
    if (noc_in_valid && !noc_in_ready) begin
      noc_in_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      noc_in_valid <= 1'b0;
    end else if (tx_packet.size() > 0 && !tx_pause) begin
      noc_in_valid <= 1'b1;
      noc_in_data  <= beat_data(tx_packet[0], tx_index[0], tx_source[0], tx_type[0]);
      if (tx_packet[0] == tx_mark_packet && tx_index[0] == tx_mark_index) begin
        tx_marked = 1'b1;
        tx_mark_packet = -1;
      end
    end else begin
      noc_in_valid <= 1'b0;
    end
  end

  // RESET WATCH
  int     rst_low_edges = 0;
  int     release_edges = 1000;
  logic   rst_fell = 1'b0;
  logic   quiet_reported = 1'b0;
  int     core_resets = 0;
  longint first_ready_cycle = -1;         // first edge with noc_in_ready high after a release
  int     quiet_latency = 0;              // most edges into a reset before both handshakes were idle
  logic   quiet_seen = 1'b0;
  int     pulse_edges = 0;                // edges with rst_n low in the last pulse
  longint grid_origin = 0;                // cycle in which phase 0 begins after the last core reset

  always @(negedge rst_n)
    rst_fell = 1'b1;

  // OUTPUT MONITOR
  logic         out_active = 1'b0;
  int           out_packet = -1;
  int           out_index = 0;
  int           out_mismatches = 0;
  logic         out_hold = 1'b0;
  logic [255:0] out_hold_data;
  logic         in_hold = 1'b0;
  logic [255:0] in_hold_data;
  int           ready_mode = READY_HIGH;
  int           ready_percent = 100;
  int           ready_burst = 1;
  int           ready_left = 0;
  logic         ready_state = 1'b1;
  int           stop_results = -1;        // stop when this many results are in
  int           stop_beat = 0;            // ... and this beat of the next one is due
  logic         stop_lower = 1'b0;        // lower noc_out_ready there
  logic         stop_hit = 1'b0;

  function automatic string beat_text(logic [255:0] value);
    return $sformatf("%h_%h_%h_%h_%h_%h_%h_%h", value[255:224], value[223:192], value[191:160], value[159:128],
                     value[127:96], value[95:64], value[63:32], value[31:0]);
  endfunction

  function automatic void result_head(logic [255:0] data);
    int pk;
    logic [255:0] expected;
    logic [255:0] mask;
    out_active = 1'b1;
    out_index = 1;
    out_mismatches = 0;
    out_packet = -1;
    if (data[31:24] != 8'h81) begin
      fail($sformatf("result head with packet kind %h", data[31:24]));
      return;
    end
    pk = tag_packet[data[15:0]];
    if (pk < 0) begin
      fail($sformatf("result with tag %h that was never sent", data[15:0]));
      return;
    end
    if (!packet_expect[pk]) begin
      fail($sformatf("result with tag %h of a discarded packet", data[15:0]));
      return;
    end
    if (packet_state[pk] == LOST) begin
      fail($sformatf("result with tag %h of a batch cut by reset", data[15:0]));
      return;
    end
    if (packet_state[pk] >= RETURNING) begin
      fail($sformatf("second result with tag %h", data[15:0]));
      return;
    end
    if (packet_state[pk] != LOADED)
      fail($sformatf("result with tag %h before its batch packet ended", data[15:0]));
    if (int'(data[23:20]) >= slices)
      fail($sformatf("result with tag %h names slice %0d of %0d", data[15:0], data[23:20], slices));
    mask = '1;
    mask[23:0] = '0;
    mask[63:34] = '0;
    expected = expected_beat(packet_case[pk], 0);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("result head, tag %h: expected %s seen %s (tag, slice, slot masked)", data[15:0],
                     beat_text(expected & mask), beat_text(data & mask)));
    end
    out_packet = pk;
    packet_state[pk] = RETURNING;
    result_head_cycle[pk] = cycle;
    result_slice[pk] = int'(data[23:20]);
    result_slot[pk]  = int'(data[16]);
  endfunction

  function automatic void result_word_check(logic [255:0] data);
    logic [255:0] expected;
    int pk;
    pk = out_packet;
    expected = expected_beat(packet_case[pk], out_index);
    if (data == expected)
      return;
    if (data[255:224] != expected[255:224])
      fail($sformatf("result tag %h beat %0d: type and reserved bits %h, expected %h", packet_tag[pk], out_index,
                     data[255:224], expected[255:224]));
    for (int w = 0; w < 7; w++) begin
      if (data[32 * w +: 32] != expected[32 * w +: 32]) begin
        out_mismatches++;
        if (out_mismatches <= 3) begin
          int n;
          n = 7 * (out_index - 1) + w;
          fail($sformatf("result tag %h case %0d word %0d (node %0d option %0d): expected %h seen %h",
                         packet_tag[pk], packet_case[pk], n, n / 4, n % 4, expected[32 * w +: 32], data[32 * w +: 32]));
        end
      end
    end
  endfunction

  function automatic void output_moved(logic [255:0] data);
    if (data[253:224] != '0)
      fail($sformatf("result beat with reserved bits %h", data[253:224]));
    if (!out_active) begin
      if (data[255:254] != HEAD) begin
        fail($sformatf("result beat of type %b outside a packet", data[255:254]));
        return;
      end
      result_head(data);
      return;
    end
    if (data[255:254] == HEAD) begin
      fail($sformatf("result head inside a result packet at beat %0d", out_index));
      if (out_packet >= 0)
        packet_state[out_packet] = LOST;
      result_head(data);
      return;
    end
    if (out_packet >= 0)
      result_word_check(data);
    else if (out_index == RESULT_BEATS - 1 && data[255:254] != TAIL)
      fail("result packet without its tail at beat 147");
    out_index++;
    if (out_index == RESULT_BEATS || data[255:254] == TAIL) begin
      if (out_index != RESULT_BEATS)
        fail($sformatf("result packet ends at beat %0d", out_index - 1));
      if (out_packet >= 0) begin
        packet_state[out_packet] = DONE;
        result_tail_cycle[out_packet] = cycle;
        result_rank[out_packet] = results_total;
        results_total++;
      end
      out_active = 1'b0;
      out_packet = -1;
    end
  endfunction

  // Every batch in the core when its reset acts is gone, and a result packet cut by it is void.
  function automatic void core_reset_acts();
    core_resets++;
    if (out_active) begin
      if (out_packet >= 0)
        $display("cycle %0d: result tag %h cut by reset after %0d beats", cycle, packet_tag[out_packet], out_index);
      out_active = 1'b0;
      out_packet = -1;
    end
    for (int pk = 0; pk < packets; pk++) begin
      if (packet_state[pk] >= LOADING && packet_state[pk] <= RETURNING) begin
        packet_state[pk] = LOST;
        if (packet_expect[pk])
          lost_total++;
      end
    end
    rx_inside = 1'b0;
    resync_due = 1'b0;
    batches_accepted = 0;
    accepted_tails.delete();
  endfunction

  always @(posedge clk) begin
    logic exempt;

    // reset and quiet ports
    exempt = !rst_n || rst_fell;
    rst_fell = 1'b0;
    if (!rst_n) begin
      rst_low_edges++;
      release_edges = 0;
      if (rst_low_edges == CORE_RESET_EDGES)
        core_reset_acts();
      if (!noc_in_ready && !noc_out_valid && rst_low_edges > quiet_latency && !quiet_seen)
        quiet_latency = rst_low_edges;
      if (!noc_in_ready && !noc_out_valid)
        quiet_seen = 1'b1;
    end else begin
      if (release_edges == 0)
        first_ready_cycle = -1;
      if (release_edges < 1000000)
        release_edges++;
      if (release_edges == 1) begin
        pulse_edges = rst_low_edges;
        if (rst_low_edges < CORE_RESET_EDGES)
          fail($sformatf("rst_n low for %0d clk edges, fewer than four", rst_low_edges));
      end
      if (release_edges == CORE_RESET_EDGES)
        grid_origin = cycle + SLICE_RESET_DELAY + 16;
      rst_low_edges = 0;
      quiet_seen = 1'b0;
      if (noc_in_ready && first_ready_cycle < 0)
        first_ready_cycle = cycle;
    end
    if (rst_low_edges >= CORE_RESET_EDGES || (release_edges >= 1 && release_edges <= CORE_RESET_EDGES)) begin
      if ((noc_in_ready || noc_out_valid) && !quiet_reported) begin
        fail($sformatf("network handshake active in core reset: noc_in_ready %b noc_out_valid %b, %0d edges %s rst_n",
                       noc_in_ready, noc_out_valid, rst_n ? release_edges : rst_low_edges, rst_n ? "after releasing" : "into"));
        quiet_reported = 1'b1;
      end
    end else begin
      quiet_reported = 1'b0;
    end

    // input handshake rules, which the driver keeps by construction
    if (in_hold && !(noc_in_valid && noc_in_data == in_hold_data))
      fail("noc_in_valid or noc_in_data changed while a beat waited");
    in_hold = noc_in_valid && !noc_in_ready;
    in_hold_data = noc_in_data;

    // output handshake rules
    if (out_hold && !exempt) begin
      if (!noc_out_valid)
        fail("noc_out_valid fell before its beat moved");
      else if (noc_out_data != out_hold_data)
        fail("noc_out_data changed while its beat waited");
    end
    out_hold = noc_out_valid && !noc_out_ready;
    out_hold_data = noc_out_data;
    if (noc_out_valid && noc_out_ready && core_resets > 0)
      output_moved(noc_out_data);

    // next noc_out_ready
    if (stop_results >= 0 && results_total >= stop_results && (out_active ? out_index : 0) == stop_beat && noc_out_valid) begin
      stop_hit = 1'b1;
      stop_results = -1;
      if (stop_lower)
        ready_mode = READY_LOW;
    end
    // nothing is judged before the first reset has acted
    if (core_resets == 0)
      noc_out_ready <= 1'b0;
    else case (ready_mode)
      READY_HIGH: noc_out_ready <= 1'b1;
      READY_LOW:  noc_out_ready <= 1'b0;
      default: begin
        if (ready_left == 0) begin
          ready_state = random_range(0, 99) < ready_percent;
          ready_left = random_range(1, ready_burst);
        end
        ready_left--;
        noc_out_ready <= ready_state;
      end
    endcase

    if (cycle >= watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run();
    end
  end

  // APB MASTER
  // One process drives the bus, and the tasks below post requests to it.
  logic        apb_busy  = 1'b0;
  logic        apb_request = 1'b0;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] reply_data;
  logic        reply_slverr;
  logic        reply_aborted;
  logic        reply_early;               // setup phase no later than the edge where the APB side left reset
  int          reply_waits;

  // The APB side leaves reset on the second pclk edge after presetn rises.
  logic        apb_in_reset = 1'b1;
  realtime     apb_release_time = 0.0;

  initial begin
    forever begin
      @(posedge presetn);
      repeat (2)
        @(posedge pclk);
      if (presetn) begin
        apb_release_time = $realtime;
        apb_in_reset = 1'b0;
      end
    end
  end

  always @(negedge presetn)
    apb_in_reset = 1'b1;

  initial begin
    forever begin
      wait (apb_request);
      reply_data = '0;
      reply_slverr = 1'b0;
      reply_waits = 0;
      reply_aborted = 1'b0;
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= request_write;
      apb_paddr   <= request_addr;
      apb_pwdata  <= request_wdata;
      @(posedge pclk);
      reply_early = apb_in_reset || $realtime - apb_release_time < 1.0;
      if (!presetn) begin
        reply_aborted = 1'b1;
      end else begin
        apb_penable <= 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            reply_aborted = 1'b1;
            break;
          end
          if (apb_pready)
            break;
          reply_waits++;
          if (reply_waits > APB_LIMIT + 60) begin
            fail($sformatf("APB access to %h never completes", request_addr));
            break;
          end
        end
      end
      reply_data   = apb_prdata;
      reply_slverr = apb_pslverr;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_request = 1'b0;
    end
  end

  logic last_early;                       // the last access began before the APB side left reset

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output int waits, output logic aborted);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata   = reply_data;
    slverr  = reply_slverr;
    waits   = reply_waits;
    aborted = reply_aborted;
    last_early = reply_early;
    apb_busy = 1'b0;
    if (!aborted && waits > APB_LIMIT + (last_early ? APB_RELEASE_WAITS : 0))
      fail($sformatf("APB access to %h took %0d wait cycles", addr, waits));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    logic aborted;
    int   waits;
    apb_access(1'b0, addr, '0, data, slverr, waits, aborted);
    if (aborted || slverr)
      fail($sformatf("APB read of %h: pslverr %b aborted %b", addr, slverr, aborted));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic slverr;
    logic aborted;
    int   waits;
    apb_access(1'b1, addr, data, unused, slverr, waits, aborted);
    if (aborted || slverr)
      fail($sformatf("APB write of %h: pslverr %b aborted %b", addr, slverr, aborted));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic expect_local(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic slverr;
    logic aborted;
    int   waits;
    apb_access(1'b0, addr, '0, data, slverr, waits, aborted);
    if (aborted || slverr || waits > (last_early ? APB_RELEASE_WAITS : 0) || data != value)
      fail($sformatf("local register %h: read %h pslverr %b after %0d wait cycles, expected %h after at most %0d",
                     addr, data, slverr, waits, value, last_early ? APB_RELEASE_WAITS : 0));
  endtask

  // batch tails taken by a cycle
  function automatic int accepted_by(longint limit);
    int count;
    count = 0;
    foreach (accepted_tails[n])
      if (accepted_tails[n] <= limit)
        count++;
    return count;
  endfunction

  // BATCHES_IN must count every tail taken COUNT_DELAY cycles before the access began, and no
  // tail taken after it ended. A count that lags is followed until it catches up, to report by
  // how much.
  task automatic check_batches_in(input string what);
    logic [31:0] data;
    logic        slverr;
    logic        aborted;
    int          waits;
    int          low;
    longint      start;
    start = cycle;
    apb_access(1'b0, BATCHES_IN_ADDR, '0, data, slverr, waits, aborted);
    low = accepted_by(start - COUNT_DELAY);
    if (slverr || aborted) begin
      fail($sformatf("%s: BATCHES_IN read with pslverr %b aborted %b", what, slverr, aborted));
    end else if (data < low || data > batches_accepted) begin
      fail($sformatf("%s: BATCHES_IN reads %0d, tails taken %0d to %0d, the last at cycle %0d", what, data, low,
                     batches_accepted, accepted_cycle));
      start = cycle;
      while (data < low && cycle - start < 20000)
        apb_read(BATCHES_IN_ADDR, data);
      $display("  BATCHES_IN reads %0d by cycle %0d, %0d cycles after that tail", data, cycle, cycle - accepted_cycle);
    end
  endtask

  // ERROR must hold every bit in due and no bit outside allowed; then it is cleared
  task automatic check_error(input logic [3:0] due, input logic [3:0] allowed, input string what);
    logic [31:0] data;
    apb_read(ERROR_ADDR, data);
    if ((data[3:0] & due) != due || (data[3:0] & ~(allowed | due)) != 0)
      fail($sformatf("%s: ERROR reads %b, must hold %b and may hold %b", what, data[3:0], due, allowed | due));
    if (data[31:4] != 0)
      fail($sformatf("%s: ERROR reads %h", what, data));
    apb_write(ERROR_ADDR, data);
    expect_register(ERROR_ADDR, 32'hF, 32'h0, {what, ", after clearing"});
  endtask

  // COMMON STEPS
  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(posedge pclk);
  endtask

  // a delay that keeps a reset edge clear of the clk edges
  function automatic real clk_offset();
    return (0.1 + 0.8 * random_fraction()) * period_ns;
  endfunction

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(6);
    #(random_fraction() * 10.0);
    rst_n = 1'b1;
    #(random_fraction() * 10.0);
    presetn = 1'b1;
    wait_pclk(8);
  endtask

  task automatic read_identity();
    logic [31:0] data;
    expect_local(ID_ADDR, ID_VALUE);
    apb_read(SLICES_ADDR, data);
    slices = int'(data);
    if (slices < 1 || slices > 8) begin
      fail($sformatf("SLICES reads %0d", slices));
      slices = 8;
    end
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int pk = 0; pk < packets; pk++)
      if (packet_expect[pk] && packet_state[pk] != DONE && packet_state[pk] != LOST)
        count++;
    return count;
  endfunction

  task automatic wait_results(longint limit, string what);
    longint start;
    start = cycle;
    while (outstanding() > 0 && cycle - start < limit)
      wait_clk(64);
    if (outstanding() > 0) begin
      fail($sformatf("%s: %0d batches without a result after %0d cycles", what, outstanding(), limit));
      for (int pk = 0; pk < packets; pk++)
        if (packet_expect[pk] && packet_state[pk] != DONE && packet_state[pk] != LOST)
          $display("  tag %h case %0d state %0d", packet_tag[pk], packet_case[pk], packet_state[pk]);
    end
    wait_clk(8);
  endtask

  task automatic wait_sent(int pk, longint limit);
    longint start;
    start = cycle;
    while (packet_state[pk] < LOADED && cycle - start < limit)
      wait_clk(1);
    if (packet_state[pk] < LOADED)
      fail($sformatf("batch tag %h not taken after %0d cycles", packet_tag[pk], limit));
  endtask

  task automatic wait_input_drained(longint limit);
    longint start;
    start = cycle;
    while ((tx_packet.size() > 0 || noc_in_valid) && cycle - start < limit)
      wait_clk(1);
    if (tx_packet.size() > 0)
      fail($sformatf("%0d input beats not taken after %0d cycles", tx_packet.size(), limit));
  endtask

  // Arm before the beat can be offered; returns in the cycle in which it is first offered.
  task automatic mark_beat(int pk, int index);
    tx_marked = 1'b0;
    tx_mark_packet = pk;
    tx_mark_index = index;
  endtask

  task automatic wait_marked(longint limit);
    longint start;
    start = cycle;
    while (!tx_marked && cycle - start < limit)
      @(posedge clk or posedge tx_marked);
    if (!tx_marked)
      fail($sformatf("marked input beat not offered within %0d cycles", limit));
  endtask

  function automatic void summary();
    int lost;
    lost = 0;
    if ($test$plusargs("packets"))
      for (int pk = 0; pk < packets; pk++)
        $display("packet %0d tag %h case %0d (%0d steps): in %0d to %0d, result %0d to %0d, slice %0d slot %0d",
                 pk, packet_tag[pk], packet_case[pk], case_steps(packet_case[pk]), packet_head_cycle[pk],
                 packet_tail_cycle[pk], result_head_cycle[pk], result_tail_cycle[pk], result_slice[pk], result_slot[pk]);
    for (int pk = 0; pk < packets; pk++) begin
      if (packet_expect[pk] && packet_state[pk] == LOST)
        lost++;
      else if (packet_expect[pk] && packet_state[pk] != DONE)
        fail($sformatf("batch tag %h case %0d never returned (state %0d)", packet_tag[pk], packet_case[pk], packet_state[pk]));
    end
    $display("test %s: %0d packets sent, %0d results checked, %0d batches cut by %0d core resets, %0d cycles",
             test, packets, results_total, lost, core_resets, cycle);
    $display("network handshakes idle at most %0d clk edges after rst_n fell", quiet_latency);
  endfunction

  task automatic finish_run();
    summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s: %0d errors", test, errors);
    end
    $finish;
  endtask

  // SLOT ORDER
  // The results of one slot, by the cycle of their heads.
  int slot_order [$];

  function automatic void collect_slot(int s, int t);
    slot_order.delete();
    for (int pk = 0; pk < packets; pk++) begin
      if (packet_state[pk] == DONE && result_slice[pk] == s && result_slot[pk] == t) begin
        int place;
        place = slot_order.size();
        while (place > 0 && result_head_cycle[slot_order[place - 1]] > result_head_cycle[pk])
          place--;
        slot_order.insert(place, pk);
      end
    end
  endfunction

  function automatic longint run_start(int pk);
    return result_head_cycle[pk] - 2 * case_steps(packet_case[pk]) * PHASE_CYCLES;
  endfunction

  task automatic wait_until(longint limit);
    while (cycle < limit)
      wait_clk(1);
  endtask

  task automatic wait_head(int pk, longint limit);
    longint start;
    start = cycle;
    while (packet_head_cycle[pk] < 0 && cycle - start < limit)
      wait_clk(1);
    if (packet_head_cycle[pk] < 0)
      fail($sformatf("head of tag %h not taken after %0d cycles", packet_tag[pk], limit));
  endtask

  // SLOT PLACEMENT
  // A lead is a batch that takes an empty slot, in the order slot 0 of every slice, then slot 1.
  // It begins at the first phase of its slot that follows its ready time. A follower is sent
  // only when the earliest lead without a successor has surely begun, so that it queues behind
  // that lead, and a lead only when no lead without a successor can have begun.
  int     lead_packet   [32];
  int     lead_next     [32];
  longint lead_early    [32];
  longint lead_late     [32];
  logic   lead_followed [32];
  int     lead_total = 0;

  function automatic longint next_phase(longint t, int slot);
    longint base;
    base = grid_origin + PHASE_CYCLES * slot;
    if (t <= base)
      return base;
    return base + 2 * PHASE_CYCLES * ((t - base + 2 * PHASE_CYCLES - 1) / (2 * PHASE_CYCLES));
  endfunction

  task automatic port_idle();
    while (tx_packet.size() > 0 || noc_in_valid || !noc_in_ready)
      wait_clk(1);
  endtask

  function automatic int lead_slot(int j);
    return j < slices ? 0 : 1;
  endfunction

  function automatic void note_lead(int pk);
    lead_packet[lead_total] = pk;
    lead_next[lead_total] = -1;
    lead_early[lead_total] = next_phase(packet_head_cycle[pk] + READY_EARLY, lead_slot(lead_total));
    lead_late[lead_total] = next_phase(packet_head_cycle[pk] + READY_LATE, lead_slot(lead_total));
    lead_followed[lead_total] = 1'b0;
    lead_total++;
  endfunction

  // Returns the lead that a packet sent now follows, or -1 for a new lead, waiting while that is
  // uncertain.
  task automatic next_placement(output int lead);
    forever begin
      int first;
      port_idle();
      first = -1;
      for (int j = 0; j < lead_total && first < 0; j++)
        if (!lead_followed[j] && lead_early[j] <= cycle + PLACE_MARGIN)
          first = j;
      if (first >= 0 && lead_late[first] + PLACE_MARGIN <= cycle) begin
        lead = first;
        return;
      end
      if (first < 0 && lead_total < 2 * slices) begin
        lead = -1;
        return;
      end
      wait_clk(8);
    end
  endtask

  task automatic send_follower(int lead, int case_index);
    int pk;
    pk = send_batch(case_index);
    lead_followed[lead] = 1'b1;
    lead_next[lead] = pk;
    wait_head(pk, 4000);
  endtask

  // WORKLOAD
  // Every slot runs a first batch and then a 32-step batch that is loaded while the first runs.
  // The first batches are as long as it takes for them to end after the port has taken the
  // whole stream, two slices at a time in successive phases, so every slot turns around to a
  // loaded successor and none is free again early. Slot 1 ends in the reverse order of the
  // slices, so that the slices whose slot 0 turns around first keep slot 1 busy longest. A
  // slot's rate is taken from its first result to its second, which spans the 32-step run and
  // the turnaround before it.
  //
  // The four specials wait at the port behind the stream, with no slot free, and follow the
  // 32-step batches of the first slots to turn around. They run in the drain, beside the 32-step
  // batches still running in the other slot of their slices, and are long enough that their
  // results leave after the last 32-step result.
  function automatic longint lead_end(longint floor, int j);
    int group;
    if (j < slices)
      group = j / LEAD_GROUP;
    else
      group = (2 * slices - 1 - j) / LEAD_GROUP;
    return next_phase(floor, lead_slot(j)) + 2 * PHASE_CYCLES * group;
  endfunction

  task automatic run_workload();
    localparam int SPECIAL_CASE = STREAM_CASES + LEAD_STEPS_MAX;
    longint end_floor;
    longint first_tail;
    longint window_start;
    longint window_end;
    int     follows;
    int     special [4];
    int     lead;
    int     beside;
    real    rate;
    real    figure;
    load_cases("workload");
    watchdog = 400000;
    power_on_reset();
    read_identity();
    $display("FIGURE slices %0d", slices);
    end_floor = cycle + 4 * slices * FILL_PACKET + READY_LATE + PLACE_MARGIN;

    follows = 0;
    while (follows < 2 * slices) begin
      next_placement(lead);
      if (lead < 0) begin
        int steps;
        int pk;
        steps = int'((lead_end(end_floor, lead_total) - next_phase(cycle + READY_EARLY, lead_slot(lead_total)) +
                      2 * PHASE_CYCLES - 1) / (2 * PHASE_CYCLES));
        if (steps < 1)
          steps = 1;
        if (steps > LEAD_STEPS_MAX) begin
          fail($sformatf("first batch of slot %0d needs %0d steps", lead_total, steps));
          steps = LEAD_STEPS_MAX;
        end
        pk = send_batch(STREAM_CASES + steps - 1);
        wait_head(pk, 4000);
        note_lead(pk);
      end else begin
        send_follower(lead, follows % STREAM_CASES);
        follows++;
      end
    end
    for (int n = 0; n < 4; n++)
      special[n] = send_batch(SPECIAL_CASE + n);
    wait_results(340000, "workload");

    // slots, turnarounds and rate
    rate = 0.0;
    window_start = -1;
    window_end = -1;
    first_tail = -1;
    for (int j = 0; j < lead_total; j++) begin
      int first_pk;
      int second_pk;
      first_pk = lead_packet[j];
      second_pk = lead_next[j];
      if (first_tail < 0 || result_tail_cycle[first_pk] < first_tail)
        first_tail = result_tail_cycle[first_pk];
      collect_slot(result_slice[first_pk], result_slot[first_pk]);
      if (slot_order.size() < 2 || slot_order[0] != first_pk || second_pk < 0 || slot_order[1] != second_pk) begin
        fail($sformatf("slice %0d slot %0d priced %0d batches, not the first batch of tag %h and then its successor",
                       result_slice[first_pk], result_slot[first_pk], slot_order.size(), packet_tag[first_pk]));
        continue;
      end
      $display("slice %0d slot %0d: %0d steps, head at %0d, began at %0d or %0d; %0d steps, head at %0d, turnaround %0d cycles",
               result_slice[first_pk], result_slot[first_pk], case_steps(packet_case[first_pk]), packet_head_cycle[first_pk],
               lead_early[j], lead_late[j], case_steps(packet_case[second_pk]), packet_head_cycle[second_pk],
               result_head_cycle[second_pk] - result_head_cycle[first_pk] - 2 * STREAM_STEPS * PHASE_CYCLES);
      if (packet_head_cycle[second_pk] + READY_LATE > result_head_cycle[first_pk] - RESULT_DELAY)
        fail($sformatf("slice %0d slot %0d: successor head at cycle %0d may not have been ready when its predecessor ended",
                       result_slice[first_pk], result_slot[first_pk], packet_head_cycle[second_pk]));
      rate += real'(1024 * STREAM_STEPS) / real'(result_head_cycle[second_pk] - result_head_cycle[first_pk]);
      if (window_start < 0 || result_head_cycle[first_pk] < window_start)
        window_start = result_head_cycle[first_pk];
      if (result_head_cycle[second_pk] > window_end)
        window_end = result_head_cycle[second_pk];
    end
    figure = 1000.0 * rate;
    $display("FIGURE node_updates_per_kcycle %0.1f", figure);
    $display("FIGURE window_start_ns %0.1f", window_start * period_ns);
    $display("FIGURE window_end_ns %0.1f", window_end * period_ns);
    if (figure < 495.0 * slices)
      fail($sformatf("%0.1f node updates per 1,000 cycles, below 0.495 per slice and cycle", figure));

    // The first special waited at the port until the first slot turned around. A slot holds the
    // batch that ended until the tail of its result packet has moved, so the special goes in
    // only after the first such tail, and soon after it.
    $display("head of the first special at cycle %0d, its third beat at %0d, first result tail of a turnaround at %0d",
             packet_head_cycle[special[0]], packet_third_cycle[special[0]], first_tail);
    if (packet_third_cycle[special[0]] <= first_tail)
      fail($sformatf("with no slot free, the third beat of a packet moved at cycle %0d, before the first result tail at %0d",
                     packet_third_cycle[special[0]], first_tail));
    else if (packet_third_cycle[special[0]] > first_tail + 64)
      fail($sformatf("with no slot free, the third beat of a packet moved at cycle %0d, a slot could take it from cycle %0d",
                     packet_third_cycle[special[0]], first_tail));

    // each special followed a 32-step batch and ran beside a clean one
    for (int n = 0; n < 4; n++) begin
      int pk;
      pk = special[n];
      collect_slot(result_slice[pk], result_slot[pk]);
      if (slot_order.size() != 3 || slot_order[2] != pk) begin
        fail($sformatf("special of case %0d is not the third batch of slice %0d slot %0d", packet_case[pk],
                       result_slice[pk], result_slot[pk]));
        continue;
      end
      beside = 0;
      for (int other = 0; other < packets; other++)
        if (case_flags(packet_case[other]) == 2'b00 && packet_state[other] == DONE &&
            result_slice[other] == result_slice[pk] && result_slot[other] != result_slot[pk] &&
            run_start(other) < result_head_cycle[pk] && run_start(pk) < result_head_cycle[other])
          beside++;
      $display("special of %0d steps after 32 in slice %0d slot %0d: turnaround %0d cycles, beside %0d clean batches",
               case_steps(packet_case[pk]), result_slice[pk], result_slot[pk],
               result_head_cycle[pk] - result_head_cycle[slot_order[1]] - 2 * case_steps(packet_case[pk]) * PHASE_CYCLES,
               beside);
      if (beside == 0)
        fail($sformatf("flagged batch of case %0d ran beside no clean batch", packet_case[pk]));
    end

    check_error(INVALID | OVERFLOW, 4'b0000, "after the workload");
    expect_register(BATCHES_IN_ADDR, '1, 4 * slices + 4, "BATCHES_IN after the workload");
    expect_register(RESULTS_OUT_ADDR, '1, 4 * slices + 4, "RESULTS_OUT after the workload");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS after the workload");
  endtask

  // MIXED STEP COUNTS
  // One slot runs 3, 2 and 3 steps, each successor loaded while its predecessor runs, so
  // neither turnaround loses a phase. The third batch is sent once the first batch's result has
  // left, so that its slot does not depend on how soon the design takes a new batch after a
  // turnaround. A fourth batch then goes to the idle tile, whose first slot is slot 0 of slice
  // 0. Its neighbouring prices differ in one to 24 low bits, so the stencil sums cancel to every
  // depth in that slice.
  //
  // The first head is sent when its batch is sure to begin in one known phase, so that every
  // later begin is known too.
  task automatic wait_certain_begin(int slot, int spread);
    port_idle();
    while (next_phase(cycle + READY_EARLY, slot) != next_phase(cycle + spread + READY_LATE, slot))
      wait_clk(1);
  endtask

  task automatic wait_result_out(int pk);
    while (result_tail_cycle[pk] < 0 && cycle < watchdog)
      wait_clk(1);
    wait_clk(PLACE_MARGIN);
  endtask

  function automatic longint certain_begin(int pk, int slot);
    if (next_phase(packet_head_cycle[pk] + READY_EARLY, slot) != next_phase(packet_head_cycle[pk] + READY_LATE, slot))
      fail($sformatf("head of tag %h moved at cycle %0d, too late to know its phase", packet_tag[pk], packet_head_cycle[pk]));
    return next_phase(packet_head_cycle[pk] + READY_LATE, slot);
  endfunction

  task automatic run_mixed();
    int     order [3];
    int     idle_batch;
    longint begin_cycle;
    load_cases("mixed");
    watchdog = 100000;
    power_on_reset();
    read_identity();

    wait_certain_begin(0, 64);
    order[0] = send_batch(0);
    wait_head(order[0], 2000);
    begin_cycle = certain_begin(order[0], 0);
    for (int n = 1; n < 3; n++) begin
      wait_until(begin_cycle + PLACE_MARGIN);
      if (n > 1)
        wait_result_out(order[n - 2]);
      order[n] = send_batch(n);
      begin_cycle += 2 * case_steps(n - 1) * PHASE_CYCLES;
    end
    wait_results(70000, "mixed");
    idle_batch = send_batch(3);
    wait_results(20000, "mixed, idle tile");
    if (result_slice[idle_batch] != 0 || result_slot[idle_batch] != 0)
      fail($sformatf("batch sent to an idle tile went to slice %0d slot %0d", result_slice[idle_batch],
                     result_slot[idle_batch]));

    for (int n = 1; n < 3; n++) begin
      longint turnaround;
      int     earlier;
      int     later;
      earlier = order[n - 1];
      later = order[n];
      turnaround = result_head_cycle[later] - result_head_cycle[earlier] - 2 * case_steps(packet_case[later]) * PHASE_CYCLES;
      $display("%0d steps after %0d in slice %0d slot %0d: turnaround %0d cycles", case_steps(packet_case[later]),
               case_steps(packet_case[earlier]), result_slice[later], result_slot[later], turnaround);
      if (result_slice[later] != result_slice[earlier] || result_slot[later] != result_slot[earlier])
        fail($sformatf("batch of tag %h in slice %0d slot %0d, not behind tag %h in slice %0d slot %0d", packet_tag[later],
                       result_slice[later], result_slot[later], packet_tag[earlier], result_slice[earlier], result_slot[earlier]));
      else if (turnaround < -32 || turnaround > 32)
        fail($sformatf("turnaround from %0d steps to %0d took %0d cycles", case_steps(packet_case[earlier]),
                       case_steps(packet_case[later]), turnaround));
    end

    check_error(4'b0000, 4'b0000, "after the mixed batches");
    expect_register(BATCHES_IN_ADDR, '1, 4, "BATCHES_IN");
    expect_register(RESULTS_OUT_ADDR, '1, 4, "RESULTS_OUT");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS at the end");
  endtask

  // FLOATING-POINT SPECIALS
  // Two slots each run three 2-step batches back to back, specials and clean batches in turn,
  // so a clean batch follows a special in the same slot and the reverse. Specials beside clean
  // batches in the other slot of a slice are in the workload.
  task automatic run_specials();
    int     chain [2][3];
    longint begin_cycle;
    load_cases("specials");
    watchdog = 80000;
    power_on_reset();
    read_identity();

    wait_certain_begin(0, 2200);
    chain[0][0] = send_batch(0);
    chain[1][0] = send_batch(4);
    wait_head(chain[1][0], 4000);
    begin_cycle = certain_begin(chain[0][0], 0);
    if (certain_begin(chain[1][0], 0) != begin_cycle)
      fail("the first two batches begin in different phases");
    for (int n = 1; n < 3; n++) begin
      wait_until(begin_cycle + PLACE_MARGIN);
      for (int c = 0; c < 2; c++) begin
        if (n > 1)
          wait_result_out(chain[c][n - 2]);
        port_idle();
        chain[c][n] = send_batch((c + n) % 2 == 0 ? 1 + n : 5 + n);
      end
      begin_cycle += 2 * 2 * PHASE_CYCLES;
    end
    wait_results(60000, "specials");

    for (int c = 0; c < 2; c++) begin
      for (int n = 1; n < 3; n++) begin
        int earlier;
        int later;
        earlier = chain[c][n - 1];
        later = chain[c][n];
        $display("case %0d after case %0d in slice %0d slot %0d, turnaround %0d cycles", packet_case[later],
                 packet_case[earlier], result_slice[later], result_slot[later],
                 result_head_cycle[later] - result_head_cycle[earlier] - 2 * 2 * PHASE_CYCLES);
        if (result_slice[later] != result_slice[earlier] || result_slot[later] != result_slot[earlier] ||
            result_head_cycle[later] < result_head_cycle[earlier])
          fail($sformatf("batch of tag %h in slice %0d slot %0d, not behind tag %h in slice %0d slot %0d", packet_tag[later],
                         result_slice[later], result_slot[later], packet_tag[earlier], result_slice[earlier],
                         result_slot[earlier]));
      end
    end

    check_error(INVALID | OVERFLOW, 4'b0000, "after the specials");
    expect_register(BATCHES_IN_ADDR, '1, 6, "BATCHES_IN after the specials");
    expect_register(RESULTS_OUT_ADDR, '1, 6, "RESULTS_OUT after the specials");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS after the specials");
  endtask

  // THROUGHPUT
  // A stream of six batches per slot of one step count, sent as fast as the tile takes them.
  // The rate counts the results after the first one per slot up to the last third of the
  // stream, so the first fill and the last drain are left out.
  task automatic run_throughput();
    int     steps;
    int     total;
    int     first;
    int     last;
    longint first_cycle;
    longint last_cycle;
    longint turnaround_sum;
    longint turnaround_max;
    int     turnaround_count;
    real    figure;
    steps = 0;
    void'($value$plusargs("steps=%d", steps));
    load_cases($sformatf("throughput_%0d", steps));
    if (case_count == 0 || case_steps(0) != steps) begin
      fail($sformatf("no batches of %0d steps in the case files", steps));
      return;
    end
    power_on_reset();
    read_identity();
    total = 6 * slices;
    watchdog = cycle + 400000 + 4 * longint'(steps) * PHASE_CYCLES * total / (2 * slices);
    for (int n = 0; n < total; n++)
      void'(send_batch(n % case_count));
    wait_results(watchdog, "throughput");

    first = 2 * slices - 1;
    last = total - 2 * slices - 1;
    first_cycle = -1;
    last_cycle = -1;
    for (int pk = 0; pk < packets; pk++) begin
      if (result_rank[pk] == first)
        first_cycle = result_head_cycle[pk];
      if (result_rank[pk] == last)
        last_cycle = result_head_cycle[pk];
    end
    figure = 1000.0 * 1024.0 * steps * (last - first) / real'(last_cycle - first_cycle);
    $display("FIGURE steps %0d", steps);
    $display("FIGURE node_updates_per_kcycle %0.1f", figure);

    turnaround_sum = 0;
    turnaround_max = 0;
    turnaround_count = 0;
    for (int s = 0; s < slices; s++) begin
      for (int t = 0; t < 2; t++) begin
        string text;
        collect_slot(s, t);
        text = "";
        for (int n = 1; n < slot_order.size(); n++) begin
          longint turnaround;
          turnaround = result_head_cycle[slot_order[n]] - result_head_cycle[slot_order[n - 1]] - 2 * steps * PHASE_CYCLES;
          text = {text, $sformatf(" %0d", turnaround)};
          turnaround_sum += turnaround;
          turnaround_count++;
          if (turnaround > turnaround_max)
            turnaround_max = turnaround;
        end
        $display("slice %0d slot %0d: %0d batches, turnarounds%s cycles", s, t, slot_order.size(), text);
      end
    end
    if (turnaround_count > 0)
      $display("FIGURE turnaround_cycles mean %0d max %0d", turnaround_sum / turnaround_count, turnaround_max);
  endtask

  // OPTIONS AND ORDER
  task automatic run_options();
    int     late;
    logic   overtaken;
    longint gap;
    load_cases("short");
    watchdog = 120000;
    power_on_reset();
    read_identity();

    // two 3-step batches go first, so later 1-step batches overtake them
    late = send_batch(8);
    void'(send_batch(9));
    for (int c = 0; c < 8; c++)
      void'(send_batch(c));
    wait_results(100000, "options");

    // input rate of two packets loaded back to back into an idle tile
    for (int pk = 0; pk < 2; pk++) begin
      longint duration;
      duration = packet_tail_cycle[pk] - packet_head_cycle[pk];
      $display("batch packet %0d: %0d cycles from head to tail", pk, duration);
      if (duration < LOAD_MIN || duration > LOAD_MAX)
        fail($sformatf("batch packet %0d took %0d cycles from head to tail into an idle tile, not %0d to about %0d",
                       pk, duration, LOAD_MIN, 2 * LOAD_MIN));
    end
    gap = packet_head_cycle[1] - packet_tail_cycle[0];
    $display("second packet head %0d cycles after the first tail", gap);
    if (gap > 64)
      fail($sformatf("second batch head waited %0d cycles with slots free", gap));

    overtaken = 1'b0;
    for (int pk = 2; pk < packets; pk++)
      if (result_rank[pk] >= 0 && result_rank[pk] < result_rank[late])
        overtaken = 1'b1;
    if (!overtaken)
      fail("no 1-step batch finished ahead of the 3-step batch sent first");

    expect_register(BATCHES_IN_ADDR, '1, packets, "BATCHES_IN");
    expect_register(RESULTS_OUT_ADDR, '1, packets, "RESULTS_OUT");
    expect_register(ERROR_ADDR, 32'hF, 32'h0, "ERROR");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS at the end");
  endtask

  // OUTPUT STALLS
  // 3-step batches, then 1-step batches that queue behind them and are ready before they
  // finish, all with the output held. A slot 1 takes a batch only when no slot 0 can, so with
  // two batches per slice every slice ends up holding a finished batch. Once the output is
  // released, the first packet's slice is followed by every other slice in round-robin order.
  task automatic run_stall();
    longint stalled;
    int     last;
    int     successors;
    int     ranked [$];
    string  text;
    load_cases("short");
    watchdog = 150000;
    power_on_reset();
    read_identity();

    ready_mode = READY_LOW;
    for (int n = 0; n < 5; n++)
      void'(send_batch(8 + n % 2));
    for (int n = 5; n < 2 * slices; n++)
      last = send_batch(n % 8);
    while (!noc_out_valid && cycle < 80000)
      wait_clk(1);
    stalled = cycle;
    wait_sent(last, 30000);
    wait_clk(FINISH_WAIT);
    while (cycle - stalled < 3 * PHASE_CYCLES + 200)
      wait_clk(1);
    $display("noc_out_ready held low for %0d cycles with a result waiting", cycle - stalled);
    ready_mode = READY_HIGH;
    wait_results(60000, "long stall");
    successors = 0;
    for (int pk = 0; pk < packets; pk++) begin
      $display("  tag %h case %0d: slice %0d slot %0d, result head at cycle %0d", packet_tag[pk], packet_case[pk],
               result_slice[pk], result_slot[pk], result_head_cycle[pk]);
      for (int other = 0; other < pk; other++)
        if (result_slice[other] == result_slice[pk] && result_slot[other] == result_slot[pk])
          successors++;
    end
    if (successors == 0)
      fail("no slot held a queued batch behind a finished one");

    // round robin
    for (int pk = 0; pk < packets; pk++) begin
      int place;
      place = ranked.size();
      while (place > 0 && result_rank[ranked[place - 1]] > result_rank[pk])
        place--;
      ranked.insert(place, pk);
    end
    text = "";
    for (int n = 0; n < ranked.size(); n++)
      text = {text, $sformatf(" %0d", result_slice[ranked[n]])};
    $display("slices of the results in order:%s", text);
    for (int n = 1; n < slices && n < ranked.size(); n++)
      if (result_slice[ranked[n]] != (result_slice[ranked[0]] + n) % slices)
        fail($sformatf("result %0d after the release came from slice %0d, not %0d in round-robin order", n,
                       result_slice[ranked[n]], (result_slice[ranked[0]] + n) % slices));
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int order [13];
    order = '{9, 0, 12, 1, 13, 2, 3, 4, 5, 6, 7, 14, 11};
    load_cases("short");
    watchdog = 140000;
    power_on_reset();
    read_identity();

    gap_percent = 30;
    gap_limit = 6;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    ready_burst = 12;
    for (int n = 0; n < slices; n++)
      void'(send_batch(order[n % 13]));
    wait_results(120000, "backpressure");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    expect_register(RESULTS_OUT_ADDR, '1, packets, "RESULTS_OUT");
  endtask

  // MALFORMED PACKETS
  function automatic int send_broken(int case_index, int variant);
    int pk;
    int count;
    pk = new_packet(case_index, 1'b0);
    packet_variant[pk] = variant;
    case (variant)
      BROKEN_SHORT: begin
        count = 20;
        for (int n = 0; n < count; n++)
          queue_beat(pk, n, n, -1, 1'b0);
        queue_beat(pk, count, beats_in_batch - 1, -1, 1'b1);
      end
      BROKEN_LONG: begin
        count = beats_in_batch + 4;
        for (int n = 0; n < count; n++)
          queue_beat(pk, n, n < beats_in_batch ? n : beats_in_batch - 2, n == count - 1 ? TAIL : n == 0 ? HEAD : BODY,
                     n == count - 1);
      end
      BROKEN_HEAD: begin
        count = 16;
        for (int n = 0; n < count; n++)
          queue_beat(pk, n, n, -1, n == count - 1);
      end
      BROKEN_NO_HEAD: begin
        for (int n = 2; n < beats_in_batch; n++)
          queue_beat(pk, n, n, -1, n == beats_in_batch - 1);
      end
      BROKEN_STUB: begin
        queue_beat(pk, 0, 0, -1, 1'b0);
        queue_beat(pk, 1, 1, -1, 1'b0);
        queue_beat(pk, 2, beats_in_batch - 1, -1, 1'b1);
      end
      BROKEN_LONE: queue_beat(pk, 0, 0, -1, 1'b1);
      BROKEN_PAIR: begin
        queue_beat(pk, 0, 0, -1, 1'b0);
        queue_beat(pk, 1, beats_in_batch - 1, -1, 1'b1);
      end
      BROKEN_CUT: begin
        count = 6;
        for (int n = 0; n < count; n++)
          queue_beat(pk, n, n, -1, n == count - 1);
      end
      BROKEN_TAIL: queue_beat(pk, beats_in_batch - 1, beats_in_batch - 1, -1, 1'b1);
      BROKEN_BODY: queue_beat(pk, 7, 7, -1, 1'b1);
      BROKEN_STRAY: queue_beat(pk, 7, 7, BAD, 1'b1);
      default: begin
        for (int n = 0; n < beats_in_batch; n++)
          queue_beat(pk, n, n, (variant == BROKEN_TYPE && n == 10) || (variant == BROKEN_SECOND && n == 1) ? BAD : -1,
                     n == beats_in_batch - 1);
      end
    endcase
    return pk;
  endfunction

  task automatic run_malformed();
    localparam int KINDS = 13;
    int         variants [KINDS];
    string      names    [KINDS];
    logic [3:0] due      [KINDS];
    logic [3:0] allowed  [KINDS];
    int         beats    [KINDS];
    logic       follow   [KINDS];
    int         goods;
    load_cases("short");
    watchdog = 150000;
    power_on_reset();
    read_identity();
    variants = '{BROKEN_KIND, BROKEN_STEPS, BROKEN_SHORT, BROKEN_LONG, BROKEN_TYPE, BROKEN_HEAD, BROKEN_NO_HEAD,
                 BROKEN_TAIL, BROKEN_LONE, BROKEN_PAIR, BROKEN_SECOND, BROKEN_STRAY, BROKEN_CUT};
    names    = '{"packet kind 0x02", "step count 0", "tail at beat 21", "no tail at beat 39", "beat type 11",
                 "head inside a packet", "body without head", "tail alone", "head after a head", "head and tail",
                 "beat type 11 after the head", "beat type 11 alone", "head while discarding"};
    due      = '{MALFORMED, MALFORMED, MALFORMED, MALFORMED, MALFORMED, MALFORMED, RESYNC, RESYNC, MALFORMED,
                 MALFORMED, MALFORMED, MALFORMED, MALFORMED};
    allowed  = '{KINDS{4'b0000}};
    beats    = '{BATCH_BEATS, BATCH_BEATS, 0, 0, 0, 0, BATCH_BEATS - 2, 1, 0, 2, BATCH_BEATS, 1, 6};
    follow   = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};

    // A broken packet that may have reached a slot, or that ends only at the next head, is
    // followed by a good batch, which must be taken normally and priced as if alone.
    goods = 0;
    for (int n = 0; n < KINDS; n++) begin
      int broken;
      broken = send_broken(n % 8, variants[n]);
      if (follow[n]) begin
        wait_sent(send_batch(n % 8), 8000);
        goods++;
      end else begin
        wait_input_drained(3000);
        wait_clk(20);
      end
      if (beats[n] > 0) begin
        longint duration;
        duration = packet_tail_cycle[broken] - packet_first_cycle[broken] + 1;
        if (duration > DISCARD_RATE * beats[n] + 16)
          fail($sformatf("%s: %0d discarded beats took %0d cycles", names[n], beats[n], duration));
      end
      check_error(due[n], allowed[n], names[n]);
      expect_register(STATUS_ADDR, 32'h100, 32'h0, {names[n], ", STATUS bit 8 between packets"});
    end
    wait_results(60000, "malformed");

    expect_register(BATCHES_IN_ADDR, '1, goods, "BATCHES_IN counts the good packets");
    expect_register(RESULTS_OUT_ADDR, '1, goods, "RESULTS_OUT");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS at the end");
  endtask

  // REGISTERS
  task automatic irq_check(logic level, string what);
    for (int n = 0; n < IRQ_LIMIT && irq != level; n++)
      @(posedge pclk);
    if (irq != level)
      fail($sformatf("%s: irq not %b within %0d pclk cycles", what, level, IRQ_LIMIT));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic        slverr;
    logic        aborted;
    logic        busy_seen;
    int          waits;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          f;
    logic [11:0] unused [6];
    load_cases("short");
    watchdog = 160000;
    power_on_reset();
    read_identity();
    unused = '{12'h020, 12'h024, 12'h080, 12'h400, 12'h7FC, 12'hFFC};

    // local registers, address bits 1:0 ignored
    expect_local(12'h003, ID_VALUE);
    expect_local(12'h006, slices);
    apb_write(ID_ADDR, 32'h0);
    apb_write(SLICES_ADDR, 32'h0);
    expect_local(ID_ADDR, ID_VALUE);
    expect_local(SLICES_ADDR, slices);
    foreach (unused[n]) begin
      apb_access(1'b0, unused[n], '0, data, slverr, waits, aborted);
      if (!slverr || data != 0)
        fail($sformatf("read of unused address %h: %h with pslverr %b", unused[n], data, slverr));
      apb_access(1'b1, unused[n], '1, data, slverr, waits, aborted);
      if (!slverr)
        fail($sformatf("write to unused address %h without pslverr", unused[n]));
    end

    // reset values
    expect_register(CTRL_ADDR, 32'h1, 32'h0, "CTRL after reset");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS after reset");
    expect_register(ERROR_ADDR, '1, 32'h0, "ERROR after reset");
    expect_local(IRQ_EN_ADDR, 32'h0);
    expect_register(BATCHES_IN_ADDR, '1, 32'h0, "BATCHES_IN after reset");
    expect_register(RESULTS_OUT_ADDR, '1, 32'h0, "RESULTS_OUT after reset");
    if (irq)
      fail("irq high after reset");
    apb_write(IRQ_EN_ADDR, 32'hFFFF_FFFA);
    expect_register(IRQ_EN_ADDR, 32'hF, 32'hA, "IRQ_EN");
    apb_write(IRQ_EN_ADDR, 32'h0);

    // CTRL.HOLD lets the head and the beat after it in, then stops the port
    apb_write(CTRL_ADDR, 32'h1);
    expect_register(CTRL_ADDR, 32'h1, 32'h1, "CTRL.HOLD");
    a = send_batch(0);
    wait_clk(2000);
    $display("CTRL.HOLD set: %0d beats of the next batch packet taken in 2,000 cycles", packet_beats[a]);
    if (packet_beats[a] > 2)
      fail($sformatf("%0d beats of a batch packet taken while CTRL.HOLD was set", packet_beats[a]));
    apb_write(CTRL_ADDR, 32'h0);
    wait_sent(a, 3000);

    // HOLD set inside a packet lets it end, and the next packet stops after two beats
    b = send_batch(1);
    c = send_batch(2);
    mark_beat(b, 8);
    wait_marked(3000);
    apb_write(CTRL_ADDR, 32'h1);
    wait_sent(b, 3000);
    wait_clk(1500);
    if (packet_beats[c] > 2)
      fail($sformatf("%0d beats of the next batch packet taken after CTRL.HOLD was set, the packet before ended at %0d",
                     packet_beats[c], packet_tail_cycle[b]));
    apb_read(STATUS_ADDR, data);
    if (data[4:0] < 1 || data[4:0] > 2)
      fail($sformatf("STATUS %h with two batches taken and the next held at the port", data));
    apb_write(CTRL_ADDR, 32'h0);
    wait_sent(c, 3000);

    // BATCHES_IN counts a batch packet once its last price is loaded, which the tail carries
    e = send_batch(3);
    tx_pause_packet = e;
    tx_pause_index = BATCH_BEATS - 2;
    while (!tx_pause && cycle < watchdog)
      wait_clk(1);
    wait_clk(100);
    expect_register(BATCHES_IN_ADDR, '1, batches_accepted, "BATCHES_IN with all but the tail taken");
    tx_pause = 1'b0;
    wait_sent(e, 1000);
    check_batches_in("BATCHES_IN just after the tail was taken");
    wait_until(packet_tail_cycle[e] + COUNT_DELAY);
    expect_register(BATCHES_IN_ADDR, '1, batches_accepted, $sformatf("BATCHES_IN %0d cycles after the tail", COUNT_DELAY));

    // STATUS inside a packet and while a batch is factorized; this batch sets INVALID and OVERFLOW
    d = send_batch(10);
    tx_pause_packet = d;
    tx_pause_index = 5;
    while (!tx_pause && cycle < watchdog)
      wait_clk(1);
    apb_read(STATUS_ADDR, data);
    if (!data[8])
      fail($sformatf("STATUS %h with the receiver inside a packet", data));
    busy_seen = data[9];
    tx_pause = 1'b0;
    for (int n = 0; n < 80 && !busy_seen; n++) begin
      apb_read(STATUS_ADDR, data);
      busy_seen = data[9];
    end
    if (!busy_seen)
      fail("STATUS bit 9 never seen while a batch was factorized");
    wait_sent(d, 3000);
    wait_results(40000, "register batches");

    // STATUS bit 10 from a result head on the port, before it moves, and inside the packet
    ready_mode = READY_LOW;
    f = send_batch(4);
    while (!noc_out_valid && cycle < watchdog)
      wait_clk(1);
    wait_clk(20);
    apb_read(STATUS_ADDR, data);
    if (!data[10] || noc_out_data[255:254] != HEAD)
      fail($sformatf("STATUS %h with a result head waiting on the port", data));
    stop_results = results_total;
    stop_beat = 5;
    stop_lower = 1'b1;
    stop_hit = 1'b0;
    ready_mode = READY_HIGH;
    while (!stop_hit && cycle < watchdog)
      wait_clk(1);
    wait_clk(20);
    apb_read(STATUS_ADDR, data);
    if (!data[10])
      fail($sformatf("STATUS %h inside a held result packet", data));
    ready_mode = READY_HIGH;
    wait_results(20000, "register batches");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS when idle");

    // every ERROR bit, then IRQ_EN and irq
    void'(send_broken(4, BROKEN_KIND));
    void'(send_broken(5, BROKEN_NO_HEAD));
    wait_input_drained(2000);
    wait_clk(20);
    expect_register(ERROR_ADDR, '1, 32'hF, "ERROR with every cause");
    irq_check(1'b0, "IRQ_EN clear");
    apb_write(IRQ_EN_ADDR, 32'h4);
    irq_check(1'b1, "MALFORMED enabled");
    apb_write(ERROR_ADDR, 32'h4);
    expect_register(ERROR_ADDR, '1, 32'hB, "ERROR after clearing MALFORMED");
    irq_check(1'b0, "MALFORMED cleared");
    apb_write(ERROR_ADDR, 32'h0);
    expect_register(ERROR_ADDR, '1, 32'hB, "ERROR after writing zero");
    apb_write(IRQ_EN_ADDR, 32'h3);
    irq_check(1'b1, "INVALID and OVERFLOW enabled");
    apb_write(ERROR_ADDR, 32'h1);
    irq_check(1'b1, "OVERFLOW still set");
    apb_write(ERROR_ADDR, 32'h2);
    irq_check(1'b0, "INVALID and OVERFLOW cleared");
    apb_write(IRQ_EN_ADDR, 32'h8);
    irq_check(1'b1, "RESYNC enabled");
    apb_write(ERROR_ADDR, 32'h8);
    irq_check(1'b0, "RESYNC cleared");
    expect_register(ERROR_ADDR, '1, 32'h0, "ERROR after clearing every bit");

    // irq follows a new error
    void'(send_broken(6, BROKEN_TAIL));
    wait_input_drained(2000);
    for (int n = 0; n < 3 * IRQ_LIMIT && !irq; n++)
      @(posedge pclk);
    if (!irq)
      fail("irq did not follow a new RESYNC error");
    apb_write(ERROR_ADDR, 32'hF);
    irq_check(1'b0, "error cleared");
    apb_write(IRQ_EN_ADDR, 32'h0);

    // counters, which ignore writes
    expect_register(BATCHES_IN_ADDR, '1, batches_accepted, "BATCHES_IN");
    expect_register(RESULTS_OUT_ADDR, '1, results_total, "RESULTS_OUT");
    apb_write(BATCHES_IN_ADDR, 32'h0);
    apb_write(RESULTS_OUT_ADDR, 32'h0);
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF);
    expect_register(BATCHES_IN_ADDR, '1, batches_accepted, "BATCHES_IN after a write");
    expect_register(RESULTS_OUT_ADDR, '1, results_total, "RESULTS_OUT after a write");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS after a write");
  endtask
  // CORE RESET
  // core registers fail at once and local ones answer while the core is in reset
  task automatic core_reset_checks(logic [3:0] irq_enable);
    logic [31:0] data;
    logic        slverr;
    logic        aborted;
    int          waits;
    apb_access(1'b0, STATUS_ADDR, '0, data, slverr, waits, aborted);
    if (!slverr || waits != 0)
      fail($sformatf("STATUS read in core reset: pslverr %b after %0d wait cycles", slverr, waits));
    apb_access(1'b1, CTRL_ADDR, 32'h1, data, slverr, waits, aborted);
    if (!slverr || waits != 0)
      fail($sformatf("CTRL write in core reset: pslverr %b after %0d wait cycles", slverr, waits));
    apb_access(1'b1, ERROR_ADDR, 32'hF, data, slverr, waits, aborted);
    if (!slverr || waits != 0)
      fail($sformatf("ERROR write in core reset: pslverr %b after %0d wait cycles", slverr, waits));
    expect_local(ID_ADDR, ID_VALUE);
    apb_write(IRQ_EN_ADDR, {28'h0, irq_enable});
    expect_local(IRQ_EN_ADDR, {28'h0, irq_enable});
  endtask

  // read a core register once the core answers again
  task automatic read_after_reset(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    logic aborted;
    int   waits;
    for (int n = 0; n < 40; n++) begin
      apb_access(1'b0, addr, '0, data, slverr, waits, aborted);
      if (!slverr && !aborted)
        return;
    end
    fail($sformatf("core register %h still fails 40 accesses after reset", addr));
  endtask

  // an access in the first pclk cycle after rst_n rises fails without effect, or is performed
  task automatic first_core_access(logic write);
    logic [31:0] data;
    logic        slverr;
    logic        aborted;
    int          waits;
    apb_access(write, write ? CTRL_ADDR : BATCHES_IN_ADDR, 32'h1, data, slverr, waits, aborted);
    if (aborted)
      fail("access after rst_n aborted");
    if (write) begin
      read_after_reset(CTRL_ADDR, data);
      if (data[0] != !slverr)
        fail($sformatf("CTRL.HOLD reads %b after a write that ended with pslverr %b", data[0], slverr));
      apb_write(CTRL_ADDR, 32'h0);
    end else if (!slverr && data > 1) begin
      fail($sformatf("BATCHES_IN reads %0d just after reset", data));
    end
  endtask

  task automatic run_reset_core();
    int          in_cut    [4];
    int          out_cut   [4];
    logic        hold_out  [4];
    logic        keep_rest [4];
    int          qa;
    int          qb;
    int          pin;
    int          first_cycle [$];
    int          priced;
    int          a;
    int          b;
    longint      start;
    logic [31:0] data;
    logic        slverr;
    logic        aborted;
    int          waits;
    load_cases("short");
    watchdog = 260000;
    power_on_reset();
    read_identity();
    in_cut    = '{0, 1, 19, 38};
    out_cut   = '{0, 1, 74, 147};
    hold_out  = '{1'b1, 1'b0, 1'b1, 1'b0};
    keep_rest = '{1'b0, 1'b1, 1'b0, 1'b1};

    // accesses while rst_n is held for 500 pclk cycles, with batches in flight
    a = send_batch(6);
    b = send_batch(7);
    wait_sent(a, 3000);
    wait_clk(random_range(0, 200));
    #(clk_offset());
    rst_n = 1'b0;
    start = pcycle;
    wait_pclk(4);
    for (int n = 0; n < 8; n++) begin
      core_reset_checks(4'(n + 4));
      wait_pclk(random_range(20, 100));
    end
    while (pcycle - start < 500)
      wait_pclk(1);
    #(random_fraction() * 10.0);
    rst_n = 1'b1;
    first_core_access(1'b1);
    read_after_reset(BATCHES_IN_ADDR, data);
    expect_register(CTRL_ADDR, 32'h1, 32'h0, "CTRL after a long reset");
    expect_register(RESULTS_OUT_ADDR, '1, 32'h0, "RESULTS_OUT after a long reset");
    expect_local(IRQ_EN_ADDR, 32'd11);
    apb_write(IRQ_EN_ADDR, 32'h0);
    wait_input_drained(3000);
    check_error(resync_due ? RESYNC : 4'b0000, 4'b0000, "after the long reset");

    // rst_n swept across the request and acknowledge of core accesses
    for (int j = 0; j < 8; j++) begin
      real offset;
      offset = -10.0 + 15.0 * j + 14.0 * random_fraction();
      fork
        begin
          if (offset < 0.0)
            #(-offset);
          apb_access(j % 2 == 1, j % 2 == 1 ? CTRL_ADDR : STATUS_ADDR, 32'h1, data, slverr, waits, aborted);
        end
        begin
          if (offset > 0.0)
            #(offset);
          rst_n = 1'b0;
          wait_clk(32);
          #(clk_offset());
          rst_n = 1'b1;
        end
      join
      wait_pclk(4);
      read_after_reset(CTRL_ADDR, data);
      if (data[0])
        fail($sformatf("CTRL.HOLD set after a write cut by rst_n %0.1f ns into the access", offset));
      wait_pclk(30);
      expect_register(CTRL_ADDR, 32'h1, 32'h0, "CTRL some time after a cut write");
    end

    // cuts of result and batch packets
    qa = send_batch(0);
    qb = send_batch(3);
    for (int i = 0; i < 4; i++) begin
      // result packet cut at beat out_cut[i], with another batch in flight
      wait_sent(qa, 8000);
      wait_sent(qb, 8000);
      void'(send_batch(4 + i));
      stop_results = results_total + 1;
      stop_beat = out_cut[i];
      stop_lower = hold_out[i];
      stop_hit = 1'b0;
      start = cycle;
      while (!stop_hit && cycle - start < 40000)
        wait_clk(1);
      if (!stop_hit)
        fail($sformatf("result beat %0d never due", out_cut[i]));
      if (hold_out[i])
        wait_clk(random_range(1, 6));
      #(clk_offset());
      rst_n = 1'b0;
      wait_clk(CORE_RESET_EDGES + 2);
      ready_mode = READY_HIGH;

      // the next batch waits at the port through the reset
      pin = send_batch(1 + i);
      if (!keep_rest[i]) begin
        tx_pause_packet = pin;
        tx_pause_index = in_cut[i];
      end else begin
        mark_beat(pin, in_cut[i]);
      end
      if (i == 0) begin
        wait_pclk(4);
        core_reset_checks(4'h0);
      end
      wait_clk(random_range(16, 48));
      #(clk_offset());
      rst_n = 1'b1;
      fork
        first_core_access(1'b0);
      join_none
      wait_head(pin, 400);
      if (packet_head_cycle[pin] != first_ready_cycle)
        fail($sformatf("head waiting through reset moved at cycle %0d, noc_in_ready first high at %0d",
                       packet_head_cycle[pin], first_ready_cycle));

      // batch packet cut at beat in_cut[i]
      if (keep_rest[i]) begin
        wait_marked(3000);
      end else begin
        start = cycle;
        while (!tx_pause && cycle - start < 3000)
          wait_clk(1);
      end
      #(clk_offset());
      rst_n = 1'b0;
      wait_clk(CORE_RESET_EDGES + 2);
      if (!keep_rest[i]) begin
        drop_queued_beats();
        tx_pause = 1'b0;
      end
      if (i < 3) begin
        qa = send_batch(5 + i % 3);
        qb = send_batch(i);
        if (!keep_rest[i])
          first_cycle.push_back(qa);
      end
      wait_clk(random_range(16, 48));
      #(clk_offset());
      rst_n = 1'b1;
      if (i < 3) begin
        wait_head(qa, 3000);
        if (!keep_rest[i] && packet_head_cycle[qa] != first_ready_cycle)
          fail($sformatf("head waiting through reset moved at cycle %0d, noc_in_ready first high at %0d",
                         packet_head_cycle[qa], first_ready_cycle));
      end else begin
        wait_input_drained(3000);
      end
      wait_clk(40);
      check_error(resync_due ? RESYNC : 4'b0000, 4'b0000, $sformatf("batch packet cut at beat %0d", in_cut[i]));
      $display("cut %0d done at cycle %0d: %0d batches lost so far", i, cycle, lost_total);
    end

    // a batch that waited through a reset and moved in the first cycle was priced
    priced = 0;
    foreach (first_cycle[n])
      if (packet_state[first_cycle[n]] == DONE)
        priced++;
    if (priced == 0)
      fail("no batch sent in the first cycle after a reset came back");
    wait_results(40000, "after the cuts");

    // the shortest rst_n pulse, four clk edges, cuts a batch packet; the next one is priced
    pin = send_batch(2);
    mark_beat(pin, 12);
    wait_marked(3000);
    #(clk_offset());
    rst_n = 1'b0;
    wait_clk(CORE_RESET_EDGES);
    #(clk_offset());
    rst_n = 1'b1;
    wait_clk(2);
    if (pulse_edges != CORE_RESET_EDGES)
      fail($sformatf("bench made a reset pulse of %0d edges", pulse_edges));
    wait_input_drained(3000);
    void'(send_batch(5));
    wait_results(20000, "after a four-cycle reset");
    check_error(resync_due ? RESYNC : 4'b0000, 4'b0000, "after a four-cycle reset");
    expect_register(STATUS_ADDR, 32'h71F, 32'h0, "STATUS at the end");
  endtask

  // APB RESET
  task automatic presetn_pulse(real width_ns);
    #(random_fraction() * 10.0);
    presetn = 1'b0;
    #(width_ns);
    presetn = 1'b1;
  endtask


  task automatic run_reset_apb();
    logic [31:0] data;
    logic [31:0] first;
    logic        slverr;
    logic        aborted;
    int          waits;
    load_cases("short");
    watchdog = 150000;
    power_on_reset();
    read_identity();

    // a stray body sets RESYNC, which irq shows
    apb_write(IRQ_EN_ADDR, 32'hF);
    void'(send_broken(0, BROKEN_BODY));
    for (int c = 0; c < 4; c++)
      void'(send_batch(c));
    wait_clk(40);
    for (int n = 0; n < 3 * IRQ_LIMIT && !irq; n++)
      @(posedge pclk);
    if (!irq)
      fail("irq low with RESYNC set and enabled");

    // presetn alone while batches load and run, then a local read at once
    wait_clk(random_range(300, 900));
    presetn_pulse(10.0 * random_range(2, 6));
    expect_local(ID_ADDR, ID_VALUE);
    irq_check(1'b0, "irq after presetn");
    expect_local(IRQ_EN_ADDR, 32'h0);
    expect_register(ERROR_ADDR, 32'hF, 32'h8, "ERROR kept through presetn");

    // a core read at once after presetn completes without pslverr
    presetn_pulse(30.0);
    check_batches_in("first access after presetn");

    // presetn of two pclk periods across core reads and writes, then a core access at once
    for (int j = 0; j < 12; j++) begin
      logic write;
      write = j % 3 == 2;
      fork
        apb_access(write, write ? CTRL_ADDR : BATCHES_IN_ADDR, 32'h1, data, slverr, waits, aborted);
        begin
          #(3.0 + 9.1 * j + 4.0 * random_fraction());
          presetn = 1'b0;
          #20.0;
          presetn = 1'b1;
        end
      join
      if (write) begin
        apb_access(1'b0, CTRL_ADDR, '0, data, slverr, waits, aborted);
        if (slverr || aborted)
          fail($sformatf("CTRL read at once after presetn: pslverr %b aborted %b", slverr, aborted));
        first = data;
        wait_pclk(30);
        expect_register(CTRL_ADDR, 32'h1, first, "CTRL some time after a write cut by presetn");
        apb_write(CTRL_ADDR, 32'h0);
      end else begin
        check_batches_in($sformatf("read at once after presetn %0d", j));
      end
    end

    wait_results(60000, "presetn");
    expect_register(BATCHES_IN_ADDR, '1, 4, "BATCHES_IN through presetn");
    expect_register(RESULTS_OUT_ADDR, '1, 4, "RESULTS_OUT through presetn");
    check_error(RESYNC, 4'b0000, "ERROR through presetn");
  endtask

  // RUN
  initial begin
    for (int n = 0; n < 65536; n++)
      tag_packet[n] = -1;
    test = "options";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 1;
    next_tag = 16'(random32());
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test, seed, period_ns, pclk_phase_ns);
    if (test == "workload")
      run_workload();
    else if (test == "mixed")
      run_mixed();
    else if (test == "specials")
      run_specials();
    else if (test == "throughput")
      run_throughput();
    else if (test == "options")
      run_options();
    else if (test == "stall")
      run_stall();
    else if (test == "backpressure")
      run_backpressure();
    else if (test == "malformed")
      run_malformed();
    else if (test == "registers")
      run_registers();
    else if (test == "reset_core")
      run_reset_core();
    else if (test == "reset_apb")
      run_reset_apb();
    else
      fail($sformatf("unknown test %s", test));
    finish_run();
  end
endmodule
