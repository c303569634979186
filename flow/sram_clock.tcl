set block [ord::get_db_block]

# The SRAMs' inputs need 55 ps of hold with the derate. Every SRAM is clocked
# ahead of the earliest flop that drives it, by 50 ps at the fast corner, and
# hold buffers cover the rest. One trim buffer delays an SRAM by about 15 ps
# at the fast corner.
set sram_lead 50e-12
set trim_step 15e-12

source [file join [file dirname [info script]] sram_taps.tcl]

# the tree's own buffer, from the port's loads
set root [[$block findBTerm clk] getNet]
set tree_buffer ""
foreach iterm [$root getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set tree_buffer [[$iterm getInst] getMaster]
  }
}
if {$tree_buffer eq ""} {
  error "pws clock: the clock tree has no buffer on the port net of clk"
}

sta::worst_slack_cmd max
set taps [sram_taps]

# SRAM taps on the register tree
# Each SRAM has a buffer of its own beside its pins, since the two clock pins
# of one SRAM are all that a buffer can drive within the clock slew limit.
# The buffer takes its clock from the register tree through a feed buffer, at
# the nearest net two buffer levels above the flops, and the feed moves up
# the tree one level at a time while the SRAM leads its drivers by less than
# it needs at the fast corner.
# Its lead is then made of the tree's own buffers, so it follows the tree
# from corner to corner, and the tree keeps its own insertion delay.
proc clock_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  return [expr {$input ne "NULL" && [$input getSigType] eq "CLOCK"}]
}

# buffer levels between a clock net and the flops below it, the fewest of
# any branch
proc clock_level {net} {
  global clock_levels
  if {[dict exists $clock_levels [$net getName]]} {
    return [dict get $clock_levels [$net getName]]
  }
  set level ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set below [expr {[clock_level $output] + 1}]
    } else {
      set below 0
    }
    if {$level eq "" || $below < $level} {
      set level $below
    }
  }
  if {$level eq ""} {
    set level 0
  }
  dict set clock_levels [$net getName] $level
  return $level
}

# where the buffer driving a clock net stands
proc clock_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "pws clock: [$net getName] has no driver"
}

# the net that feeds the buffer driving a clock net, or nothing at the root.
# The port's own net has no driving buffer beside which a feed could stand, so
# a feed climbs no higher than the net below it.
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [clock_buffer [$iterm getInst]]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
      foreach driver [$parent getITerms] {
        if {[$driver isOutputSignal]} {
          return $parent
        }
      }
      return ""
    }
  }
  return ""
}

set ::clock_levels {}
set trunks {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk_regs [$inst getName]] && [clock_buffer $inst]} {
    set net [[$inst findITerm Y] getNet]
    if {[clock_level $net] == 2} {
      lappend trunks [list $net {*}[$inst getLocation]]
    }
  }
}
if {![llength $trunks]} {
  error "pws clock: the register tree has no net two levels above its flops"
}

