# Test constraints for the flat timing check: a 500 ps clock
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 40 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
