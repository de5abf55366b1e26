source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# test controls
# Scan is off in functional operation, so the clock gates take only their own enables and the SRAMs stay enabled.
set_case_analysis 0 [get_ports scan_en]
# Functional operation releases the resets through their synchronisers, never through the test bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dsr_common.sdc]
