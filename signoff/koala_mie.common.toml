design = "design.json"
patience = 3

# axi_clk is clk divided by two at the SoC's clock controller, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# the routed top after its timing ECO
[files]
synth = "build/flow/koala_mie/results/asap7/koala_mie/base/1_2_yosys.v"
odb = "build/flow/koala_mie/results/asap7/koala_mie/eco/6_final.odb"
gds = "build/flow/koala_mie/results/asap7/koala_mie/eco/6_final.gds"

# functional mode, scan controls held off
[[mode]]
name = "func"
sdc = ["flow/koala_mie/koala_mie.sdc", "flow/koala_mie/koala_mie_scan.sdc"]

# scan shift, both clocks at the tester's 5.0 ns
[[mode]]
name = "shift"
sdc = ["flow/koala_mie/koala_mie.sdc", "flow/koala_mie/koala_mie_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]


# Port entries for what the specification's entries leave out. The resets are
# asynchronous inputs bounded by a maximum delay.
[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# clock pins
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

# static test controls
[[timing.port]]
name = "test_mode"
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

# scan ports in the functional mode, where scan_en holds the chains still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# functional ports in the shift mode keep their functional delays
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
