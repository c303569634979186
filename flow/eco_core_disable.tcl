source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input_odb $::env(PWS_PATCH_ODB)
set output_odb [file join $::env(RESULTS_DIR) $::env(PWS_PATCH_OUTPUT)]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

read_db $input_odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::pws_added {}
set ::pws_edited {}
set ::pws_touched {}
set logic_only [env_var_equals PWS_PATCH_LOGIC_ONLY 1]


proc find_net {name {driver *}} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "pws core disable: net $name not found"
  }
  set master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match $driver $master]} {
    error "pws core disable: net $name is driven by '$master', not $driver"
  }
  return $net
}

proc find_register {name} {
  set inst [dict get $::pws_registers $name]
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc add_cell {name master pins} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "pws core disable: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set ::pws_touched [$net getName] 1
  }
  lappend ::pws_added $inst
  return $inst
}

# a gate on a new output net, the gate named after the net with "_cell"
# added, since a SPEF node name is the net's name with a number and would
# otherwise read as a pin of the gate
proc add_gate {name master inputs} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  add_cell ${name}_cell $master [dict merge $inputs [dict create Y $net]]
  return $net
}

# every input on net 'from' moves to net 'to', except the pins of the cells
# in 'keep'
proc move_loads {from to {keep {}}} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $keep [$iterm getInst]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  lappend ::pws_edited [$from getName]
  dict set ::pws_touched [$from getName] 1
  dict set ::pws_touched [$to getName] 1
  return $moved
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::pws_touched [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::pws_touched [$net getName] 1
}

# registers by the name of the RTL
set ::pws_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set ::pws_registers [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]] $inst
  }
}

# new registers
# Each takes the clock leaf of the register whose logic it joins, and the
# scan enable of the register it is stitched in front of.
set flop SDFHx1_ASAP7_75t_L
set enable_register [find_register u_ctl.cfg_enable]
set control_clock [pin_net $enable_register CLK]
for {set bit 0} {$bit < 4} {incr bit} {
  set register [add_cell "u_ctl.cfg_core_disable\\\[$bit\\\]\$_SDFFE_PP0P_" $flop [dict create CLK $control_clock]]
  dict set control_registers $bit $register
  set copy [add_cell "u_resident.core_disabled\\\[$bit\\\]\$_DFF_P_" $flop \
    [dict create CLK [pin_net [find_register "u_resident.occupancy\[[expr {4 * $bit}]\]"] CLK]]]
  dict set copy_registers $bit $copy
}

# register values
# The scan flops have only QN, so an inverter gives each value.
for {set bit 0} {$bit < 4} {incr bit} {
  set register [dict get $control_registers $bit]
  set inverted [odb::dbNet_create $block "eco_core_disable_n$bit"]
  [$register findITerm QN] connect $inverted
  dict set core_disable $bit [add_gate "eco_core_disable$bit" INVx1_ASAP7_75t_R [dict create A $inverted]]

  set copy [dict get $copy_registers $bit]
  [$copy findITerm D] connect [dict get $core_disable $bit]
  set enabled [odb::dbNet_create $block "eco_core_enabled$bit"]
  [$copy findITerm QN] connect $enabled
  dict set core_enabled $bit $enabled
  dict set core_disabled $bit [add_gate "eco_core_disabled$bit" INVx1_ASAP7_75t_R [dict create A $enabled]]
}

