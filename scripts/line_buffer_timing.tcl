source flow/settings.tcl
set_thread_count 4
read_db $build_dir/6_final.odb
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

proc pins {pattern} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    puts "line buffer timing: FAIL: no pins match $pattern"
    exit 1
  }
  return $found
}

proc worst {label delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "line buffer timing: FAIL: no path for $label"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-44s %-5s %-4s %+7.3f ns  %s -> %s" $label $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# read registers at the macro pins, into the rotations
set read_registers [pins {u_line_buffer.g_buffer*.u_sram.read_data*/CLK}]
worst "read registers, any endpoint" max slow -from $read_registers
set column_register [pins {u_line_buffer.column_words*/D}]
worst "into the column register" max slow -to $column_register
worst "column register into the column load" max slow -from [pins {u_line_buffer.column_words*/CLK}]

# macro inputs
foreach {label ring} {"west" {0 1 2 3 4} "east" {5 6 7 8 9}} {
  set din {}
  set control {}
  foreach macro $ring {
    lappend din {*}[pins "u_line_buffer.g_buffer\\\[$macro\\\].u_sram.u_macro/A_DIN*"]
    foreach pin {A_MEN A_WEN A_REN A_ADDR*} {
      lappend control {*}[pins "u_line_buffer.g_buffer\\\[$macro\\\].u_sram.u_macro/$pin"]
    }
  }
  foreach {what endpoints} [list "$label ring A_DIN" $din "$label ring enables and address" $control] {
    worst $what max slow -to $endpoints
    worst $what min slow -to $endpoints
    worst $what min fast -to $endpoints
  }
}
puts "line buffer timing: done"
