source $::env(SCRIPTS_DIR)/util.tcl

proc fail {message} {
  puts "BUS FAIL: $message"
  exit 1
}

foreach name {BUS_ODB BUS_SDC BUS_SPEF BUS_DATA CORNERS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set, and the plan is timed only with extracted parasitics of a routed database"
  }
}
set corner_name [string trim $::env(CORNERS)]
if {[llength $corner_name] != 1} {
  fail "CORNERS is '$corner_name', and a session takes exactly one corner"
}
set odb_file $::env(BUS_ODB)
set sdc_file $::env(BUS_SDC)
set spef_file $::env(BUS_SPEF)
set data_file $::env(BUS_DATA)
foreach file [list $odb_file $sdc_file $spef_file] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# design and parasitics
# The SDC takes its port budgets from the built tree's mean arrival, so it is
# read after the parasitics.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[catch {read_spef $spef_file} message]} {
  fail "SPEF $spef_file not read: $message"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set scene [sta::cmd_scene]

# A routed net left out of the SPEF, or with loads left out, would time
# without its wire load and could hide a worse path from the plan, so every
# routed net must be annotated in full.
proc routed_driver {driver} {
  if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name term_name]} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      fail "unannotated driver $driver is not in the database"
    }
    set net [[$inst findITerm $term_name] getNet]
  } else {
    set bterm [$::block findBTerm $driver]
    if {$bterm eq "NULL"} {
      fail "unannotated driver $driver is not in the database"
    }
    set net [$bterm getNet]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    fail "net [$net getName] has no parasitics in $::spef_file"
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [string trimright [sta::redirect_string_end]] \n]
if {![regexp {^Found \d+ unannotated drivers\.$} [lindex $report 0]]} {
  fail "unparsed annotation report: [lindex $report 0]"
}
set drivers 0
set expected 0
foreach line $report {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    routed_driver $driver
    incr drivers
  } elseif {![regexp {^  \S+$} $line] && $line ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$drivers != $expected} {
  fail "the annotation report lists $drivers drivers where it counts $expected"
}

# segments
# Registers are captured at D only, which keeps scan shift into SI out of the
# plan. The SRAM write mask is tied off and has no path.
set staging {g_lane[*].u_staging_lane}
set macros "$staging.g_core*.u_sram.u_macro"
set segments [list \
  [list stamp_pins {ports stamp_valid stamp_tile* stamp_tile_end stamp_quad*} \
     {pins u_stamp_in.input_*/D}] \
  [list stamp_buffer {cells u_stamp_in.input_quad* u_stamp_in.input_tile*} \
     {pins u_stamp_in.buffer_*/D}] \
  [list stamp_pointers {cells u_stamp_in.front* u_stamp_in.back* u_stamp_in.next_head* u_stamp_in.input_valid*} \
     {pins u_stamp_in.buffer_*/D u_lane_xbar.pack_quad*/D}] \
  [list stamp_pack {cells u_stamp_in.buffer_*} \
     {pins u_lane_xbar.pack_quad*/D}] \
  [list stamp_crossbar {cells u_lane_xbar.pack_quad*} \
     {pins u_lane_xbar.lane_data*/D u_lane_xbar.lane_valid*/D}] \
  [list stamp_crossbar_control {cells u_resident.pack_* g_packer*} \
     {pins u_lane_xbar.lane_*/D}] \
  [list write_bus {cells u_lane_xbar.lane_*} \
     [list pins $staging.station_*/D]] \
  [list write_sram [list cells $staging.station_*] \
     [list pins $macros/waddr_in* $macros/wdata_in* $macros/wen_in]] \
  [list read_address {cells u_arbiter.*} \
     [list pins $macros/raddr_in* $macros/ren_in]] \
  [list read_station [list cells $macros] \
     [list pins $staging.read_data*/D]] \
  [list read_select [list cells u_arbiter.* $staging.read_core_q*] \
     [list pins $staging.read_data*/D]] \
  [list read_bus [list cells $staging.read_data*] \
     {pins u_arbiter.disp_data*/D}] \
  [list dispatch_control {cells u_arbiter.bus_stage_*} \
     {pins u_arbiter.disp_valid*/D u_arbiter.disp_core*/D u_arbiter.disp_warp*/D
      u_arbiter.disp_beat*/D u_arbiter.disp_quad_valid*/D}] \
  [list dispatch_pins {cells u_arbiter.disp_*} \
     {ports disp_*}]]

