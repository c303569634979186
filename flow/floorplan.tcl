if {[env_var_exists_and_non_empty CORE_AREA]} {
  puts "pws floorplan: outline given as CORE_AREA $::env(CORE_AREA)"
  return
}

# area after scan insertion
# Each DFFHQN is counted as the SDFH that replaces it after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} {
    set master [$db findMaster $twin_name]
    if {$master eq "NULL"} {
      error "pws floorplan: no scan twin $twin_name for [$inst getName]"
    }
    incr flop_count
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the planned utilization, die at the planned aspect, long side south
# The outline was fixed at RTL freeze, so the core is sized from the cell area
# measured then (PWS_FREEZE_CELL_AREA), and a later RTL change is laid out in
# the same outline. The margin holds the pins clear of the core's rows and
# straps. The die's height solves (aspect h - 2 margin)(h - 2 margin) = core
# area, and both core sides then step by 0.54 um, two rows or ten sites.
set utilization [expr {$::env(PWS_UTILIZATION) / 100.0}]
set aspect $::env(PWS_ASPECT)
set margin 2.16
set core_area [expr {($::env(PWS_FREEZE_CELL_AREA) + $macro_area) / $utilization}]
set b [expr {2 * $margin * ($aspect + 1)}]
set c [expr {4 * $margin * $margin - $core_area}]
set height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_height [expr {round(($height - 2 * $margin) / 0.54) * 0.54}]
set core_width [expr {round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "pws floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" \
  $cell_area $flop_count $macro_area]
puts [format "pws floorplan: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um, %.0f um2 at %.3f:1" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
