read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(MACRO_LIB)
read_db $::env(ODB)

# the SPEF names its divider on its own line
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)
namespace eval ::so {}
source $::env(ACTIVITY)

set total 0.0
set count 0
foreach inst [get_cells -hierarchical *u_macro] {
  if {![string match RM_IHPSG13* [get_property $inst ref_name]]} {
    continue
  }
  set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  incr count
}
puts [format "macro power %.3f mW over %d macros" [expr {$total * 1e3}] $count]
