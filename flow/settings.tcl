# Layout settings of rsc_top

# Cells that repair and the clock tree may not use
# Every flip-flop stays the scan flip-flop of the scan stage, so repair may
# not resize it to another flip-flop.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_decap_4 sg13g2_decap_8
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}

# Floorplan
# The outline is fixed at RTL freeze. floorplan.py derive gives it from
# cell_area_basis, the placed standard-cell area after the clock tree and
# repairs (no fill), so that cells and macros take 52% of the core less the
# PLL keep-out. floorplan.py refuses an outline that does not match.
set cell_area_basis 770000
set utilization_target 0.52
set aspect_ratio 1.6
set die_width 3096.96
set die_height 1935.36
set core_margin_x 9.60
set core_margin_y 7.56
set keepout_width_share 0.20
set keepout_height_share 0.30
set keepout_clearance 5.0

# Gap mouths, wires alone: depth into the gap, reach into the channel and
# beside the gap
# At 30 um into the gap, the south gap's last rows were the first edges
# over capacity with every cut 5% deeper (run r34). At 45 um beside the
# narrower gap of release 1.4, the south mouth's east edge ran 2 tracks
# over (run r39).
set mouth_depth 60.0
set mouth_reach 60.0

# The south mouth reaches further into the channel
# The buses that climb the gap turn west and east out of it, and at 45 um
# its six gcell rows of exits filled (run r34).
set south_mouth_height 150.0

# Wires-only lanes along the south strip's pin edge beside the south mouth
# Nine cell rows high: with three or six, the turns at the mouth's east edge
# ran over in release 1.4's outline (run r39).
set lane_length 240.0
set lane_height 34.02

# South ends of the gap and the slots between paired south macros, wires
# alone: reach either side and depth into the band
set passage_end_reach 20.0
set passage_end_depth 30.0

# Macros
set macro_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set north_strip_offset 15.0
set south_strip_offset 10.0
set macro_pair_spacing 10.0
set strip_west_margin 20.0
set strip_east_margin 25.0
set macro_pin_halo 8.0
set macro_back_halo 10.0
set macro_side_halo 5.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_min_distance 2
set clock_pin_span 40.0
set test_pin_span 700.0

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44

# Metal5 stripes, a VDD and a VSS stripe in every 75.6 um, placed by
# floorplan.py as far from the channel's edges as the pitch allows
set channel_strap_width 2.0
set channel_strap_pitch 75.6
set macro_strap_width 4.0
set macro_strap_pitch 20.0
set macro_strap_offset 2.0

# TopMetal1 stripes, a stripe every 75.6 um, placed by floorplan.py as far
# from the slots and the gap edges as the pitch allows
set top_strap_width 3.0
set top_strap_pitch 151.2
set rail_stack_columns 2
set supply_voltage 1.08
set ir_drop_limit 0.03
set ir_activity 0.2

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Global-route capacity
# The router takes the macros, the keep-out, the straps and the via stacks
# off its tracks itself, so these cut only pin access and via landings. Via
# landings take one of the 15 or 17 tracks of a 7.2 um gcell on Metal4 and
# Metal5, which 0.05 keeps, since the router takes whole tracks. The
# global-route stage cuts Metal2 and Metal3 in the rows from the
# pins counted in 72 um tiles, by the tile at the 90th percentile.
set layer_adjustments {Metal2 0 Metal3 0 Metal4 0.05 Metal5 0.05}
set gcell_size 7.2
set gcell_tracks {Metal2 15 Metal3 17}
set access_tile 72.0
set access_percentile 0.9
# Sites kept free either side of each cell in the tiles denser in pins than
# the one at access_percentile, before the placement's repairs
# One or two sites pass with every cut 5% and 8% deeper; with one, hold
# fell to 0.035 ns, setup at 120 MHz to 0.160 ns and the cells grew by
# 5,157 um2 over two's (run r48, trials D and E).
set dense_tile_padding 2
set congestion_rounds 150

# Scan
set scan_cell sg13g2_sdfrbpq_1
set scan_and_cell sg13g2_and2_1
set scan_tie_cell sg13g2_tiehi
set scan_core_chains 9
set scan_gyro_chains 1
set scan_length_tolerance 0.10
set scan_band_height 40.0

