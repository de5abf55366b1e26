set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# rules
set clock_ports {core_clk ring_clk}
set trunk_layers {Metal4 Metal5}
set clock_buffer_pattern {^sg13g2_(buf|inv)_[0-9]+$}
set clock_gate_pattern {^sg13g2_lgcp_[0-9]+$}
set scan_flop_pattern {^sg13g2_sdf}
set filler_pattern {^sg13g2_fill_[0-9]+$}
set padding_sites 1
set padding_min_inputs 4
set reserved_layer_name Metal5
set reserved_group_tracks 16
set reserved_period_tracks 64

set unreadable {}
proc unreadable {message} {
  lappend ::unreadable $message
  puts "ERROR: $message"
}

# database
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  if {![file readable $source]} {
    puts "ERROR: cannot read $source"
    exit 1
  }
  read_db $source
} else {
  set source build/dsr/6_final.def
  if {[info exists ::env(DEF)]} {
    set source $::env(DEF)
  }
  foreach file [concat $lefs [list $source]] {
    if {![file readable $file]} {
      puts "ERROR: cannot read $file"
      exit 1
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $source
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: no block in $source"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
puts "rule report on $source ([$block getName])"

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc layer_boxes {via layer_name} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
  set opcode($name) [set odb::dbWireDecoder_$name]
}

# The routing of a net as {layer x0 y0 x1 y1 kind length}: kind is wire,
# via (one entry for each metal layer of the via) or patch, and length is
# the centre line of a wire.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set half_width 0
  while {[set op [$decoder next]] != $::opcode(END_DECODE)} {
    set layer [$decoder getLayer]
    if {$op in [list $::opcode(PATH) $::opcode(SHORT) $::opcode(VWIRE)]} {
      set point {}
      set half_width [expr {[$layer getWidth] / 2}]
    } elseif {$op == $::opcode(JUNCTION)} {
      set point [$wire getCoord [$decoder getJunctionValue]]
      set half_width [expr {[$layer getWidth] / 2}]
    } elseif {$op == $::opcode(RULE)} {
      set half_width [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$op == $::opcode(POINT) || $op == $::opcode(POINT_EXT)} {
      if {$op == $::opcode(POINT)} {
        set next [$decoder getPoint]
      } else {
        set next [lrange [$decoder getPoint_ext] 0 1]
      }
      if {[llength $point] == 2 && $point ne $next} {
        lassign $point x0 y0
        lassign $next x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend shapes [list [$layer getName] \
          [expr {min($x0, $x1) - $half_width}] [expr {min($y0, $y1) - $half_width}] \
          [expr {max($x0, $x1) + $half_width}] [expr {max($y0, $y1) + $half_width}] wire $length]
      }
      set point $next
    } elseif {$op == $::opcode(VIA) || $op == $::opcode(TECH_VIA)} {
      set via [expr {$op == $::opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      foreach via_layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        foreach box [layer_boxes $via $via_layer] {
          lassign $box x0 y0 x1 y1
          lappend shapes [list $via_layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] via 0]
        }
      }
    } elseif {$op == $::opcode(RECT)} {
      if {[catch {$decoder getRect} rect] || [llength $rect] != 4} {
        error "cannot read a patch of net [$net getName]: $rect"
      }
      lassign $point x y
      lassign $rect x0 y0 x1 y1
      lappend shapes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] patch 0]
    }
  }
  return $shapes
}

# clock trunk nets
set clock_nets {}
set trunk_nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    unreadable "no clock net on port $port"
    continue
  }
  set queue [list [$bterm getNet]]
  set port_trunks 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    lappend clock_nets $net
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[regexp $clock_buffer_pattern $master]} {
        set next [lindex [lmap output [$inst getITerms] {
          expr {[$output isOutputSignal] ? [$output getNet] : [continue]}
        }] 0]
      } elseif {[regexp $clock_gate_pattern $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        incr sinks
        incr sink_masters($master)
        continue
      }
      incr loads
      if {$next ne "" && $next ne "NULL"} {
        lappend queue $next
      }
    }
    if {$loads > 0 && $sinks == 0} {
      lappend trunk_nets $net
      incr port_trunks
    }
  }
  set trunks_of($port) $port_trunks
}
if {[llength $trunk_nets] == 0} {
  unreadable "no clock trunk net found from [join $clock_ports { and }]"
}

