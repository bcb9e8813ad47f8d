# Functional metal-only ECO trial on a spare flip-flop behind its gate

# The trial's RTL change is a patch in its case folder, applied to a copy of
# the sources under build/. Synthesis of the copy gives the changed netlist,
# from which scripts/eco_patch.py finds the patch onto the spares of the
# final layout, and the ECO stage above routes it and times it.
TRIAL_NAME      := eco_trial_gated
TRIAL_CASE      := tests/cases/$(TRIAL_NAME)
TRIAL_BUILD     := build/$(TOP)_trial
TRIAL_SRC       := $(TRIAL_BUILD)/src
TRIAL_RTL       := $(addprefix $(TRIAL_SRC)/,$(RTL_FILES))
TRIAL_SYNTH     := $(TRIAL_BUILD)/synth/$(TOP).v
TRIAL_PATCH_DIR := $(TRIAL_BUILD)/patch
TRIAL_EDITS     := $(TRIAL_PATCH_DIR)/edits.json
TRIAL_CHAINS    := $(TRIAL_PATCH_DIR)/$(TOP).chains
SPARE_TYPES      = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1

.PHONY: eco-trial eco-trial-source eco-trial-synth eco-trial-patch eco-trial-check eco-trial-equiv

# Patched copy of the sources
# The patch must apply exactly, with no offset or fuzz.
eco-trial-source: $(TRIAL_BUILD)/source.applied

$(TRIAL_BUILD)/source.applied: $(TRIAL_BUILD)/source.sha256
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)/tools
	cp -r rtl constraints design.json $(TRIAL_SRC)/
	cp tools/synth.tcl $(TRIAL_SRC)/tools/
	echo "eco-trial: applying $(TRIAL_CASE)/rtl.patch"
	patch -d $(TRIAL_SRC) -p1 --fuzz=0 --no-backup-if-mismatch <$(TRIAL_CASE)/rtl.patch
	touch $@

$(TRIAL_BUILD)/source.sha256: $(TRIAL_CASE)/rtl.patch design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl FORCE
	$(content_stamp)

$(TRIAL_RTL): $(TRIAL_BUILD)/source.applied

# Synthesis of the patched copy with the release's script
eco-trial-synth: $(TRIAL_SYNTH)

$(TRIAL_SYNTH): $(TRIAL_BUILD)/source.applied
	mkdir -p $(@D)
	cd $(TRIAL_SRC) && $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(abspath $(@D))/synth.log
	cp $(TRIAL_SRC)/$(SYNTH_NETLIST) $@

# The patch: rewiring found against the final netlist, mapped onto the
# spares' types and put on the free spares nearest the nets that it taps
eco-trial-patch: $(TRIAL_EDITS)

$(TRIAL_PATCH_DIR)/patch.v $(TRIAL_PATCH_DIR)/record.json &: $(TRIAL_SYNTH) $(FINAL_NETLIST) $(FINAL_DEF) scripts/eco_patch.py
	mkdir -p $(TRIAL_PATCH_DIR)
	python3 scripts/eco_patch.py find --base $(FINAL_NETLIST) --changed $(TRIAL_SYNTH) \
	    --liberty $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) --def $(FINAL_DEF) \
	    --patch $(TRIAL_PATCH_DIR)/patch.v --record $(TRIAL_PATCH_DIR)/record.json | tee $(TRIAL_PATCH_DIR)/find.log

$(TRIAL_PATCH_DIR)/mapped.v: $(TRIAL_PATCH_DIR)/patch.v tools/eco_map.tcl
	$(SYNTH_RUN) tools/eco_map.tcl $< $@ $(SPARE_TYPES) 2>&1 | tee $(TRIAL_PATCH_DIR)/map.log

# The skip list names spares with a pin that the router could not reach.
TRIAL_SKIP := $(TRIAL_PATCH_DIR)/skip.txt

$(TRIAL_SKIP):
	mkdir -p $(@D)
	touch $@

$(TRIAL_EDITS) $(TRIAL_PATCH_DIR)/spares.json $(TRIAL_PATCH_DIR)/spares.tsv $(TRIAL_CHAINS) &: $(TRIAL_PATCH_DIR)/mapped.v \
        $(TRIAL_PATCH_DIR)/record.json $(FINAL_NETLIST) $(FINAL_DEF) $(PLACE_CHAINS) $(TRIAL_SKIP) scripts/eco_patch.py
	python3 scripts/eco_patch.py assign --base $(FINAL_NETLIST) --mapped $(TRIAL_PATCH_DIR)/mapped.v \
	    --record $(TRIAL_PATCH_DIR)/record.json --liberty $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) --def $(FINAL_DEF) \
	    --chains $(PLACE_CHAINS) --chains-out $(TRIAL_CHAINS) --name trial --skip $(TRIAL_SKIP) \
	    --edits $(TRIAL_EDITS) --spares $(TRIAL_PATCH_DIR)/spares.json --table $(TRIAL_PATCH_DIR)/spares.tsv \
	    | tee $(TRIAL_PATCH_DIR)/assign.log

# The edited final netlist against the changed synthesis over random
# register states, before any layout work
eco-trial-check: $(TRIAL_PATCH_DIR)/verify.pass

