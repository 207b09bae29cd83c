include = "signoff/koala_bank.limits.toml"
design = "designs/koala_bank.json"

[files]
synth = "build/flow/koala_bank/results/asap7/koala_bank/base/1_2_yosys.v"
odb = "build/flow/koala_bank/results/asap7/koala_bank/eco/6_final.odb"
gds = "build/flow/koala_bank/results/asap7/koala_bank/eco/6_final.gds"

# functional mode, scan controls held off
[[mode]]
name = "func"
sdc = ["flow/koala_bank/koala_bank.sdc", "flow/koala_bank/koala_bank_scan.sdc"]

# scan shift, both clocks at the tester's 5.0 ns
[[mode]]
name = "shift"
sdc = ["flow/koala_bank/koala_bank.sdc", "flow/koala_bank/koala_bank_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

# SRAM power from the specification, every macro active
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 1.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Every partition has the same test ports. The bank's resets arrive from the
# top's synchronizers, so it has nothing for test_mode to select.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's test ports are common to both partition types, and the bank's resets are bypassed at the top's synchronizers"

# partition port budgets, one set per partition type and port group, from the
# top's flat timing of flow run 67 (the bank's constraints give the same
# figures, in percent of the period from the mean clock arrival)
[[timing.port]]
name = "scan_in*"
input_pct = [-0.1, 48.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_pct = [1.8, 10.3]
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
name = "req_*"
input_pct = [1.9, 45.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "line_*"
input_pct = [0.5, 66.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "seq_*"
input_pct = [3.9, 31.9]
output_pct = [1.7, 27.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_pct = [13.5, 79.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rsp_*"
output_pct = [0.0, 37.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "victim_*"
output_pct = [0.9, 62.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every other port
[[timing.port]]
name = "*"
input_pct = [5, 50]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