# control port
# Nets of release 1.2 that carry what the new decode needs, after the input
# buffers: valid and ready of each channel, the address bits, the control
# reset and the map handshake.
set aw_valid [find_net net1548 BUFx2*]
set w_valid [find_net net1588 BUFx2*]
set ar_valid [find_net net1537 BUFx2*]
set aw_ready [find_net net1867 INVx1*]
set ar_ready [find_net net1866 INVx1*]
set reset_pin [find_net net1551 BUFx2*]
set control_reset [find_net _29387_]
set control_run [find_net _28803_]
set map_write_not_done [find_net _42587_]
set map_read_done [find_net _29077_]
set aw_nets {}
set ar_nets {}
foreach bit {2 3 4 5 6 7 8 9} aw_name {net1540 net1541 net1542 net1543 net1544 net1545 net1546 net1547} \
  ar_name {net1529 net1530 net1531 net1532 net1533 net1534 net1535 net1536} {
  dict set aw_nets $bit [find_net $aw_name BUFx2*]
  dict set ar_nets $bit [find_net $ar_name BUFx2*]
}
dict set aw_nets 10 [find_net net1538 BUFx2*]
dict set aw_nets 11 [find_net net1539 BUFx2*]
dict set ar_nets 10 [find_net net1527 BUFx2*]
dict set ar_nets 11 [find_net net1528 BUFx2*]
foreach bit {0 1 2 3} name {net1552 net1563 net1574 net1577} {
  dict set w_data $bit [find_net $name BUFx2*]
}

# handshakes and the decode of word 3
set write_accept [add_gate eco_write_accept AND3x1_ASAP7_75t_R [dict create A $aw_valid B $w_valid C $aw_ready]]
set read_accept [add_gate eco_read_accept AND2x2_ASAP7_75t_R [dict create A $ar_valid B $ar_ready]]
foreach channel {aw ar} {
  set bits [dict get [set ${channel}_nets]]
  set low [add_gate eco_${channel}_upper_low OR4x1_ASAP7_75t_R \
    [dict create A [dict get $bits 4] B [dict get $bits 5] C [dict get $bits 6] D [dict get $bits 7]]]
  set high [add_gate eco_${channel}_upper_high OR4x1_ASAP7_75t_R \
    [dict create A [dict get $bits 8] B [dict get $bits 9] C [dict get $bits 10] D [dict get $bits 11]]]
  set zero [add_gate eco_${channel}_upper_zero NOR2x1_ASAP7_75t_R [dict create A $low B $high]]
  set ${channel}_word3 [add_gate eco_${channel}_word3 AND3x1_ASAP7_75t_R \
    [dict create A $zero B [dict get $bits 2] C [dict get $bits 3]]]
}

# CORE_DISABLE register
set write_enable [add_gate eco_disable_write AND3x1_ASAP7_75t_R \
  [dict create A $write_accept B $reset_pin C $aw_word3]]
set load [add_gate eco_disable_load AND2x2_ASAP7_75t_R [dict create A $write_enable B $control_run]]
set hold [add_gate eco_disable_hold NOR2x1_ASAP7_75t_R [dict create A $write_enable B $control_reset]]
for {set bit 0} {$bit < 4} {incr bit} {
  set next [add_gate "eco_disable_next$bit" AO22x1_ASAP7_75t_R \
    [dict create A1 $load A2 [dict get $w_data $bit] B1 $hold B2 [dict get $core_disable $bit]]]
  [[dict get $control_registers $bit] findITerm D] connect $next
}

# read data and responses
# A read of word 3 used to load zero data with SLVERR, and a write of it
# SLVERR. The new terms take those cases only.
set map_read_not_done [add_gate eco_map_read_not_done INVx1_ASAP7_75t_R [dict create A $map_read_done]]
set read_word3 [add_gate eco_read_word3 AND4x1_ASAP7_75t_R \
  [dict create A $control_run B $map_read_not_done C $read_accept D $ar_word3]]
set write_word3 [add_gate eco_write_word3 AND4x1_ASAP7_75t_R \
  [dict create A $control_run B $map_write_not_done C $write_accept D $aw_word3]]
for {set bit 0} {$bit < 4} {incr bit} {
  set register [find_register "u_ctl.ctl_rdata\[$bit\]"]
  set next [add_gate "eco_rdata_next$bit" AO21x1_ASAP7_75t_R \
    [dict create A1 $read_word3 A2 [dict get $core_disable $bit] B [pin_net $register D]]]
  reconnect $register D $next
}
foreach {response word3} [list rresp $read_word3 bresp $write_word3] {
  set register [find_register "u_ctl.ctl_${response}\[1\]"]
  set okay [add_gate eco_${response}_okay INVx1_ASAP7_75t_R [dict create A $word3]]
  set next [add_gate eco_${response}_next AND2x2_ASAP7_75t_R [dict create A [pin_net $register D] B $okay]]
  reconnect $register D $next
}

