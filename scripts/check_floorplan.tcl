set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow setting $name is not set"
  }
  return $::env($name)
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# plan
set plan_utilization 52.0
set plan_aspect_range {1.78 1.82}
set plan_die_area 23800.0
set plan_top_layer M7
set plan_chains 12
set south_ports {
  stamp_valid stamp_ready stamp_tile stamp_tile_end stamp_quad
  cmp_valid cmp_core cmp_warp
  fence_valid fence_core fence_tile
  disp_valid disp_core disp_warp disp_beat disp_quad_valid disp_data disp_credit
}
set west_ports {
  clk rst_n ctl_rst_n ctl_clk_out scan_en test_mode scan_in scan_out
  ctl_awvalid ctl_awready ctl_awaddr ctl_wvalid ctl_wready ctl_wdata ctl_wstrb
  ctl_bvalid ctl_bready ctl_bresp
  ctl_arvalid ctl_arready ctl_araddr ctl_rvalid ctl_rready ctl_rdata ctl_rresp
}

proc check_settings {} {
  global plan_utilization plan_top_layer
  if {[setting MAX_ROUTING_LAYER] ne $plan_top_layer} {
    fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], signals must stay on M1 to $plan_top_layer"
  }
  if {[setting PWS_UTILIZATION] != $plan_utilization} {
    fail "PWS_UTILIZATION is [setting PWS_UTILIZATION], the plan sizes the core at $plan_utilization%"
  }
}

proc check_placed {block} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    fail "$unplaced instances are not placed"
  }
}

# Utilization counts cells, taps and macros over the core. The floorplan sizes
# the core at the plan's figure from the synthesized cells with scan flops.
# Placement adds taps, port buffers and repair buffers, for which 8 points are
# allowed, and a figure 2 points under the plan means an oversized core.
proc check_utilization {block} {
  global plan_utilization
  set core_box [$block getCoreArea]
  set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "utilization: %.1f%% of a %s x %s um core" $utilization [microns [$core_box dx]] [microns [$core_box dy]]]
  if {$utilization < $plan_utilization - 2.0 || $utilization > $plan_utilization + 8.0} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization \
      [expr {$plan_utilization - 2.0}] [expr {$plan_utilization + 8.0}]]
  }
}

# The outline is the die, long side south, at the aspect and within the area
# that the specification fixes at RTL freeze.
proc check_outline {block} {
  global plan_aspect_range plan_die_area
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set aspect [expr {$width / $height}]
  set area [expr {$width * $height}]
  puts [format "outline: die %.3f x %.3f um, %.0f um2 at %.3f:1" $width $height $area $aspect]
  lassign $plan_aspect_range low high
  if {$aspect < $low || $aspect > $high} {
    fail [format "die aspect %.3f is outside %.2f to %.2f" $aspect $low $high]
  }
  if {$area > $plan_die_area} {
    fail [format "die area %.0f um2 is over %.0f um2" $area $plan_die_area]
  }
}

proc pin_side {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc port_bits {block ports} {
  set bits {}
  foreach port $ports {
    set indexed {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} {
        lappend indexed [list 0 $name]
      } elseif {[regexp {^(\w+)\\?\[(\d+)\\?\]$} $name -> base index] && $base eq $port} {
        lappend indexed [list $index $name]
      }
    }
    if {![llength $indexed]} {
      fail "port $port is missing"
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc check_pins {block} {
  global south_ports west_ports plan_top_layer
  set tech [[$block getDataBase] getTech]
  set top_level [[$tech findLayer $plan_top_layer] getRoutingLevel]
  set south_bits [port_bits $block $south_ports]
  set west_bits [port_bits $block $west_ports]
  set south {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    set name [$bterm getName]
    incr count
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      fail "pin $name is not placed"
      continue
    }
    set side [pin_side $block $bterm]
    set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      fail "pin $name is on [$layer getName], above $plan_top_layer"
    }
    if {[lsearch -exact $south_bits $name] >= 0} {
      if {$side ne "south"} {
        fail "pin $name is on the $side edge, not the south"
      } elseif {[$layer getDirection] ne "VERTICAL"} {
        fail "south pin $name is on [$layer getName], not a vertical layer"
      }
      set box [$bterm getBBox]
      lappend south [list [expr {[$box xMin] + [$box xMax]}] $name]
    } elseif {[lsearch -exact $west_bits $name] >= 0} {
      if {$side ne "west"} {
        fail "pin $name is on the $side edge, not the west"
      } elseif {[$layer getDirection] ne "HORIZONTAL"} {
        fail "west pin $name is on [$layer getName], not a horizontal layer"
      }
    } else {
      fail "pin $name ($side edge) is not in the pin plan"
    }
  }
  set order [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
  if {$order ne $south_bits} {
    for {set index 0} {$index < [llength $south_bits]} {incr index} {
      if {[lindex $order $index] ne [lindex $south_bits $index]} {
        fail "south pin $index from the west is [lindex $order $index], the plan has [lindex $south_bits $index]"
        break
      }
    }
  }
  puts "pins: $count signal pins, [llength $south] of them on the south edge"
}

# SRAM pins are all on one edge of the master, so the side that they face is
# read from one pin of the placed instance.
proc pin_face {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm rclk] getBBox]
  if {[$pin xMin] == [$box xMin]} { return west }
  if {[$pin xMax] == [$box xMax]} { return east }
  return other
}

