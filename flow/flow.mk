# Layout stages of rsc_top

FLOW_SDC ?= constraints/flow.sdc
MODE_SDC  = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_MBIST)
export FLOW_SDC

# Stage databases
FLOORPLAN_ODB    := $(LAYOUT_DIR)/01_floorplan.odb
SCAN_ODB         := $(LAYOUT_DIR)/02_scan.odb
GLOBAL_PLACE_ODB := $(LAYOUT_DIR)/03_global_place.odb
PLACE_ODB        := $(LAYOUT_DIR)/04_scan_stitch.odb
PLACE_DEF        := $(LAYOUT_DIR)/04_scan_stitch.def
PLACE_NETLIST    := $(LAYOUT_DIR)/04_scan_stitch.v
PLACE_CHAINS     := $(LAYOUT_DIR)/04_scan_stitch.chains
TIMED_PLACE_ODB  := $(LAYOUT_DIR)/05_place.odb
CTS_ODB          := $(LAYOUT_DIR)/06_cts.odb
GLOBAL_ROUTE_ODB := $(LAYOUT_DIR)/07_global_route.odb
ROUTE_ODB        := $(LAYOUT_DIR)/08_detail_route.odb
FILL_ODB         := $(LAYOUT_DIR)/09_fill.odb
FINAL_ODB        := $(LAYOUT_DIR)/10_eco.odb
FINAL_DEF        := $(LAYOUT_DIR)/10_eco.def
FINAL_NETLIST    := $(LAYOUT_DIR)/10_eco.v
FINAL_GDS        := $(LAYOUT_DIR)/10_eco.gds
FINAL_SPEF       := $(LAYOUT_DIR)/10_eco.spef
FINAL_RCX_SPEF   := $(LAYOUT_DIR)/10_eco.rcx.spef
FINAL_SLACK      := $(LAYOUT_DIR)/10_eco.slack
FLOORPLAN_GEOMETRY := $(LAYOUT_DIR)/floorplan_geometry.tcl

# Inputs that every stage reads
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc) \
              $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
              $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)

