set clk_period 943

# scan_en and test_mode stay free here, so that placement and repair see the shift paths at the
# functional period and give them hold buffers, and only the sign-off modes fix them
source constraints/tfs_top_common.sdc

# test_mode and scan_en change only between tests, and their trees reach every scan flip-flop
# and clock gate, so they are bounded as asynchronous inputs with no hold check. The bound is two
# periods, since the trees cross the 1,300 um die to every lane's pin and missed one period by
# 274 ps after repair with the built clock trunk, and the tester gives the enable several slow
# cycles before a capture; sign-off times it in the shift mode at 10 ns. They count from the
# clock's edge at the port, since a reference pin would add the tree's latency to the launch,
# which -ignore_clock_latency leaves in, and take it off the bound. The top's placement stage
# of the signed-off layout (placement run 9) ran at a bound of one period, before the trunk
# existed; the top's flow settings give that stage its bound again in TOP_SCAN_BOUND_PERIODS.
set scan_bound_periods 2
if {[info exists ::env(TOP_SCAN_BOUND_PERIODS)]} {
  set scan_bound_periods $::env(TOP_SCAN_BOUND_PERIODS)
}
set_input_delay -clock clk 0 [get_ports {test_mode scan_en}]
set_max_delay -ignore_clock_latency -from [get_ports {test_mode scan_en}] \
  [expr {$scan_bound_periods * $clk_period}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# the bound is meant for the trees into the registers, and at an output it met the port's budget
# instead (test_mode to pready had -3,557 ps required), so the static test pins reach no output
set_false_path -from [get_ports {test_mode scan_en}] -to [all_outputs]
