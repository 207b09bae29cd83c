# Constraints of the small top, with a period shorter than the inverter chain

create_clock -name clk -period 40 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
