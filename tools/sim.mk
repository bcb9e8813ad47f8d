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

# Gyro restarts counted inside the integrator
# The bench may not reach inside the design, so a probe bound into the
# integrator counts its restarts in runs of their own. RESTART_RTL can name a
# changed copy of the RTL under build/.
RESTART_DIR  ?= $(BUILD)/restart-probe
RESTART_RTL  ?= $(RTL_FILES)
RESTART_RUNS  = gyro_restart_mid_frame gyro_reset_held

.PHONY: restart-probe
restart-probe: $(RESTART_DIR)/probe.pass
bench: restart-probe
signoff-scripts: restart-probe

$(RESTART_DIR)/probe.pass: design.json $(RESTART_RTL) $(BENCH_FILES) tb/gyro_restart_probe.sv \
    $(wildcard tests/cases/gyro_restart_mid_frame/*) $(wildcard tests/cases/gyro_reset_held/*)
	mkdir -p $(@D)
	rm -f $@
	@for run in $(RESTART_RUNS); do \
	    log=$(@D)/$$run.log; \
	    echo "restart-probe: $$run"; \
	    $(SIM_RUN) $(SIM_MODELS) $(RESTART_RTL) $(BENCH_FILES) tb/gyro_restart_probe.sv --top $(BENCH_TOP) \
	        +test=$$run +period_ns=10 >$$log 2>&1 || \
	        { grep -m 20 -E 'ERROR|restart probe' $$log; echo "restart-probe: $$run failed"; exit 1; }; \
	    tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "restart-probe: $$run failed"; exit 1; }; \
	    grep -q '^restart probe: restart 1 at' $$log || { echo "restart-probe: $$run saw no restart"; exit 1; }; \
	    grep '^restart probe: restart' $$log; \
	done
	touch $@

# Gyro fallbacks counted at the timeout
# The probe is bound into the top, where it reads the FIFO's core side, the
# frame control's flag and the integrator's choice in CHECK. Its summary
# comes from a final block, after the bench's own last line. Progress lines
# are passed on while the run goes. FALLBACK_RTL can name a changed copy of
# the RTL under build/.
FALLBACK_DIR  ?= $(BUILD)/fallback-probe
FALLBACK_RTL  ?= $(RTL_FILES)
FALLBACK_RUNS  = gyro_ahead_stop counter_wrap

.PHONY: fallback-probe
fallback-probe: $(FALLBACK_DIR)/probe.pass
bench: fallback-probe
signoff-scripts: fallback-probe

$(FALLBACK_DIR)/probe.pass: design.json $(FALLBACK_RTL) $(BENCH_FILES) tb/gyro_fallback_probe.sv \
    $(foreach run,$(FALLBACK_RUNS),$(wildcard tests/cases/$(run)/*))
	mkdir -p $(@D)
	rm -f $@
	@for run in $(FALLBACK_RUNS); do \
	    log=$(@D)/$$run.log; \
	    echo "fallback-probe: $$run"; \
	    $(SIM_RUN) $(SIM_MODELS) $(FALLBACK_RTL) $(BENCH_FILES) tb/gyro_fallback_probe.sv --top $(BENCH_TOP) \
	        +test=$$run +period_ns=10 2>&1 | tee $$log | { grep --line-buffered '^fallback probe: ' || true; } || \
	        { grep -m 20 -E 'ERROR' $$log; echo "fallback-probe: $$run failed"; exit 1; }; \
	    grep -qx 'BENCH PASS' $$log || { tail -20 $$log; echo "fallback-probe: $$run failed"; exit 1; }; \
	    grep -q '^fallback probe: [0-9]* fallbacks in' $$log || { echo "fallback-probe: $$run gave no summary"; exit 1; }; \
	    grep -qx 'fallback probe: PASS' $$log || { echo "fallback-probe: $$run failed"; exit 1; }; \
	done
	touch $@

# Register-file read ports against a shadow copy of the entries
# The probe is bound into pose_file and builds its copy from the write port
# alone, so a collision that returns the new entry fails here although the
# design's own assertion reads the same mux as the port. REGFILE_RTL can name
# a changed copy of the RTL under build/.
REGFILE_DIR  ?= $(BUILD)/regfile-probe
REGFILE_RTL  ?= $(RTL_FILES)
REGFILE_RUNS  = workload config_change random_handshake reset_core

.PHONY: regfile-probe
regfile-probe: $(REGFILE_DIR)/probe.pass
bench: regfile-probe
signoff-scripts: regfile-probe

$(REGFILE_DIR)/probe.pass: design.json $(REGFILE_RTL) $(BENCH_FILES) tb/pose_file_read_probe.sv \
    $(foreach run,$(REGFILE_RUNS),$(wildcard tests/cases/$(run)/*))
	mkdir -p $(@D)
	rm -f $@
	@for run in $(REGFILE_RUNS); do \
	    log=$(@D)/$$run.log; \
	    echo "regfile-probe: $$run"; \
	    $(SIM_RUN) $(SIM_MODELS) $(REGFILE_RTL) $(BENCH_FILES) tb/pose_file_read_probe.sv --top $(BENCH_TOP) \
	        +test=$$run +period_ns=10 2>&1 | tee $$log | { grep --line-buffered '^regfile probe: ' || true; } || \
	        { grep -m 20 -E 'ERROR' $$log; echo "regfile-probe: $$run failed"; exit 1; }; \
	    grep -qx 'BENCH PASS' $$log || { tail -20 $$log; echo "regfile-probe: $$run failed"; exit 1; }; \
	    grep -q '^regfile probe: [0-9]* writes' $$log || { echo "regfile-probe: $$run gave no summary"; exit 1; }; \
	    grep -qx 'regfile probe: PASS' $$log || { echo "regfile-probe: $$run failed"; exit 1; }; \
	done
	touch $@
