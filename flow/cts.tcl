source flow/settings.tcl
set_thread_count $late_thread_count
source_repair_hook

read_db $build_dir/4_placed.odb
read_corners
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $dont_use
apply_padding

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# sram clock pins off the tree
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    [$inst findITerm $sram_clock_pin] disconnect
    lappend srams $inst
  }
}

# tree
# The tree builder puts no rule on its nets. The trunk rule goes on by
# query below, once repair has settled the tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_input {driver} {
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# sram branches
# Each branch taps the free-running net that clocks the capture gate of
# the macro's read registers, and gets buffers until it arrives about
# the lead ahead of them.
foreach macro $srams {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {[string match $sram_read_pin* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend registers [[$load getInst] findITerm CLK]
        }
      }
    }
  }
  set total 0.0
  foreach clock_pin $registers {
    set total [expr {$total + [late_arrival $clock_pin]}]
  }
  set target [expr {$total / [llength $registers] - $sram_clock_lead}]

  set net [[lindex $registers 0] getNet]
  set gated 0
  while {!$gated} {
    set driver [net_driver $net]
    set gated [regexp $clock_gate_pattern [[[$driver getInst] getMaster] getName]]
    set net [[driver_input $driver] getNet]
  }
  while {[llength [$net getITerms]] > $clock_cluster_size} {
    set net [[driver_input [net_driver $net]] getNet]
  }

  set pin [$macro findITerm $sram_clock_pin]
  $pin connect $net
  set box [$pin getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$macro_box yMax]} {
    set y [expr {[$macro_box yMax] / double($dbu) + $macro_halo + 2.0}]
  } else {
    set y [expr {[$macro_box yMin] / double($dbu) - $macro_halo - 6.0}]
  }
  regexp {g_buffer\\?\[([0-9]+)\\?\]} [$macro getName] -> index
  set arrival [late_arrival $pin]
  set stages 0
  while {$stages < $sram_clock_stages_max} {
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [pin_name $pin]] \
      -location [list $x $y] -buffer_name sram${index}_clock -net_name sram${index}_clock
    incr stages
    estimate_parasitics -placement
    set previous $arrival
    set arrival [late_arrival $pin]
    if {$target - $arrival < ($arrival - $previous) / 2} {
      break
    }
  }
  puts [format "sram %d branch: tap %s, %d stages, arrival %.3f ns, read registers %.3f ns, lead %.3f ns" \
    $index [$net getName] $stages $arrival [expr {$target + $sram_clock_lead}] [expr {$target + $sram_clock_lead - $arrival}]]
}

# timing after the tree
# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_setup cts $cts_setup_margin
repair_hold

