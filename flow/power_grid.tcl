# Power grid

# Connect cell and macro supply pins
# The macros' array supply VDDARRAY! runs on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, channel straps and top straps
# Metal5 straps run along the middle of a row, clear of the rails, because
# the grid makes no rail-to-TopMetal1 via stack through a Metal5 strap.
# Strap offsets count to the strap's centre line.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set channel_offset [expr {$channel_strap_offset_rows * $row_height}]
set channel_spacing [expr {5 * $row_height - $channel_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $channel_strap_width -spacing $channel_spacing \
    -pitch $channel_strap_pitch -offset $channel_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] \
    -pitch $top_strap_pitch -offset $top_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $macro_master -halo {0 0 0 0} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] \
    -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
