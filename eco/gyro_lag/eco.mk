# Release 1.1: gyro lag bound, a metal-only ECO on the released layout

# The change's RTL, model and bench are patches in this folder, applied to a
# copy of the released sources under build/. The released layout, built by
# the rules above, is the start of the ECO and stays as it is.
ECO_NAME       := gyro_lag
ECO_BUILD      := $(BUILD)_eco
ECO_SRC        := $(ECO_BUILD)/src
ECO_PATCHES    := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES    := rtl tb model formal constraints tests/gen_cases.py tests/test_model.py design.json tools/synth.tcl
ECO_RTL        := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN     := $(ECO_BUILD)/design.json
ECO_SYNTH      := $(ECO_BUILD)/synth/$(TOP).v
ECO_PATCH_DIR  := $(ECO_BUILD)/patch
ECO_EDITS      := $(ECO_PATCH_DIR)/edits.json
ECO_CHAINS     := $(ECO_PATCH_DIR)/$(TOP).chains
ECO_SPARE_TYPES = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1
export ECO_BUILD ECO_EDITS

.PHONY: eco-source eco-synth eco-patch

# Patched copy of the sources
# Each patch must apply exactly, with no offset or fuzz left unsaid.
eco-source: $(ECO_BUILD)/source.applied

$(ECO_BUILD)/source.applied: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/tools
	cp -r rtl tb model formal constraints design.json $(ECO_SRC)/
	cp tests/gen_cases.py tests/test_model.py $(ECO_SRC)/tests/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch <$$patch; \
	done
	touch $@

$(ECO_BUILD)/source.sha256: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f) FORCE
	$(content_stamp)

$(ECO_RTL): $(ECO_BUILD)/source.applied

# The sign-off command's view of the patched copy
# Paths are taken from the project's root, where the command runs.
$(ECO_DESIGN): $(ECO_BUILD)/source.applied eco/$(ECO_NAME)/design.py
	python3 eco/$(ECO_NAME)/design.py design.json $(ECO_SRC) $@

eco-design: $(ECO_DESIGN)

# Synthesis of the patched RTL, in the copy with the release's script
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SYNTH).sha256
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(abspath $(@D))/synth.log
	cp $(ECO_SRC)/$(SYNTH_NETLIST) $@

$(ECO_SYNTH).sha256: $(ECO_RTL) FORCE
	$(content_stamp)

# The patch: rewiring found against the released netlist, mapped onto the
# spares' types and put on the nearest free spares
eco-patch: $(ECO_EDITS)

$(ECO_PATCH_DIR)/patch.v $(ECO_PATCH_DIR)/record.json &: $(ECO_SYNTH) $(FINAL_NETLIST) $(FINAL_DEF) scripts/eco_patch.py
	mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py find --base $(FINAL_NETLIST) --changed $(ECO_SYNTH) \
	    --liberty $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) --def $(FINAL_DEF) \
	    --patch $(ECO_PATCH_DIR)/patch.v --record $(ECO_PATCH_DIR)/record.json | tee $(ECO_PATCH_DIR)/find.log

$(ECO_PATCH_DIR)/mapped.v: $(ECO_PATCH_DIR)/patch.v tools/eco_map.tcl
	$(SYNTH_RUN) tools/eco_map.tcl $< $@ $(ECO_SPARE_TYPES) 2>&1 | tee $(ECO_PATCH_DIR)/map.log

$(ECO_EDITS) $(ECO_PATCH_DIR)/spares.json $(ECO_PATCH_DIR)/spares.tsv $(ECO_CHAINS) &: $(ECO_PATCH_DIR)/mapped.v $(ECO_PATCH_DIR)/record.json \
                                                        $(FINAL_NETLIST) $(FINAL_DEF) $(PLACE_CHAINS) scripts/eco_patch.py
	python3 scripts/eco_patch.py assign --base $(FINAL_NETLIST) --mapped $(ECO_PATCH_DIR)/mapped.v \
	    --record $(ECO_PATCH_DIR)/record.json --liberty $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) --def $(FINAL_DEF) \
	    --chains $(PLACE_CHAINS) --chains-out $(ECO_CHAINS) --name $(ECO_NAME) \
	    --edits $(ECO_EDITS) --spares $(ECO_PATCH_DIR)/spares.json --table $(ECO_PATCH_DIR)/spares.tsv \
	    | tee $(ECO_PATCH_DIR)/assign.log

