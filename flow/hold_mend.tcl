# The repair can leave an endpoint whose driver it cannot split, such as an
# input port buffer with other loads. Delay cells go straight in front of
# each such pin while it misses hold by more than pws_hold_margin (ps) and
# keeps 100 ps of setup at the loaded corner. Where pws_setup_slack gives the
# pin's setup slack at SS (ps), each cell must also leave 40 ps of it, at
# 120 ps a cell. The caller updates the parasitics with the command in
# pws_parasitics.
set delay_cell HB4xp67_ASAP7_75t_R
set mended 0
set added {}
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack eq "" || $hold_slack eq "INF" || $hold_slack >= $pws_hold_margin ||
        [get_property $pin slack_max] < 100} {
      continue
    }
    set name [get_full_name $pin]
    set cells [expr {[dict exists $added $name] ? [dict get $added $name] + 1 : 1}]
    if {[info exists pws_setup_slack] && [dict exists $pws_setup_slack $name] &&
        [dict get $pws_setup_slack $name] < 40 + 120 * $cells} {
      continue
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set name "hold_mend_[clock clicks]"
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name -net_name $name \
      -location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {ord::dbu_to_microns $value}]
    dict incr added [get_full_name $pin]
    incr mended
  }
  {*}$pws_parasitics
}
