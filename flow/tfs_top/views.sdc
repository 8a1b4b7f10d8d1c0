set clk_period 943

# no driving cell here, since write_timing_model would count the clock ports' drivers into every arc
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]

# on-chip variation, as the top was signed off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# loads
set_load 5 [all_outputs]
set_load 10 [get_ports {stk*_tdata stk*_tvalid stk*_tuser stk*_tlast}]
