--- a/tb/fdp_slice_tb.sv
+++ b/tb/fdp_slice_tb.sv
@@ -192,10 +192,13 @@
 
   // CASE FILES
   task automatic read_case();
-    int index;
+    int    index;
+    string folder;
 
-    drive_path  = {"tests/cases/slice_", run_name, "_drive.hex"};
-    expect_path = {"tests/cases/slice_", run_name, "_expect.hex"};
+    folder = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    drive_path  = {folder, "/slice_", run_name, "_drive.hex"};
+    expect_path = {folder, "/slice_", run_name, "_expect.hex"};
     for (index = 0; index < DRIVE_DEPTH; index++)
       drive_records[index] = '0;
     for (index = 0; index < EXPECT_DEPTH; index++)
--- a/tb/fdp_tile_tb.sv
+++ b/tb/fdp_tile_tb.sv
@@ -38,6 +38,7 @@
   localparam int LEAD_GROUP      = 2;     // first batches that end in the same phase
   localparam int RESULT_DELAY    = 600;   // most cycles from a batch's end to its result head, output idle
   localparam int FINISH_WAIT     = 14000; // most cycles from the last tail until every slice has ended a batch, output held
+  localparam int MONITOR_LEADS   = 12;    // leads in the monitoring cases, followers after them
 
   localparam logic [1:0] HEAD = 2'b01;
   localparam logic [1:0] BODY = 2'b00;
@@ -207,8 +208,11 @@
   // CASE FILES
   task automatic load_cases(string name);
     string path;
+    string folder;
     logic [255:0] index;
-    path = {"tests/cases/", name, ".hex"};
+    folder = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    path = {folder, "/", name, ".hex"};
     $readmemh(path, case_lines);
     index = case_lines[0];
     case_count = int'(index[63:32]);
@@ -232,6 +236,12 @@
     return int'(head[47:32]);
   endfunction
 
+  function automatic int case_period(int case_index);
+    logic [255:0] head;
+    head = input_beat(case_index, 0);
+    return int'(head[55:52]) + 1;
+  endfunction
+
   function automatic logic [1:0] case_flags(int case_index);
     logic [255:0] head;
     head = expected_beat(case_index, 0);
@@ -1435,6 +1445,77 @@
       $display("FIGURE turnaround_cycles mean %0d max %0d", turnaround_sum / turnaround_count, turnaround_max);
   endtask
 
