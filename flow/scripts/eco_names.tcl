# Clock pad names of an ECO database

read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(KOALA_SCRIPTS)/clock_pad_names.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
