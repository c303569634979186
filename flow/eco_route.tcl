source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One routing round of an ECO whose changed nets have lost their wires. The
# router keeps its own copy of the design once it has read it, so a net that
# must be routed again loses its wires between sessions, not within one. A
# round that leaves violations takes the wires off every net that they name,
# writes the database back and leaves the output unwritten, and the Makefile
# starts the next round.
set input_odb $::env(PWS_ROUTE_ODB)
set output_odb [file join $::env(RESULTS_DIR) $::env(PWS_ROUTE_OUTPUT)]
set log_file [file join $::env(REPORTS_DIR) [file rootname $::env(PWS_ROUTE_OUTPUT)]_rounds.txt]

read_db $input_odb
set block [ord::get_db_block]

# nets to route: every signal net without wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set unrouted [$net getName] 1
  }
}
puts "pws eco route: [dict size $unrouted] nets to route"

source $::env(FASTROUTE_TCL)
global_route

# As in the closure ECO, routed nets under a non-default rule keep their
# wires, since the router would otherwise rip up every one of them.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $unrouted [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

# A pin that a new cell now abuts can lose its access points (DRT-1231). Its
# net loses its wires as well, and the router runs again.
set drc_report [file join $::env(REPORTS_DIR) [file rootname $::env(PWS_ROUTE_OUTPUT)]_drc.rpt]
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 8]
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
    puts "pws eco route: [$net getName] is routed again for DRT-1231 at $pin_name"
  }
}
if {$failed} {
  error "pws eco route: detailed routing failed $attempt times"
}

proc violation_count {log} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} {
    error "pws eco route: no violation count in the router's output"
  }
  return [lindex $counts end]
}
set violations [violation_count $log]

# another round
# Nets of release 1.2 that the new wires meet hold violations that the router
# does not clear while their own wires stay.
if {$violations} {
  set report [open $drc_report]
  set named [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  set count 0
  foreach entry $named {
    set net [$block findNet [string range $entry 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  write_db $input_odb
  set handle [open $log_file a]
  puts $handle "round: $violations violations, $count nets named in them lose their wires"
  close $handle
  puts "pws eco route: $violations violations, $count nets named in them are routed again in the next round"
  exit
}

if {[repair_antennas]} {
  utl::teeStringBegin
  detailed_route {*}$route_args
  set log [utl::teeStringEnd]
  set violations [violation_count $log]
}
check_antennas
if {$violations} {
  error "pws eco route: detailed routing left $violations violations after antenna repair"
}
set handle [open $log_file a]
puts $handle "round: clean, [dict size $unrouted] nets routed in this round"
close $handle

# fill and outputs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $output_odb

# Extraction comes after the database is written, since it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $output_odb].spef
