include = "signoff/koala_mie.limits.toml"
design = "design.json"
patience = 3

# axi_clk is clk divided by two at the SoC's clock controller, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/koala_mie/results/asap7/koala_mie/base/1_2_yosys.v"
odb = "build/flow/koala_mie/results/asap7/koala_mie/base/6_final.odb"
gds = "build/flow/koala_mie/results/asap7/koala_mie/base/6_final.gds"

# functional mode, scan controls held off
[[mode]]
name = "func"
sdc = ["flow/koala_mie/koala_mie.sdc"]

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

[[macro]]
name = "koala_bank"
lef = "build/flow/koala_bank/results/asap7/koala_bank/base/koala_bank.lef"
gds = "build/flow/koala_bank/results/asap7/koala_bank/base/6_final.gds"
lib = { slow = "build/flow/koala_bank/results/asap7/koala_bank/base/koala_bank_slow.lib", fast = "build/flow/koala_bank/results/asap7/koala_bank/base/koala_bank_fast.lib" }

[[macro]]
name = "koala_mac"
lef = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac.lef"
gds = "build/flow/koala_mac/results/asap7/koala_mac/base/6_final.gds"
lib = { slow = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac_slow.lib", fast = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac_fast.lib" }
