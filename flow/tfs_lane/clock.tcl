source [file join [file dirname [info script]] .. lib timing.tcl]

# port budgets count from the built tree's mean arrival, so the constraints are read again now
# that the tree exists, and timing is repaired against them at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# tree as built
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_clock_arrivals clk
report_corner_slack "clock tree"

# stk_tready reaches the enables of the egress clock gates with 411 ps of the period left, and
# the tree clocks each gate ahead of its flip-flops by the gate's own subtree, about 230 ps, which
# leaves too little. The skid gate's clock pin is delayed by four cells instead. The output gate
# keeps its clock: with two delay cells there its flip-flops, which drive stk_tdata, trailed the
# mean arrival by 134 ps at SS (route 5) against the port window of 47 ps, so setup repair takes
# the port's path to its enable instead.
delay_pin u_stackbuf.u_skid_gate.u_icg CLK HB4xp67_ASAP7_75t_L 4 \
  u_stackbuf.u_skid_gate.u_icg_clock_delay
# The ingress registers behind the port gate spread over 48 ps and led the window, and one HB4
# cell on the gate's clock pin put them at +1 to +49 ps from the mean at SS (cts 6), so the gate
# gets the smaller HB1 cell, about half of that delay, to centre them.
delay_pin u_ingress.u_port_gate.u_icg CLK HB1xp67_ASAP7_75t_L 1 u_ingress.u_port_gate.u_icg_clock_delay
# Behind its four delay cells the skid gate's enable met hold by only 4 ps at FF, and hold repair
# leaves it, since the port's net also feeds the output gate's enable, which has little setup
# slack. The skid gate's enable gets a delay cell of its own.
delay_pin u_stackbuf.u_skid_gate.u_icg ENA HB1xp67_ASAP7_75t_L 1 u_stackbuf.u_skid_gate.u_icg_enable_delay
detailed_placement

# the port budgets follow the mean arrival of the changed tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_arrivals clk
report_port_spread "clock tree edited"

# hold repair may use the delay cells, which the platform's *xp* pattern bars, since buffers
# alone took over 10,000 cells for the scan paths between branches of the tree
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "clock tree repaired"
report_port_spread "clock tree repaired"
