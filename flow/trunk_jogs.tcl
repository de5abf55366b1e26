# Straightening of a trunk jog: the router can leave a trunk net's via up
# to Metal4 one or more tracks along Metal3 from the via stack at a pin,
# however often the net is routed again. The wire is then edited: the via,
# the Metal4 wire from it and the via up to Metal5 move back over the
# stack. The detailed route that follows checks the edited wire with all
# other wires.

# A wire as a list of paths, each a dict of layer, type, rule and
# junction (the id of the point that a branch starts from, or "") and its
# items: {point x y id}, {point_ext x y ext id}, {techvia name id} and
# {rect x0 y0 x1 y1}. Any other part of a wire is an error.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION {
        if {$path ne ""} { lappend paths $path }
        set junction [expr {$op == $odb::dbWireDecoder_JUNCTION ? [$decoder getJunctionValue] : ""}]
        set path [dict create layer [[$decoder getLayer] getName] type [$decoder getWireType] rule NULL junction $junction items {}]
      } \
      $odb::dbWireDecoder_RULE {
        dict set path rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT {
        dict lappend path items [list point {*}[lrange [$decoder getPoint] 0 1] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        dict lappend path items [list point_ext {*}[lrange [$decoder getPoint_ext] 0 2] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict lappend path items [list techvia [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_RECT {
        dict lappend path items [list rect {*}[$decoder getRect]]
      } \
      default {
        error "wire op $op not handled"
      }
  }
  if {$path ne ""} { lappend paths $path }
  return $paths
}

proc write_wire_paths {net paths} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  array set ids {}
  foreach path $paths {
    set layer [$tech findLayer [dict get $path layer]]
    set type [dict get $path type]
    set rule [dict get $path rule]
    set junction [dict get $path junction]
    if {$junction ne ""} {
      if {![info exists ids($junction)]} {
        error "junction $junction before its point"
      }
      if {$rule ne "NULL"} {
        $encoder newPath $ids($junction) $type $rule
      } else {
        $encoder newPath $ids($junction) $type
      }
    } elseif {$rule ne "NULL"} {
      $encoder newPath $layer $type $rule
    } else {
      $encoder newPath $layer $type
    }
    foreach item [dict get $path items] {
      switch -- [lindex $item 0] {
        point { set ids([lindex $item 3]) [$encoder addPoint [lindex $item 1] [lindex $item 2]] }
        point_ext { set ids([lindex $item 4]) [$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]] }
        techvia { set ids([lindex $item 2]) [$encoder addTechVia [$tech findVia [lindex $item 1]]] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# The points of a path, as {x y}.
proc path_points {path} {
  lmap item [dict get $path items] {
    expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]}
  }
}

# A trunk net whose Via3 the router set one or more tracks along Metal3
# from the via stack at its pin, with the Metal4 wire from that via running
# straight to a via up to Metal5, has the Via3, the Metal4 wire and the
# via up moved back over the stack and the Metal5 wire's end moved with
# them. The Metal3 jog gives way to the stack's patch. Returns a line that
# tells what was done, or why not.
proc straighten_trunk_jog {net} {
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set level_name([$layer getRoutingLevel]) [$layer getName]
    }
  }
  set bottom_level [[$tech findLayer [lindex [split $::clock_trunk_layers -] 0]] getRoutingLevel]
  set upper $level_name([expr {$bottom_level + 1}])
  set bottom $level_name($bottom_level)
  set lower $level_name([expr {$bottom_level - 1}])
  set lowest $level_name([expr {$bottom_level - 2}])
  set name [$net getName]

  if {[catch {wire_paths [$net getWire]} paths]} {
    return "$name: not straightened, $paths"
  }
  # jog paths: wire of some length below the trunk layers
  set jog {}
  set jog_points {}
  set index 0
  foreach path $paths {
    set level [[$tech findLayer [dict get $path layer]] getRoutingLevel]
    set points [lsort -unique [path_points $path]]
    if {$level < $bottom_level && [llength $points] > 1} {
      if {[dict get $path layer] ne $lower} {
        return "$name: not straightened, wire on [dict get $path layer]"
      }
      lappend jog $index
      lappend jog_points {*}$points
    }
    incr index
  }
  set ys [lsort -unique [lmap point $jog_points {lindex $point 1}]]
  if {[llength $jog] == 0 || [llength $ys] != 1} {
    return "$name: not straightened, the wire below $bottom is not one run along $lower"
  }
  set xs [lsort -integer [lmap point $jog_points {lindex $point 0}]]
  set y [lindex $ys 0]
  set x_low [lindex $xs 0]
  set x_high [lindex $xs end]

  # vias on the jog's line, and every point of the wire
  set stack_vias {}
  set up_vias {}
  set index 0
  foreach path $paths {
    set item_index 0
    set last {}
    foreach item [dict get $path items] {
      switch -- [lindex $item 0] {
        point - point_ext { set last [lrange $item 1 2] }
        techvia {
          set via [$tech findVia [lindex $item 1]]
          set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          lassign $last x via_y
          if {$via_y == $y && $x_low <= $x && $x <= $x_high} {
            if {$pair eq [list $lowest $lower]} {
              lappend stack_vias [list $index $item_index $last]
            } elseif {$pair eq [list $lower $bottom]} {
              lappend up_vias [list $index $item_index $last]
            }
          }
          lappend via_at($last) [list $index $item_index $pair]
        }
      }
      incr item_index
    }
    incr index
  }
  if {[llength $stack_vias] != 1 || [llength $up_vias] != 1} {
    return "$name: not straightened, [llength $stack_vias] stack vias and [llength $up_vias] vias up to $bottom on the jog"
  }
  set stack_point [lindex $stack_vias 0 2]
  set jog_point [lindex $up_vias 0 2]
  if {[lindex $stack_point 0] == [lindex $jog_point 0]} {
    return "$name: not straightened, the via up stands on the stack"
  }
  set dx [expr {[lindex $stack_point 0] - [lindex $jog_point 0]}]

  # the Metal4 wire from the jog's via: one path, straight across the jog
  set bottom_paths {}
  set index 0
  foreach path $paths {
    if {[dict get $path layer] eq $bottom && [lsearch -exact [path_points $path] $jog_point] >= 0} {
      lappend bottom_paths $index
    }
    incr index
  }
  if {[llength $bottom_paths] != 1} {
    return "$name: not straightened, [llength $bottom_paths] $bottom wires at the jog's via"
  }
  set bottom_path [lindex $paths [lindex $bottom_paths 0]]
  set bottom_points [lsort -unique [path_points $bottom_path]]
  if {[llength $bottom_points] != 2 || [dict get $bottom_path junction] ne ""} {
    return "$name: not straightened, the $bottom wire at the jog's via is not one straight piece"
  }
  set far_point [lindex [lmap point $bottom_points {expr {$point eq $jog_point ? [continue] : $point}}] 0]
  if {[lindex $far_point 0] != [lindex $jog_point 0]} {
    return "$name: not straightened, the $bottom wire at the jog's via runs along the jog"
  }
  # at its far end only a via up to the next layer, and one wire there
  if {![info exists via_at($far_point)] || [llength $via_at($far_point)] != 1
      || [lindex $via_at($far_point) 0 2] ne [list $bottom $upper]} {
    return "$name: not straightened, no single via up to $upper at the far end of the $bottom wire"
  }
  set users {}
  set index 0
  foreach path $paths {
    if {$index != [lindex $bottom_paths 0] && [lsearch -exact [path_points $path] $far_point] >= 0} {
      lappend users $index
    }
    incr index
  }
  set far_via_path [lindex $via_at($far_point) 0 0]
  set upper_paths [lmap user $users {expr {$user == $far_via_path ? [continue] : $user}}]
  if {[llength $upper_paths] != 1 || [dict get [lindex $paths $upper_paths] layer] ne $upper} {
    return "$name: not straightened, [llength $upper_paths] other wires at the far end of the $bottom wire"
  }
  set upper_path [lindex $paths $upper_paths]
  set upper_points [path_points $upper_path]
  if {[llength $upper_points] != 2 || [lindex $upper_points 0 1] != [lindex $upper_points 1 1]} {
    return "$name: not straightened, the $upper wire at the far end is not one straight piece along x"
  }
  foreach path $paths {
    if {[dict get $path junction] ne ""} {
      return "$name: not straightened, the wire has branches"
    }
  }

  # the moves
  set moved_far [list [expr {[lindex $far_point 0] + $dx}] [lindex $far_point 1]]
  set new_paths {}
  set index 0
  foreach path $paths {
    if {$index in $jog} {
      incr index
      continue
    }
    set items {}
    foreach item [dict get $path items] {
      if {[lindex $item 0] in {point point_ext}} {
        set point [lrange $item 1 2]
        if {$point eq $jog_point && $index in [list [lindex $up_vias 0 0] [lindex $bottom_paths 0]]} {
          set item [lreplace $item 1 2 {*}$stack_point]
        } elseif {$point eq $far_point && $index in [list [lindex $bottom_paths 0] $far_via_path $upper_paths]} {
          set item [lreplace $item 1 2 {*}$moved_far]
        }
      }
      if {$index == [lindex $up_vias 0 0] && [lindex $item 0] eq "techvia"} {
        # the stack's patch, turned towards where the jog ran
        lappend items [list rect {*}[expr {$dx < 0 ? {-145 -100 575 100} : {-575 -100 145 100}}]]
      }
      lappend items $item
    }
    dict set path items $items
    lappend new_paths $path
    incr index
  }
  if {[catch {write_wire_paths $net $new_paths} message]} {
    error "$name: wire rewrite failed: $message"
  }
  return "$name: via up moved by [expr {$dx / 1000.0}] um onto the stack at [lindex $stack_point 0] [lindex $stack_point 1]"
}