# trunk cells clear of the metal4 straps
# A trunk pin under a Metal4 strap cannot take its via stack straight up,
# so the router steps aside on Metal3. Such cells move sideways until each
# pin keeps the clearance from every strap, and stay there while the rest
# is legalized.
set strap_layer [[ord::get_db_tech] findLayer Metal4]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set clearance [expr {round($trunk_strap_clearance * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc under_strap {inst x} {
  lassign [$inst getLocation] x_now
  set dx [expr {$x - $x_now}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    foreach strap $::straps {
      lassign $strap x0 y0 x1 y1
      if {[$box yMax] >= $y0 && [$box yMin] <= $y1
          && [$box xMax] + $dx > $x0 - $::clearance && [$box xMin] + $dx < $x1 + $::clearance} {
        return 1
      }
    }
  }
  return 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
# fixed cells with the padding around them
set padding [expr {$padding_sites * $site_width}]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_spans([$box yMin]) [list [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]]
  }
}
proc overlaps_held {inst x} {
  lassign [$inst getLocation] - y
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  set inside 0
  foreach span [expr {[info exists ::row_spans($y)] ? $::row_spans($y) : {}}] {
    lassign $span x0 x_end
    if {$x >= $x0 && $x1 <= $x_end} {
      set inside 1
    }
  }
  if {!$inside} {
    return 1
  }
  foreach span [expr {[info exists ::fixed_spans($y)] ? $::fixed_spans($y) : {}}] {
    lassign $span x0 x_end
    if {$x < $x_end && $x0 < $x1} {
      return 1
    }
  }
  foreach other [expr {[info exists ::held_in_row($y)] ? $::held_in_row($y) : {}}] {
    lassign [$other getLocation] ox
    if {$other ne $inst && $x < $ox + [[$other getMaster] getWidth] && $ox < $x1} {
      return 1
    }
  }
  return 0
}

# The tree's cells are legalized first, so that every trunk cell has its
# final row before it is moved off a strap and held.
detailed_placement
set trunk_cells {}
foreach net [clock_trunk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists seen($inst)] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set seen($inst) 1
    lappend trunk_cells $inst
    lappend held_in_row([lindex [$inst getLocation] 1]) $inst
  }
}
# The search goes along the cell's own row first, then one and two rows
# up and down, since a wide root buffer in a channel between macros found
# no place in its row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set stuck 0
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  if {![under_strap $inst $x]} {
    continue
  }
  set found 0
  foreach rows {0 1 -1 2 -2} {
    set candidate_y [expr {$y + $rows * $row_height}]
    if {$rows != 0} {
      $inst setLocation $x $candidate_y
    }
    for {set step [expr {$rows == 0 ? 1 : 0}]} {$step <= $trunk_strap_search_sites && !$found} {incr step} {
      foreach sign {1 -1} {
        set candidate [expr {$x + $sign * $step * $site_width}]
        if {![under_strap $inst $candidate] && ![overlaps_held $inst $candidate]} {
          $inst setLocation $candidate $candidate_y
          set found 1
          break
        }
      }
    }
    if {$found} {
      break
    }
  }
  if {$found} {
    incr moved
    if {$candidate_y != $y} {
      puts "trunk cell moved to another row: [$inst getName] from $x $y to $candidate $candidate_y"
      set held_in_row($y) [lsearch -all -inline -not -exact $held_in_row($y) $inst]
      lappend held_in_row($candidate_y) $inst
      $inst setOrient [[lindex [lmap row [$block getRows] {
        expr {[[$row getBBox] yMin] == $candidate_y ? $row : [continue]}
      }] 0] getOrient]
      $inst setLocation $candidate $candidate_y
    }
  } else {
    $inst setLocation $x $y
    incr stuck
  }
}
puts "trunk cells moved clear of metal4 straps: $moved, found no place: $stuck"

# Every trunk cell then stays where it is for the rest of the flow. The
# later legalizations (after each repair and each round of diodes) had
# moved 87 of them in run 14, some under a strap and some after their
# stacks were routed, which the router then mended with jogs below
# Metal4. Any trunk cell whose pin still lies under a strap is listed and
# stops the stage.
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
detailed_placement
set still {}
foreach inst $trunk_cells {
  if {[under_strap $inst [lindex [$inst getLocation] 0]]} {
    lappend still "[$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
  }
}
puts "trunk cells held in place: [llength $trunk_cells]"
puts "trunk cells under a strap: [llength $still]"
foreach line $still {
  puts "  under a strap: $line"
}
if {[llength $still] > 0} {
  error "[llength $still] trunk cells have a pin under a Metal4 strap"
}
check_placement -verbose
global_connect

# trunk rule
set trunk_range [string map {- :} $clock_trunk_layers]
create_ndr -name $clock_trunk_rule -width [list $trunk_range *2] -spacing [list $trunk_range *2]
set trunks [clock_trunk_nets]
foreach net $trunks {
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}
puts "clock trunk nets: [llength $trunks]"

# reports
report_modes
estimate_parasitics -placement
foreach corner $corners {
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}
report_design_area

write_db $build_dir/5_cts.odb
