# Setup repair on the routed design

# Repair setup after the load and hold repairs
# Hold cells on the memory-test broadcast nets, which run across the die from
# the south pins, came to drive the buffers that the load repair added, and
# took those paths 0.2 ns past the clock. Setup repair may not break hold.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
repair_timing -setup -setup_margin $eco_setup_margin