+  // DISCRETE MONITORING
+  // Every slot runs a lead and then a follower with another monitoring period. The follower is
+  // ready before the lead ends, so it begins in the phase in which the lead ends, while the
+  // lead's last tokens are still in the backward engine. The turnaround also holds any wait for
+  // the result port. The two slots of a slice run different periods side by side.
+  task automatic run_eco_monitor();
+    int follows;
+    int lead;
+    load_cases("eco_monitor");
+    if (case_count != 2 * MONITOR_LEADS) begin
+      fail($sformatf("eco_monitor holds %0d cases, not %0d", case_count, 2 * MONITOR_LEADS));
+      return;
+    end
+    watchdog = 250000;
+    power_on_reset();
+    read_identity();
+
+    follows = 0;
+    while (follows < 2 * slices) begin
+      next_placement(lead);
+      if (lead < 0) begin
+        int pk;
+        pk = send_batch(lead_total % MONITOR_LEADS);
+        wait_head(pk, 4000);
+        note_lead(pk);
+      end else begin
+        send_follower(lead, MONITOR_LEADS + lead % MONITOR_LEADS);
+        follows++;
+      end
+    end
+    wait_results(220000, "eco_monitor");
+
+    for (int j = 0; j < lead_total; j++) begin
+      int     first_pk;
+      int     second_pk;
+      int     other_pk;
+      longint turnaround;
+      first_pk = lead_packet[j];
+      second_pk = lead_next[j];
+      collect_slot(result_slice[first_pk], result_slot[first_pk]);
+      if (slot_order.size() != 2 || slot_order[0] != first_pk || slot_order[1] != second_pk) begin
+        fail($sformatf("slice %0d slot %0d priced %0d batches, not the lead of tag %h and then its follower",
+                       result_slice[first_pk], result_slot[first_pk], slot_order.size(), packet_tag[first_pk]));
+        continue;
+      end
+      other_pk = first_pk;
+      for (int k = 0; k < lead_total; k++)
+        if (result_slice[lead_packet[k]] == result_slice[first_pk] && result_slot[lead_packet[k]] != result_slot[first_pk])
+          other_pk = lead_packet[k];
+      turnaround = result_head_cycle[second_pk] - result_head_cycle[first_pk] -
+                   2 * case_steps(packet_case[second_pk]) * PHASE_CYCLES;
+      $display("slice %0d slot %0d: N %0d for %0d steps beside N %0d, then N %0d for %0d steps, turnaround %0d cycles",
+               result_slice[first_pk], result_slot[first_pk], case_period(packet_case[first_pk]),
+               case_steps(packet_case[first_pk]), case_period(packet_case[other_pk]),
+               case_period(packet_case[second_pk]), case_steps(packet_case[second_pk]), turnaround);
+      if (case_period(packet_case[first_pk]) == case_period(packet_case[second_pk]))
+        fail($sformatf("slice %0d slot %0d ran period %0d twice", result_slice[first_pk], result_slot[first_pk],
+                       case_period(packet_case[first_pk])));
+      if (other_pk == first_pk || case_period(packet_case[other_pk]) == case_period(packet_case[first_pk]))
+        fail($sformatf("slice %0d slot %0d ran period %0d with no other period beside it", result_slice[first_pk],
+                       result_slot[first_pk], case_period(packet_case[first_pk])));
+      if (packet_head_cycle[second_pk] + READY_LATE > result_head_cycle[first_pk] - RESULT_DELAY)
+        fail($sformatf("slice %0d slot %0d: follower head at cycle %0d may not have been ready when its lead ended",
+                       result_slice[first_pk], result_slot[first_pk], packet_head_cycle[second_pk]));
+    end
+
+    check_error(4'b0000, 4'b0000, "after the monitoring batches");
+    expect_register(BATCHES_IN_ADDR, '1, 4 * slices, "BATCHES_IN after the monitoring batches");
+    expect_register(RESULTS_OUT_ADDR, '1, 4 * slices, "RESULTS_OUT after the monitoring batches");
+  endtask
+
   // OPTIONS AND ORDER
   task automatic run_options();
     int     late;
@@ -2198,6 +2279,8 @@
       run_specials();
     else if (test == "throughput")
       run_throughput();
+    else if (test == "eco_monitor")
+      run_eco_monitor();
     else if (test == "options")
       run_options();
     else if (test == "stall")
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,5 +1,7 @@
 #!/usr/bin/env python3
 
+import argparse
+import dataclasses
 import math
 import random
 import sys
@@ -229,6 +231,41 @@
     return stream_cases(steps)[:4]
 
 
+# DISCRETE MONITORING
+# Twelve leads, one for each slot in the order in which an idle tile fills them (slot 0 of every
+# slice, then slot 1), so that each slice runs two periods side by side. Every lead lasts at
+# least nine steps, so it still runs when its follower arrives, and each follower has another
+# period and begins in the phase in which its lead ends. Option 3 is American, in the money and
+# knocked out at the last nodes of the sweep, whose tokens are still in the backward engine when
+# the follower begins.
+
+def monitor_options(direction, barrier, american):
+    if direction == CALL:
+        return [(95.0, american, DOWN, barrier), (100.0, False, UP, 255 - barrier),
+                (105.0, american, NONE, 0), (60.0, True, DOWN, 2)]
+    return [(105.0, american, UP, barrier), (100.0, False, DOWN, 255 - barrier),
+            (95.0, american, NONE, 0), (140.0, True, UP, 253)]
+
+
+def eco_monitor_cases():
+    """Leads, then followers, as (period, steps, direction)."""
+    plan = [(16, 33, CALL), (16, 17, PUT), (16, 15, CALL), (1, 13, PUT), (7, 15, CALL), (2, 9, PUT),
+            (1, 33, PUT), (3, 17, CALL), (5, 15, PUT), (4, 13, CALL), (9, 27, PUT), (6, 12, CALL),
+            (1, 2, PUT), (1, 2, CALL), (1, 1, PUT), (16, 1, CALL), (1, 2, PUT), (1, 2, CALL),
+            (16, 2, CALL), (1, 2, PUT), (16, 2, CALL), (1, 1, PUT), (16, 2, CALL), (16, 1, PUT)]
+    cases = []
+    for number, (period, steps, direction) in enumerate(plan):
+        options = monitor_options(direction, 90 + 3 * number, number % 3 != 2)
+        cases.append(batch(steps, direction, options, sigma=0.2 + 0.02 * (number % 5), rate=0.05, dx=0.002,
+                           monitor=period - 1))
+    return cases
+
+
+def period_one_cases():
+    """The workload with every monitoring field zero, so N = 1 throughout."""
+    return [(dataclasses.replace(descriptor, monitor=0), prices) for descriptor, prices in workload_cases()]
+
+
 # OUTPUT
 # Each file in tests/cases/ starts with a comment line, then an index line with the magic word
 # 0x46445043 in w0, the batch count in w1 and the lines per batch in w2. Each batch follows as
@@ -236,10 +273,10 @@
 # are zero, and the testbench writes its own into the input head beat. The expected head beat
 # holds zero in its tag, slice and slot fields.
 
-def records(cases, rng, noisy):
+def records(cases, rng, noisy, eco):
     lines = []
     for number, (descriptor, prices) in enumerate(cases):
-        results, invalid, overflow = model.price_batch(descriptor, prices)
+        results, invalid, overflow = model.price_batch(descriptor, prices, eco)
         words = model.result_words(results)
         beats = packets.batch_packet(descriptor, prices)
         if noisy(number):
@@ -251,25 +288,49 @@
     return lines
 
 
-def write(name, cases, noisy):
+def write(name, cases, noisy, eco=False):
     rng = random.Random(name)
     print(f"{name}:")
-    body = records(cases, rng, noisy)
+    body = records(cases, rng, noisy, eco)
     index = MAGIC | len(cases) << 32 | (packets.BATCH_BEATS + packets.RESULT_BEATS) << 64
     path = ROOT / "tests" / "cases" / f"{name}.hex"
+    path.parent.mkdir(exist_ok=True)
     with open(path, "w") as out:
         out.write("// generated by tests/gen_cases.py\n")
         for value in [index] + body:
             out.write(f"{value:064x}\n")
 
 
+def check_monitor_cases(name, cases):
+    """A period of 1 must price as the base revision, and every longer one must not."""
+    for number, (descriptor, prices) in enumerate(cases):
+        eco = model.price_batch(descriptor, prices, eco=True)
+        base = model.price_batch(descriptor, prices, eco=False)
+        if (eco == base) != (descriptor.monitor == 0):
+            sys.exit(f"{name} case {number}: period {descriptor.monitor + 1}, "
+                     f"{'same as' if eco == base else 'differs from'} the base revision")
+
+
 def main():
-    write("short", short_cases(), lambda n: n % 2 == 1)
-    write("workload", workload_cases(), lambda n: n % 4 == 3)
-    write("specials", specials_cases(), lambda n: n % 3 == 1)
-    write("mixed", mixed_cases(), lambda n: n == 1)
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--eco", action="store_true", help="expected results of the ECO revision")
+    eco = parser.parse_args().eco
+
+    write("short", short_cases(), lambda n: n % 2 == 1, eco)
+    write("workload", workload_cases(), lambda n: n % 4 == 3, eco)
+    write("specials", specials_cases(), lambda n: n % 3 == 1, eco)
+    write("mixed", mixed_cases(), lambda n: n == 1, eco)
     for steps in THROUGHPUT_STEPS:
-        write(f"throughput_{steps}", throughput_cases(steps), lambda n: n % 2 == 1)
+        write(f"throughput_{steps}", throughput_cases(steps), lambda n: n % 2 == 1, eco)
+
+    monitor = eco_monitor_cases()
+    check_monitor_cases("eco_monitor", monitor)
+    write("eco_monitor", monitor, lambda n: n % 4 == 1, eco=True)
+
+    # With N = 1 the ECO revision must give the base revision's results, which the file holds.
+    one = period_one_cases()
+    check_monitor_cases("period_one/workload", one)
+    write("period_one/workload", one, lambda n: n % 4 == 3, eco=False)
 
 
 if __name__ == "__main__":
--- a/tests/gen_slice_cases.py
+++ b/tests/gen_slice_cases.py
@@ -147,7 +147,7 @@
 
     def __init__(self, name, slot, steps, direction, options, coefficients=None, spacing=0.03,
                  order="plain", gap=4, not_before=FIRST_LOAD, start_not_before=0, noise=False, seed=1,
-                 prices=None, factors=None):
+                 prices=None, factors=None, monitor=0, eco=False):
         coefficients = coefficients or crank_nicolson(0.04, 0.25, 0.01, spacing)
         self.name = name
         self.slot = slot
@@ -156,7 +156,7 @@
         self.not_before = not_before
         self.start_not_before = start_not_before
         self.random = random.Random(seed)
-        self.descriptor = Descriptor(steps=steps, direction=direction, options=options,
+        self.descriptor = Descriptor(steps=steps, direction=direction, options=options, monitor=monitor,
                                      **{key: value if isinstance(value, int) else bits(value)
                                         for key, value in coefficients.items()})
         self.prices = prices or log_grid(spacing)
@@ -165,7 +165,7 @@
         else:
             self.m, self.factor_invalid, self.factor_overflow = factors, False, False
         results, self.invalid, self.overflow = fdp_model.price(
-            self.descriptor, self.prices, self.m, self.factor_invalid, self.factor_overflow)
+            self.descriptor, self.prices, self.m, self.factor_invalid, self.factor_overflow, eco)
         self.words = [slot << 31 | int(self.overflow) << 1 | int(self.invalid)] + fdp_model.result_words(results)
         loads = slice_loads(slot, self.descriptor, self.prices, self.m, self.factor_invalid, self.factor_overflow)
         if noise:
@@ -392,7 +392,7 @@
         raise RuntimeError(f"{name}: {label}: schedule {len(own)} records, model {len(model)}")
 
 
-def write_case(name, segments, ready_changes, checked_reset=False):
+def write_case(name, segments, ready_changes, checked_reset=False, eco=False):
     """segments: (batches, cut) pairs, where cut is the cycle at which rst_n falls, None for the last.
     With checked_reset, the outputs are also checked while rst_n is low."""
     ready = ReadyPattern(ready_changes)
@@ -412,7 +412,7 @@
             raise RuntimeError(f"{name}: load while rst_n is low")
 
         # reference trace for the same loads and res_ready
-        trace = SliceModel().run(plan.loads, shifted, None if cut is None else horizon - 1)
+        trace = SliceModel(eco).run(plan.loads, shifted, None if cut is None else horizon - 1)
         words = [(c, d, bool(last)) for c, d, last in trace.words]
         free = [(c, value) for c, value in trace.free if cut is None or c < horizon]
         compare(name, "words", [(c, d, bool(last)) for c, d, last in plan.words], words)
@@ -601,6 +601,48 @@
     write_case("reset_last", [(batches(), cut), ([], None)], ready, checked_reset=True)
 
 
+def run_monitor():
+    # ECO revision. Option 3 is in the money and knocked out at the last nodes of the sweep. The
+    # first batch's last step is a monitoring step in slot 1 and not in slot 0, and the successor,
+    # which begins in the phase in which that batch ends, has the opposite at its first step, so
+    # a count sampled too late shows in those nodes. The slots run periods 16 and 5 side by side.
+    call = [option(95.0, american=True, side=SIDE_DOWN, barrier=120), option(100.0, side=SIDE_UP, barrier=150),
+            option(105.0, american=True), option(60.0, american=True, side=SIDE_DOWN, barrier=2)]
+    put = [option(105.0, american=True, side=SIDE_UP, barrier=140), option(100.0, side=SIDE_DOWN, barrier=100),
+           option(95.0, american=True), option(140.0, american=True, side=SIDE_UP, barrier=253)]
+    batches = [
+        Batch("period16", 0, 17, CALL, call, spacing=0.002, monitor=15, eco=True),
+        Batch("period5", 1, 5, PUT, put, spacing=0.002, monitor=4, eco=True, order="interleaved"),
+        Batch("period1", 0, 2, PUT, put, spacing=0.002, monitor=0, eco=True, noise=True, seed=31),
+        Batch("after5", 1, 3, CALL, call, spacing=0.002, monitor=15, eco=True, order="shuffled", seed=32),
+    ]
+    write_case("monitor", [(batches, None)], [(0, READY_HIGH, 0)], eco=True)
+
+
+def run_period16():
+    # ECO revision, N = 16 at 33, 1 and 15 steps, with the options of the run monitor. Slot 0 has
+    # monitoring steps 16 and 32 and then a 2-step batch with N = 1, whose count must be loaded
+    # anew. Slot 1 clamps only the payoff in a 1-step batch, then runs 15 steps without a
+    # monitoring step, which a count carried over from the first batch would reach at step 15.
+    call = [option(95.0, american=True, side=SIDE_DOWN, barrier=120), option(100.0, side=SIDE_UP, barrier=150),
+            option(105.0, american=True), option(60.0, american=True, side=SIDE_DOWN, barrier=2)]
+    put = [option(105.0, american=True, side=SIDE_UP, barrier=140), option(100.0, side=SIDE_DOWN, barrier=100),
+           option(95.0, american=True), option(140.0, american=True, side=SIDE_UP, barrier=253)]
+    batches = [
+        Batch("long16", 0, 33, CALL, call, spacing=0.002, monitor=15, eco=True),
+        Batch("one16", 1, 1, PUT, put, spacing=0.002, monitor=15, eco=True, order="interleaved"),
+        Batch("after_long", 0, 2, PUT, put, spacing=0.002, monitor=0, eco=True, noise=True, seed=41),
+        Batch("fifteen16", 1, 15, CALL, call, spacing=0.002, monitor=15, eco=True, order="shuffled", seed=42),
+    ]
+    for batch in batches:
+        prices = [fdp_model.price(batch.descriptor, batch.prices, batch.m, batch.factor_invalid,
+                                  batch.factor_overflow, eco) for eco in (False, True)]
+        if (prices[0] == prices[1]) != (batch.descriptor.monitor == 0):
+            raise RuntimeError(f"period16: {batch.name} prices {'as' if prices[0] == prices[1] else 'unlike'} "
+                               "the base revision")
+    write_case("period16", [(batches, None)], [(0, READY_HIGH, 0)], eco=True)
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("runs", nargs="*")