proc objects {spec direction} {
  set patterns [lrange $spec 1 end]
  switch [lindex $spec 0] {
    ports {
      return [get_ports -quiet -filter "direction == $direction" $patterns]
    }
    cells {
      return [get_cells -quiet $patterns]
    }
    pins {
      return [get_pins -quiet $patterns]
    }
    default {
      fail "unknown object type in $spec"
    }
  }
}

# routed wire graph
# Detailed routing stores every wire and via of a net as a path of its own,
# so nodes are joined by position and layer, and wires are split where
# another node lies on them.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routing"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set wires {}
  set vias {}
  set junctions [dict create]
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set junction [$decoder getJunctionValue]
      if {![dict exists $junctions $junction]} {
        fail "net [$net getName] branches from an unknown junction $junction"
      }
      set last [dict get $junctions $junction]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set point [list $x $y [[$decoder getLayer] getRoutingLevel]]
      if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
        lappend wires [list {*}$last {*}[lrange $point 0 1]]
      }
      dict set junctions [$decoder getJunctionId] $point
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $last x y
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      lappend vias [list $x $y $bottom $top]
      set last [list $x $y [[$decoder getLayer] getRoutingLevel]]
      dict set junctions [$decoder getJunctionId] $last
    }
  }

  set nodes [dict create]
  foreach segment $wires {
    lassign $segment x1 y1 level x2 y2
    dict set nodes $level [list $x1 $y1] 1
    dict set nodes $level [list $x2 $y2] 1
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict set nodes $bottom [list $x $y] 1
    dict set nodes $top [list $x $y] 1
  }

  set edges [dict create]
  foreach segment $wires {
    lassign $segment x1 y1 level x2 y2
    set xlow [expr {min($x1, $x2)}]
    set xhigh [expr {max($x1, $x2)}]
    set ylow [expr {min($y1, $y2)}]
    set yhigh [expr {max($y1, $y2)}]
    set stops {}
    foreach point [dict keys [dict get $nodes $level]] {
      lassign $point x y
      if {$x >= $xlow && $x <= $xhigh && $y >= $ylow && $y <= $yhigh} {
        lappend stops [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
      }
    }
    set previous ""
    foreach stop [lsort -integer -index 0 $stops] {
      set node [list {*}[lrange $stop 1 2] $level]
      if {$previous ne "" && $previous ne $node} {
        set length [expr {abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])}]
        dict lappend edges $previous [list $node $length $level]
        dict lappend edges $node [list $previous $length $level]
      }
      set previous $node
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend edges [list $x $y $bottom] [list [list $x $y $top] 0 $top]
    dict lappend edges [list $x $y $top] [list [list $x $y $bottom] 0 $top]
  }
  return $edges
}

# nodes of the graph on a pin, on the lowest level that reaches it
proc pin_nodes {edges box} {
  set found {}
  set lowest ""
  foreach node [dict keys $edges] {
    lassign $node x y level
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {$lowest eq "" || $level < $lowest} {
      set lowest $level
      set found {}
    }
    if {$level == $lowest} {
      lappend found $node
    }
  }
  return $found
}

proc db_term {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set bterm [$::block findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} {
    fail "pin [get_full_name $pin] is found neither on an instance nor among the ports"
  }
  return $bterm
}

# shortest routed distance from the driver, and the layer of each step
proc net_routes {net driver} {
  set edges [wire_graph $net]

  # The router may pass a net through one of its own pins, so the nodes on a
  # pin are joined as the pin joins them.
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    foreach node [dict keys $edges] {
      lassign $node x y level
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend inside $node
      }
    }
    set first [lindex $inside 0]
    foreach node [lrange $inside 1 end] {
      dict lappend edges $first [list $node 0 [lindex $node 2]]
      dict lappend edges $node [list $first 0 [lindex $first 2]]
    }
  }
  set sources [pin_nodes $edges [[db_term $driver] getBBox]]
  if {![llength $sources]} {
    fail "net [$net getName] has no wire on its driver [get_full_name $driver]"
  }
  set distance [dict create]
  set previous [dict create]
  foreach node $sources {
    dict set distance $node 0
  }
  set queue $sources
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set here [dict get $distance $node]
    if {![dict exists $edges $node]} {
      continue
    }
    foreach edge [dict get $edges $node] {
      lassign $edge next length level
      set there [expr {$here + $length}]
      if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
        dict set distance $next $there
        dict set previous $next [list $node $length $level]
        lappend queue $next
      }
    }
  }
  return [list $edges $distance $previous]
}

