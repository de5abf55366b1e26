set rtl_files $argv
set netlist build/dsr/synth.v
set scratch build/synth
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# On four threads a build on a busy machine once came out different
# (95,786 cells against 95,804), so the netlist and every layout behind it
# could not be rebuilt. On one thread it is the same on every run, and it
# takes 80 s instead of 64.
set_thread_count 1

# libraries, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Scan flops and delay cells are left to the layout flow, which swaps in the scan flops and repairs hold.
# The clock gate wrapper instantiates its gate; the gate with a test input is barred, so no other appears.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_slgcp_1
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

# Units stay as modules while mapping, so cells can be counted and placed by unit. Logic is still optimised across them.
set_keep_hierarchy -all -across

read_rtl -top dsr {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/dsr_func.sdc

# instantiated clock gates, all inside the clock gate wrapper
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1" *u_cell]

file mkdir $scratch
file delete -force $scratch/stages
synthesize -effort high -stages $scratch/stages

# netlist and reports
write_netlist -flat -paths $netlist
report_results > $scratch/results.txt
report_estimate -path_count 4 > $scratch/estimate.txt

# cells by unit, from the first level of each cell's name
set units [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string match {*/*} $name] ? [lindex [split $name /] 0] : "(top)"}]
  set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0 0.0}}] count buffers area
  dict set units $unit [list [incr count] [incr buffers $buffer] [expr {$area + [get_property $cell area]}]]
}
set report [open build/dsr/synth_cells.txt w]
puts $report [format "%-24s %8s %8s %12s" unit cells buffers area_um2]
set total {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count buffers area
  puts $report [format "%-24s %8d %8d %12.1f" $unit $count $buffers $area]
  set total [lmap sum $total part [dict get $units $unit] {expr {$sum + $part}}]
}
puts $report [format "%-24s %8d %8d %12.1f\n" total {*}$total]
close $report
report_cell_usage >> build/dsr/synth_cells.txt
report_checks -path_count 20 > $scratch/paths.txt
report_checks -path_count 200 -format end > $scratch/endpoints.txt
report_check_types -violators > $scratch/design_rules.txt
write_register_record -flat $scratch/registers.tsv
