# Instance table of one stage's database for scripts/area_breakdown.py.
#
# AREA_DB    database to read
# AREA_OUT   table to write: name, master, area in um2, master type
# AREA_SLACK (optional) table of each output pin's worst setup and hold
#            slack in both modes, from the SPEF files that the final stage
#            wrote beside the database (STEM_slow.spef, STEM_fast.spef)
source flow/settings.tcl
set_thread_count $thread_count

if {![file exists $::env(AREA_DB)]} {
  error "no database $::env(AREA_DB)"
}
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(AREA_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [$master getName] \
    [format %.4f [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]] [$master getType] \
    [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]]] "\t"]
  incr count
}
close $out
puts "area dump: $count instances of $::env(AREA_DB)"

if {[info exists ::env(AREA_SLACK)] && $::env(AREA_SLACK) ne ""} {
  read_corners
  set ::clock_tree_built 1
  set stem [file rootname $::env(AREA_DB)]
  foreach corner $corners {
    if {![file exists ${stem}_$corner.spef]} {
      error "no parasitics ${stem}_$corner.spef"
    }
    read_spef -corner $corner ${stem}_$corner.spef
  }
  set out [open $::env(AREA_SLACK) w]
  set pins 0
  foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        puts $out [join [list $mode [$inst getName] [[$iterm getMTerm] getName] \
          [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
        incr pins
      }
    }
  }
  close $out
  puts "area dump: slacks of $pins output pins in both modes"
}
