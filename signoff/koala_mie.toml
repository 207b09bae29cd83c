name = "koala_mie"
include = ["signoff/koala_mie.limits.toml", "signoff/koala_mie.common.toml", "signoff/koala_mie.power.toml"]

# partition views from their own runs
[[macro]]
name = "koala_bank"
lef = "build/flow/koala_bank/results/asap7/koala_bank/eco/koala_bank.lef"
gds = "build/flow/koala_bank/results/asap7/koala_bank/eco/6_final.gds"
lib = { slow = "build/flow/koala_bank/results/asap7/koala_bank/eco/koala_bank_slow.lib", typical = "build/flow/koala_bank/results/asap7/koala_bank/eco/koala_bank_typical.lib", fast = "build/flow/koala_bank/results/asap7/koala_bank/eco/koala_bank_fast.lib" }

[[macro]]
name = "koala_mac"
lef = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac.lef"
gds = "build/flow/koala_mac/results/asap7/koala_mac/base/6_final.gds"
lib = { slow = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac_slow.lib", typical = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac_typical.lib", fast = "build/flow/koala_mac/results/asap7/koala_mac/base/koala_mac_fast.lib" }

# AXI4-Lite slave
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "registers are 32-bit words, so the byte offset is not decoded, and the slave grants every protection type the same access"

# reset synchronizers, two stages in the released reset's own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.first_stage", "u_core_reset_sync.u_sync.q"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through koala_sync in the clk domain"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.u_sync.first_stage", "u_axi_reset_sync.u_sync.q"]
modes = ["func"]
reason = "axi_rst_n is asserted asynchronously and released through koala_sync in the axi_clk domain"

# Each response's bit 0 is constant, since the slave answers OKAY (00) or
# SLVERR (10) only. Synthesis split each response register into that constant
# and a flop of bit 1, which lost the register's name (_8140_ and _8141_ in
# the synthesized netlist), so the comparison pairs bit 1 by its random runs.
[[retimed]]
registers = ["u_axi_regs.s_axi_bresp[1]", "u_axi_regs.s_axi_rresp[1]"]
reason = "synthesis splits off the constant bit 0 of each AXI response register and leaves bit 1 without its name"
