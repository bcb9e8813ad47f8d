# Slew, capacitance and fanout repair on the routed design

# Repair the electrical limits on extracted wires
# Sign-off reads the slow corner with the extracted capacitance times 1.12,
# which put a repair buffer's routed net at 306 fF against its 300 fF limit,
# so the margins here exceed that factor.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
