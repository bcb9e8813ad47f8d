# Release 1.1: checks of the patched layout

# Equivalence of the patched netlist with the patched RTL, in two proofs
# The patched RTL's synthesis is proved against that RTL, as the release's
# netlist is, and the routed patched netlist against that synthesis from
# reset. For these proofs the patch's spare flip-flop takes the name of the
# register that it holds.
ECO_X_READS = $(ECO_BUILD)/index_bounds.reads
.PHONY: eco-equiv-final

$(ECO_X_READS): formal/index_bounds.reads
	mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $< >$@

$(ECO_BUILD)/equiv_named.v: $(ECO_NETLIST) $(ECO_EDITS) scripts/eco_patch.py
	python3 scripts/eco_patch.py rename --netlist $(ECO_NETLIST) --edits $(ECO_EDITS) --spares $(ECO_PATCH_DIR)/spares.json \
	    --record $(ECO_PATCH_DIR)/record.json --mapped $(ECO_PATCH_DIR)/mapped.v \
	    --liberty $(CELL_LIB_SLOW) --out $@

eco-equiv-final: $(ECO_SYNTH) $(ECO_X_READS) $(ECO_BUILD)/equiv_named.v
	$(ECO_RUN) equiv-final EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_RTL_FILES="$(ECO_RTL)" \
	    EQUIV_FINAL_DIR=$(ECO_BUILD)/equiv_synth EQUIV_FINAL_NETLIST=$(ECO_SYNTH) EQUIV_FINAL_SYNTH=$(ECO_SYNTH) \
	    EQUIV_FINAL_STAGES=$(ECO_SRC)/$(SYNTH_DIR)/stages X_READS_LIST=$(ECO_X_READS)
	$(ECO_RUN) equiv-netlists EQUIV_PAIR_DIR=$(ECO_BUILD)/equiv_final EQUIV_PAIR_GOLDEN=$(ECO_SYNTH) \
	    EQUIV_PAIR_NETLIST=$(ECO_BUILD)/equiv_named.v


# Scan shift through every chain of the patched netlist
# The patch's flip-flop lengthens one core_clk chain by one, which the
# patch's chain report gives.
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_NETLIST) $(ECO_CHAINS)
	$(ECO_RUN) scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) SCAN_DIR=$(ECO_BUILD)/scan

# Own checks of the patched layout, as for the release's
.PHONY: eco-floorplan-check eco-topmetal2-check eco-dead-registers eco-clock-report
eco-floorplan-check: $(ECO_DEF)
	python3 scripts/check_floorplan.py $(ECO_DEF)
eco-topmetal2-check: $(ECO_GDS)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(ECO_GDS)
eco-dead-registers: $(ECO_SYNTH) $(ECO_NETLIST) scripts/dead_registers.py
	python3 scripts/dead_registers.py $(ECO_SYNTH) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
	python3 scripts/dead_registers.py $(ECO_NETLIST) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
eco-clock-report: $(ECO_ODB) flow/clock_report.tcl
	FINAL_ODB=$(ECO_ODB) $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/clock_report.log

# Timing of the patched layout against run r21 of the release
.PHONY: eco-timing-report
eco-timing-report: eco-timing
	python3 scripts/timing_excerpt.py $(ECO_TIMING_DIR) --compare runs/r21_signoff.rst runs/signoff.csv \
	    --before r21 >$(ECO_TIMING_DIR)/against_r21.rst

# Hand-off views of release 1.1, built from the patched layout as the
# release's are from its own
ECO_MODELS_DIR = $(ECO_VIEWS_DIR)/models
ECO_CHECK_DIR  = $(ECO_VIEWS_DIR)/check
ECO_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_MODELS_DIR)/$(TOP)_$(mode)_$(corner).lib))
ECO_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_CHECK_DIR)/$(mode)_$(corner).sta))
ECO_VIEWS = $(ECO_VIEWS_DIR)/$(TOP).gds $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).v \
            $(ECO_VIEWS_DIR)/$(TOP)_pg.v $(ECO_SPEF_MAXRC) $(ECO_SPEF_MINRC) \
            $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_DIR)/$(TOP)_$(mode).sdc) \
            $(ECO_VIEWS_DIR)/$(TOP)_models.txt $(ECO_VIEWS_DIR)/model_check.txt
.PHONY: eco-views
eco-views: $(ECO_VIEWS)

