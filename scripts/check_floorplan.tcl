set settings flow/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
}
source $settings

set def $build_dir/4_placed.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
set netlist $build_dir/1_synth.v
set chain_list $build_dir/scan_chains.txt
set limits signoff/dsr.limits.toml

set failures 0
proc report {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  return [expr {$box_x0 < $x1 && $box_x1 > $x0 && $box_y0 < $y1 && $box_y1 > $y0}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A via counts on each of its layers over its whole outline.
proc add_shape {shape} {
  upvar shapes shapes
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [corners $shape]]
    }
  } else {
    lappend shapes [list [[$shape getTechLayer] getName] [corners $shape]]
  }
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$driver findITerm A]
    }
    if {$clock eq "NULL"} {
      return ""
    }
    set net [$clock getNet]
  }
  return ""
}

# Loads reached from a net, through buffers that repairs may have added.
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

proc check_all {} {
  foreach name [info globals] {
    global $name
  }

  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $def
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set ::dbu $dbu

  # outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  report [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "die %.2f x %.2f um, settings %.2f x %.2f um" $width $height $die_width $die_height]
  report [expr {abs($width / $height - $aspect_ratio) < 0.01}] \
    [format "aspect %.3f, target %.2f" [expr {$width / $height}] $aspect_ratio]

  set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
  set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
  set keepout_in_core [expr {max(0, [$core xMax] - $keepout_x0) * max(0, [$core yMax] - $keepout_y0) / double($dbu * $dbu)}]
  set core_free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $keepout_in_core}]

  # utilization of the synthesized netlist
  # The outline was sized from the netlist at RTL freeze and stays frozen,
  # which the die item above holds. A later RTL change moves this figure,
  # so it is reported, not judged.
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set area([$master getName]) [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  set synth_area 0.0
  set synth_cells 0
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
    if {[info exists area($master)]} {
      set synth_area [expr {$synth_area + $area($master)}]
      incr synth_cells
    }
  }
  set utilization [expr {$synth_area / $core_free}]
  report [expr {$synth_cells > 0}] [format "synthesized netlist read: %d cells" $synth_cells]
  puts [format "info utilization of the synthesized netlist %.2f%% over %.0f um2 of core outside the keep-out, %.0f%% at RTL freeze" \
    [expr {100 * $utilization}] $core_free [expr {100 * $utilization_target}]]

  set placed_area 0.0
  set sram_insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + $area([$master getName])}]
    if {[$master getName] eq $sram_master} {
      lappend sram_insts $inst
    }
  }
  puts [format "info placed utilization %.2f%% with scan, ties and repair buffers" [expr {100 * $placed_area / $core_free}]]

  # macros
  set sram_width [[[$db findMaster $sram_master] getWidth] ]
  report [expr {[llength $sram_insts] == [llength $west_stack] + [llength $east_stack]}] \
    "[llength $sram_insts] line buffer macros"
  foreach inst $sram_insts {
    if {![regexp {g_buffer\\?\[([0-9]+)\\?\][./]u_sram[./]u_macro$} [$inst getName] -> index]} {
      report 0 "macro [$inst getName] is not a line buffer"
      continue
    }
    set sram($index) $inst
  }
  foreach side {west east} {
    set stack [set ${side}_stack]
    set previous_top [$core yMin]
    set position 0
    foreach index $stack {
      if {![info exists sram($index)]} {
        report 0 "macro $index missing"
        continue
      }
      set inst $sram($index)
      set box [$inst getBBox]
      set orient [$inst getOrient]
      set expected [expr {$position % 2 == 0 ? "MX" : "R0"}]
      if {$side eq "west"} {
        set flush [expr {[$box xMin] == [$core xMin]}]
      } else {
        set flush [expr {[$core xMax] - [$box xMax] < [[[lindex [$block getRows] 0] getSite] getWidth]}]
      }
      set in_order [expr {$position == 0 ? [$box yMin] == [$core yMin] : [$box yMin] >= $previous_top}]
      report [expr {$orient in {R0 MX} && $orient eq $expected && $flush && $in_order && [$inst isFixed]}] \
        [format "macro %d %s %s at %.2f %.2f, %s position %d from the south" \
          $index $orient [$inst getPlacementStatus] [microns [$box xMin]] [microns [$box yMin]] $side $position]
      set previous_top [$box yMax]
      incr position
    }
  }
  report [expr {[lindex $west_stack end] == 0}] "macro 0 at the top of the west stack"

  # channels between facing pin edges
  foreach side {west east} {
    set stack [set ${side}_stack]
    for {set position 0} {$position + 1 < [llength $stack]} {incr position 2} {
      set lower [$sram([lindex $stack $position]) getBBox]
      set upper [$sram([lindex $stack [expr {$position + 1}]]) getBBox]
      puts [format "info %s channel between macros %d and %d: %.2f um" $side \
        [lindex $stack $position] [lindex $stack [expr {$position + 1}]] [microns [expr {[$upper yMin] - [$lower yMax]}]]]
    }
  }

  # keep-out
  set inside 0
  foreach inst [$block getInsts] {
    if {[overlaps [corners [$inst getBBox]] $keepout_x0 $keepout_y0 [$die xMax] [$die yMax]]} {
      incr inside
    }
  }
  report [expr {$inside == 0}] "instances in the keep-out: $inside"

  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set blocked 1
    }
  }
  report $blocked "hard placement blockage over the keep-out"

  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 \
          && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    report $covered "routing blockage on $layer over the keep-out"
  }

  # shapes by layer, for the keep-out, the reserved tracks and TopMetal2
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        add_shape $box
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireShapeItr]
      $decoder begin $wire
      set shape [odb::dbShape]
      while {[$decoder next $shape]} {
        add_shape $shape
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_shape $box
      }
    }
  }

  set keepout_shapes 0
  foreach item $shapes {
    lassign $item layer box
    if {$layer in $keepout_layers && [overlaps $box $keepout_x0 $keepout_y0 [$die xMax] [$die yMax]]} {
      incr keepout_shapes
    }
  }
  report [expr {$keepout_shapes == 0}] "Metal1 to Metal5 shapes in the keep-out: $keepout_shapes"

  # reserved metal5 groups
  set reserved [$tech findLayer $reserved_layer]
  set pitch [$reserved getPitch]
  set group_period [expr {$reserved_period_tracks * $pitch}]
  set group_height [expr {$reserved_group_tracks * $pitch}]
  set reserved_via_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
      set below [$layer getLowerLayer]
      set above [$layer getUpperLayer]
      if {($below ne "NULL" && [$below getName] eq $reserved_layer) || ($above ne "NULL" && [$above getName] eq $reserved_layer)} {
        lappend reserved_via_layers [$layer getName]
      }
    }
  }
  set groups {}
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $group_period} {
    lappend groups [list [expr {$y - $pitch / 2}] [expr {min($y - $pitch / 2 + $group_height, [$die yMax])}]]
  }
  set unblocked 0
  foreach group $groups {
    lassign $group y0 y1
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $reserved && [$box yMin] <= $y0 && [$box yMax] >= $y1 \
          && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      incr unblocked
    }
  }
  report [expr {$unblocked == 0 && [llength $groups] > 0}] [format "reserved %s groups: %d of %.2f um every %.2f um, %d without a full blockage" \
    $reserved_layer [llength $groups] [microns $group_height] [microns $group_period] $unblocked]
  set group_shapes 0
  foreach item $shapes {
    lassign $item layer box
    if {$layer ne $reserved_layer && $layer ni $reserved_via_layers} {
      continue
    }
    foreach group $groups {
      lassign $group y0 y1
      if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
        incr group_shapes
        break
      }
    }
  }
  report [expr {$group_shapes == 0}] "shapes on $reserved_layer, [join $reserved_via_layers { and }] in the reserved groups: $group_shapes"

  # layers
  set limits_file [open $limits]
  set limits_text [read $limits_file]
  close $limits_file
  regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
  lassign [split $signal_layers -] bottom top
  set bottom_layer [$tech findLayer $bottom]
  set top_layer_object [$tech findLayer $top]
  set limit_layer [$tech findLayer $top_layer]
  report [expr {$bottom_layer ne "NULL" && $top_layer_object ne "NULL" && $limit_layer ne "NULL" \
      && [$bottom_layer getRoutingLevel] >= 1 && [$top_layer_object getRoutingLevel] <= [$limit_layer getRoutingLevel]}] \
    "signal layers $signal_layers within Metal1 to $top_layer"
  set above_top 0
  foreach item $shapes {
    set layer [$tech findLayer [lindex $item 0]]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$limit_layer getRoutingLevel]} {
      incr above_top
    }
  }
  report [expr {$above_top == 0}] "shapes above $top_layer: $above_top"

  # pins
  # Every functional pin stands where the pin table puts it, on its layer.
  set table [open $pin_table]
  set table_pins {}
  set wrong {}
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line name layer x y
    lappend table_pins $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend wrong $name
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bpin getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$cx != round($x * $dbu) || $cy != round($y * $dbu) || $pin_layer ne $layer} {
      lappend wrong $name
    }
  }
  close $table
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && ![regexp {^scan_(in|out)\[} $name] && $name ni $table_pins} {
      lappend wrong $name
    }
  }
  report [expr {[llength $table_pins] > 0 && [llength $wrong] == 0}] \
    "[llength $table_pins] functional pins where $pin_table puts them [lrange $wrong 0 4]"
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box yMax] != [$die yMax] || [$box xMax] >= $keepout_x0} {
        lappend wrong [$bterm getName]
      }
    }
  }
  report [expr {[llength $wrong] == 0}] "scan pins on the north edge outside the keep-out [lrange $wrong 0 4]"

  # tile region
  set tile_names [rtl_instances $tile_module]
  set west_edge [[$sram([lindex $west_stack 0]) getBBox] xMax]
  set east_edge [[$sram([lindex $east_stack 0]) getBBox] xMin]
  set region_area [expr {($east_edge - $west_edge) * double([$core dy]) / ($dbu * $dbu)}]
  set region_cells 0.0
  set tile_cells 0
  set tile_inside 0
  set pattern "^([join $tile_names |])\[./\]"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inside_region [expr {$x > $west_edge && $x < $east_edge}]
    if {$inside_region && [[$inst getMaster] getName] ne $sram_master} {
      set region_cells [expr {$region_cells + $area([[$inst getMaster] getName])}]
    }
    if {[llength $tile_names] > 0 && [regexp $pattern [$inst getName]]} {
      incr tile_cells
      incr tile_inside $inside_region
    }
  }
  set density [expr {$region_cells / $region_area}]
  report [expr {$tile_cells > 0 && $density <= $tile_density_max}] \
    [format "tile region %.0f x %.0f um, density %.1f%%, at most %.0f%%" [microns [expr {$east_edge - $west_edge}]] \
      [microns [$core dy]] [expr {100 * $density}] [expr {100 * $tile_density_max}]]
  puts [format "info tile cells (%s) inside the tile region: %d of %d" [join $tile_names] $tile_inside $tile_cells]

  # scan chains
  foreach {plain scan} $scan_pairs {
    set is_scan($scan) 1
  }
  set synchronizers {}
  foreach module $synchronizer_modules {
    lappend synchronizers {*}[rtl_instances $module]
  }
  set first_stage_pattern "(^|\[./\])([join $synchronizers |])\[./\]$synchronizer_first_stage\\M"
  set scan_flops 0
  set plain_flops 0
  set enable_wrong 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists is_scan($master)]} {
      incr scan_flops
      set enable [$inst findITerm SCE]
      if {[clock_port $enable] ne "scan_en"} {
        incr enable_wrong
      }
    } elseif {[dict exists $scan_pairs $master]} {
      incr plain_flops
    }
  }
  report [expr {$plain_flops == 0 && $scan_flops > 0}] "scan flops $scan_flops, flops without scan $plain_flops"
  report [expr {$enable_wrong == 0}] "scan enables not driven from scan_en: $enable_wrong"

  set file [open $chain_list]
  foreach line [split [read $file] \n] {
    if {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position clock name]} {
      lappend listed($chain) $name
    }
  }
  close $file

  set seen 0
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set expected_clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "core_clk"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set order {}
    set problem ""
    while {$problem eq ""} {
      set loads [loads_through_buffers $net]
      set next ""
      foreach item $loads {
        lassign $item kind load
        if {$kind eq "port"} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set next end
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          if {$next ne "" && $next ne "end"} {
            set problem "two scan inputs on one net"
          }
          set next [$load getInst]
        }
      }
      if {$next eq "end"} {
        break
      }
      if {$next eq ""} {
        set problem "broken after [llength $order] flops"
        break
      }
      if {[llength $order] > 100000} {
        set problem "loop"
        break
      }
      lappend order $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        set problem "flop [$next getName] has no output net"
      }
    }
    set clocks [lsort -unique [lmap inst $order {clock_port [$inst findITerm CLK]}]]
    set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
    set ends_on_first_stage [expr {[llength $order] > 0 && [regexp $first_stage_pattern [lindex $names end]]}]
    set matches_list [expr {[info exists listed($chain)] && $listed($chain) eq $names}]
    report [expr {$problem eq "" && $clocks eq [list $expected_clock] && !$ends_on_first_stage && $matches_list}] \
      [format "chain %d: %d flops on %s, %s%s%s" $chain [llength $order] [join $clocks ,] \
        [expr {$ends_on_first_stage ? "ends on a synchronizer first stage" : "last flop no synchronizer first stage"}] \
        [expr {$matches_list ? "" : ", differs from $chain_list"}] [expr {$problem eq "" ? "" : ", $problem"}]]
    incr seen [llength $order]
    if {$chain != $scan_ring_chain} {
      lappend lengths [llength $order]
    }
  }
  report [expr {$seen == $scan_flops}] "flops in chains $seen of $scan_flops"
  set lengths [lsort -integer $lengths]
  report [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] "core chains balanced: [lindex $lengths 0] to [lindex $lengths end] flops"
}

if {[catch check_all message]} {
  puts "FAIL check could not run: $message"
  exit 1
}
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
