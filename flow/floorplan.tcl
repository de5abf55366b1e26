source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corners
read_verilog $build_dir/1_synth.v
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# outline
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# tracks
make_tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# macros
set sram_width 0
set sram_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} {
    continue
  }
  if {![regexp {g_buffer\\?\[([0-9]+)\\?\][./]u_sram[./]u_macro$} [$inst getName] -> index]} {
    error "macro [$inst getName] is not a line buffer"
  }
  set sram($index) $inst
  set sram_width [expr {[$master getWidth] / double($dbu)}]
  set sram_height [expr {[$master getHeight] / double($dbu)}]
}
if {[array size sram] != [llength $west_stack] + [llength $east_stack]} {
  error "found [array size sram] line buffer macros"
}

set west_x $core_x0
set east_x [expr {$site_width * floor(($core_x1 - $sram_width) / $site_width)}]
set channel_height [expr {$channel_rows * $row_height}]
set back_gap [expr {$back_gap_rows * $row_height}]
foreach side {west east} x [list $west_x $east_x] {
  set y $core_y0
  set position 0
  foreach index [set ${side}_stack] {
    set orient [expr {$position % 2 == 0 ? "MX" : "R0"}]
    set inst $sram($index)
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %d %-5s %-2s at %8.2f %8.2f" $index $side $orient $x $y]
    set top [expr {$core_y0 + $row_height * ceil(($y + $sram_height - $core_y0) / $row_height)}]
    set y [expr {$top + ($position % 2 == 0 ? $channel_height : $back_gap)}]
    incr position
  }
}
# The kit has no tap cells, so rows are only cut around the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-out
# Rows under the keep-out are shortened rather than blocked, so that no
# supply rail is drawn there either.
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [to_dbu $keepout_y0] || [$box xMax] <= [to_dbu $keepout_x0]} {
    continue
  }
  set origin [$row getOrigin]
  set sites [expr {([to_dbu $keepout_x0] - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $die_width] [to_dbu $die_height]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $die_width] [to_dbu $die_height]
}

# reserved metal5 tracks
set reserved [$tech findLayer $reserved_layer]
set reserved_pitch [expr {[$reserved getPitch] / double($dbu)}]
set group_height [expr {$reserved_group_tracks * $reserved_pitch}]
set group_period [expr {$reserved_period_tracks * $reserved_pitch}]
set groups 0
# The groups run up to the die's edge, the last one cut short there.
for {set y $core_y0} {$y - $reserved_pitch / 2 < $die_height} {set y [expr {$y + $group_period}]} {
  set y0 [expr {$y - $reserved_pitch / 2}]
  set y1 [expr {min($y0 + $group_height, $die_height)}]
  odb::dbObstruction_create $block $reserved 0 [to_dbu $y0] [to_dbu $die_width] [to_dbu $y1]
  incr groups
}
puts [format "reserved %s: %d groups of %.2f um every %.2f um" $reserved_layer $groups $group_height $group_period]

# pins
# The pins stay where release 1.4 placed them in the regions of their
# edges, so that the chip's wiring to the block holds from release to
# release. Their table (flow/pins.txt) is made from that release's LEF.
set clearance $pin_edge_clearance
set west_band_end [expr {$west_x + $sram_width}]
set table [open $pin_table]
set placed 0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table
puts "pins from $pin_table: $placed"

# Scan ports are placed by hand: one pair over each slice of the core for
# the core chains, and the ring chain's pair beside the ring pins.
set scan_span [expr {$keepout_x0 - $clearance - $west_band_end}]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_ring_chain} {
    set x [expr {$west_band_end - 2 * $clearance}]
  } else {
    set slot [expr {$chain > $scan_ring_chain ? $chain - 1 : $chain}]
    set x [expr {$west_band_end + ($slot + 0.5) * $scan_span / $core_chains}]
  }
  set x [expr {$track_pitch_x * round($x / $track_pitch_x)}]
  place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_vertical -location [list $x $die_height] \
    -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_vertical \
    -location [list [expr {$x + 4 * $track_pitch_x}] $die_height] -force_to_die_boundary
}
set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

# scan flops
foreach {plain scan} $scan_pairs {
  set twin($plain) [$db findMaster $scan]
  set is_scan($scan) 1
}
# The SCE pins take the qualified scan enable: the output of the kit's AND
# cell that joins the scan_en and test_mode port nets. A netlist without
# one (release 1.4) takes the port net.
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode_net [[$block findBTerm test_mode] getNet]
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $scan_enable_cell} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] eq $test_mode_net} {
      set qualifier $inst
    }
  }
}
if {[info exists qualifier]} {
  foreach pin [$qualifier getITerms] {
    if {[$pin isOutputSignal]} {
      set scan_enable [$pin getNet]
    }
  }
}
puts "scan enable of the scan flops: [$scan_enable getName]"
set flops {}
foreach inst [$block getInsts] {
  if {[info exists twin([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin($master) $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
}
puts "scan flops: [llength $flops] swapped"

# read registers
# The access leaves about half a nanosecond for the wire from A_DOUT to
# the read register, so each bit is fixed against its pin. Bits alternate
# between the two rows next to the pin edge because a padded scan flop is
# wider than the pin pitch.
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
foreach index [lsort -integer [array names sram]] {
  set macro $sram($index)
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set edge [expr {[$box yMax] / double($dbu) + $macro_halo}]
    set first_row [expr {int(ceil(($edge - $core_y0) / $row_height))}]
    set step 1
  } else {
    set edge [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set first_row [expr {int(floor(($edge - $core_y0) / $row_height)) - 1}]
    set step -1
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^A_DOUT\[[0-9]+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend pins [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  set rank 0
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin iterm pin_x
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [info exists is_scan([[[$load getInst] getMaster] getName])]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] > 1} {
      error "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] register inputs"
    }
    set flop [lindex $loads 0]
    set width [[$flop getMaster] getWidth]
    set y [to_dbu [expr {$core_y0 + ($first_row + $step * ($rank % 2)) * $row_height}]]
    set x [expr {[to_dbu $core_x0] + [$site getWidth] * round(($pin_x - $width / 2 - [to_dbu $core_x0]) / double([$site getWidth]))}]
    $flop setOrient $row_orient($y)
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr rank
  }
}

# ties
foreach tie $tie_cells {
  repair_tie_fanout $tie
}

report_design_area
write_db $build_dir/2_floorplan.odb
