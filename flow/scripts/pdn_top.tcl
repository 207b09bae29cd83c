# Top power grid

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own cells get rails on M1 and M2 and straps on M5 and M6, which
# the partitions' obstructions cut. M7 straps cross every partition's M6 supply
# pins, and an M8 and M9 mesh carries the supply from the bumps, which stand
# 40 um apart on M9. The mesh uses the widest strap that the layers allow.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.6 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the M6 to M7 cuts 78 nm apart and the M8 to M9 cuts 114 nm apart,
# because the default via arrays break the cut spacing rules there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# MAC partition joined from the M7 straps onto its M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {koala_mac} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Banks get M7 straps of their own at twice the top's density, since the top
# routes no signal over a partition. A bank draws about 48 mW, and with the
# top's M7 straps and M8 and M9 straps of 1.6 um every 20 um its pins dropped
# 5.3% (flow run 42). An estimate on run 42's floorplan gave 1.0% with these
# straps and with each bump's pad feeding the straps under it.
# The west banks stand 0.64 um inside the core's edge, and without a halo to
# cover that sliver pdngen could not repair the M6 channel left there.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {koala_bank} -halo {0.64 0 0 0}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8}
