# Layout constraints

# One layout serves both speed grades, so it closes at the faster one's
# period: core_clk at 120 MHz
set core_period 8.333

# Run gyro_clk at twice core_clk's period here, 16.666 ns against its 20
# The free scan enable has a delay on both clocks, and at 8.333 and 20 ns
# the nearest edges of the two lie 4 ps apart, which no repair can meet.
# With a common edge every two core cycles, its paths between the clocks
# get a whole core period, as they had at 100 MHz.
set gyro_period [expr {2 * $core_period}]
source constraints/clocks.sdc

# Leave scan_en and mbist_en free, so that placement and repair also time
# the shift and memory test paths. scan_en stands still while scan_out is
# read, so its port delay is 0 here, to keep the repair off the path from
# scan_en through the scan output gates.
set scan_enable_delay 0.0

# mbist_en likewise changes only in core reset, and its path through the
# gate of mbist_dout to the port would otherwise take both 5 ns budgets.
set mbist_enable_delay 0.0
source constraints/ports.sdc

# Give the test ports the time that memory test leaves them at 10 ns
# core_clk runs here at 8.333 ns, which would take 1.667 ns off each of
# their long paths to the eight macros.
set mbist_flow_delay [expr {5.0 - (10.0 - $core_period)}]
set_input_delay {*}$core -max $mbist_flow_delay $mbist_in
set_output_delay {*}$core -max $mbist_flow_delay [get_ports {mbist_dout[*]}]

# The core side of the scan enable reaches scan_out[9] through its output
# gate, between the clocks. Both shift at 25 MHz, as shift mode times them.
set_false_path -from [get_clocks core_clk] -to [get_ports {scan_out[9]}]

source constraints/crossings.sdc
