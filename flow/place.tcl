source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/3_grid.odb
read_corners
read_sdc $func_sdc
source $rc_script
set_timing_derate -early [expr {1 - $ocv_derate}]
set_timing_derate -late [expr {1 + $ocv_derate}]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
apply_padding

# side blockages
# The bands above the stacks and the channels between the macros take
# only a share of the cells, so that the tile stays between the stacks and
# its wires need not cross the macros. The blockages are soft because the
# read registers are fixed inside them.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    set side [expr {[$box xMin] == [$core xMin] ? "west" : "east"}]
    lappend stack($side) [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set side_blockages {}
set side_gap [expr {round(2 * $macro_halo * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
foreach side {west east} {
  set macros [lsort -integer -index 0 $stack($side)]
  lassign [lindex $macros 0] - - x0 x1
  set y0 [$core yMin]
  foreach macro [concat $macros [list [list [$core yMax] [$core yMax]]]] {
    lassign $macro bottom top
    if {$bottom - $y0 > $side_gap} {
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $bottom]
      if {$side eq "east" && $bottom == [$core yMax]} {
        set east_band $blockage
        $blockage setMaxDensity $east_band_first_density_percent
      } else {
        $blockage setMaxDensity $side_density_percent
      }
      $blockage setSoft
      lappend side_blockages $blockage
    }
    set y0 $top
  }
}

# The placer judges congestion against the same reserve as the global
# router.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first placement
global_placement -density $place_density -random_seed 1

# units out of the channels
# The first placement can spread part of the output stage into the
# channels between the east macros, and part of the front end into those
# between the west macros. Their clock trunks then cross the macros, or
# run down the die's edge beside them below their layers. Their cells go
# up into the band above their stack, their heights scaled from the
# stack's to the band's, before the chains are stitched.
proc lift_out_of_channels {prefix side band_top} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [lindex [lsort -integer -index 1 -decreasing $::stack($side)] 0] - stack_top stack_x0 stack_x1
  set band_bottom [expr {$stack_top + $::side_gap}]
  set band_scale [expr {double($band_top - $band_bottom - $::side_gap) / ($stack_top - [$core yMin])}]
  set lifted 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[string match "${prefix}.*" [$inst getName]] && $x >= $stack_x0 && $x < $stack_x1 && $y < $stack_top} {
      $inst setLocation $x [expr {$band_bottom + round(($y - [$core yMin]) * $band_scale)}]
      incr lifted
    }
  }
  return $lifted
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set east_band_top [[$blockage getBBox] yMin]
  }
}
puts "output stage cells lifted out of the east channels: [lift_out_of_channels $output_instance east $east_band_top]"
puts "front end cells lifted out of the west channels: [lift_out_of_channels $front_end_instance west [$core yMax]]"
$east_band setMaxDensity $east_band_density_percent

# scan chains
source flow/scan_stitch.tcl

# port buffers
# The clock ports get their buffers from the tree.
buffer_ports -inputs -outputs

# placement with the chains
global_placement -incremental -timing_driven -virtual_cts -density $place_density -random_seed 1
estimate_parasitics -placement
repair_design
puts "before timing repair"
report_worst_slack -max
repair_timing -setup
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The side blockages go once the cells are placed, since DEF has no soft
# blockage with a density.
foreach blockage $side_blockages {
  odb::dbBlockage_destroy $blockage
}

# timing at the slow corner
estimate_parasitics -placement
report_checks -corner $setup_corner -path_delay max -group_path_count 3
report_checks -corner $setup_corner -path_delay max -through [get_pins -hierarchical */A_DOUT*]
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build_dir/4_placed.odb
write_def $build_dir/4_placed.def
