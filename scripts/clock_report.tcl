source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

set odb_file $::env(CLOCK_ODB)
set spef_file [env_var_or_empty CLOCK_SPEF]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  fail "one corner at a time, not '$corner'"
}
foreach file [concat $odb_file $spef_file] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# design and parasitics
read_db $odb_file
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(CLOCK_SDC)
if {$spef_file ne ""} {
  read_spef $spef_file
} elseif {[env_var_equals CLOCK_GRT 1]} {
  source $::env(FASTROUTE_TCL)
  if {![grt::have_routes]} {
    fail "$odb_file has no global routes"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow sram_taps.tcl]
sta::worst_slack_cmd max

# register latencies and their mean
# Each register counts midway between its earliest and latest arrival, and
# the SRAMs, the clock gates and the registers of ctl_clk are left out, as in
# the sign-off's port budgets.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]] ||
      "clk" ni [get_name [get_property $pin clocks]]} {
    continue
  }
  if {[clock_arrival $pin $corner min] eq "" || [clock_arrival $pin $corner max] eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name $cell] [register_latency $pin $corner]
}
if {![dict size $arrivals]} {
  fail "no register clocked by clk"
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "CLOCK %s: %d registers on clk, latency %.1f ps mean, %.1f to %.1f ps" $corner [llength $values] \
  [expr {1e12 * $mean}] [expr {1e12 * [tcl::mathfunc::min {*}$values]}] [expr {1e12 * [tcl::mathfunc::max {*}$values]}]]

# The port delays count from the SDC helper's mean, so a report on another
# basis would aim the tree at the wrong point.
set sdc_mean [expr {[mean_clock_arrival clk] * 1e-12}]
puts [format "CLOCK %s: mean_clock_arrival gives %.1f ps" $corner [expr {1e12 * $sdc_mean}]]
if {abs($sdc_mean - $mean) > 0.1e-12} {
  fail [format "the mean of %.1f ps differs from mean_clock_arrival's %.1f ps" [expr {1e12 * $mean}] [expr {1e12 * $sdc_mean}]]
}

# port registers by interface
# Every register that an input port reaches or that drives an output port,
# the test ports aside, under the prefix of its first port (stamp, cmp,
# fence, disp and the reset). The control ports are timed from ctl_clk_out
# and their registers are on ctl_clk.
set port_registers {}
foreach port [get_ports -filter "direction == input && name !~ scan_* && name !~ ctl_* && name != test_mode && name != clk"] {
  regexp {^([a-z]+)} [get_name $port] -> interface
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $name]} {
      dict set port_registers $name $interface
    }
  }
}
foreach port [get_ports -filter "direction == output && name !~ scan_* && name !~ ctl_*"] {
  regexp {^([a-z]+)} [get_name $port] -> interface
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] >= 0} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $port_registers $name]} {
        dict set port_registers $name $interface
      }
    }
  }
}
set offsets {}
dict for {name interface} $port_registers {
  if {[dict exists $arrivals $name]} {
    dict lappend offsets $interface [list [expr {[dict get $arrivals $name] - $mean}] $name]
  }
}
set worst 0.0
set worst_name ""
set counted 0
dict for {interface entries} $offsets {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] early early_name
  lassign [lindex $sorted end] late late_name
  puts [format "CLOCK %s: %s port registers, %d on clk, %+.1f to %+.1f ps from the mean, spread %.1f ps" $corner $interface \
    [llength $entries] [expr {1e12 * $early}] [expr {1e12 * $late}] [expr {1e12 * ($late - $early)}]]
  incr counted [llength $entries]
  foreach {offset name} [list $early $early_name $late $late_name] {
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_name $name
    }
  }
}
puts [format "CLOCK %s: %d port registers, worst %.1f ps from the mean (%s)" $corner $counted [expr {1e12 * $worst}] $worst_name]

# SRAM leads
set least ""
set most ""
dict for {name tap} [sram_taps] {
  set lead [sram_clock_lead $tap $corner]
  puts [format "CLOCK %s: %s leads its drivers by %.1f ps" $corner $name [expr {1e12 * $lead}]]
  if {$least eq "" || $lead < $least} {
    set least $lead
  }
  if {$most eq "" || $lead > $most} {
    set most $lead
  }
}
puts [format "CLOCK %s: SRAM leads %.1f to %.1f ps" $corner [expr {1e12 * $least}] [expr {1e12 * $most}]]

# clock pin slew
set worst_slew 0.0
set slew_pin ""
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock == 1"] {
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin [get_full_name $pin]
    }
  }
}
puts [format "CLOCK %s: worst clock pin slew %.1f ps at %s" $corner $worst_slew $slew_pin]
