source flow/settings.tcl
set_thread_count $late_thread_count
source_repair_hook

# Area recovery on the routed database
# After the ECO stage's repairs, cells that the earlier repairs sized up
# stand on paths with slack to spare. This stage gives each such cell the
# next smaller size of its kind, where the setup slack at its output
# keeps recover_setup_slack on the extracted wires. It leaves alone the
# hold delay cells, the cells of the clock tree, the clock gates, the
# flops, the port buffers, cells under dont_touch, and every cell whose
# hold slack, in either mode at either corner, is under the hold margin
# plus its own delay (the design review, DR-23). Resizing keeps the pins,
# so only the nets of resized cells are routed again. The limits of slew,
# capacitance and fanout are repaired after it, and hold to its margin,
# and the stage stops on any setup below recover_setup_floor at the slow
# corner (DR-22). Where the ECO stage leaves less than that floor, no cell
# is resized and the stage stops on any setup below what it was given.
# Where the repairs after resizing lose the floor, the stage gives every
# size back and keeps the ECO stage's cells.
read_db $build_dir/6_eco.odb
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $dont_use
apply_padding
file mkdir $build_dir/reports
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

proc extract_and_report {stem} {
  extract_parasitics -ext_model_file $::extraction_rules
  read_corner_parasitics $stem
  foreach corner $::corners {
    file delete ${stem}_$corner.spef
  }
  report_modes
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

proc standard_cell_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL}} {
      set total [expr {$total + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$total / $dbu / $dbu}]
}

# Worst setup slack of both modes at the slow corner, and worst hold
# slack of both modes at every corner. The functional constraints are
# left loaded.
proc mode_slacks {} {
  set setup inf
  set hold inf
  foreach sdc [list $::shift_sdc $::func_sdc] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set setup [expr {min($setup, [worst_slack -max -corner $::setup_corner])}]
    foreach corner $::corners {
      set hold [expr {min($hold, [worst_slack -min -corner $corner])}]
    }
  }
  return [list $setup $hold]
}

puts "recover: before"
extract_and_report $build_dir/6_recover_before
set area_before [standard_cell_area]
lassign [mode_slacks] setup_before hold_before
# The slack kept in hand at the slow corner: the guard above the floor,
# or what the ECO stage left if that is less.
set keep [expr {max($recover_setup_floor, min($setup_before, $recover_setup_floor + $recover_setup_guard))}]
puts [format "recover: setup %.3f ns, hold %.3f ns before; keeps %.3f ns of setup" $setup_before $hold_before $keep]
# Where the ECO stage left less setup than the floor, no cell is resized,
# and the stage must only keep what it was given.
set floor [expr {min($recover_setup_floor, $setup_before)}]
if {$setup_before < $recover_setup_floor} {
  set recover_rounds 0
  puts [format "recover: setup is under the floor of %.3f ns, so no cell is resized" $recover_setup_floor]
}
puts [format "recover: standard cells %.0f um2 before" $area_before]

# cell kinds: the sizes of each kind that the flow may use, smallest first
set dont_use_patterns $dont_use
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] ne "CORE" || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> kind size]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend sizes $kind [list [expr {[$master getWidth] * [$master getHeight]}] $name]
    }
  }
}
dict for {kind list} $sizes {
  dict set sizes $kind [lsort -integer -index 0 $list]
}

proc smaller_master {name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> kind size] || ![dict exists $::sizes $kind]} {
    return ""
  }
  set smaller ""
  set area [expr {[[[ord::get_db] findMaster $name] getWidth] * [[[ord::get_db] findMaster $name] getHeight]}]
  foreach entry [dict get $::sizes $kind] {
    if {[lindex $entry 0] < $area} {
      set smaller [lindex $entry 1]
    }
  }
  return $smaller
}

proc pin_of {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The worst hold slack of each cell's pins, in both modes, and the
# cell's slowest input to output delay, from the arrivals at the slow
# corner, which bounds its delay at every corner.
proc hold_slacks {cells} {
  set result [dict create]
  foreach sdc [list $::shift_sdc $::func_sdc] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach inst $cells {
      set worst inf
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [pin_of $iterm]
        if {$pin eq ""} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
      set name [$inst getName]
      if {![dict exists $result $name] || $worst < [dict get $result $name]} {
        dict set result $name $worst
      }
    }
  }
  return $result
}

proc cell_delay {inst} {
  set out_arrival -inf
  set in_arrival inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [pin_of $iterm]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    foreach value [list $arrival $fall] {
      if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set out_arrival [expr {max($out_arrival, $value)}]
      } else {
        set in_arrival [expr {min($in_arrival, $value)}]
      }
    }
  }
  if {$out_arrival == -inf || $in_arrival == inf} {
    return inf
  }
  return [expr {max(0.0, $out_arrival - $in_arrival)}]
}

proc output_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [pin_of $iterm] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# cells that may shrink
proc candidates {} {
  set block [ord::get_db_block]
  set cells {}
  set skipped [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set reason ""
    if {[[$inst getMaster] getType] ne "CORE" || [smaller_master $master] eq ""} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      set reason "dont_touch"
    } elseif {[string match hold* $name] || [string match sg13g2_dlygate* $master]} {
      set reason "hold delay cell"
    } elseif {[regexp $::clock_gate_pattern $master] || [string match {sg13g2_*df*} $master] || [string match {sg13g2_dl*} $master]} {
      set reason "flop, latch or clock gate"
    } elseif {[regexp $::port_buffer_pattern $master] && [regexp {^(input|output)[0-9]+$|_port$} $name]} {
      set reason "port buffer"
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set reason "clock tree"
        }
      }
      if {$reason eq "" && ([string match clk* $name] || [string match sram*_clock* $name])} {
        set reason "clock tree"
      }
    }
    if {$reason ne ""} {
      dict incr skipped $reason
      continue
    }
    lappend cells $inst
  }
  dict for {reason count} $skipped {
    puts "recover: left alone, $reason: $count"
  }
  return $cells
}

