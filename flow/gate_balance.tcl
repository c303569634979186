set block [ord::get_db_block]

# Gated branches against the register tree
# The builder balances the branches behind clock gates coarsely, and every
# port register hangs on the ungated register tree. Each gate takes delay
# buffers on its clock input until its registers arrive a set lag after the
# ungated tree at the slow corner. With the branches balanced (run
# ports5-s9), the port registers lay from -17.4 to +55.8 ps about the mean at
# SS after global routing, the late end on long branch wires that placement
# parasitics underestimate. The gated registers are 58% of the total, so a
# lag of 20 ps moves the mean about 12 ps later and centres the port
# registers better.
set gate_lag 20e-12
set balance_corner slow

# registers under each clock gate, the ungated ones under ""
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The divider's gate makes ctl_clk, whose interface is timed from the
# forwarded clock at its pin, so it is left as built.
set gate_registers {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set gate [gate_of [sta::sta_to_db_inst $cell]]
  if {$gate ne "" && [string match *u_clock_div* [$gate getName]]} {
    continue
  }
  dict lappend gate_registers [expr {$gate eq "" ? "" : [$gate getName]}] $pin
}
if {![dict exists $gate_registers ""]} {
  error "pws clock: no register on the ungated tree"
}

proc mean_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [register_latency $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Whole buffers of the tree's own size give about 24 ps at the slow corner
# and BUFx4f about 16 ps, so the larger serves while the gap is wide and the
# smaller closes it.
set coarse_buffer BUFx24_ASAP7_75t_L
set fine_buffer BUFx4f_ASAP7_75t_L
set coarse_step 24e-12
set fine_step 16e-12

sta::worst_slack_cmd max
set added 0
for {set round 0} {$round < 8} {incr round} {
  set target [expr {[mean_latency [dict get $gate_registers ""] $balance_corner] + $gate_lag}]
  set inserted 0
  dict for {name pins} $gate_registers {
    if {$name eq ""} {
      continue
    }
    set gap [expr {$target - [mean_latency $pins $balance_corner]}]
    if {$gap >= $coarse_step - $fine_step / 2} {
      set buffer $coarse_buffer
    } elseif {$gap >= $fine_step / 2} {
      set buffer $fine_buffer
    } else {
      continue
    }
    set gate [$block findInst $name]
    insert_buffer -buffer_cell $buffer -load_pins [list [sta::find_pin "$name/CLK"]] \
      -buffer_name "gate_delay_[$gate getId]_$round" -net_name "gate_delay_[$gate getId]_$round" \
      -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}]
    incr inserted
  }
  incr added $inserted
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {!$inserted} {
    break
  }
}

# gated branch arrivals
set ungated [mean_latency [dict get $gate_registers ""] $balance_corner]
puts [format "pws clock: %d delay buffers ahead of %d clock gates, ungated tree %.1f ps at the %s corner" \
  $added [expr {[dict size $gate_registers] - 1}] [expr {1e12 * $ungated}] $balance_corner]
dict for {name pins} $gate_registers {
  if {$name ne ""} {
    puts [format "pws clock: %s, %d registers, %+.1f ps from the ungated tree" $name [llength $pins] \
      [expr {1e12 * ([mean_latency $pins $balance_corner] - $ungated)}]]
  }
}
