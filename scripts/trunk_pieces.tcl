set clock_ports {core_clk ring_clk}
set trunk_layers {Metal4 Metal5}
set clock_buffer_pattern {^sg13g2_(buf|inv)_[0-9]+$}
set clock_gate_pattern {^sg13g2_lgcp_[0-9]+$}
set length_bins {0.1 0.2 0.3 0.48 1 3}
set longest_count 10

proc fail {message} {
  puts "ERROR: $message"
  puts "trunk pieces: FAIL"
  exit 1
}

set source build/dsr/6_final.odb
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
}
if {![file readable $source]} {
  fail "cannot read $source"
}
read_db $source
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $source"
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
puts "trunk pieces on $source ([$block getName])"

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc rect_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# layers and tracks
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
    set level([$layer getName]) [llength $layer_names]
    set direction([$layer getName]) [$layer getDirection]
  }
}
foreach name $trunk_layers {
  if {![info exists level($name)]} {
    fail "$name is not a routing layer of the technology"
  }
}
set trunk_bottom $level([lindex $trunk_layers 0])
set trunk_top $level([lindex $trunk_layers end])
set below_layers [lrange $layer_names 0 [expr {$trunk_bottom - 2}]]
set report_layers [concat $below_layers [lrange $layer_names $trunk_top end]]

# Each layer's own tracks run in its preferred direction: x values for a
# vertical layer, y values for a horizontal one.
foreach name [lrange $layer_names 0 $trunk_bottom] {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $name"
  }
  if {$direction($name) eq "VERTICAL"} {
    set tracks($name) [lsort -integer -unique [$grid getGridX]]
  } else {
    set tracks($name) [lsort -integer -unique [$grid getGridY]]
  }
  if {[llength $tracks($name)] < 2} {
    fail "fewer than two tracks on $name"
  }
  set pitch($name) [expr {[lindex $tracks($name) 1] - [lindex $tracks($name) 0]}]
}
foreach name $report_layers {
  if {![info exists pitch($name)]} {
    set pitch($name) [[$tech findLayer $name] getPitch]
  }
}

proc track_offset {layer value} {
  set list $::tracks($layer)
  set index [lsearch -integer -sorted -bisect $list $value]
  set best ""
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $list]} {
      set offset [expr {abs($value - [lindex $list $candidate])}]
      if {$best eq "" || $offset < $best} {
        set best $offset
      }
    }
  }
  return $best
}

# clock trunk nets
set trunk_nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock net on port $port"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[regexp $clock_buffer_pattern $master]} {
        set next [lindex [lmap output [$inst getITerms] {
          expr {[$output isOutputSignal] ? [$output getNet] : [continue]}
        }] 0]
      } elseif {[regexp $clock_gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        incr sinks
        continue
      }
      incr loads
      if {$next ne "" && $next ne "NULL"} {
        lappend queue $next
      }
    }
    if {$loads > 0 && $sinks == 0} {
      lappend trunk_nets $net
    }
  }
}
if {[llength $trunk_nets] == 0} {
  fail "no clock trunk net found from [join $clock_ports { and }]"
}

# wire decoding
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
  set opcode($name) [set odb::dbWireDecoder_$name]
}