dict for {name tap} $taps {
  set inst [dict get $tap inst]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rclk] getBBox]
  set offset [ord::microns_to_dbu 1.0]
  set x [expr {[$pin_box xMin] < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset : [$box xMax] + $offset}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $tree_buffer "sram_clock_buffer_[$inst getId]"]
  set leaf_net [odb::dbNet_create $block "sram_clock_[$inst getId]"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $leaf_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set nearest ""
  set distance ""
  foreach trunk $trunks {
    lassign $trunk net trunk_x trunk_y
    if {$distance eq "" || abs($trunk_x - $x) + abs($trunk_y - $y) < $distance} {
      set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
      set nearest $net
    }
  }

  # The wire from the tree to the SRAM is driven by a feed buffer that
  # stands beside the driver of the tapped net, so the tree net carries one
  # short branch. In run rel-s9 the taps' own wires on the upper nets made
  # the ungated register tree 78 ps later at the slow corner than the gated
  # branches, which put every port register late.
  set feed [odb::dbInst_create $block $tree_buffer "sram_clock_feed_[$inst getId]"]
  set feed_net [odb::dbNet_create $block "sram_feed_[$inst getId]"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  [$feed findITerm A] connect $nearest
  $feed setLocation {*}[clock_driver_location $nearest]
  $feed setPlacementStatus PLACED
  dict set taps $name buffer $buffer
  dict set taps $name feed $feed
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set climbs 0
for {set round 0} {$round < 8} {incr round} {
  set moved 0
  dict for {name tap} $taps {
    if {[sram_clock_lead $tap fast] < $sram_lead} {
      set input [[dict get $tap feed] findITerm A]
      set parent [clock_parent [$input getNet]]
      if {$parent ne ""} {
        $input disconnect
        $input connect $parent
        [dict get $tap feed] setLocation {*}[clock_driver_location $parent]
        incr moved
      }
    }
  }
  incr climbs $moved
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {!$moved} {
    break
  }
}

# feed repeaters
# A feed that has climbed to a net near the root crosses the block. In run
# rel16-s9 a 245 um feed from one tree buffer gave 375 ps of slew at the
# SRAM's buffer at the slow corner, against a limit of 320 ps. A feed longer
# than 100 um is cut into equal steps by repeaters, along the row of the feed
# first and then along the SRAM's channel.
set feed_step [ord::microns_to_dbu 100.0]
set repeaters 0
dict for {name tap} $taps {
  set feed [dict get $tap feed]
  set load [[dict get $tap buffer] findITerm A]
  lassign [$feed getLocation] feed_x feed_y
  lassign [[dict get $tap buffer] getLocation] end_x end_y
  set across [expr {abs($end_x - $feed_x)}]
  set length [expr {$across + abs($end_y - $feed_y)}]
  set count [expr {int(ceil(double($length) / $feed_step)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$length * $index / ($count + 1)}]
    if {$distance <= $across} {
      set x [expr {$end_x > $feed_x ? $feed_x + $distance : $feed_x - $distance}]
      set y $feed_y
    } else {
      set x $end_x
      set y [expr {$end_y > $feed_y ? $feed_y + $distance - $across : $feed_y - $distance + $across}]
    }
    set load_pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    insert_buffer -buffer_cell [$tree_buffer getName] -load_pins [list $load_pin] \
      -buffer_name "[$feed getName]_repeater" -net_name "[$feed getName]_repeater" \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net [$load getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [[$iterm getInst] findITerm A]
      }
    }
    incr repeaters
  }
}
puts "pws clock: $repeaters repeaters on SRAM feeds over 100 um"
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach corner {fast slow} {
  set leads [dict values [dict map {name tap} $taps {sram_clock_lead $tap $corner}]]
  puts [format "pws clock: SRAM taps lead by %.0f to %.0f ps at the %s corner before trimming" \
    [expr {1e12 * [tcl::mathfunc::min {*}$leads]}] [expr {1e12 * [tcl::mathfunc::max {*}$leads]}] $corner]
}

# An SRAM that leads by a whole trim step more than it needs at the fast
# corner gets one more buffer ahead of its own, and again while that holds.
# This keeps its lead at the slow corner near what the write paths can spare
# and under the SRAM's clock to output delay, which the read paths need for
# hold.
set trimmed 0
for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {name tap} $taps {
    if {[sram_clock_lead $tap fast] >= $sram_lead + $trim_step} {
      set input [sta::find_pin "[[dict get $tap buffer] getName]/A"]
      insert_buffer -buffer_cell [$tree_buffer getName] -load_pins [list $input] \
        -buffer_name "[[dict get $tap buffer] getName]_delay_$round" -net_name "[[dict get $tap buffer] getName]_delay_$round" \
        -location [lmap value [[dict get $tap buffer] getLocation] {ord::dbu_to_microns $value}]
      incr added
    }
  }
  incr trimmed $added
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {!$added} {
    break
  }
}

# SRAM clock leads
puts "pws clock: [dict size $taps] SRAM buffers on the register tree, $climbs moves up a level, $trimmed trim buffers"
dict for {name tap} $taps {
  set fast_lead [sram_clock_lead $tap fast]
  puts [format "pws clock: %s leads its drivers by %.0f ps at the fast corner, %.0f ps at the slow" \
    $name [expr {1e12 * $fast_lead}] [expr {1e12 * [sram_clock_lead $tap slow]}]]
  if {$fast_lead < $sram_lead} {
    puts "pws clock: warning, $name leads by less than [expr {round(1e12 * $sram_lead)}] ps"
  }
}