$(TRIAL_PATCH_DIR)/verify.pass: $(TRIAL_EDITS) $(TRIAL_SYNTH) $(FINAL_NETLIST) scripts/eco_patch.py
	rm -f $@
	python3 scripts/eco_patch.py apply --base $(FINAL_NETLIST) --edits $(TRIAL_EDITS) --out $(TRIAL_PATCH_DIR)/edited.v
	python3 scripts/eco_patch.py verify --edited $(TRIAL_PATCH_DIR)/edited.v --changed $(TRIAL_SYNTH) \
	    --spares $(TRIAL_PATCH_DIR)/spares.json --record $(TRIAL_PATCH_DIR)/record.json \
	    --mapped $(TRIAL_PATCH_DIR)/mapped.v --liberty $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
	touch $@

# Equivalence of the routed trial with the patched RTL, in two proofs
# The patched synthesis is proved against the patched RTL with the job of
# equiv-final, and the routed netlist of the ECO stage against that
# synthesis from reset, with the spare flip-flop named after the register
# that it holds.
TRIAL_X_READS = $(TRIAL_BUILD)/index_bounds.reads

# Inner make runs take the files of KEEP_FILES as they are, as make's -o
# does, since make passes no -o option down. A copied layout without its
# stage stamps needs that.
KEEP_FILES ?=
TRIAL_RUN   = $(MAKE) --no-print-directory $(addprefix -o ,$(KEEP_FILES)) ECO_EDITS=$(TRIAL_EDITS)

$(TRIAL_X_READS): formal/index_bounds.reads
	mkdir -p $(@D)
	sed 's|^rtl/|$(TRIAL_SRC)/rtl/|' $< >$@

$(TRIAL_BUILD)/equiv_named.v: $(ECO_NETLIST) $(TRIAL_EDITS) scripts/eco_patch.py
	python3 scripts/eco_patch.py rename --netlist $(ECO_NETLIST) --edits $(TRIAL_EDITS) \
	    --spares $(TRIAL_PATCH_DIR)/spares.json --record $(TRIAL_PATCH_DIR)/record.json \
	    --mapped $(TRIAL_PATCH_DIR)/mapped.v --liberty $(CELL_LIB_SLOW) --out $@

# The proofs run in an inner make, so that the ECO stage's netlist is the
# trial's and not that of the default edit list.
.PHONY: eco-trial-proofs
eco-trial-equiv:
	$(TRIAL_RUN) eco-trial-proofs

eco-trial-proofs: $(TRIAL_SYNTH) $(TRIAL_X_READS) $(TRIAL_BUILD)/equiv_named.v
	$(TRIAL_RUN) equiv-final EQUIV_DIR=$(TRIAL_BUILD)/equiv EQUIV_RTL_FILES="$(TRIAL_RTL)" \
	    EQUIV_FINAL_DIR=$(TRIAL_BUILD)/equiv_synth EQUIV_FINAL_NETLIST=$(TRIAL_SYNTH) EQUIV_FINAL_SYNTH=$(TRIAL_SYNTH) \
	    EQUIV_FINAL_STAGES=$(TRIAL_SRC)/$(SYNTH_DIR)/stages X_READS_LIST=$(TRIAL_X_READS)
	$(TRIAL_RUN) equiv-netlists EQUIV_PAIR_DIR=$(TRIAL_BUILD)/equiv_final EQUIV_PAIR_GOLDEN=$(TRIAL_SYNTH) \
	    EQUIV_PAIR_NETLIST=$(TRIAL_BUILD)/equiv_named.v

# The whole trial on the final layout: patch, synthesis, spares, route,
# timing of every mode and both speed grades, scan shift and the proofs
# The held wiring can shut a spare's pin in, which the route reports as a
# pin without an access point (DRT-0073). That spare joins the skip list,
# and the spares are chosen again, at most four times.
eco-trial:
	rm -f $(TRIAL_SKIP)
	for attempt in 1 2 3 4; do \
	    $(TRIAL_RUN) eco-trial-check || exit 1; \
	    if $(TRIAL_RUN) eco-layout; then break; fi; \
	    shut=$$(sed -n 's|.*No access point for \(spare_[^/]*\)/.*|\1|p' $(ECO_LAYOUT_DIR)/route.log); \
	    [ -n "$$shut" ] && [ $$attempt -lt 4 ] || { echo "eco-trial: the route failed"; exit 1; }; \
	    echo "eco-trial: $$shut has a pin that the router cannot reach, so another spare is taken"; \
	    echo $$shut >>$(TRIAL_SKIP); \
	done
	$(TRIAL_RUN) eco
	$(TRIAL_RUN) eco-compare-refuses
	$(TRIAL_RUN) eco-trial-scan-shift
	$(TRIAL_RUN) eco-trial-proofs

# Scan shift through every chain of the trial's routed netlist, with the
# spare flip-flop counted on its chain
.PHONY: eco-trial-scan-shift
eco-trial-scan-shift:
	$(TRIAL_RUN) scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(TRIAL_CHAINS) SCAN_DIR=$(TRIAL_BUILD)/scan