proc via_rects {via x y} {
  set rects {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict lappend rects [$layer getName] \
        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}

# Fills wires, vias and patches of one net. A wire is {layer x0 y0 x1 y1
# length rect}, decoded as in the rule report, a via is {name x y bottom
# top rects} with rects a dict by layer, and a patch is {layer rect}.
proc decode_net {net} {
  set ::wires {}
  set ::vias {}
  set ::patches {}
  set ::zero_length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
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
      if {[llength $point] == 2 && $point eq $next && [$layer getName] in $::report_layers} {
        incr ::zero_length
      }
      if {[llength $point] == 2 && $point ne $next} {
        lassign $point x0 y0
        lassign $next x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set rect [list [expr {min($x0, $x1) - $half_width}] [expr {min($y0, $y1) - $half_width}] \
          [expr {max($x0, $x1) + $half_width}] [expr {max($y0, $y1) + $half_width}]]
        lappend ::wires [list [$layer getName] $x0 $y0 $x1 $y1 $length $rect]
      }
      set point $next
    } elseif {$op == $::opcode(VIA) || $op == $::opcode(TECH_VIA)} {
      set via [expr {$op == $::opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      lappend ::vias [list [$via getName] $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        [via_rects $via $x $y]]
    } elseif {$op == $::opcode(RECT)} {
      if {[catch {$decoder getRect} rect] || [llength $rect] != 4} {
        fail "cannot read a patch of net [$net getName]: $rect"
      }
      lassign $point x y
      lassign $rect x0 y0 x1 y1
      lappend ::patches [list [$layer getName] [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]
    }
  }
}

# pins of a net as {iterm layer rect}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend pins [list $iterm [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  return $pins
}

proc pin_group {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return "antenna diode"
  }
  if {[regexp $::clock_buffer_pattern $name]} {
    return [expr {[$iterm isOutputSignal] ? "buffer output" : "buffer input"}]
  }
  if {[regexp $::clock_gate_pattern $name] && $pin in {CLK GCLK}} {
    return "clock gate $pin"
  }
  return other
}

proc pin_label {iterm} {
  return "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
}

# Connections go by exact points, as the router writes them: a wire meets
# a via or another wire where its end point is the via's origin or the
# other wire's end, or where it runs through that point.
proc index_net {} {
  array unset ::at_end
  array unset ::via_up
  array unset ::via_down
  set index 0
  foreach wire $::wires {
    lassign $wire layer x0 y0 x1 y1
    lappend ::at_end($layer,$x0,$y0) $index
    lappend ::at_end($layer,$x1,$y1) $index
    incr index
  }
  set index 0
  foreach via $::vias {
    lassign $via name x y bottom top
    lappend ::via_up($bottom,$x,$y) $index
    lappend ::via_down($top,$x,$y) $index
    incr index
  }
}

proc listed {name key} {
  upvar #0 $name table
  return [expr {[info exists table($key)] ? $table($key) : {}}]
}

# wires of a layer that end at a point or run through it
proc wires_at {layer x y} {
  set found {}
  foreach index [listed ::at_end $layer,$x,$y] {
    if {$index ni $found} {
      lappend found $index
    }
  }
  foreach index [lsearch -all -exact -index 0 $::wires $layer] {
    lassign [lindex $::wires $index] name x0 y0 x1 y1
    if {$index ni $found
        && $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      lappend found $index
    }
  }
  return $found
}