proc check_pair {block label west_inst east_inst} {
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  if {[pin_face $west_inst] ne "east" || [pin_face $east_inst] ne "west"} {
    fail "$label: pins face [pin_face $west_inst] and [pin_face $east_inst], not the channel between them"
    return
  }
  if {[$west_box xMax] >= [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
    fail "$label: the pair does not stand side by side"
    return
  }
  set channel [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 2] &&
        [$box yMin] < [lindex $channel 3] && [$box yMax] > [lindex $channel 1] &&
        [$blockage getMaxDensity] <= 50.0} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$label: no placement keep-out over the channel"
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 2] &&
        [$box yMin] >= [lindex $channel 1] && [$box yMax] <= [lindex $channel 3]} {
      incr rows
      if {[$box dx] < [ord::microns_to_dbu 14.0]} {
        fail "$label: channel row [$row getName] is [microns [$box dx]] um long, under 14"
        return
      }
    }
  }
  if {!$rows} {
    fail "$label: the channel has no rows"
  }
}

proc check_macros {block} {
  set core_box [$block getCoreArea]
  set grid [[[$block getDataBase] getTech] getManufacturingGrid]
  set staging {}
  set warp_tables {}
  set map_macro ""
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {g_lane\\?\[(\d+)\\?\][./]u_staging_lane[./]g_core\\?\[(\d+)\\?\][./]u_sram[./]u_macro$} $name -> lane core]} {
      dict set staging $lane $core $inst
    } elseif {[regexp {g_core\\?\[(\d+)\\?\][./]u_warp_table[./]u_sram[./]u_macro$} $name -> core]} {
      dict set warp_tables $core $inst
    } elseif {[regexp {u_tile_map[./]u_sram[./]u_macro$} $name]} {
      set map_macro $inst
    } else {
      fail "macro $name is not in the plan"
    }
    if {![$inst isFixed]} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax] ||
        [$box yMin] < [$core_box yMin] || [$box yMax] > [$core_box yMax]} {
      fail "macro $name lies outside the core"
    }
  }
  if {[llength $macros] != 21 || [dict size $staging] != 4 || [dict size $warp_tables] != 4 || $map_macro eq ""} {
    fail "expected 16 staging SRAMs in 4 lanes, 4 warp tables and the map, found [llength $macros] macros"
    return
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set b [[lindex $macros $second] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      }
    }
  }

  # staging groups: north edge, lanes west to east, pairs facing their channel
  set previous_x ""
  foreach lane {0 1 2 3} {
    if {![dict exists $staging $lane] || [dict size [dict get $staging $lane]] != 4} {
      fail "staging lane $lane does not have four SRAMs"
      continue
    }
    set cores [dict get $staging $lane]
    check_pair $block "lane $lane, cores 0 and 1" [dict get $cores 0] [dict get $cores 1]
    check_pair $block "lane $lane, cores 2 and 3" [dict get $cores 2] [dict get $cores 3]
    set row_box [[lindex [$block getRows] 0] getBBox]
    if {[$core_box yMax] - [[[dict get $cores 0] getBBox] yMax] >= [$row_box dy]} {
      fail "lane $lane is not at the north edge of the core"
    }
    set group_x [[[dict get $cores 0] getBBox] xMin]
    if {$previous_x ne "" && $group_x <= $previous_x} {
      fail "lane $lane does not stand east of lane [expr {$lane - 1}]"
    }
    set previous_x $group_x
  }

  # warp tables in the middle, the map west of them
  check_pair $block "warp tables 0 and 1" [dict get $warp_tables 0] [dict get $warp_tables 1]
  check_pair $block "warp tables 2 and 3" [dict get $warp_tables 2] [dict get $warp_tables 3]
  set pin_x {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(cmp|fence)_} [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set pins_middle [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set warp_middle [expr {([[[dict get $warp_tables 0] getBBox] xMin] + [[[dict get $warp_tables 3] getBBox] xMax]) / 2}]
  if {abs($warp_middle - $pins_middle) > 0.05 * [$core_box dx]} {
    fail "warp tables are centred at [microns $warp_middle] um, the completion and fence pins at [microns $pins_middle]"
  }
  set map_box [$map_macro getBBox]
  if {[$map_box xMax] > [[[dict get $warp_tables 0] getBBox] xMin] ||
      ([$map_box xMin] + [$map_box xMax]) / 2 > ([$core_box xMin] + [$core_box xMax]) / 2} {
    fail "the map SRAM is not west of the warp tables and the centre"
  }
  if {[pin_face $map_macro] ne "west"} {
    fail "the map SRAM's pins face [pin_face $map_macro], not the stamp logic to the west"
  }

  # row keep-outs around every macro
  set halo_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
  set halo_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
          [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
        fail "row [$row getName] enters the halo of [$inst getName]"
        break
      }
    }
  }
  puts "macros: [llength $macros] placed"
}

