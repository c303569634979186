# forwarded clock, from the divider's gate output
set block [ord::get_db_block]
lassign $::forwarded_clock_buffer name master
set port_buffer [odb::dbInst_create $block $master $name]
[$port_buffer findITerm A] connect $::forwarded_clock_source
[$port_buffer findITerm Y] connect $::forwarded_clock_port
foreach iterm [$::forwarded_clock_source getITerms] {
  if {[$iterm isOutputSignal]} {
    $port_buffer setLocation {*}[[$iterm getInst] getLocation]
  }
}
$port_buffer setPlacementStatus PLACED

source [file join [file dirname [info script]] clock_leaves.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_taps.tcl]
source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

# Port delays count from the built tree's mean arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(PWS_SDC)

# With both corners loaded, OpenSTA gives ctl_clk its latest latency up to
# the divider's gate at both corners and its earliest at both, so hold into
# ctl_clk flops and at the ports timed on ctl_clk_out reads up to 200 ps
# short at the fast corner. Repair then strings hold buffers on paths that
# sign-off, one corner at a time, finds met. The flow leaves that hold to the
# repair at global route and to the ECO, whose sessions load one corner each.
set_false_path -hold -to [get_clocks {ctl_clk ctl_clk_out}]

# Setup is repaired first, in functional operation only, with scan_en and
# test_mode held, since the scan enable and the reset bypass of test mode would
# otherwise be timed at the functional period into every flop. Hold repair,
# with both free, may also use the delay cells HB1xp67 to HB4xp67, which the
# platform bars with the other *xp* cells, because the smallest free buffer
# gives about 10 ps a cell at the fast corner.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