# pins of the net whose shape on a layer meets the via's shape there
proc pins_at_via {via layer} {
  set found {}
  foreach pin $::pins {
    lassign $pin iterm pin_layer pin_rect
    if {$pin_layer ne $layer || $iterm in $found} {
      continue
    }
    foreach via_rect [dict get [lindex $::vias $via 5] $layer] {
      if {[touches $pin_rect $via_rect]} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

# Segments of one layer that meet end to end at a point where no via
# sits and no third wire meets them make one piece, since the router
# splits a straight run or a bend into several path segments.
proc build_pieces {} {
  array unset ::piece_of
  set ::net_pieces {}
  set index 0
  foreach wire $::wires {
    set layer [lindex $wire 0]
    if {$layer ni $::report_layers || [info exists ::piece_of($index)]} {
      incr index
      continue
    }
    set members {}
    set queue [list $index]
    set ::piece_of($index) [llength $::net_pieces]
    while {[llength $queue] > 0} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend members $current
      lassign [lindex $::wires $current] layer x0 y0 x1 y1
      foreach {x y} [list $x0 $y0 $x1 $y1] {
        if {![inner_joint $layer $x $y]} {
          continue
        }
        foreach next [wires_at $layer $x $y] {
          if {![info exists ::piece_of($next)]} {
            set ::piece_of($next) [llength $::net_pieces]
            lappend queue $next
          }
        }
      }
    }
    set points {}
    set length 0
    foreach member $members {
      lassign [lindex $::wires $member] layer x0 y0 x1 y1 segment_length
      set length [expr {$length + $segment_length}]
      foreach point [list "$x0 $y0" "$x1 $y1"] {
        if {![inner_joint $layer {*}$point] && $point ni $points} {
          lappend points $point
        }
      }
    }
    if {[llength $points] == 1} {
      lappend points [lindex $points 0]
    }
    lappend ::net_pieces [list $layer $members [lindex $points 0] [lindex $points end] $length [llength $points]]
    incr index
  }
}

proc inner_joint {layer x y} {
  return [expr {[llength [wires_at $layer $x $y]] == 2 && [llength [listed ::at_end $layer,$x,$y]] == 2
    && [llength [listed ::via_up $layer,$x,$y]] == 0 && [llength [listed ::via_down $layer,$x,$y]] == 0}]
}

# pieces that a set of wires belong to
proc pieces_of {wires} {
  set found {}
  foreach wire $wires {
    set piece [expr {[info exists ::piece_of($wire)] ? $::piece_of($wire) : "w$wire"}]
    if {$piece ni $found} {
      lappend found $piece
    }
  }
  return $found
}

# The far end of a jog must hold exactly one via, leading on in the same
# sense, and no other wire. Returns that via or "".
proc jog_far_via {piece near_via sense} {
  if {![string is integer $piece]} {
    return ""
  }
  lassign [lindex $::net_pieces $piece] layer members first second
  lassign [lindex $::vias $near_via] name x y
  set far [expr {$first eq "$x $y" ? $second : $first}]
  set up [listed ::via_up $layer,[join $far ,]]
  set down [listed ::via_down $layer,[join $far ,]]
  if {[pieces_of [wires_at $layer {*}$far]] ne [list $piece]} {
    return ""
  }
  if {$sense eq "down" && [llength $down] == 1 && [llength $up] == 0} {
    return [lindex $down 0]
  }
  if {$sense eq "up" && [llength $up] == 1 && [llength $down] == 0} {
    return [lindex $up 0]
  }
  return ""
}

# Follows a stack down from a via to one pin, through stacked vias and
# jogs without branches. Returns {iterm layer vias} or {"" reason}.
proc walk_down {via} {
  set chain [list $via]
  for {set step 0} {$step < 8} {incr step} {
    lassign [lindex $::vias $via] name x y layer
    set found [pieces_of [wires_at $layer $x $y]]
    set down [listed ::via_down $layer,$x,$y]
    set up [lsearch -all -inline -not -exact [listed ::via_up $layer,$x,$y] $via]
    set found_pins [pins_at_via $via $layer]
    if {[llength $up] > 0} {
      return [list "" "second via up on the way down"]
    }
    if {[llength $found_pins] > 0} {
      if {[llength $found_pins] == 1 && [llength $found] == 0 && [llength $down] == 0} {
        return [list [lindex $found_pins 0] $layer $chain]
      }
      return [list "" "pin met with other routing"]
    }
    if {[llength $found] == 0 && [llength $down] == 1} {
      set via [lindex $down 0]
    } elseif {[llength $found] == 1 && [llength $down] == 0} {
      set via [jog_far_via [lindex $found 0] $via down]
      if {$via eq ""} {
        return [list "" "branch below"]
      }
    } elseif {[llength $found] == 0} {
      return [list "" "stack ends without a pin"]
    } else {
      return [list "" "branch below"]
    }
    lappend chain $via
  }
  return [list "" "stack too deep"]
}

# Follows a stack up from a via to the net's routing on the lowest trunk
# layer or above. Returns {1 vias} or {0 reason}.
proc walk_up {via} {
  set chain [list $via]
  for {set step 0} {$step < 8} {incr step} {
    lassign [lindex $::vias $via] name x y bottom layer
    set found [pieces_of [wires_at $layer $x $y]]
    set up [listed ::via_up $layer,$x,$y]
    set down [lsearch -all -inline -not -exact [listed ::via_down $layer,$x,$y] $via]
    if {$::level($layer) >= $::trunk_bottom} {
      if {[llength $found] + [llength $up] == 0} {
        return [list 0 "via ends on $layer with no wire"]
      }
      return [list 1 $chain]
    }
    if {[llength [pins_at_via $via $layer]] > 0} {
      return [list 0 "pin met on the way up"]
    }
    if {[llength $down] > 0} {
      return [list 0 "branch above"]
    }
    if {[llength $found] == 0 && [llength $up] == 1} {
      set via [lindex $up 0]
    } elseif {[llength $found] == 1 && [llength $up] == 0} {
      set via [jog_far_via [lindex $found 0] $via up]
      if {$via eq ""} {
        return [list 0 "branch above"]
      }
    } elseif {[llength $found] == 0} {
      return [list 0 "stack ends below [lindex $::trunk_layers 0]"]
    } else {
      return [list 0 "branch above"]
    }
    lappend chain $via
  }
  return [list 0 "stack too deep"]
}

# Classifies one piece below the trunk layers. Returns {kind reason iterm
# pin_layer stack_vias lower upper}, kind stack or other.
proc classify {piece} {
  lassign [lindex $::net_pieces $piece] layer members first second length ends
  if {$ends > 2} {
    return [list other "piece with more than two ends"]
  }
  set lower {}
  set upper {}
  foreach point [list $first $second] {
    lassign $point x y
    if {[pieces_of [wires_at $layer $x $y]] ne [list $piece]} {
      return [list other "another wire leaves it"]
    }
    set up [listed ::via_up $layer,$x,$y]
    set down [listed ::via_down $layer,$x,$y]
    if {[llength $up] + [llength $down] == 0} {
      return [list other "end without a via"]
    }
    if {[llength $up] + [llength $down] > 1} {
      return [list other "end on a via stack that runs through"]
    }
    lappend lower {*}$down
    lappend upper {*}$up
  }
  foreach other [lsearch -all -exact -index 0 $::wires $layer] {
    if {$other in $members} {
      continue
    }
    foreach member $members {
      if {[touches [lindex $::wires $other 6] [lindex $::wires $member 6]]} {
        return [list other "another wire leaves it"]
      }
    }
  }
  if {[llength $lower] != 1} {
    return [list other "both vias lead [expr {[llength $lower] == 2 ? "down" : "up"}]"]
  }
  set down [walk_down [lindex $lower 0]]
  if {[lindex $down 0] eq ""} {
    return [list other [lindex $down 1]]
  }
  set up [walk_up [lindex $upper 0]]
  if {![lindex $up 0]} {
    return [list other [lindex $up 1]]
  }
  lassign $down iterm pin_layer down_chain
  return [list stack "" $iterm $pin_layer [concat [lreverse $down_chain] [lindex $up 1]] \
    [lindex $lower 0] [lindex $upper 0]]
}

# distance of a via from the nearest crossing of its two layers' tracks
proc via_offsets {via} {
  lassign [lindex $::vias $via] name x y bottom top
  if {$::direction($bottom) eq "VERTICAL"} {
    return [list [track_offset $bottom $x] [track_offset $top $y]]
  }
  return [list [track_offset $top $x] [track_offset $bottom $y]]
}

proc nearest_pin {rects} {
  set best ""
  set best_distance 0
  foreach pin $::pins {
    lassign $pin iterm layer pin_rect
    foreach rect $rects {
      set distance [rect_distance $rect $pin_rect]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $iterm $layer]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    return [list "" "" 0]
  }
  return [concat $best $best_distance]
}

# power straps
set strap_layers [lrange $layer_names 1 [expr {$trunk_bottom - 1}]]
foreach layer $strap_layers {
  set straps($layer) {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $strap_layers} {
        lappend straps([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# A jog counts as beside a strap when a power or ground strap on the layer
# of its upper via's top comes within one pitch of that layer of the lower
# via's centre, so that the stack cannot rise straight up there.
proc strap_near {layer x y} {
  if {![info exists ::straps($layer)]} {
    return 0
  }
  set margin $::pitch($layer)
  foreach strap $::straps($layer) {
    lassign $strap x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# pieces
foreach layer $report_layers {
  set segment_count($layer) 0
  set segment_length($layer) 0
  set layer_count($layer) 0
  set layer_length($layer) 0
  set layer_longest($layer) 0
  set layer_over_pitch($layer) 0
  set layer_stack($layer) 0
  set patch_count($layer) 0
  set patch_area($layer) 0
}
foreach layer $trunk_layers {
  set trunk_wires($layer) 0
  set off_track($layer) 0
}
set pieces {}
set zero_total 0
set unrouted 0
foreach net $trunk_nets {
  decode_net $net
  if {[llength $::wires] == 0} {
    incr unrouted
    continue
  }
  incr zero_total $::zero_length
  set ::pins [net_pins $net]
  index_net
  build_pieces

  foreach wire $::wires {
    lassign $wire layer x0 y0 x1 y1 length
    if {$layer in $report_layers} {
      incr segment_count($layer)
      set segment_length($layer) [expr {$segment_length($layer) + $length}]
    }
    if {$layer in $trunk_layers} {
      incr trunk_wires($layer)
      set across [expr {$direction($layer) eq "VERTICAL" ? $x0 : $y0}]
      if {($direction($layer) eq "VERTICAL") == ($x0 == $x1) && [track_offset $layer $across] != 0} {
        incr off_track($layer)
      }
    }
  }

  foreach patch $::patches {
    lassign $patch layer rect
    if {$layer in $report_layers} {
      lassign $rect x0 y0 x1 y1
      incr patch_count($layer)
      set patch_area($layer) [expr {$patch_area($layer) + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }

  set index 0
  foreach piece $::net_pieces {
    lassign $piece layer members first second length
    lassign $first x0 y0
    lassign $second x1 y1
    incr layer_count($layer)
    set layer_length($layer) [expr {$layer_length($layer) + $length}]
    set layer_longest($layer) [expr {max($layer_longest($layer), $length)}]
    if {$length > $pitch($layer)} {
      incr layer_over_pitch($layer)
    }
    if {$layer in $below_layers} {
      set result [classify $index]
    } else {
      set result [list other "above [lindex $trunk_layers end]"]
    }
    lassign $result kind reason iterm pin_layer chain lower upper
    set distance 0
    set offsets {}
    set cause ""
    set stack_key ""
    set strap 0
    if {$kind eq "stack"} {
      incr layer_stack($layer)
      foreach via $chain {
        lassign [lindex $::vias $via] name x y bottom top
        lappend offsets [concat $bottom $top [via_offsets $via]]
      }
      lassign [lindex $::vias [lindex $chain 0]] name x y
      set stack_key "[$net getName] $x $y"
      set lower_on [expr {[via_offsets $lower] eq {0 0}}]
      set upper_on [expr {[via_offsets $upper] eq {0 0}}]
      set upper_layer [lindex $::vias $upper 4]
      set near [expr {$length * 2 <= $pitch($upper_layer)}]
      lassign [lindex $::vias $lower] name lower_x lower_y
      set strap [strap_near $upper_layer $lower_x $lower_y]
      set cause [expr {$lower_on ? "lower via on crossing" : "lower via off crossing"}]
      append cause [expr {$upper_on ? ", upper via on crossing" : ", upper via off crossing"}]
      append cause [expr {$near ? ", jog <= half a $upper_layer pitch" : ", jog > half a $upper_layer pitch"}]
    } else {
      lassign [nearest_pin [lmap member $members {lindex $::wires $member 6}]] iterm pin_layer distance
    }
    set where ""
    set label ""
    set group ""
    if {$iterm ne ""} {
      set where [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set label [pin_label $iterm]
      set group [pin_group $iterm]
    }
    lappend pieces [list [$net getName] $layer $x0 $y0 $x1 $y1 $length $kind $reason $where $label $group \
      $pin_layer $distance $offsets $stack_key $cause [llength $members] $strap]
    incr index
  }
}

proc histogram_row {length} {
  if {$length == 0} {
    return 0
  }
  set row 1
  foreach bin $::length_bins {
    if {[microns $length] <= $bin + 1e-9} {
      return $row
    }
    incr row
  }
  return $row
}

proc add {name key value} {
  upvar 1 $name table
  if {![info exists table($key)]} {
    set table($key) 0
  }
  set table($key) [expr {$table($key) + $value}]
}

set bottom_name [lindex $trunk_layers 0]
set top_name [lindex $trunk_layers end]
set below_pieces [lmap piece $pieces {expr {[lindex $piece 1] in $below_layers ? $piece : [continue]}}]

# by layer
set below_segments 0
set below_count 0
set below_length 0
foreach layer $below_layers {
  incr below_segments $segment_count($layer)
  incr below_count $layer_count($layer)
  set below_length [expr {$below_length + $layer_length($layer)}]
}
puts [format "trunk nets: %d, unrouted: %d" [llength $trunk_nets] $unrouted]
puts ""
puts "A segment is one wire of the decoded path, as the rule report counts it. A"
puts "piece joins segments of one layer that meet end to end where no via sits"
puts "and no other wire meets them (a straight run split in two, or a bend)."
puts ""
puts "pieces by layer"
puts [format "  %-14s %8s %7s %10s %10s %8s %10s %10s %8s %10s" \
  layer segments pieces length_um longest_um pitch_um over_pitch stack_jogs patches patch_um2]
foreach layer $report_layers {
  if {$segment_count($layer) == 0 && $patch_count($layer) == 0} {
    continue
  }
  puts [format "  %-14s %8d %7d %10.2f %10.3f %8.3f %10d %10d %8d %10.3f" $layer $segment_count($layer) \
    $layer_count($layer) [microns $layer_length($layer)] [microns $layer_longest($layer)] \
    [microns $pitch($layer)] $layer_over_pitch($layer) $layer_stack($layer) $patch_count($layer) \
    [expr {$patch_area($layer) / double($dbu) / $dbu}]]
}
puts [format "  %-14s %8d %7d %10.2f" "below $bottom_name" $below_segments $below_count [microns $below_length]]
puts "  zero-length segments below $bottom_name or above $top_name: $zero_total (in no count above)"
foreach layer $trunk_layers {
  puts [format "  %s wires of trunk nets in the preferred direction off the %s tracks: %d of %d" \
    $layer $layer $off_track($layer) $trunk_wires($layer)]
}

# histogram
puts ""
puts "length histogram of pieces below $bottom_name"
set labels [list "0"]
set previous 0
foreach bin $length_bins {
  lappend labels "$previous < l <= $bin"
  set previous $bin
}
lappend labels "l > $previous"
for {set row 0} {$row < [llength $labels]} {incr row} {
  set histogram_count($row) 0
  set histogram_length($row) 0
  set histogram_stack($row) 0
}
foreach piece $below_pieces {
  lassign $piece net layer x0 y0 x1 y1 length kind
  set row [histogram_row $length]
  incr histogram_count($row)
  add histogram_length $row $length
  if {$kind eq "stack"} {
    incr histogram_stack($row)
  }
}
puts [format "  %-16s %7s %10s %10s" "length (um)" pieces length_um stack_jogs]
for {set row 0} {$row < [llength $labels]} {incr row} {
  puts [format "  %-16s %7d %10.2f %10d" [lindex $labels $row] $histogram_count($row) \
    [microns $histogram_length($row)] $histogram_stack($row)]
}

# kinds
puts ""
puts "A stack jog is a piece whose two ends each hold exactly one via of the net"
puts "(placed at the end point), one via leading down and one up, with no other"
puts "wire of the net ending at, running through or touching the piece. Down"
puts "from the lower via, through stacked vias or further such jogs, the stack"
puts "must end on exactly one pin shape of the net, with no wire there. Up from"
puts "the upper via it must reach $bottom_name or above, where a wire or a further"
puts "via of the net must meet it."
puts ""
puts "pieces below $bottom_name by kind"
foreach piece $below_pieces {
  lassign $piece net layer x0 y0 x1 y1 length kind reason
  set key [expr {$kind eq "stack" ? "stack jog" : "not a stack jog: $reason"}]
  add kind_count $key 1
  add kind_length $key $length
}
puts [format "  %-50s %7s %10s" kind pieces length_um]
foreach key [lsort [array names kind_count]] {
  puts [format "  %-50s %7d %10.2f" $key $kind_count($key) [microns $kind_length($key)]]
}

# pins
puts ""
puts "pieces below $bottom_name by pin (the stack's pin, else the nearest pin of the net)"
set groups {"buffer input" "buffer output" "clock gate CLK" "clock gate GCLK" "antenna diode" other "no pin"}
foreach group $groups {
  set group_count($group) 0
  set group_length($group) 0
  set group_stack($group) 0
}
foreach piece $below_pieces {
  lassign $piece net layer x0 y0 x1 y1 length kind reason where label group pin_layer
  if {$group eq ""} {
    set group "no pin"
  }
  set key [list $group $label $pin_layer $layer]
  add pin_count $key 1
  add pin_length $key $length
  add pin_stack $key [expr {$kind eq "stack"}]
  add group_count $group 1
  add group_length $group $length
  add group_stack $group [expr {$kind eq "stack"}]
}
puts [format "  %-16s %-22s %-9s %-7s %7s %10s %10s" group master/pin pin_layer layer pieces length_um stack_jogs]
foreach key [lsort [array names pin_count]] {
  lassign $key group label pin_layer layer
  puts [format "  %-16s %-22s %-9s %-7s %7d %10.2f %10d" $group $label $pin_layer $layer \
    $pin_count($key) [microns $pin_length($key)] $pin_stack($key)]
}
foreach group $groups {
  puts [format "  %-16s %-22s %-9s %-7s %7d %10.2f %10d" $group all "" "" \
    $group_count($group) [microns $group_length($group)] $group_stack($group)]
}

# longest
puts ""
puts "the $longest_count longest pieces below $bottom_name"
puts [format "  %-34s %-7s %-36s %8s %-6s %s" net layer "ends (um)" length_um kind "pin (nearest)"]
foreach piece [lrange [lsort -integer -decreasing -index 6 $below_pieces] 0 [expr {$longest_count - 1}]] {
  lassign $piece net layer x0 y0 x1 y1 length kind reason where label group pin_layer distance
  puts [format "  %-34s %-7s %-36s %8.3f %-6s %s (%s, %.2f um away)" $net $layer \
    [format "(%.3f %.3f) (%.3f %.3f)" [microns $x0] [microns $y0] [microns $x1] [microns $y1]] \
    [microns $length] $kind $where $label [microns $distance]]
}

# above the trunk layers
puts ""
puts "pieces above $top_name"
set above 0
foreach piece $pieces {
  lassign $piece net layer x0 y0 x1 y1 length kind reason where label group pin_layer distance
  if {$layer in $below_layers} {
    continue
  }
  incr above
  puts [format "  %s on %s (%.3f %.3f) (%.3f %.3f), %.3f um, nearest pin %s (%s, %.2f um away)" $net $layer \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1] [microns $length] $where $label [microns $distance]]
}
if {$above == 0} {
  puts "  none"
}

# jogs against the tracks
# The lower and upper via of a jog are its two end vias. A via is on its
# crossing when its centre lies on a track of each of its two layers.
puts ""
puts "stack jogs by the place of their end vias"
foreach piece $below_pieces {
  lassign $piece net layer x0 y0 x1 y1 length kind reason where label group pin_layer distance offsets stack_key cause segments strap
  if {$kind eq "stack"} {
    add cause_count [list $layer $cause] 1
    add cause_length [list $layer $cause] $length
    add cause_strap [list $layer $cause] $strap
    add cause_strap_length [list $layer $cause] [expr {$strap ? $length : 0}]
  }
}
puts [format "  %-7s %-72s %7s %10s %13s %10s" layer "end vias" pieces length_um beside_strap length_um]
foreach key [lsort [array names cause_count]] {
  lassign $key layer cause
  puts [format "  %-7s %-72s %7d %10.2f %13d %10.2f" $layer $cause $cause_count($key) [microns $cause_length($key)] \
    $cause_strap($key) [microns $cause_strap_length($key)]]
}

# via offsets
# Each stack counts once however many jogs it holds.
puts ""
puts "via offsets from the track crossings in stacks that hold a jog"
foreach piece $below_pieces {
  if {[lindex $piece 7] eq "stack"} {
    dict lappend jog_layers [lindex $piece 15] [lindex $piece 1]
  }
}
foreach piece $below_pieces {
  lassign $piece net layer x0 y0 x1 y1 length kind reason where label group pin_layer distance offsets stack_key
  if {$kind ne "stack" || [info exists stack_seen($stack_key)]} {
    continue
  }
  set stack_seen($stack_key) 1
  add stack_shape [join [lsort -unique [dict get $jog_layers $stack_key]] +] 1
  foreach offset $offsets {
    lassign $offset bottom top x_offset y_offset
    set key "$bottom-$top"
    set place [expr {$x_offset == 0 && $y_offset == 0 ? "on crossing" :
      ($x_offset != 0 && $y_offset != 0 ? "off in x and y" : ($x_offset != 0 ? "off in x" : "off in y"))}]
    add offset_count $key,$place 1
    lappend offset_x($key) $x_offset
    lappend offset_y($key) $y_offset
  }
}
puts [format "  stacks with a jog: %d (%s)" [array size stack_seen] \
  [join [lmap shape [lsort [array names stack_shape]] {format "%d with jogs on %s" $stack_shape($shape) $shape}] {, }]]
puts [format "  %-14s %6s %12s %9s %9s %12s %10s %10s" via vias on_crossing off_x off_y off_x_and_y max_dx_um max_dy_um]
foreach key [lsort [array names offset_x]] {
  set counts {}
  foreach place {"on crossing" "off in x" "off in y" "off in x and y"} {
    lappend counts [expr {[info exists offset_count($key,$place)] ? $offset_count($key,$place) : 0}]
  }
  puts [format "  %-14s %6d %12d %9d %9d %12d %10.3f %10.3f" $key [llength $offset_x($key)] {*}$counts \
    [microns [tcl::mathfunc::max {*}$offset_x($key)]] [microns [tcl::mathfunc::max {*}$offset_y($key)]]]
}
foreach key [lsort [array names offset_x]] {
  foreach axis {x y} {
    set values [lsort -integer [lsearch -all -inline -not -exact [set offset_${axis}($key)] 0]]
    if {[llength $values] == 0} {
      continue
    }
    set histogram {}
    foreach value [lsort -integer -unique $values] {
      lappend histogram [format "%.3f:%d" [microns $value] [llength [lsearch -all -exact $values $value]]]
    }
    set more [expr {[llength $histogram] > 16 ? " and [expr {[llength $histogram] - 16}] more values" : ""}]
    puts "  $key $axis offsets (um:vias): [join [lrange $histogram 0 15] { }]$more"
  }
}

puts ""
puts [format "trunk pieces: %d below %s (%d segments, %.2f um), %d stack jogs (%.2f um), %d above %s" \
  $below_count $bottom_name $below_segments [microns $below_length] \
  [expr {[info exists kind_count(stack\ jog)] ? $kind_count(stack\ jog) : 0}] \
  [microns [expr {[info exists kind_length(stack\ jog)] ? $kind_length(stack\ jog) : 0}]] $above $top_name]
