source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# test controls
# Functional operation holds test_mode low: the resets are released through their synchronisers, never through the test bypass, and the scan enable's qualifier holds the clock gates' test enables and the SRAMs' scan disable off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dsr_common.sdc]

# scan_en is left free in functional operation, where it has no effect. It is timed as a level from the core clock's side, as in the layout flow; its paths end at the qualifier, whose output test_mode holds.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