set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
    set trunk_length([$layer getName]) 0
    set trunk_segments([$layer getName]) 0
  }
}
set unrouted_trunks 0
# Routing layers below the lowest trunk layer, and above the highest.
set trunk_bottom [lsearch $layer_names [lindex $trunk_layers 0]]
set trunk_top [lsearch $layer_names [lindex $trunk_layers end]]
if {$trunk_bottom < 0 || $trunk_top < 0} {
  unreadable "trunk layers $trunk_layers are not routing layers of the technology"
}
set below_layers [lrange $layer_names 0 [expr {$trunk_bottom - 1}]]
set off_trunk_nets {}
set off_length 0
set below_length 0
set above_length 0
set off_longest 0
set off_longest_where {}
foreach net $trunk_nets {
  set shapes [net_shapes $net]
  if {[llength $shapes] == 0} {
    incr unrouted_trunks
    continue
  }
  set off 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 kind length
    if {$kind ne "wire" || $length <= 0} {
      continue
    }
    set trunk_length($layer) [expr {$trunk_length($layer) + $length}]
    incr trunk_segments($layer)
    if {$layer ni $trunk_layers} {
      set off 1
      set off_length [expr {$off_length + $length}]
      if {$layer in $below_layers} {
        set below_length [expr {$below_length + $length}]
      } else {
        set above_length [expr {$above_length + $length}]
      }
      if {$length > $off_longest} {
        set off_longest $length
        set off_longest_where "on $layer in [$net getName]"
      }
    }
  }
  if {$off} {
    lappend off_trunk_nets [$net getName]
  }
}

puts ""
puts "clock trunk wire by layer"
puts [format "  %-10s %12s %9s" layer length_um segments]
foreach layer $layer_names {
  if {$trunk_segments($layer) > 0} {
    puts [format "  %-10s %12.2f %9d" $layer [microns $trunk_length($layer)] $trunk_segments($layer)]
  }
}
foreach port $clock_ports {
  if {[info exists trunks_of($port)]} {
    puts [format "  trunk nets from %s: %d" $port $trunks_of($port)]
  }
}
set sink_summary [lmap master [lsort [array names sink_masters]] {list $master $sink_masters($master)}]
puts "  clock sinks by master: [join $sink_summary {, }]"
puts [format "  clock nets walked: %d, trunk nets: %d, unrouted trunk nets: %d" \
  [llength $clock_nets] [llength $trunk_nets] $unrouted_trunks]
puts [format "  trunk wire off %s: %.2f um on %d nets (%.2f um below, %.2f um above), longest segment %.2f um %s" \
  [join $trunk_layers { and }] [microns $off_length] [llength $off_trunk_nets] \
  [microns $below_length] [microns $above_length] [microns $off_longest] $off_longest_where]

# padding
# Antenna diodes and any other cell count as neighbours. Only fill cells
# leave a site empty.
set rows [$block getRows]
if {[llength $rows] == 0} {
  unreadable "no rows"
}
set site_width 0
foreach row $rows {
  set site_width [[$row getSite] getWidth]
  set row_y [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  set row_box [$row getBBox]
  lappend row_ends($row_y) [list [$row_box xMin] [$row_box xMax]]
}
set row_ys [lsort -integer [array names row_ends]]
set padding_gap [expr {$padding_sites * $site_width}]

set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr inputs
      }
    }
    set name [$master getName]
    if {[$master isCore] && ([regexp $scan_flop_pattern $name] || $inputs >= $padding_min_inputs)} {
      set padded($name) 1
      lappend padded_masters $name
    }
  }
}

set padded_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $filler_pattern $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set is_padded [info exists padded($name)]
  if {$is_padded} {
    incr padded_count
  }
  set entry [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
  foreach y $row_ys {
    if {$y >= [$box yMax]} {
      break
    }
    if {$y >= [$box yMin]} {
      lappend row_cells($y) $entry
    }
  }
}

set padding_violations 0
set padding_at_row_end 0
set padding_examples {}
foreach y $row_ys {
  if {![info exists row_cells($y)]} {
    continue
  }
  set cells [lsort -integer -index 0 $row_cells($y)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 is_padded name
    if {!$is_padded} {
      continue
    }
    set violation 0
    if {$index > 0} {
      set left_gap [expr {$x0 - [lindex $cells [expr {$index - 1}] 1]}]
      set violation [expr {$left_gap < $padding_gap}]
    }
    if {$index + 1 < $count} {
      set right_gap [expr {[lindex $cells [expr {$index + 1}] 0] - $x1}]
      set violation [expr {$violation || $right_gap < $padding_gap}]
    }
    if {$violation} {
      incr padding_violations
      if {[llength $padding_examples] < 5} {
        lappend padding_examples $name
      }
    }
    foreach ends $row_ends($y) {
      lassign $ends row_x0 row_x1
      if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0 < $padding_gap || $row_x1 - $x1 < $padding_gap)} {
        incr padding_at_row_end
      }
    }
  }
}

if {$unplaced > 0} {
  unreadable "$unplaced instances are not placed"
}

