# Metal4 keeps the doubled spacing of the trunk rule from straps and
# from other nets' stacks.
set stack_layers {Metal2 Metal3 Metal4 Via1 Via2 Via3}
set stack_spacing {Metal2 240 Metal3 240 Metal4 420 Via1 220 Via2 220 Via3 220}
set stack_vias {Via1_XY Via1_YY Via2_YX Via3_XY}

# Where the pin allows, a stack keeps this far from other nets' stacks on
# Metal4, so that two widened trunk wires can leave side by side.
set stack_apart 1000
set keep_apart 0
set bin_size 10000

# Metal2 and Metal3 under a stacked via fall short of the minimum area,
# so each carries a patch of 0.2 x 0.72 um, centered or turned away from
# a neighbour.
set metal2_patches {{-100 -360 100 360} {-100 -145 100 575} {-100 -575 100 145}}
set metal3_patches {{-360 -100 360 100} {-145 -100 575 100} {-575 -100 145 100}}

array unset obstacles
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc stack_error {message} {
  error "trunk stacks: $message"
}

foreach name $stack_vias {
  set via($name) [$tech findVia $name]
  if {$via($name) eq "NULL"} {
    stack_error "no via $name in the technology"
  }
}

# tracks
proc track_pattern {layer axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL"} {
    stack_error "no track grid on $layer"
  }
  return [lrange [$grid getGridPattern$axis 0] 0 2]
}
lassign [track_pattern Metal2 X] x_origin x_count x_step
lassign [track_pattern Metal3 Y] y_origin y_count y_step
if {[track_pattern Metal4 X] ne [track_pattern Metal2 X]} {
  stack_error "Metal2 and Metal4 tracks differ"
}

proc tracks_within {low high origin count step} {
  set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
  set last [expr {min($count - 1, ($high - $origin) / $step)}]
  set values {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend values [expr {$origin + $index * $step}]
  }
  return $values
}

