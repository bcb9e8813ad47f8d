# Slew, capacitance and fanout repair on the routed design

# Repair the electrical limits on extracted wires
# Repair before the tree judged one routed net of a repair buffer at 306 fF,
# over the 300 fF limit of its output at the slow corner.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
