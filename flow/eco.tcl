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
# The clock tree is left as built, since a cut leaf here would move hold after
# its repair, so a slew or capacitance violation on a clock net is reported
# here and mended in the clock tree stage.
if {$repair eq "setup"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set slack [sta::worst_slack_cmd max]
  set slew_violations [sta::max_slew_violation_count]
  set capacitance_violations [sta::max_capacitance_violation_count]
  puts [format "pws eco: %s corner, setup %.1f ps, %d slew and %d capacitance violations" \
    $corner [expr {1e12 * $slack}] $slew_violations $capacitance_violations]

  # OpenSTA counts the violations but names them only in its report.
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -verbose
  set report [utl::teeStringEnd]
  set violating_pins [regexp -all -line -inline {^Pin (\S+) [\^v]$} $report]
  if {[llength $violating_pins] / 2 != $slew_violations + $capacitance_violations} {
    error "pws eco: [expr {[llength $violating_pins] / 2}] violating pins named for [expr {$slew_violations + $capacitance_violations}] violations"
  }
  set violating_nets {}
  set clock_violations 0
  foreach {-> pin_name} $violating_pins {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_violations
    } else {
      dict set violating_nets [$net getName] $net
    }
  }
  if {$clock_violations} {
    puts "pws eco: $clock_violations violations on clock nets are left to the clock tree stage"
  }
  set clean [expr {$slack >= 0 && ![dict size $violating_nets]}]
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
  # repairs to a 25 ps margin. In run rel16-s9 the same model found nine nets
  # over the slew limit that the extracted parasitics found within it, so
  # only the nets named above are open to repair_design.
  if {[dict size $violating_nets]} {
    set kept {}
    foreach net [get_nets *] {
      if {![dict exists $violating_nets [[sta::sta_to_db_net $net] getName]]} {
        lappend kept $net
      }
    }
    set_dont_touch $kept
    repair_design_helper
    unset_dont_touch $kept
  }
  if {$slack < 0} {
    set ::env(SETUP_SLACK_MARGIN) 25
    repair_timing_helper -setup -skip_buffer_removal
  }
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
if {![llength $changed]} {
  file copy -force $input_odb $output_odb
  file copy -force $spef [file rootname $output_odb].spef
  exit
}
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

# The edited database is routed in rounds of their own sessions, by
# eco_detail_route.tcl.
write_db [file rootname $output_odb]_edited.odb
