# Constraints that limit the transition on clock paths

create_clock -name clk -period 1111 [get_ports clk]

# The tree must meet 60 ps at every clock pin.
set_max_transition 60 \
  -clock_path [all_clocks]
