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

# Probes bound into the RTL, in bench runs of their own
# The bench may not reach inside the design, so these probes do, each in a
# simulation of its own. Progress lines start with LABEL and pass on while
# the run goes; a probe's summary may follow the bench's last line, which
# must still be BENCH PASS. SUMMARY must match a line of the log, and PASS,
# where given, a whole line. A run is a test of the bench, or TEST:CASE for a
# case folder of its own under that test. Each run goes at every core_clk
# period of PROBE_PERIODS, in ns.
#   $(call probe_runs,NAME,LABEL,PROBE,RTL,RUNS,SUMMARY,PASS)
PROBE_PERIODS ?= 10 8.333
define probe_runs
	mkdir -p $(@D)
	rm -f $@
	@for period in $(PROBE_PERIODS); do for run in $(5); do \
	    log=$(@D)/$${run#*:}_$$period.log; \
	    plusargs="+test=$$run"; \
	    case $$run in *:*) plusargs="+test=$${run%%:*} +case=$${run#*:}";; esac; \
	    echo "$(1): $$run at $$period ns"; \
	    $(SIM_RUN) $(SIM_MODELS) $(4) $(BENCH_FILES) $(3) --top $(BENCH_TOP) \
	        $$plusargs +period_ns=$$period 2>&1 | tee $$log | { grep --line-buffered '^$(2): ' || true; } || \
	        { grep -m 20 -E 'ERROR' $$log; echo "$(1): $$run failed"; exit 1; }; \
	    grep -v '^$(2): ' $$log | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "$(1): $$run failed"; exit 1; }; \
	    grep -q '$(6)' $$log || { echo "$(1): $$run gave no summary"; exit 1; }; \
	    $(if $(7),grep -qx '$(7)' $$log || { echo "$(1): $$run failed"; exit 1; };) \
	done; done
	touch $@
