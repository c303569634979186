source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Repair at global route, one corner a session, because with both corners
# loaded OpenSTA mixes them in the divided clock's latency. PWS_GRT_PASS
# names the pass: hold at the fast corner, then slew, hold and setup at the
# slow corner, then delay cells for the hold margin at the fast corner, and
# a last slow session that only reports.
set corner $::env(CORNERS)
set pass $::env(PWS_GRT_PASS)
set setup_file [file join $::env(RESULTS_DIR) grt_setup_slow.txt]
set odb_file [file join $::env(RESULTS_DIR) 5_1_grt.odb]
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PWS_SDC)
read_sdc [file join [file dirname [info script]] shift_hold.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  error "pws grt repair: $odb_file has no global routes"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "pws grt repair: %s corner before repair, setup %.1f ps, hold %.1f ps" $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

if {$pass eq "report"} {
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
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
set pws_parasitics {estimate_parasitics -global_routing}
# scan enable nets
# Placement leaves nets of up to 80 SE pins, routed mostly on M2 and M3. In a
# run of the release 1.4 RTL their extracted slew came out up to 1.66 times
# the global-route estimate (202 against 335 ps at the queue flops of
# g_packer[3], 36 pins over 320 ps), which the ECO cannot repair over a read
# SPEF. The SE pins of each net with more than 32 of them are split here
# into groups of at most 32 neighbouring pins, each behind a buffer of its
# own.
if {$pass eq "slow"} {
  detailed_placement
  set enable_pins [dict create]
  foreach pin [get_pins -hierarchical */SE] {
    dict lappend enable_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set split_nets 0
  set split_buffers 0
  dict for {net_name pins} $enable_pins {
    if {[llength $pins] <= 32} {
      continue
    }
    set placed {}
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      lappend placed [list $pin {*}[lmap value $location {ord::dbu_to_microns $value}]]
    }
    set placed [lsort -real -index 1 $placed]
    set groups [expr {([llength $placed] + 31) / 32}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set name "scan_enable_split_$split_buffers"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap item $group {lindex $item 0}] \
        -buffer_name $name -net_name $name -location [list $x $y]
      incr split_buffers
    }
    incr split_nets
  }
  puts "pws grt repair: $split_nets scan enable nets split behind $split_buffers buffers"
  estimate_parasitics -global_routing
  repair_design_helper
}
if {$pass in {fast slow}} {
  repair_timing_helper -hold
  set pws_hold_margin 0
  source [file join [file dirname [info script]] hold_mend.tcl]
  puts "pws grt repair: $mended delay cells put in front of hold endpoints that repair left"
}

# margin
# On run final-s9 the extracted hold slack at FF came out up to 19.7 ps below
# the global-route estimate (1% of endpoints by 9.5 ps or more), and the slow
# pass had taken rst_n into the reset sampler from +10 to -22 ps. A blanket
# margin of 20 ps in repair_timing strung HB4xp67 cells, 110 ps each at SS,
# into paths that then missed setup by 259 ps (run close-s9). Delay cells
# therefore go in front of each endpoint below 20 ps at FF only as far as its
# setup slack at SS, written by the slow pass, allows.
if {$pass eq "margin"} {
  if {![file exists $setup_file]} {
    error "pws grt repair: $setup_file not found"
  }
  set pws_setup_slack {}
  set stream [open $setup_file]
  while {[gets $stream line] >= 0} {
    dict set pws_setup_slack [lindex $line 0] [lindex $line 1]
  }
  close $stream
  set pws_hold_margin 20

  # insert_buffer legalizes each delay cell on the placer's grid, which this
  # session has not built yet (SIGFPE in Opendp::pointOffMacro without it).
  detailed_placement
  source [file join [file dirname [info script]] hold_mend.tcl]
  puts "pws grt repair: $mended delay cells put in front of hold endpoints under 20 ps"

  # An endpoint whose setup at SS allows no delay cell on its pin, such as a
  # crossbar register with short and long paths into one gate, goes back to
  # repair_timing, which can delay the short branch alone.
  repair_timing_helper -hold
}
set_dont_use [get_lib_cells HB*xp67_ASAP7*]

# Setup is repaired in functional operation only. With scan_en and test_mode
# free, the scan enable and the reset bypass of test mode are timed at the
# functional period into every flop, which no mode asks for.
# In run rel12-s9 detailed routing took setup at SS from +0.8 ps here to
# -12.7 ps, so setup is repaired to a 25 ps margin.
if {$pass eq "slow"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set ::env(SETUP_SLACK_MARGIN) 25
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

# setup slack of every register input in functional operation, for the margin pass
if {$pass eq "slow"} {
  set stream [open $setup_file w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      puts $stream "[get_full_name $pin] $slack"
    }
  }
  close $stream
}
