name = "koala_mie"
include = ["signoff/koala_mie.limits.toml", "signoff/koala_mie.common.toml", "signoff/koala_mie.power.toml"]

# partition views from their own runs
[[macro]]
name = "koala_bank"
lef = "build/flow/koala_bank/results/asap7/koala_bank/eco/koala_bank.lef"
gds = "build/flow/koala_bank/results/asap7/koala_bank/eco/6_final.gds"
lib = { slow = "build/flow/koala_bank/results/asap7/koala_bank/eco/koala_bank_slow.lib", fast = "build/flow/koala_bank/results/asap7/koala_bank/eco/koala_bank_fast.lib" }

[[macro]]
name = "koala_mac"
lef = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac.lef"
gds = "build/flow/koala_mac/results/asap7/koala_mac/base/6_final.gds"
lib = { slow = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac_slow.lib", fast = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac_fast.lib" }
