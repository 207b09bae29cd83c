# Koala-MIE top level limits

kind = "block"
kit = "asap7"

# twice the top's own planned size, corrected at RTL freeze from 12,000 to
# 46,000 cells: the sequencer's node table and about 3,000 bits of line storage
cells = 92000

# top share of the 3% static drop, partitions take the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core and register clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# scan shift, both clock ports from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# west request
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# west registers
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east counter
[[timing.port]]
name = "ctr_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east node fetch
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east node read return
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east node writeback
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one verified counter per cycle on node-cache hits
[[goal]]
figure = "bench_hit_counters_per_kcycle"
min = 1000

# hit latency from the west input register to the east output register
[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# outline at RTL freeze, 347.44 x 454.41 um
[[goal]]
figure = "die_area_um2"
max = 157881
