# Clock skew and insertion delay of the final layout

set input_db $::env(FINAL_ODB)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Report each clock at each corner
foreach corner {slow fast} {
    puts "clock_report: corner $corner"
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -setup -corner $corner -digits 3
    report_clock_skew -hold -corner $corner -digits 3
}
