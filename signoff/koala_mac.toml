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

# partition port budgets, one set per partition type and port group, from the
# top's flat timing of flow run 67 (the MAC's constraints give the same
# figures, in percent of the period from the mean clock arrival)
[[timing.port]]
name = "scan_in*"
input_pct = [1.6, 8.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_pct = [0.1, 1.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_pct = [5, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
input_pct = [5, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mac_in_*"
input_pct = [1.6, 34.3]
output_pct = [5.9, 17.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "line_*"
input_pct = [6.5, 56.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "key_*"
input_pct = [-1.0, 11.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_pct = [25.3, 67.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mac_out_*"
output_pct = [0.3, 8.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every other port
[[timing.port]]
name = "*"
input_pct = [5, 50]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
