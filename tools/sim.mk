# Simulations of the project's own checks

# Include after tools.mk and flow/flow.mk, which give SIM_RUN, the kit's
# models and the layout's files.
SIM_MODEL_ARGS = $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),-v $(model))

# Unknown control outputs after reset, in four states on the RTL
# XCHECK_RTL can name a changed copy of the RTL under build/.
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL_FILES)

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/xcheck.pass

$(XCHECK_DIR)/xcheck.pass: design.json $(XCHECK_RTL) tb/xcheck_tb.sv
	mkdir -p $(@D)
	rm -f $@
	@echo "xcheck: four-state run of tb/xcheck_tb.sv"
	$(SIM_RUN) -DFUNCTIONAL --timescale 1ns/1ps $(SIM_MODEL_ARGS) $(XCHECK_RTL) tb/xcheck_tb.sv \
	    --top xcheck_tb >$(@D)/xcheck.log 2>&1 || { tail -30 $(@D)/xcheck.log; echo "xcheck: failed"; exit 1; }
	grep -qx 'XCHECK PASS' $(@D)/xcheck.log || { tail -30 $(@D)/xcheck.log; echo "xcheck: failed"; exit 1; }
	grep -E 'output beats in' $(@D)/xcheck.log
	touch $@

# Scan shift through every chain of the final netlist
# SCAN_NETLIST and SCAN_CHAINS can name another netlist and chain report.
SCAN_DIR     ?= $(BUILD)/scan
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS  ?= $(PLACE_CHAINS)

.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/scan.pass

$(SCAN_DIR)/lengths.hex: $(SCAN_CHAINS) scripts/scan_lengths.py
	mkdir -p $(@D)
	python3 scripts/scan_lengths.py $(SCAN_CHAINS) $@

# Run the netlist with the kit's cell models and without their specify
# blocks, whose delays are all zero.
$(SCAN_DIR)/scan.pass: $(SCAN_NETLIST) $(SCAN_DIR)/lengths.hex tb/scan_tb.sv
	rm -f $@
	@echo "scan-shift: $(SCAN_NETLIST)"
	$(SIM_RUN) -nospecify -DFUNCTIONAL --timescale 1ns/1ps $(SIM_MODEL_ARGS) $(SCAN_NETLIST) tb/scan_tb.sv \
	    --top scan_tb +lengths=$(SCAN_DIR)/lengths.hex >$(@D)/scan.log 2>&1 || \
	    { grep -E 'ERROR|chain [0-9]+:' $(@D)/scan.log | tail -30; echo "scan-shift: failed"; exit 1; }
	grep -qx 'SCAN PASS' $(@D)/scan.log || { tail -30 $(@D)/scan.log; echo "scan-shift: failed"; exit 1; }
	grep -E 'bits checked' $(@D)/scan.log
	touch $@

signoff-scripts: xcheck scan-shift