# Placement
# The clock gates' trees and the hold cells of the scan paths between gated
# branches fill the mouths of the middle gap. The global route there sits at
# the edge of its capacity: 0.42 ended 30 tracks over, 0.41 with none.
set place_density 0.41
set capture_band 20.0
# Register file region, centred on the gaps: width, offset above the south
# strip and height. It holds the file's 107,000 um2 of cells at 0.40 and
# leaves 25 um of channel below the north mouth, where the file's write
# clocks ran 2 tracks over with the region against it.
set register_file_width 1000.0
set register_file_offset 204.0
set register_file_height 270.0
# Width of the south band kept clear west of the east slot, beyond the
# pocket between the slot and the keep-out
set south_pocket_margin 200.0
set clock_gate_cell sg13g2_slgcp_1

# Port buffers
# The smallest buffer drove the test ports' long wires to the SRAMs at
# 0.64 ns of slew, where the flow's and sign-off's extractions parted most
# on memory test's worst path (run r44).
set port_buffer_cell sg13g2_buf_4

# Tie cells, each for up to a fanout limit of nearby pins within a 60 um
# square
# A 30 um square left 2.6 pins a tie cell on average (run r36).
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo
set tie_fanout 8
set tie_bin 60.0

# Hold repair margin
# Release 1.2's final stage read hold 12 ps below sign-off (run r28), so
# twice that covers the flow's error. Its 0.10 ns buffered 1,297 paths for
# 24 endpoints that missed.
set hold_margin 0.025

# Delay cells, and the most loads that one may drive
set delay_cells sg13g2_dlygate*
set delay_cell_loads 4

# Setup repair margins
# The repairs of placement and the clock tree recover area on every path
# that meets setup_margin on their wire estimates. At 0.6 ns the solver's
# reciprocal read 0.52 ns at sign-off's RC corners, and 0.8 ns kept every
# group above 1 ns for no change in the placed utilization. On release
# 1.2's layout the extracted slow-corner slack of the 452 endpoints within
# 2 ns of failing came 0.02 ns below the global route's estimate at the
# median and 0.13 ns below at the tenth percentile (run r34), so the global
# route's repair keeps route_setup_margin. There 0.8 ns bought 916 buffers
# on the 120 MHz layout, and the mouths have no track to spare.
set setup_margin 0.8
set route_setup_margin 0.25
set repair_cap_margin 20

# Spare cells
# Groups of the mix below, which a typical logic fix needs, for about 1% of
# the logic cells, and groups of the small mix until every logic cell is
# within spare_reach of a group.
set spare_share 0.01
set spare_cells {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_2 buf sg13g2_buf_2
    aoi21 sg13g2_a21oi_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 flop sg13g2_sdfrbpq_1}
set spare_small_cells {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_2 flop sg13g2_sdfrbpq_1}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 150.0
set spare_bin 30.0
set spare_kmeans_rounds 10
set spare_gate_cell sg13g2_slgcp_1
set spare_gate_flops 8
set spare_gate_enables {core_clk u_core_reset.reset gyro_clk u_gyro_reset.reset}

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Cells that the builder may take below the taps and gates
# It sizes by load beyond its list, and given the list above it took
# sg13g2_buf_16 for 689 of 1,374 cells, leaves of seven registers among
# them (run r55), so the tree stage bars the other sizes while it builds.
set cts_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_max_fanout 8
# Sink clusters of 60 um held 3 registers on average at the channel's low
# density; 250 um fills most to 8 and halves the tree (run r38).
set cts_cluster_diameter 250
# Skew within a tap's tree, the tree's reserve for routing included; the
# taps' trim leaves about as much again between taps (doc/plan.rst, clock
# tree).
set cts_max_skew 0.10

# Slew that the builder aims at on register clock pins, at the slow corner
# Its own aim from the libraries was 84 ps, which took buf_16 leaves for
# seven registers and levels of one or two loads below each tap (run r52).
# At 0.15 ns it took sg13g2_buf_8 for 859 of 1,337 cells, and the tree drew
# 8.89 mW (run r55). Sign-off holds clock pins to 150 ps at the typical
# corner, which is about 0.25 ns at the slow one (run r43's ratio of 1.67).
set cts_max_slew 0.20
set cts_detach_macro_clocks 1