# placement of new tiles
# Release 1.2 computes each core's free flag, its least-loaded flag and its
# release candidate flag on the nets below, in one or both polarities. Each
# such net takes the enabled core's flag instead, and the old driver of a net
# whose loads all move is removed afterwards.
set old_roots {}

# free slot: core 0 has one polarity, cores 1 to 3 both
foreach core {0 1 2 3} free {_24430_ _24643_ _24659_ _24700_} busy {{} _25684_ _25450_ _24730_} {
  set enable [dict get $core_enabled $core]
  set free_net [find_net $free]
  set masked [add_gate "eco_free$core" AND2x2_ASAP7_75t_R [dict create A $free_net B $enable]]
  move_loads $free_net $masked [list [$block findInst "eco_free${core}_cell"]]
  if {$busy ne ""} {
    set busy_net [find_net $busy]
    set masked_busy [add_gate "eco_busy$core" NAND2x2_ASAP7_75t_R [dict create A $free_net B $enable]]
    move_loads $busy_net $masked_busy
    lappend old_roots $busy_net
  }
}

# least-loaded core
# Release 1.2 keeps each pair's comparison of the occupancy counts on one net
# (le: the lower core holds at most as many, lt: fewer). A disabled core drops
# out of every comparison, so the term of core c against core o is
# (disabled o) or (c's comparison with o), written as a NAND of o's enable
# with the opposite comparison where that polarity exists.
set le01 [find_net _24718_]
set lt10 [find_net _24734_]
set le02 [find_net _24752_]
set lt20 [find_net _24739_]
set lt30 [find_net _24692_]
set le12 [find_net _24750_]
set lt21 [find_net _24711_]
set lt31 [find_net _24675_]
set lt32 [find_net _24684_]
set terms [dict create \
  0 [list 1 nand $lt10 2 nand $lt20 3 nand $lt30] \
  1 [list 0 nand $le01 2 nand $lt21 3 nand $lt31] \
  2 [list 0 nand $le02 1 nand $le12 3 nand $lt32] \
  3 [list 0 or $lt30 1 or $lt31 2 or $lt32]]
foreach core {0 1 2 3} positive {_25474_ _25625_ _25467_ _24693_} negative {_25473_ _24719_ _25581_ {}} {
  set inputs [dict create A [dict get $core_enabled $core]]
  foreach {other kind compare} [dict get $terms $core] pin {B C D} {
    if {$kind eq "nand"} {
      set term [add_gate "eco_least_term$core$other" NAND2x2_ASAP7_75t_R \
        [dict create A [dict get $core_enabled $other] B $compare]]
    } else {
      set term [add_gate "eco_least_term$core$other" OR2x2_ASAP7_75t_R \
        [dict create A [dict get $core_disabled $other] B $compare]]
    }
    dict set inputs $pin $term
  }
  set least [add_gate "eco_least$core" AND4x1_ASAP7_75t_R $inputs]
  if {$positive ne ""} {
    set net [find_net $positive]
    move_loads $net $least
    lappend old_roots $net
  }
  if {$negative ne ""} {
    set net [find_net $negative]
    set least_n [add_gate "eco_least_n$core" INVx1_ASAP7_75t_R [dict create A $least]]
    dict set least_flags $core $least_n
    move_loads $net $least_n
    lappend old_roots $net
  }
}

