source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set output_path $::env(PORT_TIMING)

define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
read_spef -corner $corner $build_dir/6_final_$corner.spef
set ::clock_tree_built 1

# The ports are timed as a block model sees them: every port delay at
# zero from the clock edge at its own port, without a driving cell, and
# with no clock uncertainty. Each port keeps the clock that the
# constraints give it.
set port_clocks {}
proc record_port_delay {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set ::port_clocks [get_full_name $port] $clock
  }
}
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename $command constraints_$command
}
proc set_input_delay {args} {
  record_port_delay {*}$args
}
proc set_output_delay {args} {
  record_port_delay {*}$args
}
proc set_driving_cell {args} {}
read_sdc $func_sdc
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename $command {}
  rename constraints_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_drive 0 [all_inputs]
dict for {name clock} $port_clocks {
  if {[get_property [get_ports $name] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# derates as in the constraints, then none
set output [open $output_path w]
foreach derate {constraints none} {
  if {$derate eq "none"} {
    foreach {timing kind} {-early -cell_delay -late -cell_delay -early -net_delay -late -net_delay} {
      set_timing_derate $timing $kind 1.0
    }
  }
  foreach name [lsort -dictionary [dict keys $port_clocks]] {
    set port [get_ports $name]
    set clock [dict get $port_clocks $name]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
      puts $output [format "%s input %s %s period %.5f setup_slack %.5f hold_slack %.5f" $derate $name $clock \
        $period [get_property $port slack_max] [get_property $port slack_min]]
    } else {
      puts $output [format "%s output %s %s period %.5f late %.5f %.5f early %.5f %.5f" $derate $name $clock $period \
        [get_property $port arrival_max_rise] [get_property $port arrival_max_fall] \
        [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
    }
  }
}
close $output
puts "port timing: [dict size $port_clocks] ports at $corner in $output_path"
