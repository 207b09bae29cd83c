name = "koala_mie"
include = ["signoff/koala_mie.limits.toml", "signoff/koala_mie.common.toml"]

# Before the partitions are placed the top is judged without their views, as
# black boxes with the ports of their RTL.
[[macro]]
name = "koala_bank"

[[macro]]
name = "koala_mac"
