# Clock arrival of a rising edge at one corner: the earliest with side min,
# the latest with side max.
proc clock_arrival {pin corner side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set time [$path arrival]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# A register's latency at one corner, midway between its earliest and latest
# arrival, as the sign-off's port budgets take it.
proc register_latency {pin corner} {
  return [expr {([clock_arrival $pin $corner min] + [clock_arrival $pin $corner max]) / 2}]
}

# flops that drive each SRAM
proc sram_taps {} {
  set taps {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set drivers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[string first / [get_full_name $pin]] >= 0 &&
          ![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend drivers $pin
      }
    }
    if {![llength $drivers]} {
      error "pws clock: no clocked driver found for [get_full_name $cell]"
    }
    set inst [sta::sta_to_db_inst $cell]
    dict set taps [$inst getName] [dict create inst $inst cell $cell drivers $drivers]
  }
  return $taps
}

# lead of an SRAM's clock over the earliest flop that drives it
proc sram_clock_lead {tap corner} {
  set earliest ""
  foreach pin [dict get $tap drivers] {
    set arrival [clock_arrival $pin $corner min]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  set pin [get_pins -of_objects [dict get $tap cell] -filter "name == rclk"]
  return [expr {$earliest - [clock_arrival $pin $corner max]}]
}

