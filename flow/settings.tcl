# design
set design_name dsr
set build_dir build/dsr
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set func_sdc constraints/dsr_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
set thread_count 4

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set site_name CoreSite
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

set rc_script flow/rc.tcl

# corners
set corners {slow fast}
set corner_libs(slow) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set setup_corner slow
set ocv_derate 0.05

# instance names of a module in the rtl
proc rtl_instances {module} {
  set names {}
  foreach source [lsort [glob rtl/*.sv]] {
    set file [open $source]
    set text [read $file]
    close $file
    set start 0
    while {[regexp -indices -start $start "\\m$module\\M\\s*" $text match]} {
      set position [expr {[lindex $match 1] + 1}]
      set start $position
      if {[string index $text $position] eq "#"} {
        set depth 0
        for {} {$position < [string length $text]} {incr position} {
          set char [string index $text $position]
          if {$char eq "("} {
            incr depth
          } elseif {$char eq ")" && [incr depth -1] == 0} {
            incr position
            break
          }
        }
      }
      if {[regexp {\A\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(} [string range $text $position end] -> name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

proc read_corners {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# outline
# Sized from the first full synthesis (scripts/outline.tcl): 1,272,539 um2
# of cells and 1,501,024 um2 of macros at 56% need 4,952,790 um2 of core
# outside the keep-out. With the margins below and a width of 1.5 times
# the height that is 483 rows of 5,709 sites, 56.1% when rounded.
set utilization_target 0.56
set utilization_tolerance 0.01
set aspect_ratio 1.5
set die_width 2749.92
set die_height 1833.30
set core_margin_x 4.80
set core_margin_y 3.78
set keepout_size 250.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# layers and tracks
set signal_layers Metal2-TopMetal1
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# reserved metal5 tracks, counted from the core's south edge
set reserved_layer Metal5
set reserved_group_tracks 16
set reserved_period_tracks 64

# macros
# Stacks are listed south to north. The lower macro of each facing pair
# is mirrored, so its pins look up into the channel that it shares with
# the macro above.
set west_stack {4 3 2 1 0}
set east_stack {5 6 7 8 9}
set channel_rows 26
set back_gap_rows 2
set macro_halo 5.0

# pins
set pin_layer_vertical Metal4
set pin_edge_clearance 20.0
set pin_table flow/pins.txt

# scan
set scan_chains 8
set scan_ring_chain 7
set scan_pairs {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set synchronizer_modules {dsr_sync dsr_reset_sync}
set synchronizer_first_stage stage

# grid
set grid_topmetal_width 4.0
set grid_topmetal_spacing 4.0
set grid_topmetal_pitch 100.8
set grid_metal4_width 2.0
set grid_metal5_width 1.6
set grid_metal5_spacing 1.6
set grid_rail_width 0.44

# placement
# The platform bars these from repairs; the scan twin of its barred flop
# goes with it.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set place_density 0.60
set tile_module dsr_tile
set tile_density_max 0.65
set side_density_percent 30
# The band above the east stack also takes the output stage (place.tcl).
set east_band_density_percent 40
# The first placement leaves that band nearly empty for the output stage.
# At 40 % it can draw the east ring's line buffer and column load there,
# and their read data then cross the whole stack on the top layers.
set east_band_first_density_percent 10
set output_instance u_output
set front_end_instance u_front_end
set padding_sites 1
set padding_min_inputs 4

# Scan flops and cells of four or more inputs keep an empty site on each
# side, in every placement and legalization step.
proc apply_padding {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set inputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          incr inputs
        }
      }
      if {$inputs >= $::padding_min_inputs || [$master getName] in [dict values $::scan_pairs]} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  puts "padding: $masters"
}

# clock tree
# The clock tree, routing and final stages run on eight threads.
set late_thread_count 8
set shift_sdc constraints/dsr_shift.sdc
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_buffer_pattern {^sg13g2_(buf|inv)_[0-9]+$}
set clock_gate_pattern {^sg13g2_lgcp_[0-9]+$}
set clock_cluster_size 8
set clock_trunk_layers Metal4-Metal5
set clock_trunk_rule clock_trunk
set trunk_strap_clearance 1.0
set trunk_strap_search_sites 100
# With the flow's own parasitics the estimates after the tree read setup
# within 0.1 ns of the final extraction (run 12), where the platform's
# read 0.27 ns better, so the tree's repair keeps less in hand than the
# 0.3 ns it needed then.
set cts_setup_margin 0.15

# Nets of the clock ports' trees that drive only clock buffers and the
# clock pins of clock gates. Antenna diodes do not count.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set trunks {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[regexp $::clock_buffer_pattern [$master getName]]
          || ([regexp $::clock_gate_pattern [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        incr loads
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$loads > 0 && $sinks == 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# The SRAM clock pins are left off the tree and hung on it afterwards
# through a short chain of buffers, so that each macro is clocked about
# 0.3 ns ahead of its read registers. The read path gains that much, and
# the write data and address lose it from several nanoseconds of slack.
set sram_clock_pin A_CLK
set sram_read_pin A_DOUT
set sram_clock_buffer sg13g2_buf_2
set sram_clock_lead 0.3
set sram_clock_stages_max 6

# Hold repair keeps 0.08 ns in hand at the registers and 0.1 ns at the
# SRAM inputs, which IHP's macros need to pass at sign-off. The SRAM clock
# pins carry the constraints' 0.05 ns of hold uncertainty plus the
# difference while hold is repaired. With the sign-off's via resistance
# in the flow, run 11's worst hold path read 0.01 ns here and about
# 0.01 ns more in the sign-off, whose cell library is an older revision.
set hold_margin 0.08
set sram_hold_uncertainty 0.12

# The setup and hold repairs of the stages after placement go through
# the repair hook (REPAIR_HOOK), which gives the layout tool's options of
# its own for each stage; without a hook a stage stops. The hook defines
# repair_setup_options STAGE and hold_repair_options.
proc source_repair_hook {} {
  if {![info exists ::env(REPAIR_HOOK)] || $::env(REPAIR_HOOK) eq ""} {
    error "REPAIR_HOOK names no repair hook"
  }
  uplevel #0 source $::env(REPAIR_HOOK)
}

# Setup repair of a stage after placement, with the hook's options.
proc repair_setup {stage margin} {
  repair_setup_options $stage on
  repair_timing -setup -setup_margin $margin {*}[repair_setup_options $stage args]
  repair_setup_options $stage off
}

# Hold repair in both modes, since the scan paths are switched off in the
# functional one. The functional constraints are left loaded.
proc repair_hold {} {
  set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] \
    -filter "name == $::sram_clock_pin"]
  foreach sdc [list $::func_sdc $::shift_sdc] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold $::sram_hold_uncertainty $macro_clocks
    repair_timing -hold -hold_margin $::hold_margin {*}[hold_repair_options]
    unset_clock_uncertainty -hold $macro_clocks
  }
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
}

# SRAM inputs over their slew limit
# Each ring's write data is one net to its five macros' A_DIN pins. With
# fewer hold cells beside the pins since run 19, three bits of the east
# ring reached two macros over the macro's slew limit (0.595 ns at slow,
# 0.38 ns at fast), and the repair of the limits could not cure them by
# sizing their drivers on the routed nets (run 20's whole sign-off). The
# routing stage's repair on extracted wires and the ECO stage give the
# failing pins of each net one buffer between them, outside the macros'
# halo on the side of their pins, and keep it.
proc macro_slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 3
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/A_\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      set cell [get_cells -of_objects [get_pins $pin]]
      if {[get_property $cell ref_name] eq $::sram_master} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc buffer_macro_slew_violators {stage} {
  set macro_buffers {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set by_net [dict create]
  foreach pin [macro_slew_violators] {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net pins} $by_net {
    set xs {}
    set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set box [$iterm getBBox]
      set macro_box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[$box yMax] == [$macro_box yMax]} {
        lappend ys [expr {[$macro_box yMax] / double($dbu) + $::macro_halo + 2.0}]
      } else {
        lappend ys [expr {[$macro_box yMin] / double($dbu) - $::macro_halo - 6.0}]
      }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set index "${stage}_[llength $macro_buffers]"
    set buffer [insert_buffer -buffer_cell $::macro_input_buffer -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name macro_slew_$index -net_name macro_slew_$index]
    lappend macro_buffers $buffer
    puts "$stage: [llength $pins] SRAM pins of $net over their slew limit, buffered by [get_full_name $buffer] at ([format %.1f $x], [format %.1f $y]) um"
  }
  if {[llength $macro_buffers] > 0} {
    set_dont_touch $macro_buffers
  }
  puts "$stage: SRAM pins over their slew limit after buffering: [llength [macro_slew_violators]]"
}

# Worst setup and hold slack of each mode at each corner. The functional
# constraints are left loaded.
proc report_modes {} {
  foreach mode {shift func} sdc [list $::shift_sdc $::func_sdc] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $::corners {
      puts [format "timing %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
  }
}

# routing
# Global routing keeps room on the crowded lower layers for the detailed
# router. With 0.65 on Metal2 and 0.5 on Metal3 (run 9) the global route
# left 2,644 gcell edges over that reserve and detoured the late nets; with
# 0.45 and 0.3 it left 90, setup gained 0.11 ns and the router still
# converged to no violation (run 10). TopMetal1 keeps no reserve, because
# no pin is reached on it and its wide pitch leaves one or two tracks a
# gcell between the supply straps: a reserve there counted 54 of run 10's
# 92 tracks over, on nets that cross the macros.
# options of the global router's own, set by the route hook
set global_route_options {}
set route_layer_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
# With the platform's parasitics extraction read setup about 0.5 ns worse
# than the global routes. With the flow's own it reads 0.1 ns better
# (run 12). The repair on the global routes changes only the cells of
# failing paths since run 18 and leaves them short of its margin (-0.088
# ns in run 19), so the repairs on the extracted wires and in the ECO
# stage keep more in hand: the sign-off read 0.177 ns more than the flow
# on run 19 (+0.277 ns for +0.100 ns), under its floor of +0.289 ns, and
# each route of the changed nets took 0.006 to 0.025 ns back (runs,
# runs 18 to 20).
set route_setup_margin 0.15
set extracted_setup_margin 0.15
set eco_setup_margin 0.16
# Area recovery after the ECO stage (flow/recover.tcl): cells whose
# output keeps recover_setup_slack of setup slack take the next smaller
# size, in up to recover_rounds rounds; the stage keeps the floor plus
# the guard at the slow corner on the timer's parasitics, and stops below
# the floor on the extracted wires. The sign-off read 0.18 to 0.26 ns
# more setup slack than the flow in runs 12, 17 and 19, so each candidate
# goes through the sign-off's slack check before it is taken.
set recover_setup_slack 0.4
set recover_setup_floor 0.1
set recover_setup_guard 0.1
set recover_rounds 2
set antenna_cell sg13g2_antennanp
# A port meets one buffer or delay cell and nothing else; the ECO stage
# buffers any that lost theirs with this cell.
set port_buffer sg13g2_buf_2
# An input's buffer drives the logic that placement's rebuild joined to the
# port, which can be a long, heavy net, and no later repair sizes it.
set port_input_buffer sg13g2_buf_8
# The ECO stage buffers SRAM input pins over their slew limit with this
# cell, placed between the failing pins.
set macro_input_buffer sg13g2_buf_4
# share of each capacitance limit that the ECO stage's repair keeps in hand
set eco_cap_margin_percent 10
# test_mode is held by case analysis in every mode, so port buffering
# leaves it. The scan stage finds the scan enable qualifier by this name.
set held_test_controls {test_mode}
set scan_enable_cell sg13g2_and2_1
set scan_enable_instance u_scan_enable.u_cell
set scan_enable_net scan_enable
set port_buffer_pattern {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$}

# Ports that meet anything but buffers: an input whose loads are not all
# buffers, or an output whose driver is not one. Clock ports feed the
# root buffers of their trees, and the test controls that are held by
# case analysis in every mode are left out, as port buffering leaves them.
proc unbuffered_ports {held_controls} {
  set block [ord::get_db_block]
  set skipped $held_controls
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skipped || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set cells 0
    set buffered 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      incr cells
      if {![regexp $::port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$cells == 0 || !$buffered} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

set antenna_ratio_margin 10

# Trunk nets with wire above their top layer. The detailed router cures an
# antenna violation on a long Metal4 trunk run with a bridge, which for a
# vertical run can only go up to TopMetal1.
proc trunks_above_layers {} {
  set top_layer [lindex [split $::clock_trunk_layers -] end]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set nets {}
  foreach net [clock_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# An antenna diode beside every load of each net that has none yet, and
# the net's wire taken off, so that the next detailed route joins it again
# within its layers. Call inside an incremental global route, ahead of
# detailed placement.
proc protect_trunk_loads {nets} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::antenna_cell]
  set diode_pin [lindex [lmap mterm [$diode getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }] 0]
  set count 0
  foreach net $nets {
    set loads {}
    set protected 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        set protected 1
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {!$protected} {
      foreach inst $loads {
        set index 0
        while {[$block findInst [set name "trunk_diode_[incr index]_[$net getName]"]] ne "NULL"} {
        }
        set cell [odb::dbInst_create $block $diode $name]
        lassign [$inst getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm $diode_pin] connect $net
        incr count
      }
    }
    puts "trunk above its layers: [$net getName], [llength $loads] loads, [expr {$protected ? "diodes there already" : "diodes added"}]"
    odb::dbWire_destroy [$net getWire]
  }
  return $count
}

# Rounds of the above after a detailed route, until no trunk net has wire
# above its layers. The router moves routed trunks to make way for the
# nets that it routes again, so one round can leave a new one.
proc mend_high_trunks {drc_report} {
  for {set round 1} {$round <= $::trunk_mend_rounds} {incr round} {
    set nets [trunks_above_layers]
    if {[llength $nets] == 0} {
      break
    }
    remove_fillers
    global_route -start_incremental
    protect_trunk_loads $nets
    detailed_placement
    global_route -end_incremental
    filler_placement $::fill_cells
    check_placement
    global_connect
    route_trunks_first $drc_report
  }
  puts "trunk nets above their layers: [llength [trunks_above_layers]]"
}
set trunk_mend_rounds 3
set trunk_jog_rounds 6

# The detailed router moves routed trunks and their written stacks aside
# for other nets. The trunk nets that have no wire yet are therefore
# routed first with every other net held, and all trunks are held while
# the rest is routed. A held net is special and carries its wire as
# special wires, and gets its own wire back after.
proc hold_wires {nets {widen 1}} {
  set held {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend held [list $net NULL]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        continue
      }

      # Other nets keep only the default spacing from a special wire, so
      # a wire of the full width of the net's rule is held wider by what
      # the rule adds to the spacing.
      set layer [$shape getTechLayer]
      set margin 0
      if {$widen && $rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"
          && min([$shape getDX], [$shape getDY]) >= [$layer_rule getWidth]} {
        set margin [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
      }
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
    }
    # The router reads a special net's own wire as a second net, with a
    # cut short at every via, so the wire is detached while it is held.
    $wire detach
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        error "held net [$net getName] was routed"
      }
      $wire attach $net
    }
  }
}

# Trunk stacks, then a detailed route of the trunk nets that had no wire
# and one of all other nets with every trunk held.
# Trunk nets with wire of some length below their lowest layer: the
# router moved a via of a written stack and joined it with a jog.
proc trunks_below_layers {} {
  set bottom_layer [lindex [split $::clock_trunk_layers -] 0]
  set bottom_level [[[ord::get_db_tech] findLayer $bottom_layer] getRoutingLevel]
  set nets {}
  foreach net [clock_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    set low 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set point {}
        set low [expr {[[$decoder getLayer] getRoutingLevel] < $bottom_level}]
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        set point [$wire getCoord [$decoder getJunctionValue]]
        set low [expr {[[$decoder getLayer] getRoutingLevel] < $bottom_level}]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set next [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$low && [llength $point] == 2 && $point ne $next} {
          lappend nets $net
          set ::low_point($net) $point
          break
        }
        set point $next
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set low [expr {[[$decoder getLayer] getRoutingLevel] < $bottom_level}]
      }
    }
  }
  return $nets
}

# Other trunk nets with Metal4 wire within a micron of a pin of the
# given nets, in x, and within ten microns in y.
proc trunks_beside {nets} {
  set layer [[ord::get_db_tech] findLayer [lindex [split $::clock_trunk_layers -] 0]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach_x [expr {1 * $dbu}]
  set reach_y [expr {10 * $dbu}]
  set boxes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
  }
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach other [clock_trunk_nets] {
    if {$other in $nets || [$other getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$other getWire]
    while {[$shapes next $shape] && $other ni $found} {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
        continue
      }
      foreach box $boxes {
        if {[$shape xMin] < [$box xMax] + $reach_x && [$box xMin] - $reach_x < [$shape xMax]
            && [$shape yMin] < [$box yMax] + $reach_y && [$box yMin] - $reach_y < [$shape yMax]} {
          lappend found $other
          break
        }
      }
    }
  }
  return $found
}

# Moves the trunk cell whose pin lies nearest a net's wire below the
# trunk layers along its row, until each of its trunk pins keeps 1.5 um in
# x from Metal4 straps and from other trunk nets' Metal4 wire within 10 um
# in y, clear of fixed cells. Returns the trunk nets on the cell's pins.
proc move_jogged_cell {net} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set metal4 [[ord::get_db_tech] findLayer [lindex [split $::clock_trunk_layers -] 0]]
  lassign $::low_point($net) px py
  set best ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance [$iterm getInst]]
    }
  }
  set inst [lindex $best 1]
  set trunks [clock_trunk_nets]
  set pins [lmap iterm [$inst getITerms] {expr {[$iterm getNet] in $trunks ? $iterm : [continue]}}]
  set nets [lsort -unique [lmap iterm $pins {$iterm getNet}]]

  # Metal4 shapes that the pins must keep clear of
  lassign [$inst getLocation] x y
  set window [list [expr {$x - 60 * $dbu}] [expr {$y - 10 * $dbu}] [expr {$x + 60 * $dbu}] [expr {$y + 14 * $dbu}]]
  set blocks {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach other $trunks {
    if {$other in $nets || [$other getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$other getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $metal4} {
        lappend blocks [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach special [$block getNets] {
    if {![$special isSpecial] || $special in $trunks} {
      continue
    }
    foreach swire [$special getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal4} {
          lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set blocks [lmap box $blocks {
    lassign $box x0 y0 x1 y1
    lassign $window wx0 wy0 wx1 wy1
    expr {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1 ? [continue] : $box}
  }]
  set fixed {}
  set width [[$inst getMaster] getWidth]
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isFixed] && [lindex [$other getLocation] 1] == $y} {
      set box [$other getBBox]
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set row_box ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      set row_box $box
    }
  }
  set clearance [expr {round(1.5 * $dbu)}]
  set reach [expr {10 * $dbu}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set step 1} {$step <= 200} {incr step} {
    foreach sign {1 -1} {
      set dx [expr {$sign * $step * $site}]
      set clear [expr {$row_box ne "" && $x + $dx >= [$row_box xMin] && $x + $dx + $width <= [$row_box xMax]}]
      foreach span $fixed {
        lassign $span x0 x1
        if {$x + $dx < $x1 && $x0 < $x + $dx + $width} {
          set clear 0
        }
      }
      foreach iterm $pins {
        set box [$iterm getBBox]
        foreach block_box $blocks {
          lassign $block_box x0 y0 x1 y1
          if {$y0 < [$box yMax] + $reach && [$box yMin] - $reach < $y1
              && $x0 < [$box xMax] + $dx + $clearance && [$box xMin] + $dx - $clearance < $x1} {
            set clear 0
          }
        }
      }
      if {$clear} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dx}] $y
        $inst setPlacementStatus FIRM
        puts "  moved [$inst getName] by [expr {double($dx) / $dbu}] um"
        return $nets
      }
    }
  }
  puts "  no place for [$inst getName]"
  return {}
}

proc route_trunks_first {drc_report} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  set trunks [clock_trunk_nets]
  set pending {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend pending $net
      set pending_names([$net getName]) 1
    }
  }
  uplevel #0 source flow/trunk_stacks.tcl

  if {[llength $pending] > 0} {
    set others {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && ![info exists pending_names([$net getName])]} {
        lappend others $net
      }
    }
    set held [hold_wires $others]
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    puts "trunk nets routed alone: [llength $pending], violations [detailed_route_num_drvs]"
    release_wires $held

    # A trunk net whose stack the router left for a jog below Metal4 is
    # routed again on stacks written anew, together with the trunks whose
    # Metal4 wires pass beside its pins, and the other trunks are held at
    # their true width: widened, they leave no room for a wire between two
    # trunks that pass two tracks away on either side.
    for {set round 1} {$round <= $::trunk_jog_rounds} {incr round} {
      set jogged [trunks_below_layers]
      puts "trunk nets with wire below their layers, round $round: [llength $jogged]"
      if {[llength $jogged] == 0} {
        break
      }
      set rerouted [concat $jogged [trunks_beside $jogged]]
      foreach net $jogged {
        puts "  below its layers: [$net getName]"
      }

      # From the second round on, the cell at the jog moves first.
      if {$round > 1} {
        remove_fillers
        global_route -start_incremental
        foreach net $jogged {
          lappend rerouted {*}[move_jogged_cell $net]
        }
        detailed_placement
        global_route -end_incremental
        filler_placement $::fill_cells
        check_placement
        global_connect
        set rerouted [lsort -unique $rerouted]
      }
      foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set others [lmap net [[ord::get_db_block] getNets] {
        expr {[$net isSpecial] || $net in $rerouted ? [continue] : $net}
      }]
      set held [hold_wires $others 0]
      uplevel #0 source flow/trunk_stacks.tcl
      detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
      puts "trunk nets routed again: [llength $rerouted], violations [detailed_route_num_drvs]"
      release_wires $held
    }
    # A jog that the rounds leave is straightened on the wire itself.
    set jogged [trunks_below_layers]
    if {[llength $jogged] > 0} {
      uplevel #0 source flow/trunk_jogs.tcl
      foreach net $jogged {
        puts "trunk jog: [straighten_trunk_jog $net]"
      }
      puts "trunk nets with wire below their layers after straightening: [llength [trunks_below_layers]]"
    }
  }

  set routed [lmap net $trunks {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
  set held [hold_wires $routed]
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  puts "trunk nets held: [llength $held] of [llength $trunks], violations [detailed_route_num_drvs]"
  release_wires $held

  # The router counts the widened wires of held nets against each other,
  # so the violations are counted again on the released wires.
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# final
# The kit's extraction rules are nominal only. Its min and max rule sets
# for Magic lie about 12% either side, so each corner's parasitics are
# the nominal ones with the capacitance scaled by that much.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set abstract_bloat 10

# A corner's parasitics from the nominal SPEF, with the capacitance unit scaled
proc write_corner_spef {nominal corner_spef corner} {
  set input [open $nominal]
  set output [open $corner_spef w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $::capacitance_scale($corner)}] $unit"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
}

# Parasitics of the last extraction for every corner, written as
# STEM_CORNER.spef and read by the timer.
proc read_corner_parasitics {stem} {
  write_spef $stem.spef
  foreach corner $::corners {
    write_corner_spef $stem.spef ${stem}_$corner.spef $corner
    read_spef -corner $corner ${stem}_$corner.spef
  }
  file delete $stem.spef
}

# views
# The hand-off views add the typical corner, which no stage times. Its
# libraries are read only in the view sessions, and its parasitics are the
# nominal extraction.
set view_corners {slow typ fast}
set corner_libs(typ) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set capacitance_scale(typ) 1.0