# via shapes relative to the via origin
proc via_shapes {name} {
  set shapes {}
  foreach box [$::via($name) getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
foreach name $stack_vias {
  set shapes($name) [via_shapes $name]
}

# obstacles binned by layer
proc add_obstacle {layer x0 y0 x1 y1 owner} {
  if {$layer ni $::stack_layers} {
    return
  }
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      lappend ::obstacles($layer,$bx,$by) [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          add_obstacle [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] strap
        }
      } else {
        add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4} {
    add_obstacle $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro
  }
}

# Returns the first obstacle that comes within the layer's spacing of a
# shape, or "" where the shape is clear. Stacks of the same net do not
# count.
proc blocker {layer x0 y0 x1 y1 net} {
  set space [dict get $::stack_spacing $layer]
  set apart [expr {$::keep_apart && $layer eq "Metal4" ? $::stack_apart : $space}]
  set reach [expr {max($space, $apart)}]
  for {set bx [expr {($x0 - $reach) / $::bin_size}]} {$bx <= ($x1 + $reach) / $::bin_size} {incr bx} {
    for {set by [expr {($y0 - $reach) / $::bin_size}]} {$by <= ($y1 + $reach) / $::bin_size} {incr by} {
      if {![info exists ::obstacles($layer,$bx,$by)]} {
        continue
      }
      foreach obstacle $::obstacles($layer,$bx,$by) {
        lassign $obstacle ox0 oy0 ox1 oy1 owner
        set gap [expr {$owner in {strap obstruction macro} ? $space : $apart}]
        if {$owner ne $net && $x0 - $gap < $ox1 && $ox0 < $x1 + $gap && $y0 - $gap < $oy1 && $oy0 < $y1 + $gap} {
          return $owner
        }
      }
    }
  }
  return ""
}

# shapes of a whole stack at a point
proc stack_shapes {x y via1 metal2_patch metal3_patch} {
  set shapes {}
  foreach name [list $via1 Via2_YX Via3_XY] {
    foreach shape $::shapes($name) {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "Metal1"} {
        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  foreach {layer patch} [list Metal2 $metal2_patch Metal3 $metal3_patch] {
    lassign $patch x0 y0 x1 y1
    lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $shapes
}

proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

# Points on a Metal2 and a Metal3 track where the first via's Metal1
# enclosure lies within one Metal1 shape of the pin, nearest the aim
# first, as {distance x y via}.
proc stack_points {iterm aim_x aim_y} {
  set points {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "Metal1"} {
      continue
    }
    set pin_rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    foreach x [tracks_within [$rect xMin] [$rect xMax] $::x_origin $::x_count $::x_step] {
      foreach y [tracks_within [$rect yMin] [$rect yMax] $::y_origin $::y_count $::y_step] {
        foreach name {Via1_XY Via1_YY} {
          lassign [lsearch -inline -index 0 $::shapes($name) Metal1] layer_name x0 y0 x1 y1
          if {[inside [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] $pin_rect]} {
            lappend points [list [expr {abs($x - $aim_x) + abs($y - $aim_y)}] $x $y $name]
          }
        }
      }
    }
  }
  return [lsort -integer -index 0 [lsort -unique $points]]
}

# trunk pins
set pin_count 0
set stack_count 0
set skipped [dict create]
set skipped_pins {}
set stacks [dict create]
foreach net [clock_trunk_nets] {
  set iterms {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp $clock_buffer_pattern [$master getName]]
        || ([regexp $clock_gate_pattern [$master getName]] && $pin in {CLK GCLK})} {
      lappend iterms $iterm
    }
  }
  if {[$net isSpecial]} {
    dict incr skipped "net held" [llength $iterms]
    incr pin_count [llength $iterms]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict incr skipped "net already routed" [llength $iterms]
    incr pin_count [llength $iterms]
    continue
  }

  # aim at the middle of the net's pins
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set aim_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set aim_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  foreach iterm $iterms {
    incr pin_count
    set points [stack_points $iterm $aim_x $aim_y]
    if {[llength $points] == 0} {
      dict incr skipped "no track crossing in the pin"
      lappend skipped_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: no track crossing in the pin"
      continue
    }
    set chosen {}
    foreach ::keep_apart {1 0} {
      set first_blocker ""
      foreach point $points {
        lassign $point distance x y via1
        foreach metal2_patch $metal2_patches {
          foreach metal3_patch $metal3_patches {
            set found ""
            foreach shape [stack_shapes $x $y $via1 $metal2_patch $metal3_patch] {
              set found [blocker {*}$shape $net]
              if {$found ne ""} {
                if {$first_blocker eq ""} {
                  if {$found ni {strap obstruction macro}} {
                    set found "stack of another net"
                  }
                  set first_blocker "$found on [lindex $shape 0]"
                }
                break
              }
            }
            if {$found eq ""} {
              set chosen [list $x $y $via1 $metal2_patch $metal3_patch]
              break
            }
          }
          if {$chosen ne ""} {
            break
          }
        }
        if {$chosen ne ""} {
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      dict incr skipped $first_blocker
      lappend skipped_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $first_blocker"
      continue
    }
    foreach shape [stack_shapes {*}$chosen] {
      add_obstacle {*}$shape $net
    }
    dict lappend stacks $net $chosen
    incr stack_count
  }
}

# wires
set metal1 [$tech findLayer Metal1]
dict for {net net_stacks} $stacks {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach stack $net_stacks {
    lassign $stack x y via1 metal2_patch metal3_patch
    $encoder newPath $metal1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via($via1)
    $encoder addRect {*}$metal2_patch
    $encoder addTechVia $via(Via2_YX)
    $encoder addRect {*}$metal3_patch
    $encoder addTechVia $via(Via3_XY)
  }
  $encoder end
}

puts "trunk stacks: $stack_count of $pin_count pins on [dict size $stacks] nets"
dict for {reason count} $skipped {
  puts "  skipped, $reason: $count"
}
foreach line $skipped_pins {
  puts "  trunk pin without a stack: $line"
}
