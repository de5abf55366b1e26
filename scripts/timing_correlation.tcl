source flow/settings.tcl
set_thread_count 1
set corner $::env(CORRELATION_CORNER)
set mode $::env(CORRELATION_MODE)
set spef $::env(CORRELATION_SPEF)
set output_path $::env(CORRELATION_OUT)

# One corner a session, as the sign-off times, so that no view takes
# another corner's delays.
define_corners $corner
# CORRELATION_LIBERTY names other Liberty files, such as another revision
# of the cells, in place of the flow's
set libs $corner_libs($corner)
if {[info exists ::env(CORRELATION_LIBERTY)]} {
  set libs $::env(CORRELATION_LIBERTY)
}
foreach lib $libs {
  read_liberty -corner $corner $lib
}
# the sign-off's timer reads the layout as DEF over the kit's LEFs
if {[info exists ::env(CORRELATION_DEF)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $::env(CORRELATION_DEF)
} else {
  read_db $::env(CORRELATION_DB)
}
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set_propagated_clock [all_clocks]

# slack, end points and clock network delays of the worst path outside
# the recovery and removal checks
proc path_figures {kind args} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set report [file rootname $::output_path].$kind.rpt
  report_checks -path_delay $delay -digits 4 {*}$args > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set worst {}
  foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] \x01] 1 end] {
    if {[regexp -line {^Path Group: asynchronous} $block]} {
      continue
    }
    if {![regexp {^(\S+)} $block -> start] ||
        ![regexp -line {^Endpoint: (\S+)} $block -> end] ||
        ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
      error "path of $kind at $::corner in $::mode not read ($args)"
    }
    set network [lmap {line value} [regexp -all -inline -line \
      {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock network delay} $block] {set value}]
    while {[llength $network] < 2} {
      lappend network -
    }
    if {$worst eq "" || $slack < [lindex $worst 3]} {
      set worst [list $::corner $::mode $kind $slack $start $end {*}$network]
    }
  }
  if {$worst eq ""} {
    error "no $kind path at $::corner in $::mode ($args)"
  }
  return $worst
}

set output [open $output_path w]
foreach kind {setup hold} {
  puts $output [join [path_figures $kind -group_path_count 1 -endpoint_path_count 1] \t]
}

# the reference paths, named so that both parasitics are read on the same path
if {[info exists ::env(CORRELATION_PATHS)]} {
  foreach {kind from to} $::env(CORRELATION_PATHS) {
    set figures [path_figures $kind -from [get_pins $from] -to [get_pins $to]]
    puts $output [join [lreplace $figures 2 2 ref_$kind] \t]
  }
}
close $output
