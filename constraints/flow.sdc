# Ilion-PRS constraints for layout (ps, fF)

# This is the functional mode with the test controls left free. Under case
# analysis the scan enable would cut every scan input from the timer, and the
# flow would never see the hold of the shift paths (one flop's output into the
# next flop's scan input). Free, scan_en and test_mode are also timed to every
# scan flop and clock gate, so both get buffer trees. Sign-off times the three
# modes apart.

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir lookup.sdc]

# Clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
# The chip divides clk_cfg from clk_core with rising edges aligned, so paths
# between the two are timed like any other.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
create_clock -name tck -period 20000 [get_ports tck]
source [file join $constraints_dir margins.sdc]

# Sign-off's extraction has read the clk_cfg tree up to 10 ps later at FF
# than the layout's own, which took 2 ps off the hold of core-to-cfg paths
# that the layout had met with 8 ps. The layout keeps 12 ps more hold on
# the paths between the two clocks.
set_clock_uncertainty -hold 40 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 40 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Interfaces
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir jtag.sdc]

# Test controls and scan ports
# scan_en and test_mode settle a whole tester cycle before they are used, so
# they get the whole core period inside. The scan ports keep the budget of
# functional mode.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 0 $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
set scan_in_ports [get_ports scan_in*]
set scan_out_ports [get_ports scan_out*]
set_input_delay {*}$core_edge -max 500 $scan_in_ports
set_input_delay {*}$core_edge -min 0 $scan_in_ports
set_output_delay {*}$core_edge -max 500 $scan_out_ports
set_output_delay {*}$core_edge -min 0 $scan_out_ports

# Exceptions
source [file join $constraints_dir rule_store.sdc]
