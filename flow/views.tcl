# Timing view of one mode at one corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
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
read_spef $views/$top.spef

# Write the model
set model $views/models/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $model
puts "views: wrote $model"

# Write the mode's constraints once
if {$corner eq "slow"} {
    write_sdc -digits 4 $views/${top}_$mode.sdc
    puts "views: wrote $views/${top}_$mode.sdc"
}