# Clock trunk
# Cells of the root, hubs and taps, the sizes that a tap's trim picks
# from, the root's distance in from the pin, and the registers below one
# tap, eight cubed, so that three levels of eight serve a tap (doc/plan.rst,
# clock tree). A tap still earlier than the aim by the tolerance at its
# smallest size gets one of clock_tap_delays in front of it. A gate is
# copied into every column that holds its registers, and each copy drives
# at most clock_gate_registers, eight leaves of eight.
set clock_trunk_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_16
set clock_tap_trims {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_root_inset 20.0
set clock_tap_registers 512
set clock_tap_tolerance 0.05
set clock_tap_delays {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set clock_gate_registers 64
set clock_trunk_layers Metal4-Metal5
# The root's wire to the hubs runs 1,550 um; at twice the width the hubs'
# inputs saw 0.291 ns of slew at the slow corner (run r52).
set clock_trunk_width {Metal4:Metal5 *4}
set clock_trunk_spacing {Metal4:Metal5 *2}

# SRAM read clocks
# The lead over the registers' mean clock arrival that the SRAM read at
# 120 MHz needs (doc/plan.rst, timing budgets), and the least and most
# that the stage accepts on its estimates. Sign-off allows a macro on a
# port path 0.5 ns, and the routed wires moved a lead by up to 0.07 ns
# (run r34). Then the tree levels that the read clock may climb above the
# capture registers' leaf, and the drivers and delay cells that set its
# arrival between two levels
set sram_clock_lead 0.38
set sram_clock_lead_least 0.32
set sram_clock_lead_most 0.42

# On the routed design, the most lead that the ECO stage accepts, 20 ps
# inside sign-off's 0.5 ns
set sram_clock_lead_limit 0.48

# Most slew at the pins of a trimmed clock cell, at the slow corner on the
# ECO stage's nominal extraction
# Sign-off holds clock pins to 150 ps at the typical corner, where run r43's
# slowest capture pin read 189 ps against 315 ps at the slow corner with its
# scaled wires, a ratio of 1.67; 0.22 ns keeps about 130 ps typical.
set clock_slew_limit 0.22
set sram_clock_levels 8
set sram_clock_drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set sram_clock_delays {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Capture registers' clock, brought to within a tolerance of the registers'
# mean plus an offset by one of these buffers
set capture_clock_offset 0.15
set capture_clock_tolerance 0.05
set capture_clock_drivers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}

# Clock report targets
# The slow corner's mean register arrival, skew without the capture
# registers, and levels from the pin (doc/plan.rst, clock tree). Then each
# bank's read clock lead on the mean and its capture registers' offset
# after the read clock, by corner. Sign-off allows a macro 0.5 ns from the
# mean, and the read at 120 MHz needs the capture clock 0.25 ns after the
# read clock, undrated, at the slow corner. The stages aim the lead at
# sram_clock_lead on nominal wires, which the slow corner's scaled wires
# shorten by up to 0.06 ns (run r52).
set clock_report_mean_most 1.8
set clock_report_skew_most 0.20
set clock_report_levels_most 10
set clock_report_lead {slow {least 0.0 most 0.48} fast {least 0.0 most 0.48}}
set clock_report_capture {slow {least 0.25 most 0.60} fast {least 0.0 most 0.60}}

# ECO
set eco_max_capacitance 0.25
set eco_load_scale 1.18
set eco_load_rounds 3
# A scan flip-flop over its load limit keeps its size and drives this buffer
set eco_flop_buffer sg13g2_buf_4
# A data driver whose output slew passes eco_slew_limit, on a path with
# less setup slack than eco_slew_slack, gets the next size. The libraries
# allow far more, and a repair's sg13g2_buf_1 drove 0.22 pF across the
# south strip with 1.39 ns of slew, which the slow corner's wires took past
# the 120 MHz period on the mapper's multiplier (run r55). Every driver
# over the slew alone was 443 of them, and their new routes overflowed.
set eco_slew_limit 0.75
set eco_slew_slack 0.3
set eco_hold_margin $hold_margin
set eco_hold_driver_load 0.15
set eco_setup_margin 0.05

# Antennas
set antenna_margin 10
set antenna_rounds 3

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
