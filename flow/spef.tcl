source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)

define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb

# The final stage extracts this same database, so the nominal parasitics
# here are the ones that its corners were scaled from.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final_$corner.nominal.spef
write_corner_spef $build_dir/6_final_$corner.nominal.spef $build_dir/6_final_$corner.spef $corner
file delete $build_dir/6_final_$corner.nominal.spef