remove_fillers
global_route -start_incremental

set resized {}
set original_masters [dict create]
for {set round 1} {$round <= $recover_rounds} {incr round} {
  set cells [candidates]
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set setup_ok {}
  foreach inst $cells {
    if {[output_slack $inst] >= $recover_setup_slack} {
      lappend setup_ok $inst
    }
  }
  set holds [hold_slacks $setup_ok]
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set chosen {}
  set hold_critical 0
  foreach inst $setup_ok {
    set delay [cell_delay $inst]
    if {[dict get $holds [$inst getName]] < $hold_margin + $delay} {
      incr hold_critical
      continue
    }
    lappend chosen [list $inst [[$inst getMaster] getName]]
  }
  puts "recover: round $round, [llength $cells] cells of sizes that shrink, [llength $setup_ok] with setup slack of at least $recover_setup_slack ns, $hold_critical of them near a hold miss, [llength $chosen] resized"
  if {[llength $chosen] == 0} {
    break
  }
  foreach entry $chosen {
    lassign $entry inst master
    replace_cell [$inst getName] [smaller_master $master]
  }

  # Resized cells on paths that fell under the slack kept in hand get
  # their size back, the worst first, until the slow corner keeps it.
  set chosen_names [dict create]
  foreach entry $chosen {
    dict set chosen_names [[lindex $entry 0] getName] [lindex $entry 1]
  }
  for {set pass 1} {$pass <= 20} {incr pass} {
    lassign [mode_slacks] setup hold
    if {$setup >= $keep} {
      break
    }
    set restored 0
    dict for {name master} $chosen_names {
      set inst [[ord::get_db_block] findInst $name]
      if {[output_slack $inst] < $keep} {
        replace_cell $name $master
        dict unset chosen_names $name
        incr restored
      }
    }
    puts [format "recover: round %d pass %d, setup %.3f ns, %d cells given their size back" $round $pass $setup $restored]
    if {$restored == 0} {
      break
    }
  }
  lappend resized {*}[dict keys $chosen_names]
  set original_masters [dict merge $chosen_names $original_masters]
  puts [format "recover: round %d kept %d resized cells, standard cells %.0f um2" $round [dict size $chosen_names] [standard_cell_area]]
}

# limits of slew, capacitance and fanout, then hold to its margin again,
# since a smaller cell loads its driver less
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if {[llength $resized] > 0} {
  repair_design
  repair_hold
}

lassign [mode_slacks] setup hold
puts [format "recover: after resizing, setup %.3f ns at the slow corner, hold %.3f ns" $setup $hold]

# Where the repairs after resizing lose the floor, every size goes back and
# the repairs' buffers come out, which leaves the ECO stage's cells.
if {$setup < $floor && [llength $resized] > 0} {
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      lappend added $name
    } elseif {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
      replace_cell $name [dict get $masters_before $name]
    }
  }
  if {[llength $added] > 0} {
    remove_buffers {*}$added
  }
  set kept [lmap name $added {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
  dict for {name master} $original_masters {
    replace_cell $name $master
  }
  set resized {}
  lassign [mode_slacks] setup hold
  puts [format "recover: repairs after resizing lost the floor; %d sizes given back, %d of %d new buffers removed, setup %.3f ns, hold %.3f ns" \
    [dict size $original_masters] [expr {[llength $added] - [llength $kept]}] [llength $added] $setup $hold]
  foreach name $kept {
    puts "recover: new buffer kept by the removal: $name ([[[$block findInst $name] getMaster] getName])"
  }
}
if {$setup < $floor} {
  error [format "recover: setup %.3f ns is under the floor of %.3f ns" $setup $floor]
}

detailed_placement
global_route -end_incremental
filler_placement $fill_cells
check_placement
global_connect
route_trunks_first [file normalize $build_dir/reports/6_recover_drc.rpt]
mend_high_trunks [file normalize $build_dir/reports/6_recover_drc.rpt]
puts "routing violations: [detailed_route_num_drvs]"
puts "antenna violations: [check_antennas -report_file $build_dir/reports/6_recover_antenna.rpt]"

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/6_recovered.odb

puts "recover: after"
extract_and_report $build_dir/6_recover_after
lassign [mode_slacks] setup hold
set area_after [standard_cell_area]
puts [format "recover: standard cells %.0f um2 after, %.0f um2 recovered in %d resized cells" \
  $area_after [expr {$area_before - $area_after}] [llength $resized]]
puts [format "recover: extracted setup %.3f ns at the slow corner, hold %.3f ns" $setup $hold]
if {$setup < $floor} {
  file delete $build_dir/6_recovered.odb
  error [format "recover: extracted setup %.3f ns is under the floor of %.3f ns" $setup $floor]
}
if {$hold < 0} {
  file delete $build_dir/6_recovered.odb
  error [format "recover: extracted hold %.3f ns is negative" $hold]
}
