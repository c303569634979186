# control inputs in shift
# Shift times the control inputs against clk from the mean arrival, and the
# kit's scan flop keeps a hold check on D while scan_en selects SI. The
# control registers follow the divider's gate, about 50 ps after the mean at
# FF, so hold repair reads these inputs on both bases. Only -min is given,
# because functional setup stays on ctl_clk_out.
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay \
  [get_ports -filter "direction == input" ctl_*]