# ECO scripts, applied in name order to the filled database
ECO_SCRIPTS = $(sort $(wildcard eco/*.tcl))
export ECO_SCRIPTS

# Run a stage script: $(call stage,SCRIPT,INPUT_ODB[,STAGE_ODB])
# A rule with grouped targets names its database, since $@ is then whichever
# target make was asked for.
stage_odb = $(or $(3),$@)
stage = INPUT_ODB=$(2) STAGE_ODB=$(stage_odb) $(PNR_RUN) $(1) 2>&1 | tee $(basename $(stage_odb)).log

# Floorplan
$(FLOORPLAN_ODB).sha256: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.py flow/floorplan.tcl flow/power_grid.tcl flow/pin_order.tcl FORCE
	$(content_stamp)
$(FLOORPLAN_ODB) $(FLOORPLAN_GEOMETRY) &: $(FLOORPLAN_ODB).sha256
	python3 flow/floorplan.py tcl $(FLOORPLAN_GEOMETRY)
	FLOORPLAN_GEOMETRY=$(FLOORPLAN_GEOMETRY) $(call stage,flow/floorplan.tcl,,$(FLOORPLAN_ODB))

# Scan flip-flops
$(SCAN_ODB).sha256: $(FLOORPLAN_ODB) $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(content_stamp)
$(SCAN_ODB): $(SCAN_ODB).sha256
	$(call stage,flow/scan_swap.tcl,$(FLOORPLAN_ODB))

# First global placement
$(GLOBAL_PLACE_ODB).sha256: $(SCAN_ODB) $(FLOW_COMMON) flow/global_place.tcl flow/ties.tcl FORCE
	$(content_stamp)
$(GLOBAL_PLACE_ODB): $(GLOBAL_PLACE_ODB).sha256
	$(call stage,flow/global_place.tcl,$(SCAN_ODB))

# Scan chains by location, then the placed design's checks in every mode
# This is where the continuous integration flow ends.
$(PLACE_ODB).sha256: $(GLOBAL_PLACE_ODB) $(FLOW_COMMON) flow/scan_stitch.tcl flow/check_placed.tcl FORCE
	$(content_stamp)
$(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST) $(PLACE_CHAINS) &: $(PLACE_ODB).sha256
	STAGE_DEF=$(PLACE_DEF) STAGE_NETLIST=$(PLACE_NETLIST) STAGE_CHAINS=$(PLACE_CHAINS) \
	$(call stage,flow/scan_stitch.tcl,$(GLOBAL_PLACE_ODB),$(PLACE_ODB))
	for sdc in $(FLOW_SDC) $(MODE_SDC); do \
	    INPUT_ODB=$(PLACE_ODB) CHECK_SDC=$$sdc $(PNR_RUN) flow/check_placed.tcl \
	        2>&1 | tee $(LAYOUT_DIR)/04_check_$$(basename $$sdc .sdc).log || exit 1; \
	done

# Placement with timing repair
$(TIMED_PLACE_ODB).sha256: $(PLACE_ODB) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/pin_density.tcl FORCE
	$(content_stamp)
$(TIMED_PLACE_ODB): $(TIMED_PLACE_ODB).sha256
	$(call stage,flow/place.tcl,$(PLACE_ODB))

# Clock tree
$(CTS_ODB).sha256: $(TIMED_PLACE_ODB) $(FLOW_COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/clock_trim.tcl flow/delay_cells.tcl FORCE
	$(content_stamp)
$(CTS_ODB): $(CTS_ODB).sha256
	$(call stage,flow/cts.tcl,$(TIMED_PLACE_ODB))

# Global route, where congestion is judged
$(GLOBAL_ROUTE_ODB).sha256: $(CTS_ODB) $(FLOW_COMMON) flow/global_route.tcl flow/route_cuts.tcl flow/pin_density.tcl flow/route_overflow.tcl \
                             flow/delay_cells.tcl FORCE
	$(content_stamp)
$(GLOBAL_ROUTE_ODB): $(GLOBAL_ROUTE_ODB).sha256
	STAGE_CONGESTION=$(basename $@).congestion $(call stage,flow/global_route.tcl,$(CTS_ODB))

# Detailed route with antenna repair
$(ROUTE_ODB).sha256: $(GLOBAL_ROUTE_ODB) $(FLOW_COMMON) flow/detail_route.tcl FORCE
	$(content_stamp)
$(ROUTE_ODB): $(ROUTE_ODB).sha256
	STAGE_DRC=$(basename $@).drc $(call stage,flow/detail_route.tcl,$(GLOBAL_ROUTE_ODB))

# Fill
$(FILL_ODB).sha256: $(ROUTE_ODB) $(FLOW_COMMON) flow/fill.tcl FORCE
	$(content_stamp)
$(FILL_ODB): $(FILL_ODB).sha256
	$(call stage,flow/fill.tcl,$(ROUTE_ODB))

# Output pin load limits of the cells, which the ECO's load repair reads
LOAD_LIMITS := $(LAYOUT_DIR)/load_limits.tcl
$(LOAD_LIMITS): $(CELL_LIB_SLOW) scripts/load_limits.py scripts/liberty.py
	mkdir -p $(@D)
	python3 scripts/load_limits.py $(CELL_LIB_SLOW) $@

# ECO on the filled database, and the final reports
# The stage ends with the worst slack of every mode, the functional one at
# both grades, in a session of the open timer of its own for each corner,
# as sign-off times them: setup at the slow corner and hold at the fast one count. Setup must
# keep FINAL_SETUP_LEAST in every mode, the flow's error against sign-off
# (within 30 ps in run r36) and some, because the SRAM read at 120 MHz rests
# on clock arrivals that each routed layout moves. The table reads the final
# DEF extracted again by OpenROAD, the extractor that sign-off runs, and
# scaled to each RC corner as the views' parasitics are.
FINAL_SETUP_LEAST ?= 0.05
$(FINAL_ODB).sha256: $(FILL_ODB) $(FLOW_COMMON) $(ECO_SCRIPTS) flow/eco.tcl flow/route_overflow.tcl flow/delay_cells.tcl flow/clock_trim.tcl flow/final_slack.tcl flow/load_corner.tcl \
                     flow/final_extract.tcl scripts/scale_spef.py scripts/final_slack.py $(RCX_RULES) $(LOAD_LIMITS) FORCE
	$(content_stamp)
$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_SLACK) &: $(FINAL_ODB).sha256
	LOAD_LIMITS=$(LOAD_LIMITS) STAGE_DEF=$(FINAL_DEF) STAGE_NETLIST=$(FINAL_NETLIST) STAGE_DRC=$(basename $(FINAL_ODB)).drc \
	STAGE_CONGESTION=$(basename $(FINAL_ODB)).congestion STAGE_SPEF=$(FINAL_SPEF) \
	$(call stage,flow/eco.tcl,$(FILL_ODB),$(FINAL_ODB))
	FINAL_DEF=$(FINAL_DEF) SPEF_OUTPUT=$(FINAL_RCX_SPEF) $(OPENROAD_RUN) flow/final_extract.tcl \
	    2>&1 | tee $(basename $(FINAL_RCX_SPEF)).log
	python3 scripts/scale_spef.py --factor $(SCALE_MAXRC) $(FINAL_RCX_SPEF) $(basename $(FINAL_RCX_SPEF)).slow.spef
	python3 scripts/scale_spef.py --factor $(SCALE_MINRC) $(FINAL_RCX_SPEF) $(basename $(FINAL_RCX_SPEF)).fast.spef
	printf 'mode\tcorner\tsetup_ns\thold_ns\tparasitics\n' >$(FINAL_SLACK).new
	for mode in func func_120 shift mbist; do \
	    for corner in slow fast; do \
	        FINAL_NETLIST=$(FINAL_NETLIST) SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_SPEF=$(basename $(FINAL_RCX_SPEF)).$$corner.spef \
	        SLACK_TABLE=$(FINAL_SLACK).new $(STA_RUN) flow/final_slack.tcl \
	            2>&1 | tee $(basename $(FINAL_ODB)).slack.$$mode.$$corner.log || exit 1; \
	    done; \
	done
	mv $(FINAL_SLACK).new $(FINAL_SLACK)
	python3 scripts/final_slack.py $(FINAL_SLACK) --modes func func_120 shift mbist --least-setup $(FINAL_SETUP_LEAST)

# GDS of the final layout with the kit's cell and macro layouts
# Stream a routed DEF: $(call stream_gds,DEF,GDS)
stream_gds = $(KLAYOUT) -zz -r flow/stream_gds.py -rd design=$(1) -rd gds=$(2) \
    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
    -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map 2>&1 | tee $(basename $(2)).gds.log

$(FINAL_GDS): $(FINAL_DEF) flow/stream_gds.py
	$(call stream_gds,$(FINAL_DEF),$@)

# Power grid connectivity and static drop with assumed activity
$(LAYOUT_DIR)/power_grid.log: $(FILL_ODB) flow/power_analysis.tcl
	INPUT_ODB=$(FILL_ODB) $(PNR_RUN) flow/power_analysis.tcl 2>&1 | tee $@

# Pictures
KLAYOUT  ?= klayout
OPENROAD ?= openroad
STA      ?= sta
STA_RUN   = $(STA) -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb flow/write_def.tcl
	INPUT_ODB=$< STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl

# The README's small picture, a committed file made from the final GDS
.PHONY: readme-picture
readme-picture: $(FINAL_GDS) $(FINAL_DEF) flow/small_picture.py
	$(KLAYOUT_PYTHON) flow/small_picture.py $(FINAL_GDS) doc/images/layout.png --spares $(FINAL_DEF) \
	    --gates sg13g2_slgcp_1

.PHONY: floorplan-picture layout-picture floorplan-check power-grid
power-grid: $(LAYOUT_DIR)/power_grid.log
floorplan-picture: $(LAYOUT_DIR)/01_floorplan.png
layout-picture: $(LAYOUT_DIR)/10_eco.png

# Floorplan and scan targets of the placed design
floorplan-check: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF)
