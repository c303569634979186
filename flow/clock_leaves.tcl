set block [ord::get_db_block]

# Leaves stretched over the core
# The builder can leave a leaf net with its flops spread well beyond its
# cluster diameter. On run final-s9 two leaves behind the field gates of
# pws_resident, 20 flops over 37 um, reached 102 ps of clock slew at the
# typical corner after routing, where the limit is 60. Such a leaf is cut by
# location into parts of at most 25 um along its long side, and each part
# beyond the first gets a copy of the leaf buffer on the same input net, so
# no flop gains a buffer level.
set span_limit [ord::microns_to_dbu 25.0]
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || ![string match BUF* [[$driver getMaster] getName]] ||
      [[$driver findITerm A] getNet] eq "NULL" || [[[$driver findITerm A] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sequential 1
  set xs {}
  set ys {}
  foreach iterm $loads {
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set sequential 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$sequential && max($span_x, $span_y) > $span_limit} {
    lappend leaves [list $net $driver $loads [expr {$span_x >= $span_y ? 0 : 1}]]
  }
}

set copies 0
foreach leaf $leaves {
  lassign $leaf net driver loads axis
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set driver_position [lindex [$driver getLocation] $axis]

  # Flops are taken in order along the long side, and a part closes before
  # the flop that would stretch it beyond the limit. The part nearest the
  # leaf buffer keeps it.
  set groups {}
  set group {}
  set start ""
  foreach entry $sorted {
    if {$start ne "" && [lindex $entry 1] - $start > $span_limit} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start [lindex $entry 1]
    }
    lappend group $entry
  }
  lappend groups $group
  set nearest 0
  set best ""
  set index 0
  foreach group $groups {
    set centre [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    if {$best eq "" || abs($centre - $driver_position) < $best} {
      set best [expr {abs($centre - $driver_position)}]
      set nearest $index
    }
    incr index
  }

  set index 0
  foreach group $groups {
    if {$index != $nearest} {
      set suffix $index
      while {[$block findInst "[$driver getName]_part_$suffix"] ne "NULL" || [$block findNet "[$net getName]_part_$suffix"] ne "NULL"} {
        incr suffix [llength $groups]
      }
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part_$suffix"]
      set copy_net [odb::dbNet_create $block "[$net getName]_part_$suffix"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      set x 0
      set y 0
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + double($load_x) / [llength $group]}]
        set y [expr {$y + double($load_y) / [llength $group]}]
      }
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}

# Leaf buffers away from their flops
# A leaf buffer left at a branch point far from its flops drives the long
# wire with all their pins at its end. It moves to the flops' centre, so that
# the long wire carries one buffer input instead.
set moves 0
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![llength $loads] || ![string match BUF* [[$driver getMaster] getName]] ||
      [[$driver findITerm A] getNet] eq "NULL" || [[[$driver findITerm A] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach inst $loads {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set xs {}
      break
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  lassign [$driver getLocation] x y
  set outside [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]) +
                     max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  if {$outside > [ord::microns_to_dbu 15.0]} {
    $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moves
  }
}
set ::clock_leaf_changes [expr {$copies + $moves}]
puts "pws clock: [llength $leaves] leaf nets over 25 um cut, $copies leaf buffers added, $moves moved to their flops"
