source flow/settings.tcl
set_thread_count $late_thread_count

# ECO on release 1.4's routed layout
# The scan enable gets a port buffer and the qualifier with test_mode, and
# every load of the scan_en port net moves to the qualifier's output. Only
# the two new cells are placed, in free sites beside the scan_en pin, and
# only the changed nets are routed again.
read_db $::env(BASE_DB)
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

set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set test_port [$block findBTerm test_mode]
set scan_net [$scan_port getNet]
set test_net [$test_port getNet]

# the qualifier must not exist yet
foreach iterm [$scan_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $scan_enable_cell} {
    error "scan enable: [[$iterm getInst] getName] already qualifies scan_en"
  }
}
set loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 0} {
  error "scan enable: the scan_en port net has no load"
}
puts "scan enable: [llength $loads] loads on the scan_en port net: [lmap iterm $loads {$iterm getName}]"

# cells of each row, by the row's origin
# Fillers are kept apart, because a new cell may only replace fillers.
set fill_masters $fill_cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {[$master getName] in $fill_masters} {
    lappend row_fillers($y) $inst
    set known_filler([$inst getName]) 1
  } else {
    lappend row_cells($y) [list [$box xMin] [$box xMax]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [[$blockage getBBox] getBox]
}

# The nearest window of free sites to a point in which the cell fits with
# one more site on each side, so that it never stands next to a padded
# cell. Sites already taken by an earlier call are left out.
proc free_window {width x_target y_target taken} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set spans [expr {[info exists ::row_cells($row_y)] ? $::row_cells($row_y) : {}}]
    foreach window $taken {
      lassign $window x0 x1 y
      if {$y == $row_y} {
        lappend spans [list $x0 $x1]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set gap_start [$row_box xMin]
    foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $span span_start span_end
      set low [expr {$gap_start + $site}]
      set high [expr {$span_start - $site - $width}]
      if {$high >= $low} {
        set x [expr {min(max($x_target - $width / 2, $low), $high)}]
        set x [expr {$row_x + int(ceil(double($x - $row_x) / $site)) * $site}]
        if {$x > $high} {
          set x [expr {$x - $site}]
        }
        set distance [expr {abs($x + $width / 2 - $x_target) + abs($row_y - $y_target)}]
        set blocked 0
        foreach box $::blockages {
          if {$x < [$box xMax] && $x + $width > [$box xMin] && $row_y < [$box yMax] && $row_y + [$row_box dy] > [$box yMin]} {
            set blocked 1
          }
        }
        if {$x >= $low && !$blocked && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $x $row_y [$row getOrient]]
        }
      }
      set gap_start [expr {max($gap_start, $span_end)}]
    }
  }
  if {$best eq {}} {
    error "scan enable: no free window of [expr {$width + 2 * $site}] dbu"
  }
  return [lrange $best 1 end]
}

global_route -start_incremental

# port buffer and qualifier
set buffer_master [[ord::get_db] findMaster $port_buffer]
set qualifier_master [[ord::get_db] findMaster $scan_enable_cell]
lassign [$scan_port getFirstPinLocation] found pin_x pin_y
set taken {}
set new_cells {}
set removed_fillers {}
foreach {name master} [list scan_en_buffer $buffer_master $scan_enable_instance $qualifier_master] {
  set width [$master getWidth]
  lassign [free_window $width $pin_x $pin_y $taken] x y orient
  lappend taken [list $x [expr {$x + $width}] $y]

  # fillers under the new cell
  if {[info exists row_fillers($y)]} {
    foreach filler $row_fillers($y) {
      set box [$filler getBBox]
      if {[$box xMin] < $x + $width && [$box xMax] > $x} {
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
      }
    }
    set row_fillers($y) [lmap filler $row_fillers($y) {
      expr {[catch {$filler getName}] ? [continue] : $filler}
    }]
  }

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  puts [format "scan enable: %s (%s) at %.2f %.2f %s" $name [$master getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] $orient]
}
lassign $new_cells buffer qualifier
puts "scan enable: fillers removed: [llength $removed_fillers] $removed_fillers"

# connections
set buffered_net [odb::dbNet_create $block scan_en_port]
set qualified_net [odb::dbNet_create $block $scan_enable_net]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $qualified_net
}
[$buffer findITerm A] connect $scan_net
[$buffer findITerm X] connect $buffered_net
[$qualifier findITerm A] connect $buffered_net
[$qualifier findITerm B] connect $test_net
[$qualifier findITerm X] connect $qualified_net
set_dont_touch [list [get_cells scan_en_buffer] [get_cells $scan_enable_instance]]

# The nets whose pins changed are routed anew.
set changed [list $scan_net $test_net $buffered_net $qualified_net]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# legalization of the new cells alone
set held_status {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    lappend held_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set placed [lmap inst $new_cells {$inst getLocation}]
detailed_placement
foreach {inst status} $held_status {
  $inst setPlacementStatus $status
}
foreach inst $new_cells location $placed {
  if {[$inst getLocation] ne $location} {
    error "scan enable: legalization moved [$inst getName] from $location to [$inst getLocation]"
  }
}

global_route -end_incremental
filler_placement $fill_cells
check_placement
global_connect
set added_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters && ![info exists known_filler([$inst getName])]} {
    lappend added_fillers [$inst getName]
  }
}
puts "scan enable: fillers added: [llength $added_fillers] $added_fillers"
route_trunks_first [file normalize $build_dir/reports/6_scan_enable_drc.rpt]
mend_high_trunks [file normalize $build_dir/reports/6_scan_enable_drc.rpt]
puts "routing violations: [detailed_route_num_drvs]"
puts "antenna violations: [check_antennas -report_file $build_dir/reports/6_scan_enable_antenna.rpt]"

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build_dir/6_scan_enable.odb

# checks on extracted wires
extract_parasitics -ext_model_file $extraction_rules
read_corner_parasitics $build_dir/6_scan_enable
foreach corner $corners {
  file delete $build_dir/6_scan_enable_$corner.spef
}
report_modes
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
set unbuffered [unbuffered_ports $held_test_controls]
puts "scan enable: ports without a buffer: [llength $unbuffered] $unbuffered"
if {[llength $unbuffered] > 0} {
  file delete $build_dir/6_scan_enable.odb
  error "scan enable: ports without a buffer: $unbuffered"
}
