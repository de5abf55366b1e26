source flow/settings.tcl
set_thread_count $thread_count
set mode $::env(HANDOFF_MODE)
set output_path $::env(HANDOFF_SDC)
set mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# timing session with every view corner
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

# The constraints are run line by line. Comments are copied, and every
# constraint that a line sets is written with its objects by name, so the
# port budgets come out with the reference pin that the clock arrival
# procedure chose on this layout.
set constraint_commands {
  create_clock create_generated_clock set_propagated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
  set_timing_derate set_case_analysis set_driving_cell set_drive set_load
  set_input_transition set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set written {}

proc object_names {word} {
  if {[llength $word] == 0} {
    return ""
  }
  set kinds {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
      return ""
    }
    dict lappend kinds [sta::object_type $item] $item
  }
  set queries {}
  dict for {kind objects} $kinds {
    switch $kind {
      Port {
        lappend queries "\[get_ports [name_list [port_patterns $objects]]\]"
      }
      Pin {
        lappend queries "\[get_pins [name_list [lmap object $objects {get_full_name $object}]]\]"
      }
      Clock {
        lappend queries "\[get_clocks [name_list [lmap object $objects {get_name $object}]]\]"
      }
      Instance {
        lappend queries "\[get_cells [name_list [lmap object $objects {get_full_name $object}]]\]"
      }
      Net {
        lappend queries "\[get_nets [name_list [lmap object $objects {get_full_name $object}]]\]"
      }
      default {
        error "no query for $kind objects in a constraint"
      }
    }
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[list [join $queries]\]"
}

# Names go in braces as they are, since a pin name of the netlist can hold
# brackets and dollar signs but never a space or a brace.
proc name_list {names} {
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "no plain SDC for the name '$name'"
    }
  }
  return "{[join $names]}"
}

# port names, with a whole bus given as NAME[*]
proc port_patterns {ports} {
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      if {[llength [dict get $bits $bus]] == [llength [get_ports "$bus\[*\]"]]} {
        if {"$bus\[*\]" ni $patterns} {
          lappend patterns "$bus\[*\]"
        }
        continue
      }
    }
    lappend patterns $name
  }
  return $patterns
}

proc record_constraint {command operation} {
  set words [list [lindex $command 0]]
  foreach word [lrange $command 1 end] {
    set query [object_names $word]
    lappend words [expr {$query eq "" ? [list $word] : $query}]
  }
  lappend ::written [join $words]
}

# blank lines only between written lines, one at most
set blank_line 0
proc write_line {line} {
  if {$::blank_line && [tell $::output] > 0} {
    puts $::output ""
  }
  set ::blank_line 0
  puts $::output $line
}

proc copy_constraints {path} {
  set outer [info script]
  info script $path
  set file [open $path]
  set pending ""
  while {[gets $file line] >= 0} {
    if {$pending eq "" && [regexp {^\s*$} $line]} {
      set ::blank_line 1
      continue
    }
    if {$pending eq "" && [regexp {^\s*#} $line]} {
      write_line $line
      continue
    }
    append pending $line "\n"
    if {![info complete $pending]} {
      continue
    }
    set ::written {}
    uplevel #0 $pending
    # a command outside the list above would otherwise be lost
    regexp {^\s*(\S+)} $pending -> first_word
    if {[llength $::written] == 0 && $first_word ni {set source}} {
      error "nothing written for: [string trim $pending]"
    }
    foreach constraint $::written {
      write_line $constraint
    }
    set ::written {}
    set pending ""
  }
  close $file
  info script $outer
}

# Constraint files that a constraint file sources are copied in its place;
# other sourced files, such as the clock arrival procedure, are run only.
rename source run_source
proc source {path} {
  if {[file extension $path] eq ".sdc"} {
    copy_constraints $path
  } else {
    uplevel #0 [list run_source $path]
  }
}

set constraint_commands [lmap command $constraint_commands {
  expr {[info commands $command] eq "" ? [continue] : $command}
}]
foreach command $constraint_commands {
  trace add execution $command enter record_constraint
}
file mkdir [file dirname $output_path]
set output [open $output_path.tmp w]
copy_constraints $mode_sdc
close $output
foreach command $constraint_commands {
  trace remove execution $command enter record_constraint
}
rename source {}
rename run_source source

# mean clock arrival at the registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $view_corners {
    puts [format "mean arrival %s %s %s: %.4f ns" $mode $name $corner [mean_clock_arrival $name $corner]]
  }
}
file rename -force $output_path.tmp $output_path
puts "wrote $output_path"
