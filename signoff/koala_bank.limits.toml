# Koala-MIE bank partition limits

kind = "block"
kit = "asap7"

# twice the partition's planned size, corrected at RTL freeze from 20,000 to
# 43,000 cells at a repack width of 8
cells = 86000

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

# SRAM power, all active
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# outline at RTL freeze from 53% utilization, 142.56 x 156.06 um
[[goal]]
figure = "die_area_um2"
max = 22248
