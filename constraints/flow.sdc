# Layout constraints

set core_period 10.0
set gyro_period 20.0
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
source constraints/crossings.sdc
