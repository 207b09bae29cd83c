# Database from a small DEF

# read the kit's technology and the cells that test cases use
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef

# convert
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
