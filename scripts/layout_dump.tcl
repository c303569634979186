set odb_file $::env(LAYOUT_ODB)
if {![file exists $odb_file]} {
  puts "PICTURE FAIL: database $odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set out [open $::env(LAYOUT_DUMP) w]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box {shape} {
  return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

proc unit {name} {
  if {[regexp {^(u_[a-z_]+|g_[a-z]+\[[0-9]+\])\.} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

# outline
puts $out "design [$block getName] [file tail $odb_file]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# instances
# The netlist is flat, so only flops and the macros keep their unit in the
# name. A yosys cell (_123_) takes the unit of the net it drives where that
# net kept one, and is otherwise left open (-) for the picture to resolve
# through its neighbours. Every other named cell comes from clock tree
# synthesis or repair.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set clock_pin [[$inst findITerm rclk] getBBox]
    puts $out "macro [$inst getId] [box [$inst getBBox]] [um [$clock_pin xMin]] [string map {\\ {}} $name]"
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set tag [unit $name]
  if {$tag eq "" && [regexp {^_[0-9]+_$} $name]} {
    set tag -
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [unit [[$iterm getNet] getName]] ne ""} {
        set tag [unit [[$iterm getNet] getName]]
      }
    }
  } elseif {$tag eq ""} {
    set tag buffer
  }
  puts $out "cell [$inst getId] [box [$inst getBBox]] $tag"
}

# connections
# Clock, reset and scan enable fan out over the whole block and say nothing
# about where a cell belongs, so only short signal nets are written.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getId]
  }
  if {[llength $members] >= 2 && [llength $members] <= 32} {
    puts $out "net $members"
  }
}

# straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M5 M6 M7 M8 M9}} {
        puts $out "strap $layer [box $shape]"
      }
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "pin [box [$bterm getBBox]] [string map {\\ {}} [$bterm getName]]"
}
close $out