# Checks of the patched copy before layout
# Each runs a release rule in a make of its own, pointed at the copy's files
# and at a folder of its own under the ECO's build folder.
ECO_BENCH_FILES = $(ECO_SRC)/tb/rsc_tb.sv
ECO_RUN = $(MAKE) --no-print-directory BENCH_FILES=$(ECO_BENCH_FILES)
.PHONY: eco-bench eco-probes eco-xcheck eco-index-bounds eco-source-checks eco-design

eco-bench: $(ECO_BUILD)/source.applied
	$(ECO_RUN) $(ECO_BUILD)/bench/bench.pass BENCH_DIR=$(ECO_BUILD)/bench RTL_FILES="$(ECO_RTL)"

eco-probes: eco-lag-probe
	$(ECO_RUN) fallback-probe FALLBACK_RTL="$(ECO_RTL)" FALLBACK_DIR=$(ECO_BUILD)/fallback-probe
	$(ECO_RUN) restart-probe RESTART_RTL="$(ECO_RTL)" RESTART_DIR=$(ECO_BUILD)/restart-probe
	$(ECO_RUN) regfile-probe REGFILE_RTL="$(ECO_RTL)" REGFILE_DIR=$(ECO_BUILD)/regfile-probe

# The runs of the lag cases against the model, with the bound's probe
.PHONY: eco-lag-probe
eco-lag-probe: $(ECO_BUILD)/source.applied
	$(ECO_RUN) lag-probe LAG_RTL="$(ECO_RTL)" LAG_DIR=$(ECO_BUILD)/lag-probe LAG_PROBE=$(ECO_SRC)/tb/gyro_lag_probe.sv

eco-xcheck: $(ECO_BUILD)/source.applied
	$(ECO_RUN) xcheck XCHECK_RTL="$(ECO_RTL)" XCHECK_DIR=$(ECO_BUILD)/xcheck

eco-index-bounds: $(ECO_BUILD)/source.applied
	$(ECO_RUN) index-bounds FORMAL_DIR=$(ECO_BUILD)/formal RTL_FILES="$(ECO_RTL)"

eco-source-checks: eco-bench eco-probes eco-xcheck eco-index-bounds

# A beat and the fallback flag in the same cycle (review item DR-32)
# The proof checks the integrator's choice in every case, and the cover task
# reaches both meetings: a beat that wins as in release 1.0.1, and one that
# waits for the next group while a lag wait falls back.
ECO_FORMAL_DIR = $(ECO_BUILD)/formal-beat-order
ECO_FORMAL_SOURCES = $(ECO_RTL) eco/$(ECO_NAME)/formal/beat_order.sv
.PHONY: eco-beat-order

eco-beat-order: $(ECO_FORMAL_DIR)/beat_order.pass

$(ECO_FORMAL_DIR)/beat_order.pass: $(ECO_FORMAL_SOURCES) eco/$(ECO_NAME)/formal/beat_order.sby \
                                   eco/$(ECO_NAME)/formal/beat_order_property.v
	rm -rf $(@D)
	mkdir -p $(@D)
	{ cat eco/$(ECO_NAME)/formal/beat_order.sby; \
	  echo "[file sources.f]"; printf '%s\n' $(notdir $(ECO_FORMAL_SOURCES)); \
	  echo; echo "[files]"; printf '%s\n' $(abspath $(ECO_FORMAL_SOURCES) eco/$(ECO_NAME)/formal/beat_order_property.v); } \
	    >$(@D)/beat_order.sby
	cd $(@D) && sby -f beat_order.sby
	touch $@
