# Parasitics of the final layout for its slack table

# Read the final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FINAL_DEF)

# Keep the cut resistances that the technology LEF states
# The platform's layer settings would give Via1 to TopVia2 a tenth of them,
# so they are not read here.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "final extract: [$layer getName] at [$layer getResistance] ohm"
    }
}

# Extract with OpenROAD's own extractor and the kit's nominal rules
# The layout tool's extractor reads the same rules to about 4% more
# capacitance on the median net than this one, which sign-off runs, and put
# the table's setup 60 ps under sign-off's at the slow corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUTPUT)
puts "final extract: wrote $::env(SPEF_OUTPUT)"
