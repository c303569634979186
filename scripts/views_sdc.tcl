source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEWS_RESULTS)/6_final.odb
read_spef $::env(VIEWS_RESULTS)/6_final.spef
set design [[ord::get_db_block] getName]

# The port delays are measured from the built tree, so the mode's own SDC
# picks its reference registers here and the written copy names them.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/${design}_$::env(VIEWS_MODE).sdc

# clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {![llength [get_ports -quiet -filter "direction == input" $port]]} {
      continue
    }
    lappend clock_ports $port
    puts [format "views: %s mode, mean arrival of %s at the %s corner %.1f ps" \
      $::env(VIEWS_MODE) [get_name $clock] $::env(CORNERS) [mean_clock_arrival [get_name $clock]]]
  }
}

if {![env_var_exists_and_non_empty VIEWS_MODEL_SDC]} {
  exit
}

# timing model constraints
# A Liberty arc can refer only to the block's own ports. The generated clocks
# on the divider's gate and on ctl_clk_out are dropped, so that clk reaches
# the control registers through the gate and the ctl_ ports get arcs to clk.
delete_generated_clock -all
set draft $::env(VIEWS_MODEL_SDC).draft
write_sdc -no_timestamp $draft

# write_timing_model counts the clock port's driving cell into every arc, and
# OpenSTA can't remove a driving cell, so its line is left out of the copy.
set input [open $draft]
set output [open $::env(VIEWS_MODEL_SDC) w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^set_driving_cell .* \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $draft
if {$dropped != [llength $clock_ports]} {
  error "views: $dropped driving cells dropped for the clock ports $clock_ports"
}
puts "views: timing model constraints without generated clocks and without the driving cell of $clock_ports"
