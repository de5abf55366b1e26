source flow/settings.tcl
set_thread_count $late_thread_count
source_repair_hook

read_db $build_dir/5_cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $dont_use
apply_padding
file mkdir $build_dir/reports

# Trunk nets that feed clock gates count as leaves for the clock layers
# above, so the hook holds every trunk net to its layers with the router's
# own command.
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# The router writes the congestion report only where some gcell is full,
# so a missing report counts none.
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build_dir/reports/6_congestion.rpt
global_route {*}$global_route_options -verbose -congestion_report_file $build_dir/reports/6_congestion.rpt
puts "congested gcells after global route: [congested_gcells $build_dir/reports/6_congestion.rpt]"
estimate_parasitics -global_routing
report_modes

# repair on global routes
global_route -start_incremental
repair_design
repair_setup route $route_setup_margin
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_modes

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas

# fill
# Only filler cells go into the gaps, since the kit's decap cells break
# Metal1 spacing next to some cells. They go in before detailed routing
# so that the router sees their rails.
filler_placement $fill_cells
check_placement
global_connect

# detailed route
route_trunks_first [file normalize $build_dir/reports/6_route_drc.rpt]
puts "routing violations before repair: [detailed_route_num_drvs]"

# repair on extracted wires
# The routed wires time worse than the global routes, so setup and hold
# are repaired once more on extracted parasitics and the nets that
# changed are routed again. Extraction drops the router's patches, which
# the second route puts back.
extract_parasitics -ext_model_file $extraction_rules
read_corner_parasitics $build_dir/6_routed
foreach corner $corners {
  file delete $build_dir/6_routed_$corner.spef
}
report_modes
remove_fillers
global_route -start_incremental
protect_trunk_loads [trunks_above_layers]
buffer_macro_slew_violators routing
repair_setup extracted $extracted_setup_margin
repair_hold
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
check_placement
global_connect
route_trunks_first [file normalize $build_dir/reports/6_route_drc.rpt]
mend_high_trunks [file normalize $build_dir/reports/6_route_drc.rpt]
puts "routing violations: [detailed_route_num_drvs]"
puts "antenna violations: [check_antennas -report_file $build_dir/reports/6_antenna.rpt]"

write_db $build_dir/6_routed.odb