puts ""
puts "padding"
puts [format "  padded cells: %d, site: %.2f um" $padded_count [microns $site_width]]
puts "  padded masters: [lsort $padded_masters]"
puts [format "  padding violations: %d %s" $padding_violations $padding_examples]
puts [format "  padded cells at a row end (no neighbour possible): %d" $padding_at_row_end]

# reserved tracks
set reserved_layer [$tech findLayer $reserved_layer_name]
set bands {}
if {$reserved_layer eq "NULL"} {
  unreadable "no layer $reserved_layer_name"
} else {
  set grid [$block findTrackGrid $reserved_layer]
  if {$grid eq "NULL"} {
    unreadable "no track grid on $reserved_layer_name"
  } else {
    set tracks [lsort -integer -unique [$grid getGridY]]
    set core_south [[$block getCoreArea] yMin]
    set first [lsearch -integer -sorted -bisect $tracks [expr {$core_south - 1}]]
    incr first
    if {[llength $tracks] < 2 || $first >= [llength $tracks]} {
      unreadable "no $reserved_layer_name tracks above the core's south edge"
    } else {
      set pitch [expr {[lindex $tracks [expr {$first + 1}]] - [lindex $tracks $first]}]
      for {set track $first} {$track < [llength $tracks]} {incr track $reserved_period_tracks} {
        set last [expr {min($track + $reserved_group_tracks, [llength $tracks]) - 1}]
        lappend bands [list [expr {[lindex $tracks $track] - $pitch / 2}] [expr {[lindex $tracks $last] + $pitch / 2}]]
      }
    }
  }
}

proc in_band {y0 y1} {
  foreach band $::bands {
    lassign $band bottom top
    if {$bottom >= $y1} {
      return 0
    }
    if {$y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

set reserved_hits(wire) 0
set reserved_hits(via) 0
set reserved_hits(patch) 0
set reserved_hits(special) 0
set reserved_hits(pin) 0
set reserved_nets {}
if {[llength $bands] > 0} {
  foreach net [$block getNets] {
    set hits 0
    foreach shape [net_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$layer eq $reserved_layer_name && [in_band $y0 $y1]} {
        incr reserved_hits($kind)
        incr hits
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          set boxes [lmap box [layer_boxes $via $reserved_layer_name] {
            lassign $box x0 y0 x1 y1
            list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
          }]
        } elseif {[[$sbox getTechLayer] getName] eq $reserved_layer_name} {
          set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } else {
          set boxes {}
        }
        foreach box $boxes {
          if {[in_band [lindex $box 1] [lindex $box 3]]} {
            incr reserved_hits(special)
            incr hits
          }
        }
      }
    }
    if {$hits > 0} {
      lappend reserved_nets [$net getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $reserved_layer_name && [in_band [$box yMin] [$box yMax]]} {
          incr reserved_hits(pin)
        }
      }
    }
  }
}
set reserved_total 0
foreach kind [array names reserved_hits] {
  incr reserved_total $reserved_hits($kind)
}

puts ""
puts "reserved $reserved_layer_name tracks"
if {[llength $bands] > 0} {
  lassign [lindex $bands 0] bottom top
  puts [format "  %d groups of %d tracks every %d, first %.2f to %.2f um, pitch %.2f um" \
    [llength $bands] $reserved_group_tracks $reserved_period_tracks [microns $bottom] [microns $top] [microns $pitch]]
}
puts [format "  shapes in groups: %d (wires %d, vias %d, patches %d, special %d, pins %d) on %d nets %s" \
  $reserved_total $reserved_hits(wire) $reserved_hits(via) $reserved_hits(patch) $reserved_hits(special) $reserved_hits(pin) \
  [llength $reserved_nets] [lrange $reserved_nets 0 4]]

# verdict
puts ""
puts [format "  %-34s %12s %8s" rule figure result]
set failed 0
foreach {rule figure ok} [list \
  "trunk wire below [lindex $trunk_layers 0] (um)" [format %.2f [microns $below_length]] [expr {$below_length == 0}] \
  "trunk wire above [lindex $trunk_layers end] (um)" [format %.2f [microns $above_length]] [expr {$above_length == 0}] \
  "unrouted trunk nets" $unrouted_trunks [expr {$unrouted_trunks == 0}] \
  "padding violations" $padding_violations [expr {$padding_violations == 0}] \
  "shapes on reserved tracks" $reserved_total [expr {$reserved_total == 0}] \
  "unreadable inputs" [llength $unreadable] [expr {[llength $unreadable] == 0}]] {
  puts [format "  %-34s %12s %8s" $rule $figure [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    set failed 1
  }
}
puts [expr {$failed ? "rule report: FAIL" : "rule report: PASS"}]
exit $failed