endef
probe_inputs = design.json $(1) $(BENCH_FILES) $(2) \
               $(foreach run,$(3),$(wildcard tests/cases/$(lastword $(subst :, ,$(run)))/*))

# Gyro restarts counted inside the integrator
# RESTART_RTL, like the other probes' RTL variables, can name a changed copy
# of the RTL under build/.
RESTART_DIR  ?= $(BUILD)/restart-probe
RESTART_RTL  ?= $(RTL_FILES)
RESTART_RUNS  = gyro_restart_mid_frame gyro_reset_held

.PHONY: restart-probe
restart-probe: $(RESTART_DIR)/probe.pass
bench: restart-probe
signoff-scripts: restart-probe

$(RESTART_DIR)/probe.pass: $(call probe_inputs,$(RESTART_RTL),tb/gyro_restart_probe.sv,$(RESTART_RUNS))
	$(call probe_runs,restart-probe,restart probe,tb/gyro_restart_probe.sv,$(RESTART_RTL),$(RESTART_RUNS),^restart probe: restart 1 at,)

# Gyro fallbacks counted at the timeout
# The probe is bound into the top, where it reads the FIFO's core side, the
# frame control's flag and the integrator's choice in CHECK.
FALLBACK_DIR  ?= $(BUILD)/fallback-probe
FALLBACK_RTL  ?= $(RTL_FILES)
FALLBACK_RUNS  = gyro_ahead_stop counter_wrap

.PHONY: fallback-probe
fallback-probe: $(FALLBACK_DIR)/probe.pass
bench: fallback-probe
signoff-scripts: fallback-probe

$(FALLBACK_DIR)/probe.pass: $(call probe_inputs,$(FALLBACK_RTL),tb/gyro_fallback_probe.sv,$(FALLBACK_RUNS))
	$(call probe_runs,fallback-probe,fallback probe,tb/gyro_fallback_probe.sv,$(FALLBACK_RTL),$(FALLBACK_RUNS),^fallback probe: [0-9]* fallbacks in,fallback probe: PASS)

# Register-file read ports against a shadow copy of the entries
# The probe is bound into pose_file and builds its copy from the write port
# alone, so a collision that returns the new entry fails here although the
# design's own assertion reads the same mux as the port.
REGFILE_DIR  ?= $(BUILD)/regfile-probe
REGFILE_RTL  ?= $(RTL_FILES)
REGFILE_RUNS  = workload config_change random_handshake reset_core

.PHONY: regfile-probe
regfile-probe: $(REGFILE_DIR)/probe.pass
bench: regfile-probe
signoff-scripts: regfile-probe

$(REGFILE_DIR)/probe.pass: $(call probe_inputs,$(REGFILE_RTL),tb/pose_file_read_probe.sv,$(REGFILE_RUNS))
	$(call probe_runs,regfile-probe,regfile probe,tb/pose_file_read_probe.sv,$(REGFILE_RTL),$(REGFILE_RUNS),^regfile probe: [0-9]* writes,regfile probe: PASS)

# Lag waits of the gyro stream against the bound of release 1.1
LAG_DIR   ?= $(BUILD)/lag-probe
LAG_RTL   ?= $(RTL_FILES)
LAG_PROBE ?= tb/gyro_lag_probe.sv
LAG_RUNS   = gyro_lag_still gyro_lag_slow gyro_lag_gap gyro_lag_slow:gyro_lag_return gyro_lag_slow:gyro_lag_stop gyro_lag_slow:gyro_lag_breaks

.PHONY: lag-probe
lag-probe: $(LAG_DIR)/probe.pass
bench: lag-probe
signoff-scripts: lag-probe

$(LAG_DIR)/probe.pass: $(call probe_inputs,$(LAG_RTL),$(LAG_PROBE),$(LAG_RUNS))
	$(call probe_runs,lag-probe,lag probe,$(LAG_PROBE),$(LAG_RTL),$(LAG_RUNS),^lag probe: [0-9]* lag waits,lag probe: PASS)

# Gyro streams within the sender's rules, in a bench of their own
# Each test reads the case folder of its name, or a run TEST:CASE the folder
# CASE, and goes at every core_clk period of PROBE_PERIODS. A run passes when the simulator exits without an
# error, which a failed assertion of the design gives, and the log ends in
# BENCH PASS. Every run goes before the rule fails, so that each leaves its
# log. STREAM_RTL_DIR can name a changed copy of the RTL folder anywhere,
# and STREAM_RTL the files themselves. The content stamp reruns the bench
# when either names other files.
STREAM_DIR     ?= $(BUILD)/stream-bench
STREAM_RTL_DIR ?= rtl
STREAM_RTL     ?= $(patsubst rtl/%,$(STREAM_RTL_DIR)/%,$(RTL_FILES))
STREAM_BENCH    = tb/gyro_stream_tb.sv
STREAM_RUNS    ?= gyro_pause_queue gyro_pause_queue:gyro_pause_short gyro_reset_lag gyro_reset_lag:gyro_reset_late \
                  gyro_reset_covered gyro_reset_covered:gyro_reset_cleared

.PHONY: stream-bench
stream-bench: $(STREAM_DIR)/bench.pass
bench: stream-bench
signoff-scripts: stream-bench

$(STREAM_DIR)/bench.pass: $(STREAM_DIR)/bench.pass.sha256
	rm -f $@
	@failed=; for period in $(PROBE_PERIODS); do for run in $(STREAM_RUNS); do \
	    log=$(@D)/$${run#*:}_$$period.log; \
	    plusargs="+test=$$run"; \
	    case $$run in *:*) plusargs="+test=$${run%%:*} +case=$${run#*:}";; esac; \
	    started=$$SECONDS; \
	    echo "stream-bench: $$run at $$period ns"; \
	    if $(SIM_RUN) $(SIM_MODELS) $(STREAM_RTL) $(STREAM_BENCH) --top gyro_stream_tb \
	        $$plusargs +period_ns=$$period 2>&1 | tee $$log | \
	        { grep --line-buffered '^stream bench: ' || true; }; then \
	        simulated=yes; \
	    else \
	        simulated=no; \
	    fi; \
	    if [ $$simulated = yes ] && tail -1 $$log | grep -qx 'BENCH PASS'; then \
	        echo "stream-bench: $$run at $$period ns passed in $$((SECONDS - started)) s"; \
	    else \
	        grep -m 10 '^ERROR' $$log || tail -20 $$log; \
	        echo "stream-bench: $$run at $$period ns failed in $$((SECONDS - started)) s, log $$log"; \
	        failed="$$failed $$run@$$period"; \
	    fi; \
	done; done; \
	[ -z "$$failed" ] || { echo "stream-bench: failed:$$failed"; exit 1; }
	touch $@

$(STREAM_DIR)/bench.pass.sha256: design.json $(STREAM_RTL) $(STREAM_BENCH) \
                                  $(foreach run,$(STREAM_RUNS),$(wildcard tests/cases/$(lastword $(subst :, ,$(run)))/*)) FORCE
	$(content_stamp)

# Held words of the resampler's banks against the macros' arrays
# Every run of the bench and of the extra bench, with its own plusargs and
# random start as in make bench. HELD_RTL can name a changed copy of the RTL
# under build/.
HELD_DIR   ?= $(BUILD)/held-word-probe
HELD_RTL   ?= $(RTL_FILES)
HELD_PROBE ?= tb/held_word_probe.sv
HELD_RUNS   = $(BENCH_RUNS); $(EXTRA_RUNS)

.PHONY: held-word-probe
held-word-probe: $(HELD_DIR)/probe.pass
bench: held-word-probe
signoff-scripts: held-word-probe

$(HELD_DIR)/probe.pass: design.json signoff/$(TOP).toml $(HELD_RTL) $(BENCH_FILES) $(HELD_PROBE) $(wildcard tests/cases/*/*)
	mkdir -p $(@D)
	rm -f $@
	@for period in $(PROBE_PERIODS); do { $(HELD_RUNS); } | while read -r plusargs; do \
	    log=$(@D)/$$(echo "$$plusargs" | tr -c 'a-zA-Z0-9=_\n' '_')_$$period.log; \
	    echo "held-word-probe: $$plusargs at $$period ns"; \
	    start=; case "$$plusargs" in *+rand+reset+2*) start='$(SIM_RANDOM_START)';; esac; \
	    $(SIM_RUN) $(SIM_MODELS) $$start $(HELD_RTL) $(BENCH_FILES) $(HELD_PROBE) --top $(BENCH_TOP) \
	        $$plusargs +period_ns=$$period 2>&1 | tee $$log | { grep --line-buffered '^held word probe: ' || true; } || \
	        { grep -m 20 -E 'ERROR' $$log; echo "held-word-probe: $$plusargs failed"; exit 1; }; \
	    grep -v '^held word probe: ' $$log | tail -1 | grep -qx 'BENCH PASS' || \
	        { tail -20 $$log; echo "held-word-probe: $$plusargs failed"; exit 1; }; \
	    grep -q '^held word probe: [0-9]* needed accesses checked' $$log || \
	        { echo "held-word-probe: $$plusargs gave no summary"; exit 1; }; \
	    grep -qx 'held word probe: PASS' $$log || { echo "held-word-probe: $$plusargs failed"; exit 1; }; \
	done || exit 1; done
	touch $@
