# Functional mode

# core_clk runs at the specification's 100 MHz, unless the file of a speed
# grade has set its own period before it sources this one
if {![info exists core_period]} {
    set core_period 10.0
}
set gyro_period 20.0
source constraints/clocks.sdc

# Hold scan shift and memory test off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source constraints/ports.sdc
source constraints/crossings.sdc
