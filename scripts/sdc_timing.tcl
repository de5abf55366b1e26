source flow/settings.tcl
set_thread_count $thread_count
set output_path $::env(SDC_TIMING)

define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_final.odb
foreach corner $view_corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMED_SDC)

# worst slack at every corner, then at every port
set output [open $output_path w]
foreach corner $view_corners {
  puts $output [format "%s setup %.4f hold %.4f setup_tns %.4f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -max -corner $corner]]
}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}] ] {
  set object [get_ports $port]
  puts $output [format "input %s setup %.4f hold %.4f" $port [get_property $object slack_max] [get_property $object slack_min]]
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set object [get_ports $port]
  puts $output [format "output %s setup %.4f hold %.4f" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $output
puts "sdc timing: $::env(TIMED_SDC) in $output_path"
