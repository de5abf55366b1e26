source flow/settings.tcl
set_thread_count $late_thread_count
source_repair_hook

# ECO on the routed database
# The routing stage's last round repairs timing on extracted wires, not
# the capacitance and slew limits, and placement's logic rebuild can take
# a port's buffer into the logic behind it. This stage mends both on the
# routed design: it buffers each port that meets logic directly, repairs
# the limits on extracted wires, and routes again only the nets that
# changed.
read_db $build_dir/6_routed.odb
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $dont_use
apply_padding
file mkdir $build_dir/reports
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

proc extract_and_report {stem} {
  extract_parasitics -ext_model_file $::extraction_rules
  read_corner_parasitics $stem
  foreach corner $::corners {
    file delete ${stem}_$corner.spef
  }
  report_modes
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

puts "eco: before"
extract_and_report $build_dir/6_eco_before

remove_fillers
global_route -start_incremental
protect_trunk_loads [trunks_above_layers]

# port buffers
set port_buffers {}
foreach port [unbuffered_ports $held_test_controls] {
  set cell [expr {[get_property [get_ports $port] direction] eq "input" ? $port_input_buffer : $port_buffer}]
  set buffer [insert_buffer -buffer_cell $cell -net $port \
    -buffer_name ${port}_port -net_name ${port}_port]
  lappend port_buffers $buffer
  puts "eco: port $port buffered by [get_full_name $buffer]"
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}

# capacitance and slew limits on extracted wires
# The repair sees the wires before the changed nets are routed again, so
# a buffer that it adds can drive more than its limit once they are. It
# keeps a tenth of each capacitance limit in hand.
repair_design -cap_margin $eco_cap_margin_percent

buffer_macro_slew_violators eco

# setup and hold on extracted wires
# Signal nets routed round the held trunks in the routing stage's last
# round can come out longer than their global routes, so setup is
# repaired once more on the extracted wires, then hold.
repair_setup eco $eco_setup_margin
repair_hold

detailed_placement
global_route -end_incremental
filler_placement $fill_cells
check_placement
global_connect
route_trunks_first [file normalize $build_dir/reports/6_eco_drc.rpt]
mend_high_trunks [file normalize $build_dir/reports/6_eco_drc.rpt]
puts "routing violations: [detailed_route_num_drvs]"
puts "antenna violations: [check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt]"

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/6_eco.odb

puts "eco: after"
extract_and_report $build_dir/6_eco_after
set unbuffered [unbuffered_ports $held_test_controls]
puts "eco: ports without a buffer: [llength $unbuffered] $unbuffered"
