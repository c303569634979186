set block [ord::get_db_block]
set chain_count 12

# port buffers
# Scan ports get the same buffer that buffer_ports put on scan_en.
set port_buffer ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [[$iterm getInst] getMaster]
  }
}
if {$port_buffer eq ""} {
  error "pws scan: scan_en has no port buffer to copy"
}

# scan flops, by rows of the core
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  error "pws scan: [llength $flops] scan flops for $chain_count chains"
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

# Flops on the divider's gated clock go first in their chains, so that each
# chain crosses between ctl_clk and clk once.
set control_flops {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_div* [$inst getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      dict set control_flops [[$iterm getInst] getName] 1
    }
  }
}
if {![dict size $control_flops]} {
  error "pws scan: no flops found on the divider's clock gate"
}

# chains by location
# Chain i takes the i-th band of flops from the south, runs east along the
# band's lower half and returns west along its upper half, so that both of its
# ends lie near the scan pins on the west edge.
set base_length [expr {[llength $flops] / $chain_count}]
set longer_chains [expr {[llength $flops] % $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set order [lmap entry $order {lindex $entry 0}]
  set control_part {}
  set core_part {}
  foreach inst $order {
    if {[dict exists $control_flops [$inst getName]]} {
      lappend control_part $inst
    } else {
      lappend core_part $inst
    }
  }
  set order [concat $control_part $core_part]

  # The last flop drives scan_out, which must not come from the first stage
  # of a reset synchronizer, so such a flop changes place with the nearest
  # flop before it.
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [regexp {reset_sync.*stage1} [[lindex $order $swap] getName]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $order $swap]
    lset order $swap [lindex $order $last]
    lset order $last $moved
  }
  lappend chains $order
}

# stitching
set core_box [$block getCoreArea]
set wire_length 0
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "pws scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  # Input port, through its buffer to the first flop. The port may already
  # carry an unused net from synthesis.
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $port_net
  set previous_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous_net
  set pin_box [$scan_in getBBox]
  $in_buffer setLocation [expr {[$core_box xMin] + 200}] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED

  # flop to flop, QN into SI
  set previous_inst $in_buffer
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set wire_length [expr {$wire_length + abs([lindex [$inst getLocation] 0] - [lindex [$previous_inst getLocation] 0]) + abs([lindex [$inst getLocation] 1] - [lindex [$previous_inst getLocation] 1])}]
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_inst $inst
  }

  # The RTL ties scan_out low. The tie cell and any buffer behind it go once
  # the port leaves their net.
  set tied_net [$scan_out getNet]
  if {$tied_net ne "NULL"} {
    $scan_out disconnect
    while {$tied_net ne "NULL" && ![llength [$tied_net getBTerms]]} {
      set driver ""
      set loads 0
      foreach iterm [$tied_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        break
      }
      set input_net NULL
      if {[$driver findITerm A] ne "NULL"} {
        set input_net [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied_net
      set tied_net $input_net
    }
  }

  # last flop, through a buffer to the output port
  set out_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous_net
  set port_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  [$out_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [$scan_out getBBox]
  $out_buffer setLocation [expr {[$core_box xMin] + 200}] [$pin_box yMin]
  $out_buffer setPlacementStatus PLACED
  incr chain
}

# chain list for the shift simulation
set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set chain 0
foreach order $chains {
  set position 0
  foreach inst $order {
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  incr chain
}
close $chain_file

set lengths [lmap order $chains {llength $order}]
puts [format "pws scan: %d flops in %d chains of %d to %d, %.0f um between flops" \
  [llength $flops] $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [ord::dbu_to_microns $wire_length]]
