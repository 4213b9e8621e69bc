kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# APB CLOCK
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# NETWORK PORTS
[[timing.port]]
name = ["noc_*"]
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]

# APB AND INTERRUPT
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SUSTAINED THROUGHPUT
[[goal]]
figure = "node_updates_per_slice_cycle"
value = "bench_node_updates_per_kcycle / (1000 * bench_slices)"
min = 0.495

# OUTLINE
# The frozen tile outline, 457.272 x 341.550 um: six slices in two rows, 10 um channels and the spine.
[[goal]]
figure = "die_area_um2"
min = 154620
max = 157740
