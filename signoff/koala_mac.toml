include = "signoff/koala_mac.limits.toml"
design = "designs/koala_mac.json"

[files]
synth = "build/flow/koala_mac/results/asap7/koala_mac/base/1_2_yosys.v"
odb = "build/flow/koala_mac/results/asap7/koala_mac/base/6_final.odb"
gds = "build/flow/koala_mac/results/asap7/koala_mac/base/6_final.gds"

# functional mode, scan controls held off
[[mode]]
name = "func"
sdc = ["flow/koala_mac/koala_mac.sdc", "flow/koala_mac/koala_mac_scan.sdc"]

# scan shift, both clocks at the tester's 5.0 ns
[[mode]]
name = "shift"
sdc = ["flow/koala_mac/koala_mac.sdc", "flow/koala_mac/koala_mac_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

# The bench is the top's, so the SRAMs of the banks need their models.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# partition port budgets, one set per partition type, from the mean clock
# arrival: an input gets half of the period inside, an output 30%
[[timing.port]]
name = "scan_*"
input_pct = [5, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
input_pct = [5, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [5, 50]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
