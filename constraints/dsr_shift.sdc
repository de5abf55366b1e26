source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# test controls
# The tester drives the register resets straight from the ports in test mode.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dsr_common.sdc]

# scan enable
# The tester switches scan_en between shift and capture cycles, so the scan enable tree to the scan flops, the clock gates and the SRAMs is timed from each clock's side with the scan inputs' budget.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $ring_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
