source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Each pass runs with one corner loaded, because with both loaded OpenSTA
# mixes the corners in the divided clock's latency.
set repair $::env(PWS_ECO_REPAIR)
set corner $::env(CORNERS)
set input_odb $::env(PWS_ECO_ODB)
set output_odb [file join $::env(RESULTS_DIR) $::env(PWS_ECO_OUTPUT)]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

read_db $input_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PWS_SDC)
read_sdc [file join [file dirname [info script]] shift_hold.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Sign-off's SPEF of the corner is read where there is one, and otherwise the
# one written beside the input database.
set spef [file rootname $input_odb].spef
set spef_dir [env_var_or_empty PWS_ECO_SPEF_DIR]
if {$spef_dir ne "" && [file exists $spef_dir/$corner.spef]} {
  set spef $spef_dir/$corner.spef
}
read_spef $spef

# cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# routing layers and adjustments of the platform, then the global routes
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  global_route
}
global_route -start_incremental

# violations
# Setup is judged in functional operation, with scan_en and test_mode held.
# The clock tree is left as built, since the tree meets the clock slew limit
# when it is built and a cut leaf here would move hold after its repair.
if {$repair eq "setup"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set slack [sta::worst_slack_cmd max]
  set slew_violations [sta::max_slew_violation_count]
  set capacitance_violations [sta::max_capacitance_violation_count]
  puts [format "pws eco: %s corner, setup %.1f ps, %d slew and %d capacitance violations" \
    $corner [expr {1e12 * $slack}] $slew_violations $capacitance_violations]
  set clean [expr {$slack >= 0 && !$slew_violations && !$capacitance_violations}]
} else {
  set slack [sta::worst_slack_cmd min]
  puts [format "pws eco: %s corner, hold %.1f ps" $corner [expr {1e12 * $slack}]]
  set clean [expr {$slack >= 0}]
}

# Without violations the database passes through unchanged.
if {$clean} {
  puts "pws eco: nothing to repair"
  file copy -force $input_odb $output_odb
  file copy -force $spef [file rootname $output_odb].spef
  exit
}

# repair
# Buffers stay in the setup pass, since the hold that some of them serve is
# not loaded.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
if {$repair eq "setup"} {
  # The resizer times each net that it changes without its wire, by the
  # platform's wire load model (EST-0027), because it cannot estimate nets
  # over a read SPEF (EST-0104). In run rel12-s9 this pass reached +11.4 ps
  # so, and 0.0 ps once the changed nets were routed and extracted, so it
  # repairs to a 25 ps margin.
  set ::env(SETUP_SLACK_MARGIN) 25
  repair_design_helper
  repair_timing_helper -setup -skip_buffer_removal
} else {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
  repair_timing_helper -hold
  set pws_parasitics {estimate_parasitics -global_routing}
  set pws_hold_margin 0
  source [file join [file dirname [info script]] hold_mend.tcl]
  puts "pws eco: $mended delay cells put in front of hold endpoints that repair left"
}

# Only new, resized and moved cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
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

# Every net on a changed or moved cell is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] &&
      [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "pws eco: [llength $changed] cells changed or moved, [dict size $touched] nets to route again"
global_route -end_incremental

# The router rips up and reroutes every net with a non-default rule when it
# reads a routed block, and on run final-s9 left 161 spacing violations on
# the clock nets that it was never asked to route. The tree's wires already
# keep its double spacing, so untouched nets lose the rule before routing.
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "pws eco: $released untouched nets routed under a non-default rule keep their wires"

# detailed route
# A routed block can stop the router with DRT-1231 on a pin of a net that was
# not touched. That net loses its wires as well, and the router runs again.
set route_args [list -output_drc [file join $::env(REPORTS_DIR) eco_${repair}_${corner}_drc.rpt] -verbose 1]
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  foreach {-> pin_name} $pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "pws eco: [$net getName] is routed again for DRT-1231 at $pin_name"
  }
}
if {$failed} {
  error "pws eco: detailed routing failed $attempt times"
}
if {[repair_antennas]} {
  utl::teeStringBegin
  detailed_route {*}$route_args
  set log [utl::teeStringEnd]
}
check_antennas

# A database that the router left with violations must never reach sign-off.
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  error "pws eco: no violation count in the router's output"
}
set violations [lindex $counts end]
if {$violations} {
  error "pws eco: detailed routing left $violations violations ([lindex $route_args 1])"
}
puts "pws eco: detailed routing clean"

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $output_odb

# Extraction comes after the database is written, since it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $output_odb].spef
read_spef [file rootname $output_odb].spef
if {$repair eq "setup"} {
  puts [format "pws eco: after repair, setup %.1f ps, %d slew and %d capacitance violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
} else {
  puts [format "pws eco: after repair, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