# release candidates
# A slot's zero flag is read only by its release candidate term, so every
# functional load of a disabled core's zero flags sees them low. Scan inputs
# keep the register's own output.
proc register_ends {net polarity tree_var} {
  upvar $tree_var tree
  set ends {}
  set front [list $net $polarity]
  while {[llength $front]} {
    set next {}
    foreach {net polarity} $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        set cell [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          set out [pin_net $cell Y]
          lappend tree $out
          lappend next $out [expr {$polarity ^ [string match INV* [[$cell getMaster] getName]]}]
        } else {
          lappend ends $iterm $polarity
        }
      }
    }
    set front $next
  }
  return $ends
}

for {set slot 0} {$slot < 36} {incr slot} {
  set core [expr {$slot / 9}]
  set zero_n [pin_net [find_register "u_resident.g_slot\[$slot\].zero_q"] QN]
  set tree {}
  foreach {iterm positive} [register_ends $zero_n 0 tree] {
    set name [expr {$positive ? "eco_zero$slot" : "eco_zero_n$slot"}]
    set masked [$block findNet $name]
    if {$masked eq "NULL"} {
      set master [expr {$positive ? "NOR2x1_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
      set masked [add_gate $name $master [dict create A $zero_n B [dict get $core_disabled $core]]]
    }
    dict set ::pws_touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $masked
  }
  set old_roots [concat $old_roots $tree]
}

# Two gates of release 1.2 merge the least-loaded flags of cores 0 and 2 into
# other terms straight from the comparisons. Each is rebuilt on the masked
# flag.
foreach core {0 2} gate {_60299_ _60309_} {
  set cell [$block findInst $gate]
  if {$cell eq "NULL" || [[$cell getMaster] getName] ne "OR5x1_ASAP7_75t_SL"} {
    error "pws core disable: gate $gate is not the OR5 of release 1.2"
  }
  set output [pin_net $cell Y]
  set rebuilt [add_gate "eco_least_or$core" OR3x1_ASAP7_75t_R \
    [dict create A [pin_net $cell A] B [dict get $least_flags $core] C [pin_net $cell E]]]
  move_loads $output $rebuilt
  lappend old_roots $output
}

# release closes
# The flush register reaches the packers through a tree of buffers and
# inverters. Each gate that it ends on is traced forward to the packer
# registers that it feeds, and takes that core's masked flush instead.
proc packer_of {inst} {
  set cores {}
  set front [list $inst]
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set target [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$target getName]]} {
            continue
          }
          dict set seen [$target getName] 1
          if {[regexp {^g_packer\[(\d)\]} [string map {\\ {}} [$target getName]] -> core]} {
            dict set cores $core 1
          } elseif {![[$target getMaster] isSequential]} {
            lappend next $target
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $cores]
}

set flush_register [find_register u_resident.flush]
set flush_tree {}
set flush_ends [register_ends [pin_net $flush_register QN] 0 flush_tree]
set flush_pos [find_net _19065_ INVx1*]
foreach {iterm positive} $flush_ends {
  set cores [packer_of [$iterm getInst]]
  if {[llength $cores] != 1} {
    error "pws core disable: flush load [[$iterm getInst] getName] feeds packers $cores"
  }
  set core [lindex $cores 0]
  set name [expr {$positive ? "eco_flush$core" : "eco_flush_n$core"}]
  set masked [$block findNet $name]
  if {$masked eq "NULL"} {
    set master [expr {$positive ? "AND2x2_ASAP7_75t_R" : "NAND2x2_ASAP7_75t_R"}]
    set masked [add_gate $name $master [dict create A $flush_pos B [dict get $core_enabled $core]]]
  }
  dict set ::pws_touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $masked
}
set old_roots [concat $old_roots $flush_tree]

# With every core disabled a waiting stamp asks for no release, so the flush
# register takes the release request only while a core is enabled.
set any_enabled [add_gate eco_any_enabled OR4x1_ASAP7_75t_R [dict create \
  A [dict get $core_enabled 0] B [dict get $core_enabled 1] C [dict get $core_enabled 2] D [dict get $core_enabled 3]]]
set flush_next [add_gate eco_flush_next AND2x2_ASAP7_75t_R \
  [dict create A [pin_net $flush_register D] B $any_enabled]]
