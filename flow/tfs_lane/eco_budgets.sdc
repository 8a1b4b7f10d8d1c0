# Budgets that the lane's repair round tightens beyond the flow's constraints. Sign-off keeps the
# specification's budgets; these buy the margin that the top's timing takes away.

# stk_tready: the top reads the lane's setup arc at this pin against a launch from a top register,
# whose clock is the lane's clk pin plus the lane's insertion delay. Without a common clock path the
# top's 5% derates act on both of those trees in full, about 80 ps at SS, and the top's global
# route missed the eight lanes' pins by 85.5 ps (top tree run 12). The lane met the 532 ps budget
# with 19.9 ps to spare at its clock gate u_stackbuf.u_out_gate (route 6), so the round asks
# 80 ps more of the path into that gate.
set_input_delay {*}[at_mean_arrival clk] -max 612 [get_ports stk_tready]
