# Fill stage

set input_db $::env(INPUT_ODB)
source flow/load.tcl

# Fill the rows with plain fill cells
# Decap cells next to routed Metal1 break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(STAGE_ODB)
