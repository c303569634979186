# The repair can leave an endpoint whose driver it cannot split, such as an
# input port buffer with other loads. Delay cells go straight in front of
# each such pin while it misses hold by more than the margin in
# pws_hold_margin (ps) and keeps setup. The caller updates the parasitics with
# the command in pws_parasitics.
set delay_cell HB4xp67_ASAP7_75t_R
set mended 0
foreach pin [all_registers -data_pins] {
  for {set step 0} {$step < 4} {incr step} {
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {$hold_slack eq "" || $hold_slack eq "INF" || $hold_slack >= $pws_hold_margin || $setup_slack < 100} {
      break
    }
    set name "hold_mend_[clock clicks]"
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name -net_name $name \
      -location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {ord::dbu_to_microns $value}]
    {*}$pws_parasitics
    incr mended
  }
}
