source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The router keeps its own copy of the design once it has read it, so wires
# taken off within a session are not routed again there. In run rel16-s9 a
# second detailed_route in the session of the edits began with the first
# one's 44 violations and ended with them. A round that fails therefore takes
# the wires off the nets concerned, writes the edited database back and ends,
# and the Makefile starts the next round.
set repair $::env(PWS_ECO_REPAIR)
set corner $::env(CORNERS)
set output_odb [file join $::env(RESULTS_DIR) $::env(PWS_ECO_OUTPUT)]
set edited_odb [file rootname $output_odb]_edited.odb
set drc_report [file join $::env(REPORTS_DIR) eco_${repair}_${corner}_drc.rpt]

read_db $edited_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PWS_SDC)
read_sdc [file join [file dirname [info script]] shift_hold.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

# detailed route
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 10]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set log [utl::teeStringEnd]

# A pin that a new cell now abuts can lose its access points (DRT-1231), and
# wires of untouched nets that the new wires meet can hold violations that
# the router does not clear. Those nets are routed again in the next round.
set again {}
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  foreach {-> pin_name} $pins {
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    dict set again [$net getName] $net
  }
  puts "pws eco: DRT-1231 at [expr {[llength $pins] / 2}] pins"
} else {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "pws eco: no violation count in the router's output"
  }
  set violations [lindex $counts end]
  if {$violations} {
    set report [open $drc_report]
    set named [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    foreach entry $named {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set again [$net getName] $net
      }
    }
    if {![dict size $again]} {
      error "pws eco: detailed routing left $violations violations on no signal net ($drc_report)"
    }
    puts "pws eco: detailed routing left $violations violations"
  }
}
if {[dict size $again]} {
  dict for {name net} $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $edited_odb
  puts "pws eco: [dict size $again] nets lose their wires for the next round"
  exit
}

if {[repair_antennas]} {
  utl::teeStringBegin
  detailed_route {*}$route_args
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "pws eco: no violation count in the router's output"
  }
  if {[lindex $counts end]} {
    error "pws eco: detailed routing left [lindex $counts end] violations after antenna repair ($drc_report)"
  }
}
check_antennas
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
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "pws eco: after repair, setup %.1f ps, %d slew and %d capacitance violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
} else {
  puts [format "pws eco: after repair, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
