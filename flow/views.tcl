# Timing view of one mode at one corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set model $::env(VIEW_MODEL)
set top $::env(TOP)
puts "views: $mode mode at the $corner corner from $::env(FINAL_ODB)"

# Read the routed block and this corner's libraries alone
# With both corners loaded, the fast model took the slow minimum period.
read_db $::env(FINAL_ODB)
read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB_[string toupper $corner])

# Read the mode's constraints without driving cells
# A driving cell of one corner's library would enter every arc of the model.
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc $::env(SDC_[string toupper $mode])
read_spef $::env(VIEW_SPEF)

# Write the model
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $model
puts "views: wrote $model"

# Write the mode's constraints once
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -digits 4 $::env(VIEW_SDC)
    puts "views: wrote $::env(VIEW_SDC)"
}
