# Clocks and margins

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name gyro_clk -period $gyro_period [get_ports gyro_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Time the built tree
# The layout sets ::clock_tree_built to 1 and reads its SDC again after the
# clock tree and before timing repair, so that the port budgets count
# from the registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
