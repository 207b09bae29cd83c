# Koala-MIE MAC partition limits

kind = "block"
kit = "asap7"

# twice the partition's estimate of 20,000 cells
cells = 40000

# partition share of the 3% static drop, the top takes the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# outline at RTL freeze from 52% utilization, 147.96 x 39.96 um
[[goal]]
figure = "die_area_um2"
max = 5913
