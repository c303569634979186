source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Repair at global route, one corner a session, because with both corners
# loaded OpenSTA mixes them in the divided clock's latency. The slow pass
# repairs slew, hold and setup, the fast pass hold after it, and a last slow
# session only reports. The fast pass comes last because on run final-s9 the
# slow pass's repairs took rst_n into the core reset sampler from +10 ps to
# -22 ps of hold at FF after the fast pass had met it.
set corner $::env(CORNERS)
set report_only [expr {[env_var_or_empty PWS_GRT_REPORT] eq "1"}]
set odb_file [file join $::env(RESULTS_DIR) 5_1_grt.odb]
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  error "pws grt repair: $odb_file has no global routes"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "pws grt repair: %s corner before repair, setup %.1f ps, hold %.1f ps" $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

if {$report_only} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "pws grt repair: %s corner in functional operation, setup %.1f ps, %d slew and %d capacitance violations" \
    $corner [expr {1e12 * [sta::worst_slack_cmd max]}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  exit
}

# cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Hold repair may also use the delay cells HB1xp67 to HB4xp67, which the
# platform bars with the other *xp* cells.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {$corner eq "slow"} {
  repair_design_helper
}
# On run final-s9 the extracted hold slack at FF came out up to 19.7 ps
# below the global-route estimate (1% of endpoints by 9.5 ps or more), so
# the fast pass repairs hold to a margin of 20 ps.
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
if {$corner eq "fast"} {
  set ::env(HOLD_SLACK_MARGIN) 20
}
repair_timing_helper -hold

set pws_parasitics {estimate_parasitics -global_routing}
set pws_hold_margin [expr {$corner eq "fast" ? 20 : 0}]
source [file join [file dirname [info script]] hold_mend.tcl]
puts "pws grt repair: $mended delay cells put in front of hold endpoints that repair left"
set_dont_use [get_lib_cells HB*xp67_ASAP7*]

# Setup is repaired in functional operation only. With scan_en and test_mode
# free, the scan enable and the reset bypass of test mode are timed at the
# functional period into every flop, which no mode asks for.
if {$corner eq "slow"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing_helper -setup -skip_buffer_removal
}

# Only new, resized and moved cells move in legalization.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
puts [format "pws grt repair: %s corner after repair, setup %.1f ps, hold %.1f ps, %d cells changed" $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $changed]
write_guides [file join $::env(RESULTS_DIR) route.guide]
write_db $odb_file
