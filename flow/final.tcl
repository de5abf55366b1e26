source flow/settings.tcl
set_thread_count $late_thread_count

read_db $::env(FINAL_START)
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# final database
# Everything is written ahead of extraction, which drops the router's
# patches from the database.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc
write_abstract_lef -bloat_factor $abstract_bloat $build_dir/6_final.lef

# parasitics
extract_parasitics -ext_model_file $extraction_rules
read_corner_parasitics $build_dir/6_final

# timing
report_modes
foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set report $build_dir/reports/6_final_$mode.rpt
  report_checks -path_delay max -corner $setup_corner -group_path_count 5 -digits 3 > $report
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_clock_skew -corner $corner -digits 3 >> $report
    report_clock_latency -corner $corner -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_design_area
