# Scan shift mode

# Shift both clocks at 25 MHz
set core_period 40.0
set gyro_period 40.0
source constraints/clocks.sdc

# Hold memory test off while the chains shift
# scan_en is left free with its 16 ns port budget, so that its paths to the
# scan flip-flops and the clock gates' test enables are timed when it rises
# before a shift and falls before a capture.
set_case_analysis 0 [get_ports mbist_en]

source constraints/ports.sdc
source constraints/crossings.sdc
