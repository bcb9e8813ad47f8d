# Load repair on the routed design

# Find the drivers that sign-off's extraction puts over their own limit
# Sign-off times the slow corner with the extracted capacitance times 1.12,
# which put a repair buffer's routed net at 306 fF against its 300 fF limit.
# Each driver is judged against its own Liberty limit, with its extracted
# load times eco_load_scale, which adds 5% for the routes that the ECO lays
# again. One limit of 250 fF for every driver had upsized some 200 large
# drivers whose own limits are four or more times higher, and the
# incremental route then ran over capacity where their nets were routed again.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set resized [resize_overloaded_drivers]
puts "eco: $resized drivers resized for load"
