# Final layout at one corner

# Load one corner only, as sign-off does
# The caller sets corner, spef and sdc.
set corner_name [string toupper $corner]
define_corners $corner
read_liberty -corner $corner $::env(CELL_LIB_$corner_name)
read_liberty -corner $corner $::env(SRAM_LIB_$corner_name)
read_db $::env(FINAL_ODB)

# Read the corner's parasitics ahead of the constraints, as sign-off does
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick on the wires as they are then annotated.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
