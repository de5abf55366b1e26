source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set view_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set view_name [expr {$mode eq "func" ? "6_final_$corner" : "6_final_${mode}_$corner"}]
set library_name [expr {$mode eq "func" ? "${design_name}_$corner" : "${design_name}_${mode}_$corner"}]

# One corner a session, since with several loaded the model takes clock
# to output delays from the slowest.
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/6_final_$corner.spef

# The model would count the inputs' driving cell into every arc, the clock
# port's too, so the inputs are driven ideally here.
set_drive 0 [all_inputs]

# The model times each input with every other input at the design's
# transition limit. The ring inputs meet in shared decode gates, so at the
# kit's 2.5 ns a slow neighbour made a setup arc up to 6 ps pessimistic.
# The limit is set to a kit index point, and the views pass it to the chip
# as each pin's max_transition.
set_max_transition 0.6408 [current_design]

write_timing_model -corner $corner -library_name $library_name -cell_name $design_name \
  $build_dir/$view_name.lib
