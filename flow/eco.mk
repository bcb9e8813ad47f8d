# Metal-only ECO of rsc_top

ECO_BUILD      := build/$(TOP)_eco
ECO_EDITS      ?= tests/cases/eco_trial/edits.json
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_VIEWS_DIR  := $(ECO_BUILD)/views
ECO_TIMING_DIR := $(ECO_BUILD)/timing

# Patched layout and its intermediate files
ECO_ODB        := $(ECO_LAYOUT_DIR)/eco.odb
ECO_DEF        := $(ECO_LAYOUT_DIR)/eco.def
ECO_NETLIST    := $(ECO_LAYOUT_DIR)/eco.v
ECO_GDS        := $(ECO_LAYOUT_DIR)/eco.gds
ECO_REPORT     := $(ECO_LAYOUT_DIR)/eco.rpt
ECO_EDIT_LIST  := $(ECO_LAYOUT_DIR)/edits.tsv
ECO_ROUTED_DEF := $(ECO_LAYOUT_DIR)/routed.def
ECO_TOUCHED    := $(ECO_LAYOUT_DIR)/touched.txt
ECO_SPLICED_DEF := $(ECO_LAYOUT_DIR)/spliced.def

.PHONY: eco eco-layout eco-parasitics eco-timing
eco: eco-layout eco-timing
eco-layout: $(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_GDS)

# Route the touched nets with every other net held, splice them into the
# final DEF, check the result and compare it with the final DEF
ECO_INPUTS = $(ECO_EDITS) $(FINAL_DEF) flow/settings.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
             flow/eco_edits.py flow/metal_eco.tcl flow/route_overflow.tcl flow/splice_def.py flow/metal_eco_final.tcl $(ECO_HOOKS)
$(ECO_ODB).sha256: $(ECO_INPUTS) FORCE
	$(content_stamp)
# The route runs on 4 threads whatever make is given, so that a rerun of the
# same edits gives the same wires.
$(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_REPORT): override THREADS = 4
$(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_REPORT) &: $(ECO_ODB).sha256
	python3 flow/eco_edits.py $(ECO_EDITS) $(ECO_EDIT_LIST)
	ECO_HOOKS=$(ECO_HOOKS) ECO_BASE_DEF=$(FINAL_DEF) ECO_EDIT_LIST=$(ECO_EDIT_LIST) ECO_ROUTED_DEF=$(ECO_ROUTED_DEF) \
	ECO_TOUCHED=$(ECO_TOUCHED) ECO_CONGESTION=$(ECO_LAYOUT_DIR)/route.congestion ECO_DRC=$(ECO_LAYOUT_DIR)/route.drc \
	    $(PNR_RUN) flow/metal_eco.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/route.log
	python3 flow/splice_def.py splice $(FINAL_DEF) $(ECO_ROUTED_DEF) $(ECO_TOUCHED) $(ECO_SPLICED_DEF)
	ECO_HOOKS=$(ECO_HOOKS) ECO_SPLICED_DEF=$(ECO_SPLICED_DEF) ECO_ODB=$(ECO_ODB) ECO_DEF=$(ECO_DEF) ECO_NETLIST=$(ECO_NETLIST) \
	ECO_ANTENNA=$(ECO_LAYOUT_DIR)/eco.antenna ECO_DRC=$(ECO_LAYOUT_DIR)/eco.drc \
	    $(PNR_RUN) flow/metal_eco_final.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/final.log
	python3 flow/splice_def.py compare $(FINAL_DEF) $(ECO_DEF) $(ECO_TOUCHED) $(ECO_REPORT) \
	    --edits $(ECO_EDIT_LIST) --lef $(TECH_LEF)

# Show that the comparison refuses a layout in which one held net moved
.PHONY: eco-compare-refuses
eco-compare-refuses: $(ECO_DEF) flow/splice_def.py
	python3 flow/splice_def.py plant $(ECO_DEF) $(ECO_TOUCHED) $(ECO_LAYOUT_DIR)/planted.def
	if python3 flow/splice_def.py compare $(FINAL_DEF) $(ECO_LAYOUT_DIR)/planted.def $(ECO_TOUCHED) \
	    $(ECO_LAYOUT_DIR)/planted.rpt --edits $(ECO_EDIT_LIST) --lef $(TECH_LEF); then \
	    echo "eco-compare-refuses: the comparison passed a moved net"; exit 1; fi
	@echo "eco-compare-refuses: the comparison refused the moved net"

$(ECO_GDS): $(ECO_DEF) flow/stream_gds.py
	$(call stream_gds,$(ECO_DEF),$@)

# Parasitics of each RC corner, made as for the base views
ECO_SPEF_NOMINAL = $(ECO_VIEWS_DIR)/parasitics/$(TOP)_nominal.spef
ECO_SPEF_MAXRC   = $(ECO_VIEWS_DIR)/$(TOP)_maxrc.spef
ECO_SPEF_MINRC   = $(ECO_VIEWS_DIR)/$(TOP)_minrc.spef
eco-parasitics: $(ECO_SPEF_MAXRC) $(ECO_SPEF_MINRC)

$(ECO_SPEF_NOMINAL).sha256: $(ECO_ODB) $(TECH_LEF) $(RCX_RULES) flow/extract.tcl FORCE
	$(content_stamp)
$(ECO_SPEF_NOMINAL): $(ECO_SPEF_NOMINAL).sha256
	$(call extract_session,$(ECO_ODB),$@)

$(ECO_SPEF_MAXRC): $(ECO_SPEF_NOMINAL) scripts/scale_spef.py
	python3 scripts/scale_spef.py --factor $(SCALE_MAXRC) $< $@

$(ECO_SPEF_MINRC): $(ECO_SPEF_NOMINAL) scripts/scale_spef.py
	python3 scripts/scale_spef.py --factor $(SCALE_MINRC) $< $@

# Timing of every mode at both corners on those parasitics, with the paths
# through the touched nets of each, which must meet setup and hold
ECO_MODES = func func_120 shift mbist
eco-timing: export TIMING_THROUGH = $(ECO_TOUCHED)
eco-timing: $(ECO_ODB) $(ECO_SPEF_MAXRC) $(ECO_SPEF_MINRC) flow/timing_report.tcl flow/load_corner.tcl scripts/timing_excerpt.py \
            scripts/path_groups.py scripts/eco_slack.py
	$(call timing_sessions,$(ECO_ODB),$(ECO_SPEF_MAXRC),$(ECO_SPEF_MINRC),$(ECO_TIMING_DIR))
	python3 scripts/eco_slack.py $(ECO_TIMING_DIR) --modes $(ECO_MODES) | tee $(ECO_TIMING_DIR)/eco_slack.rst

# The functional trial on gated spare flip-flops
include flow/eco_trial.mk