# Loads of a net past the buffers and inverters that repair adds, as
# {iterm ITERM} or {bterm BTERM}.
proc through_repeaters {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

# The driver of a net ahead of any buffers that repair added.
proc source_of {net} {
  while 1 {
    if {$net eq "NULL"} {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc check_scan {block} {
  global plan_chains
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
      lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
      fail "flop [$inst getName] ($master_name) is not a scan flop"
    }
  }
  if {![llength $scan_flops]} {
    fail "the design has no scan flops"
    return
  }

  set enabled {}
  foreach load [through_repeaters [[$block findBTerm scan_en] getNet]] {
    lassign $load kind iterm
    if {$kind eq "iterm" && [[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [[$iterm getInst] getName] 1
    }
  }
  set own 0
  foreach inst $scan_flops {
    if {![dict exists $enabled [$inst getName]]} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "scan flop [$inst getName] has SI unconnected"
    } elseif {[source_of [[$inst findITerm SI] getNet]] eq [source_of [[$inst findITerm D] getNet]]} {
      incr own
    }
  }
  if {$own == [llength $scan_flops]} {
    puts "scan: [llength $scan_flops] scan flops, chains not stitched (SI on the flop's own D)"
    return
  }

  # stitched chains, each from scan_in to scan_out of its index through every flop once
  set visited {}
  set lengths {}
  for {set chain 0} {$chain < $plan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
      fail "port scan_in\[$chain\] is missing"
      continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
      set loads {}
      foreach load [through_repeaters $net] {
        lassign $load kind object
        if {$kind eq "bterm"} {
          if {[string match scan_out* [$object getName]]} {
            lappend loads [list port [$object getName] $object]
          }
        } elseif {[[$object getMTerm] getName] eq "SI"} {
          lappend loads [list flop [[$object getInst] getName] [$object getInst]]
        }
      }
      if {[llength $loads] != 1} {
        fail "chain $chain branches or ends after $length flops"
        break
      }
      lassign [lindex $loads 0] kind name object
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at $name"
        }
        if {[regexp {reset_sync.*stage1} $last]} {
          fail "chain $chain ends on the first stage of a reset synchronizer, $last"
        }
        break
      }
      if {[dict exists $visited $name]} {
        fail "chain $chain reaches $name a second time"
        break
      }
      dict set visited $name 1
      set last $name
      incr length
      set net [[$object findITerm QN] getNet]
    }
    puts "scan: chain $chain has $length flops"
    lappend lengths $length
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
  }
}

proc check_layers {block} {
  global plan_top_layer
  set tech [[$block getDataBase] getTech]
  set top_level [[$tech findLayer $plan_top_layer] getRoutingLevel]
  set routed 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
          fail "signal net [$net getName] has a wire on [[$sbox getTechLayer] getName]"
        }
      }
    }
  }
  if {$routed} {
    fail "$routed signal nets are routed, and this check reads placed designs only"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "supply net $name is missing"
      continue
    }
    set layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    if {[dict keys $layers] ne "M9"} {
      fail "$name has block pins on [dict keys $layers], the plan feeds it on M9"
    }
  }
}

set status [catch {
  if {[info exists ::env(PWS_ODB)] && $::env(PWS_ODB) ne ""} {
    set odb_file $::env(PWS_ODB)
  } else {
    set odb_file [file join [setting RESULTS_DIR] 3_place.odb]
  }
  if {![file exists $odb_file]} {
    error "placed database $odb_file not found"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  puts "check_floorplan: $odb_file"

  check_settings
  check_placed $block
  check_utilization $block
  check_outline $block
  check_pins $block
  check_macros $block
  check_scan $block
  check_layers $block
} message]

if {$status} {
  puts "FAIL: $message"
  exit 1
}
if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures])"
  exit 1
}
puts "check_floorplan: PASS"
