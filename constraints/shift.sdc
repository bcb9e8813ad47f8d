# Scan shift mode

# Shift both clocks at 25 MHz
set core_period 40.0
set gyro_period 40.0
source constraints/clocks.sdc

# Hold scan shift on and memory test off while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source constraints/ports.sdc
source constraints/crossings.sdc
