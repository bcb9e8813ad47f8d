# Parasitics of the routed block

set output $::env(SPEF_OUTPUT)
puts "extract: parasitics of $::env(FINAL_ODB)"

# Read the design with the cut resistances of the technology LEF
set input_db $::env(FINAL_ODB)
source flow/load.tcl

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output
puts "extract: wrote $output"
