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