# length in microns and microns per layer from driver to load
proc route_to {net driver load} {
  set name [$net getName]
  if {![dict exists $::routes $name]} {
    dict set ::routes $name [net_routes $net $driver]
  }
  lassign [dict get $::routes $name] edges distance previous
  set best ""
  foreach node [pin_nodes $edges [[db_term $load] getBBox]] {
    if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < [dict get $distance $best])} {
      set best $node
    }
  }
  if {$best eq ""} {
    fail "net $name has no routed connection from [get_full_name $driver] to [get_full_name $load]"
  }
  set layers [dict create]
  set node $best
  while {[dict exists $previous $node]} {
    lassign [dict get $previous $node] node length level
    dict incr layers $level $length
  }
  set per_layer {}
  dict for {level length} $layers {
    if {$length > 0} {
      lappend per_layer "[[[$::block getTech] findRoutingLayer $level] getName]:[format %.2f [expr {double($length) / $::dbu}]]"
    }
  }
  return [list [expr {double([dict get $distance $best]) / $::dbu}] [join $per_layer ,]]
}

# Path pins run from the capture pin back through the clock tree, so the walk
# stops at the launch pin.
proc path_route {path} {
  set start [get_full_name [[$path start_path] pin]]
  set pins {}
  foreach pin [$path pins] {
    lappend pins $pin
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  set total 0.0
  set layers [dict create]
  foreach {load driver} $pins {
    if {$driver eq ""} {
      break
    }
    set net [[db_term $load] getNet]
    if {$net eq "NULL" || $net ne [[db_term $driver] getNet]} {
      fail "no net from [get_full_name $driver] to [get_full_name $load]"
    }
    lassign [route_to $net $driver $load] length per_layer
    if {![dict exists $::annotated [$net getName]]} {
      if {![sta::parasitics_annotated $driver $::scene]} {
        fail "net [$net getName] has no parasitics in $::spef_file"
      }
      dict set ::annotated [$net getName] 1
    }
    set total [expr {$total + $length}]
    foreach item [split $per_layer ,] {
      lassign [split $item :] layer microns
      if {![dict exists $layers $layer]} {
        dict set layers $layer 0.0
      }
      dict set layers $layer [expr {[dict get $layers $layer] + $microns}]
    }
  }
  set per_layer {}
  dict for {layer microns} $layers {
    lappend per_layer "$layer:[format %.2f $microns]"
  }
  return [list $start $total [join $per_layer ,]]
}

# measure
set routes [dict create]
set annotated [dict create]
set lines [list "corner $corner_name" "odb $odb_file" "spef $spef_file" "sdc $sdc_file"]
set count 0
foreach segment $segments {
  lassign $segment name from_spec to_spec
  set to [objects $to_spec output]
  set from [objects $from_spec input]
  if {![llength $from]} {
    fail "$name: nothing matches the launch [lrange $from_spec 1 end]"
  }
  if {![llength $to]} {
    fail "$name: nothing matches the capture [lrange $to_spec 1 end]"
  }

  set hold [dict create]
  foreach end [find_timing_paths -from $from -to $to -path_delay min \
                 -group_path_count [expr {2 * [llength $to]}] -endpoint_path_count 1] {
    dict set hold [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max \
              -group_path_count [expr {2 * [llength $to]}] -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "$name: no timed path reaches the capture [lrange $to_spec 1 end]"
  }
  set reached [dict create]
  foreach end $ends {
    set capture [get_full_name [$end pin]]
    if {![dict exists $hold $capture]} {
      fail "$name: $capture has a setup path but no hold path"
    }
    lassign [path_route [$end path]] launch length per_layer
    lappend lines [join [list path $name $capture $launch \
      [format %.1f [expr {1e12 * [$end slack]}]] [format %.1f [dict get $hold $capture]] \
      [format %.2f $length] $per_layer] \t]
    dict set reached $capture 1
    incr count
  }
  foreach pin $to {
    set capture [get_full_name $pin]
    if {![dict exists $reached $capture]} {
      lappend lines [join [list unreached $name $capture] \t]
    }
  }
  puts "bus plan: $name, [dict size $reached] of [llength $to] capture pins timed"
}
lappend lines "done $count"

set channel [open $data_file w]
puts $channel [join $lines \n]
close $channel
puts "bus plan: $count paths at the $corner_name corner written to $data_file"