$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_GDS)
	mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).v $(ECO_VIEWS_DIR)/$(TOP)_pg.v &: $(ECO_ODB) \
        $(FLOORPLAN_GEOMETRY) flow/abstract.tcl flow/lef_keepout.py
	mkdir -p $(ECO_VIEWS_DIR)
	VIEWS_DIR=$(ECO_VIEWS_DIR) FINAL_ODB=$(ECO_ODB) $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(ECO_VIEWS_DIR)/abstract.log
	python3 flow/lef_keepout.py $(ECO_VIEWS_DIR)/$(TOP).lef $(FLOORPLAN_GEOMETRY)

ECO_MODEL_INPUTS = $(ECO_ODB) flow/views.tcl scripts/derate_model.py $(MODE_SDC) $(SDC_SHARED)
$(ECO_MODELS_DIR)/$(TOP)_%_slow.lib $(ECO_VIEWS_DIR)/$(TOP)_%.sdc: $(ECO_MODEL_INPUTS) $(ECO_SPEF_MAXRC)
	$(call model_session,$*,slow,$(ECO_SPEF_MAXRC),$(ECO_MODELS_DIR)/$(TOP)_$*_slow.lib,\
	    FINAL_ODB=$(ECO_ODB) VIEW_SDC=$(ECO_VIEWS_DIR)/$(TOP)_$*.sdc)

$(ECO_MODELS_DIR)/$(TOP)_%_fast.lib: $(ECO_MODEL_INPUTS) $(ECO_SPEF_MINRC)
	$(call model_session,$*,fast,$(ECO_SPEF_MINRC),$(ECO_MODELS_DIR)/$(TOP)_$*_fast.lib,FINAL_ODB=$(ECO_ODB))

$(ECO_VIEWS_DIR)/$(TOP)_models.txt: $(ECO_MODELS) scripts/model_modes.py scripts/liberty.py
	python3 scripts/model_modes.py --top $(TOP) --models $(ECO_MODELS_DIR) --out $(ECO_VIEWS_DIR)

# Each model against static timing of the patched layout
define eco_check_session
mkdir -p $(@D)
FINAL_ODB=$(ECO_ODB) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(3) CHECK_OUTPUT=$@ \
CHECK_SLEW=$(CHECK_SLEW) CHECK_LOAD=$(CHECK_LOAD) \
CHECK_INPUTS='$(call check_ports,input)' CHECK_OUTPUTS='$(call check_ports,output)' \
    $(PNR_RUN) flow/model_check.tcl 2>&1 | tee $(basename $@).log
endef

$(ECO_CHECK_DIR)/%_slow.sta: $(ECO_MODELS_DIR)/$(TOP)_%_slow.lib $(ECO_VIEWS_DIR)/$(TOP)_%.sdc flow/model_check.tcl \
                             scripts/check_models.py
	$(call eco_check_session,$*,slow,$(ECO_SPEF_MAXRC))

$(ECO_CHECK_DIR)/%_fast.sta: $(ECO_MODELS_DIR)/$(TOP)_%_fast.lib $(ECO_VIEWS_DIR)/$(TOP)_%.sdc flow/model_check.tcl \
                             scripts/check_models.py
	$(call eco_check_session,$*,fast,$(ECO_SPEF_MINRC))

$(ECO_VIEWS_DIR)/model_check.txt: $(ECO_MODELS) $(ECO_CHECKS) scripts/check_models.py scripts/liberty.py
	python3 scripts/check_models.py --top $(TOP) --models $(ECO_MODELS_DIR) --timing $(ECO_CHECK_DIR) \
	    --tolerance-ps $(CHECK_TOLERANCE_PS) --report $@

# Every own check of release 1.1, after its sign-off run
.PHONY: eco-signoff-scripts
eco-signoff-scripts: eco-source-checks eco-beat-order eco-equiv-final eco-scan-shift eco-floorplan-check \
                     eco-topmetal2-check eco-dead-registers eco-clock-report eco-timing-report eco-views \
                     eco-compare-refuses

# Small picture of the patched layout for the README, with the spare groups
# that the patch uses marked apart
.PHONY: eco-readme-picture
eco-readme-picture: $(ECO_GDS) $(ECO_DEF) $(ECO_PATCH_DIR)/spares.json flow/small_picture.py
	$(KLAYOUT_PYTHON) flow/small_picture.py $(ECO_GDS) doc/images/layout_1_1.png --spares $(ECO_DEF) \
	    --used $(ECO_PATCH_DIR)/spares.json
