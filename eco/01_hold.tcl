# Hold repair on the routed design

# Repair hold on extracted wires
# The earlier stages repair hold on estimated wires, which left a port-to-macro
# path at the fast corner 22 ps short once extracted.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
repair_timing -hold -hold_margin $eco_hold_margin
