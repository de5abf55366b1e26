source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/6_final.odb
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(NETLIST)