reconnect $flush_register D $flush_next

# dead logic
# A cell whose outputs no longer reach any pin is removed, back through its
# inputs, starting from the drivers of the nets that lost their loads.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set front {}
set front [concat $::pws_edited [lmap net $old_roots {$net getName}]]
while {[llength $front]} {
  set next {}
  foreach name $front {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_has_loads $net]} {
      continue
    }
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "" || [[$cell getMaster] isSequential] || [lsearch -exact $::pws_added $cell] >= 0} {
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend next [[$input getNet] getName]
        dict set ::pws_touched [[$input getNet] getName] 1
      }
    }
    lappend removed [list [$cell getName] [[$cell getMaster] getName]]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  set front [lsort -unique $next]
}
puts "pws core disable: [llength $::pws_added] cells added, [llength $removed] removed"

# scan
# Each new register goes in front of another register on its clock leaf, so
# that the chain order and the chain's clock are kept.
set chain_file [file join [file dirname $input_odb] .. base scan_chains.txt]
if {[info exists ::env(PWS_PATCH_CHAINS)]} {
  set chain_file $::env(PWS_PATCH_CHAINS)
}
set chains {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 3} {
    lassign $line chain position name
    dict lappend chains $chain [string map {\\ {}} $name]
  }
}
close $handle

foreach register [concat [dict values $control_registers] [dict values $copy_registers]] {
  set clock_net [pin_net $register CLK]
  set follower ""
  foreach iterm [$clock_net getITerms] {
    set cell [$iterm getInst]
    if {[string match SDFH* [[$cell getMaster] getName]] && [lsearch -exact $::pws_added $cell] < 0 &&
        [pin_net $cell SI] ne "NULL"} {
      set follower $cell
      break
    }
  }
  if {$follower eq ""} {
    error "pws core disable: no scan register on [$clock_net getName]"
  }
  [$register findITerm SE] connect [pin_net $follower SE]
  [$register findITerm SI] connect [pin_net $follower SI]
  dict set ::pws_touched [[pin_net $follower SE] getName] 1
  dict set ::pws_touched [[pin_net $follower SI] getName] 1
  reconnect $follower SI [pin_net $register QN]
  dict for {chain names} $chains {
    set position [lsearch -exact $names [string map {\\ {}} [$follower getName]]]
    if {$position >= 0} {
      dict set chains $chain [linsert $names $position [string map {\\ {}} [$register getName]]]
      break
    }
  }
  if {$position < 0} {
    error "pws core disable: [$follower getName] is in no scan chain"
  }
}
set handle [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $handle "$chain $position [string map {\[ \\\[ \] \\\]} $name]"
    incr position
  }
}
close $handle

if {$logic_only} {
  write_verilog [file join $::env(RESULTS_DIR) patch_logic.v]
  exit
}

# placement
# Each new cell starts at the mean place of the cells that it connects to
# (clock and scan enable aside), and legalization moves only new cells into
# the space that the fill cells leave.
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $::pws_added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell isPlaced]} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::pws_added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lsearch -exact $::pws_added $inst] < 0 &&
      [dict get $start $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "pws core disable: legalization moved $moved cells of release 1.2"
}

# The wires of every net that gained or lost a pin go, and flow/eco_route.tcl
# routes them again.
dict for {name -} $::pws_touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $output_odb

set handle [open [file join $::env(REPORTS_DIR) core_disable.txt] w]
puts $handle "cells added [llength $::pws_added]"
foreach inst $::pws_added {
  puts $handle "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $handle "cells removed [llength $removed]"
foreach entry $removed {
  puts $handle "  removed $entry"
}
puts $handle "cells of release 1.2 moved $moved"
puts $handle "nets to route again [dict size $::pws_touched]"
foreach name [lsort [dict keys $::pws_touched]] {
  puts $handle "  net $name"
}
close $handle
puts "pws core disable: [llength $::pws_added] cells added, [llength $removed] removed, $moved moved, [dict size $::pws_touched] nets to route again"
