# Deliberately bad constraints for flow/scripts/ci_checks.tcl: the outputs
# have no delay, and one constraint names a port that does not exist.
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk 500 [all_inputs -no_clocks]
set_input_delay -clock clk 500 [get_ports hart_request_valid]
