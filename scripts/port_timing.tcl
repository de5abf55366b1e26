source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set output_path $::env(PORT_TIMING)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}

define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_final.odb
read_spef -corner $corner $build_dir/6_final_$corner.spef
set ::clock_tree_built 1

# The ports are timed as a block model sees them: every port delay at
# zero from the clock edge at its own port, without a driving cell, and
# with no clock uncertainty. Each port keeps the clocks that the
# constraints give it, and a port with two is timed from each alone.
set port_clocks {}
proc record_port_delay {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {![dict exists $::port_clocks $name] || $clock ni [dict get $::port_clocks $name]} {
      dict lappend ::port_clocks $name $clock
    }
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
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename $command {}
  rename constraints_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_drive 0 [all_inputs]
proc set_port_clock {name clock} {
  if {[get_property [get_ports $name] direction] eq "input"} {
    unset_input_delay [get_ports $name]
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    unset_output_delay [get_ports $name]
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}
dict for {name clocks} $port_clocks {
  set_port_clock $name [lindex $clocks 0]
}

# A port with two clocks also reaches the other clock's registers, over
# the crossing's maximum delay, which the model leaves out. Its slack is
# taken at the registers of its own clock, as the model's arcs are.
proc clock_slack {port clock min_max} {
  set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    return inf
  }
  return [get_property [lindex $paths 0] slack]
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
    set clocks [dict get $port_clocks $name]
    foreach clock $clocks {
      if {[llength $clocks] > 1} {
        set_port_clock $name $clock
      }
      set port [get_ports $name]
      set period [get_property [get_clocks $clock] period]
      if {[get_property $port direction] eq "input"} {
        if {[llength $clocks] > 1} {
          set slacks [list [clock_slack $port $clock max] [clock_slack $port $clock min]]
        } else {
          set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
        }
        puts $output [format "%s input %s %s period %.5f setup_slack %.5f hold_slack %.5f" $derate $name $clock \
          $period {*}$slacks]
      } else {
        puts $output [format "%s output %s %s period %.5f late %.5f %.5f early %.5f %.5f" $derate $name $clock $period \
          [get_property $port arrival_max_rise] [get_property $port arrival_max_fall] \
          [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
      }
    }
  }
}
close $output
puts "port timing: [dict size $port_clocks] ports in $mode mode at $corner in $output_path"
