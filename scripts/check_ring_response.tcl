source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_name
set block [ord::get_db_block]

set reset_port ring_rst_n
set output_bus ring_out_data
set sequential_pattern {^(sg13g2_(s?df|s?dl|s?lgcp)|RM_IHPSG13)}

proc is_sequential {inst} {
  regexp $::sequential_pattern [[$inst getMaster] getName]
}

# The ports and registers that reach a net through logic alone.
proc sources {net} {
  set found {}
  set nets [list $net]
  array set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# registers behind the bus
set bus_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match "${output_bus}\\\[*" [$bterm getName]]} { set bterm } else { continue }
}]]
set registers {}
foreach bterm $bus_ports {
  foreach source [sources [$bterm getNet]] {
    if {![string match port:* $source]} {
      lappend registers $source
    }
  }
}
set registers [lsort -unique $registers]

# registers whose data input the reset reaches through logic
set deciding {}
foreach name $registers {
  set inst [$block findInst $name]
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    puts "ring response check: $name has no data pin D"
    exit 1
  }
  if {"port:$reset_port" in [sources [$data getNet]]} {
    lappend deciding $name
  }
}

puts "ring response check: [llength $bus_ports] $output_bus ports, [llength $registers] registers behind them, [llength $deciding] with $reset_port in their data input's logic"
foreach name $deciding {
  puts "  $name"
}
if {[llength $bus_ports] != 48 || [llength $registers] == 0 || [llength $deciding] > 1} {
  puts "ring response check: FAIL"
  exit 1
}
puts "ring response check: PASS"
