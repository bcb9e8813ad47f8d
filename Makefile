# WAVELET-RSC build

TOP        := rsc_top
BUILD      := build/$(TOP)
SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
VIEWS_DIR  := $(BUILD)/views
EQUIV_DIR  := $(BUILD)/equiv
BENCH_DIR  := $(BUILD)/bench

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# Kit views
# Cells come from the flow's IHP SG13G2 platform, whose LEF and Liberty the
# sign-off command reads too, and the SRAM from the kit itself.
KIT           = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM      = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM          = RM_IHPSG13_2P_1024x32_c2_bm_bist
TECH_LEF      = $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF      = $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_GDS      = $(PLATFORM)/gds/sg13g2_stdcell.gds
CELL_LIB_SLOW = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP  = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_MODELS   = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_LEF      = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SRAM_GDS      = $(KIT)/sg13g2_sram/gds/$(SRAM).gds
SRAM_LIB_SLOW = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP  = $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST = $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_MODELS   = $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RCX_RULES     = $(PLATFORM)/IHP_rcx_patterns.rules
export TOP KIT SRAM TECH_LEF CELL_LEF CELL_GDS SRAM_LEF SRAM_GDS RCX_RULES
export CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST

# Port budget procedures of the sign-off command, which the constraints source
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

# Sources named by design.json
json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES   := $(call json,d["files"])
BENCH_TOP   := $(call json,[d["bench"]["top"]])
BENCH_FILES := $(call json,d["bench"]["files"])

# Constraints by mode; the layout stages read FLOW_SDC
SDC_FUNC   = constraints/func.sdc
SDC_FUNC_120 = constraints/func_120.sdc
SDC_SHIFT  = constraints/shift.sdc
SDC_MBIST  = constraints/mbist.sdc
FLOW_SDC   = constraints/flow.sdc
SDC_SHARED = constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc
export SDC_FUNC SDC_FUNC_120 SDC_SHIFT SDC_MBIST FLOW_SDC

# Synthesis and layout close at the 120 MHz grade's period, and the layout
# is signed off at both grades
SYNTH_SDC = constraints/synth.sdc
export SYNTH_SDC

# Content stamps
# A stage's output depends on OUTPUT.sha256, which holds the sha256 of every
# input and is rewritten only when one of them changes, so that a new date
# alone never reruns a stage. Give the stamp its inputs and FORCE.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) >$@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# A bare make builds everything below, not the first rule above
.DEFAULT_GOAL := all

# Synthesized netlist, the layout's input
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
export SYNTH_NETLIST LAYOUT_DIR

# Layout stages
# flow/flow.mk names each stage's database under LAYOUT_DIR and gives its
# rule, with a content stamp as above.

.PHONY: all
all: synth layout views equiv

include flow/flow.mk
include tools/tools.mk
include tools/sim.mk
export FLOORPLAN_ODB SCAN_ODB PLACE_ODB PLACE_DEF PLACE_NETLIST CTS_ODB ROUTE_ODB FINAL_ODB FINAL_DEF FINAL_GDS

.PHONY: rtl-lint bench synth floorplan scan place cts route final layout views equiv
.PHONY: ci-flow early signoff clean

# RTL checks
rtl-lint: $(LINT_CELLS)
	$(LINT_RUN) --top $(TOP) $(RTL_FILES)

# Testbench, once for each run of design.json
# A run that asks sign-off's simulator for random register values gets them
# from this simulator too.
bench: $(BENCH_DIR)/bench.pass

# Run the bench once for each line of plusargs at a core_clk period in ns:
# $(call bench_runs,LIST_COMMAND,PERIOD)
define bench_runs
rm -f $@
$(1) | \
while read -r plusargs; do \
    log=$(@D)/$$(echo "$$plusargs" | tr -c 'a-zA-Z0-9=_\n' '_').log; \
    echo "bench: $$plusargs"; \
    start=; case "$$plusargs" in *+rand+reset+2*) start='$(SIM_RANDOM_START)';; esac; \
    $(SIM_RUN) $(SIM_MODELS) $$start $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$plusargs +period_ns=$(2) >$$log 2>&1 || \
        { tail -20 $$log; exit 1; }; \
    tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "bench: $$plusargs failed"; exit 1; }; \
done
touch $@
endef

BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

$(BENCH_DIR)/bench.pass: $(BENCH_DIR)/bench.pass.sha256
	$(call bench_runs,$(BENCH_RUNS),10)

$(BENCH_DIR)/bench.pass.sha256: design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/*/*) FORCE
	$(content_stamp)

# The same twelve runs at the 120 MHz grade's period
BENCH_120_DIR := $(BUILD)/bench-120
bench: $(BENCH_120_DIR)/bench.pass

$(BENCH_120_DIR)/bench.pass: $(BENCH_120_DIR)/bench.pass.sha256
	$(call bench_runs,$(BENCH_RUNS),8.333)

$(BENCH_120_DIR)/bench.pass.sha256: design_120.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/*/*) FORCE
	$(content_stamp)

# Runs of the extra bench that signoff/rsc_top.toml adds to design.json's,
# those on the same bench top and files; the gyro stream bench's go through
# make stream-bench
EXTRA_BENCH_DIR := $(BUILD)/extra-bench
EXTRA_RUNS = python3 -c 'import tomllib; runs = tomllib.load(open("signoff/$(TOP).toml", "rb"))["extra_bench"]; \
                         print("\n".join(line for run in runs if run["top"] == "$(BENCH_TOP)" for line in run["plusargs"]))'
.PHONY: extra-bench
extra-bench: $(EXTRA_BENCH_DIR)/bench.pass

$(EXTRA_BENCH_DIR)/bench.pass: $(EXTRA_BENCH_DIR)/bench.pass.sha256
	$(call bench_runs,$(EXTRA_RUNS),10)

$(EXTRA_BENCH_DIR)/bench.pass.sha256: signoff/$(TOP).toml $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/*/*) FORCE
	$(content_stamp)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

$(SYNTH_NETLIST).sha256: design.json $(RTL_FILES) $(SYNTH_SDC) $(SDC_FUNC_120) $(SDC_FUNC) $(SDC_SHARED) tools/synth.tcl FORCE
	$(content_stamp)

# Layout
floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
place: $(PLACE_ODB) $(PLACE_DEF) $(PLACE_NETLIST)
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
final: $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS)
layout: final

# Hand-off views
VIEW_MODES   = func func_120 mbist shift
VIEW_CORNERS = slow fast
MODELS_DIR   = $(VIEWS_DIR)/models
CHECK_DIR    = $(VIEWS_DIR)/check
export VIEWS_DIR

# Parasitics of each RC corner
# The slow corner takes the nominal extraction with 12% more capacitance and
# the fast corner with 12% less, resistance unscaled, as sign-off does.
SPEF_NOMINAL = $(VIEWS_DIR)/parasitics/$(TOP)_nominal.spef
SPEF_MAXRC   = $(VIEWS_DIR)/$(TOP)_maxrc.spef
SPEF_MINRC   = $(VIEWS_DIR)/$(TOP)_minrc.spef
SCALE_MAXRC  = 1.12
SCALE_MINRC  = 0.88
SPEF_slow    = $(SPEF_MAXRC)
SPEF_fast    = $(SPEF_MINRC)

VIEWS = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v \
        $(SPEF_MAXRC) $(SPEF_MINRC) $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
        $(VIEWS_DIR)/$(TOP)_models.txt $(VIEWS_DIR)/model_check.txt
views: $(VIEWS)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract and netlists, without timing
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v &: $(VIEWS_DIR)/abstract.sha256
	$(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log
	python3 flow/lef_keepout.py $(VIEWS_DIR)/$(TOP).lef $(FLOORPLAN_GEOMETRY)

$(VIEWS_DIR)/abstract.sha256: $(FINAL_ODB) $(FLOORPLAN_GEOMETRY) flow/abstract.tcl flow/lef_keepout.py FORCE
	$(content_stamp)

# Nominal extraction, then each RC corner with its total capacitance checked
# Extract a layout: $(call extract_session,ODB,SPEF)
extract_session = FINAL_ODB=$(1) SPEF_OUTPUT=$(2) $(PNR_RUN) flow/extract.tcl 2>&1 | tee $(basename $(2)).log

$(SPEF_NOMINAL): $(SPEF_NOMINAL).sha256
	$(call extract_session,$(FINAL_ODB),$@)

$(SPEF_NOMINAL).sha256: $(FINAL_ODB) $(TECH_LEF) $(RCX_RULES) flow/extract.tcl flow/load.tcl FORCE
	$(content_stamp)

$(SPEF_MAXRC): $(SPEF_NOMINAL) scripts/scale_spef.py
	python3 scripts/scale_spef.py --factor $(SCALE_MAXRC) $< $@

$(SPEF_MINRC): $(SPEF_NOMINAL) scripts/scale_spef.py
	python3 scripts/scale_spef.py --factor $(SCALE_MINRC) $< $@

.PHONY: parasitics
parasitics: $(SPEF_MAXRC) $(SPEF_MINRC)

# Timing model of each mode at each corner, each in a session of its own
# With both corners loaded, the fast model took the slow corner's minimum
# period. The timer writes clock-to-output, combinational and clock tree
# arcs without the constraints' derates, so the session's model is derated
# afterwards to hold them in every arc, as its setup and hold arcs do.
MODEL_DERATE_EARLY = 0.95
MODEL_DERATE_LATE  = 1.05
define model_session
mkdir -p $(dir $(4))
VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(3) VIEW_MODEL=$(basename $(4)).raw.lib $(5) \
    $(PNR_RUN) flow/views.tcl 2>&1 | tee $(basename $(4)).log
python3 scripts/derate_model.py --early $(MODEL_DERATE_EARLY) --late $(MODEL_DERATE_LATE) \
    $(basename $(4)).raw.lib $(4) | tee -a $(basename $(4)).log
endef

# The slow session also writes the mode's constraints
$(MODELS_DIR)/$(TOP)_%_slow.lib $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/timing_slow.sha256
	$(call model_session,$*,slow,$(SPEF_slow),$(MODELS_DIR)/$(TOP)_$*_slow.lib,VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc)

$(MODELS_DIR)/$(TOP)_%_fast.lib: $(VIEWS_DIR)/timing_fast.sha256
	$(call model_session,$*,fast,$(SPEF_fast),$(MODELS_DIR)/$(TOP)_$*_fast.lib)

MODEL_INPUTS = $(FINAL_ODB) flow/views.tcl scripts/derate_model.py $(MODE_SDC) $(SDC_SHARED)
$(VIEWS_DIR)/timing_slow.sha256: $(MODEL_INPUTS) $(SPEF_slow) FORCE
	$(content_stamp)

$(VIEWS_DIR)/timing_fast.sha256: $(MODEL_INPUTS) $(SPEF_fast) FORCE
	$(content_stamp)

# One model for each set of modes with the same arcs
MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(MODELS_DIR)/$(TOP)_$(mode)_$(corner).lib))
$(VIEWS_DIR)/$(TOP)_models.txt: $(MODELS) scripts/model_modes.py scripts/liberty.py
	python3 scripts/model_modes.py --top $(TOP) --models $(MODELS_DIR) --out $(VIEWS_DIR)

# Each model against static timing of the routed block, at the same corner,
# with the same parasitics and derates
# The tolerance covers the 17 ps by which the model and the timer part on
# the scan inputs' long wires at a nonzero transition, and stays well below
# the 50 ps hold uncertainty.
CHECK_SLEW = 0.15
CHECK_LOAD = 0.01
CHECK_TOLERANCE_PS = 20
check_ports = $(shell python3 scripts/check_models.py --ports $(1))
define check_session
mkdir -p $(@D)
VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(SPEF_$(2)) CHECK_OUTPUT=$@ \
CHECK_SLEW=$(CHECK_SLEW) CHECK_LOAD=$(CHECK_LOAD) \
CHECK_INPUTS='$(call check_ports,input)' CHECK_OUTPUTS='$(call check_ports,output)' \
    $(PNR_RUN) flow/model_check.tcl 2>&1 | tee $(basename $@).log
endef

$(CHECK_DIR)/%_slow.sta: $(MODELS_DIR)/$(TOP)_%_slow.lib $(VIEWS_DIR)/$(TOP)_%.sdc flow/model_check.tcl scripts/check_models.py
	$(call check_session,$*,slow)

$(CHECK_DIR)/%_fast.sta: $(MODELS_DIR)/$(TOP)_%_fast.lib $(VIEWS_DIR)/$(TOP)_%.sdc flow/model_check.tcl scripts/check_models.py
	$(call check_session,$*,fast)

CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(CHECK_DIR)/$(mode)_$(corner).sta))
$(VIEWS_DIR)/model_check.txt: $(MODELS) $(CHECKS) scripts/check_models.py scripts/liberty.py
	python3 scripts/check_models.py --top $(TOP) --models $(MODELS_DIR) --timing $(CHECK_DIR) \
	    --tolerance-ps $(CHECK_TOLERANCE_PS) --report $@

.PHONY: model-check
model-check: $(VIEWS_DIR)/model_check.txt

# Models of each corner written from the other corner's parasitics, which
# the model check must refuse
SWAPPED_DIR = $(VIEWS_DIR)/swapped
SWAPPED_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(SWAPPED_DIR)/$(TOP)_$(mode)_$(corner).lib))
$(SWAPPED_DIR)/$(TOP)_%_slow.lib: $(VIEWS_DIR)/timing_fast.sha256 $(VIEWS_DIR)/timing_slow.sha256
	$(call model_session,$*,slow,$(SPEF_fast),$@)

$(SWAPPED_DIR)/$(TOP)_%_fast.lib: $(VIEWS_DIR)/timing_fast.sha256 $(VIEWS_DIR)/timing_slow.sha256
	$(call model_session,$*,fast,$(SPEF_slow),$@)

.PHONY: model-check-swapped
model-check-swapped: $(SWAPPED_MODELS) $(CHECKS) scripts/check_models.py scripts/liberty.py
	if python3 scripts/check_models.py --top $(TOP) --models $(SWAPPED_DIR) --timing $(CHECK_DIR) \
	    --tolerance-ps $(CHECK_TOLERANCE_PS) --report $(SWAPPED_DIR)/model_check.txt; then \
	    echo "model-check-swapped: the check passed models of the wrong RC corner"; exit 1; fi
	@echo "model-check-swapped: the check refused every model of the wrong RC corner"

# Tables of the integration notes: clock insertion delays and scan chains
.PHONY: clock-table chain-table
clock-table: $(CHECKS) $(MODELS) scripts/clock_table.py
	python3 scripts/clock_table.py --top $(TOP) --models $(MODELS_DIR) --timing $(CHECK_DIR)
chain-table: $(PLACE_CHAINS) scripts/chain_table.py
	python3 scripts/chain_table.py $(PLACE_CHAINS)

# Continuous integration: the flow through global placement and scan
# stitching, its checks and the equivalence of the placed netlist with the RTL
ci-flow: synth place equiv

# The README's test command, which CI runs
# Design, bench, coverage and mutants in sign-off; the flow through scan
# stitching with its checks and the equivalence of its netlist; the early
# sign-off of every mode on the placed design; the floorplan and scan check.
.PHONY: ci
ci: tools-check
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/ci/signoff -j $(THREADS)
	signoff run signoff/$(TOP)_120.toml --only lock,design,bench --out build/ci/signoff-120 -j $(THREADS)
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) floorplan-check

# Constraints of every mode before routing
early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACE_DEF) --out build/constraints/early -j $(THREADS)
	signoff run signoff/$(TOP)_120.toml --early $(PLACE_DEF) --out build/constraints/early-120 -j $(THREADS)

# Own checks of targets that sign-off does not measure
# TopMetal2 is the chip's, so the spacing of its wide lines is measured on
# the final GDS, macros included.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: topmetal2-check final-floorplan-check
topmetal2-check: $(FINAL_GDS)
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(FINAL_GDS)
final-floorplan-check: $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(FINAL_DEF)
signoff-scripts: floorplan-check final-floorplan-check topmetal2-check clock-report equiv-final index-bounds

# Array reads past the end
# The equivalence jobs let the netlist give any value where the RTL reads an
# array past its end. This proof shows that after a reset no such read is
# stored or reaches a port, so that freedom is never used in operation.
FORMAL_DIR := $(BUILD)/formal
FORMAL_SOURCES = $(RTL_FILES) formal/clock_gate_cell.sv formal/index_bounds.sv

.PHONY: index-bounds
index-bounds: $(FORMAL_DIR)/index_bounds.pass

$(FORMAL_DIR)/index_bounds.sby: $(FORMAL_DIR)/index_bounds.sby.sha256
	{ cat formal/index_bounds.sby; \
	  echo "[file sources.f]"; printf '%s\n' $(notdir $(FORMAL_SOURCES)); \
	  echo; echo "[files]"; printf '%s\n' $(abspath $(FORMAL_SOURCES) formal/index_property.v); } >$@

$(FORMAL_DIR)/index_bounds.sby.sha256: design.json $(FORMAL_SOURCES) formal/index_bounds.sby \
                                       formal/index_property.v FORCE
	$(content_stamp)

$(FORMAL_DIR)/index_bounds.pass: $(FORMAL_DIR)/index_bounds.sby
	rm -f $@
	cd $(FORMAL_DIR) && sby -f index_bounds.sby
	touch $@

# Registers that drive no functional logic, in the synthesized and the
# final netlist
.PHONY: dead-registers
dead-registers: $(SYNTH_NETLIST) $(FINAL_NETLIST) scripts/dead_registers.py
	python3 scripts/dead_registers.py $(SYNTH_NETLIST) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
	python3 scripts/dead_registers.py $(FINAL_NETLIST) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
signoff-scripts: dead-registers

# Route margin of the global-route stage's database
# Every capacity cut of the stage, taken ROUTE_MARGIN deeper, must still
# leave no edge over capacity.
ROUTE_MARGIN = 0.05
.PHONY: route-margin
route-margin: $(GLOBAL_ROUTE_ODB) flow/route_margin.tcl flow/route_cuts.tcl flow/pin_density.tcl flow/route_overflow.tcl
	INPUT_ODB=$(GLOBAL_ROUTE_ODB) ROUTE_CUT_DEEPER=$(ROUTE_MARGIN) MARGIN_CONGESTION=$(LAYOUT_DIR)/route_margin.congestion \
	    $(PNR_RUN) flow/route_margin.tcl 2>&1 | tee $(LAYOUT_DIR)/route_margin.log
signoff-scripts: route-margin

# Clock tree against its targets, each corner in a session of its own
.PHONY: clock-report
clock-report: $(FINAL_ODB) $(FINAL_SPEF) flow/clock_report.tcl flow/load_corner.tcl
	for corner in slow fast; do \
	    FINAL_ODB=$(FINAL_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(basename $(FINAL_SPEF)).$$corner.spef \
	    $(PNR_RUN) flow/clock_report.tcl >$(LAYOUT_DIR)/clock_report.$$corner.log 2>&1; \
	    status=$$?; grep '^clock_report:' $(LAYOUT_DIR)/clock_report.$$corner.log; \
	    [ $$status -eq 0 ] || { tail -3 $(LAYOUT_DIR)/clock_report.$$corner.log; exit 1; }; \
	done

# Each clock gate against the pins that it clocks, a report without a bound
.PHONY: gate-placement
gate-placement: $(FINAL_ODB) flow/gate_placement.tcl
	FINAL_ODB=$(FINAL_ODB) $(PNR_RUN) flow/gate_placement.tcl 2>&1 | tee $(LAYOUT_DIR)/gate_placement.log

# Slew on the memory-test port nets of the final layout at the slow corner
# PORT_SLEW_LAYOUT can name the layout folder of another build.
PORT_SLEW_MOST = 0.35
PORT_SLEW_LAYOUT ?= $(LAYOUT_DIR)
.PHONY: port-slew
port-slew: flow/port_slew.tcl
	PORT_SLEW_MOST=$(PORT_SLEW_MOST) PORT_SLEW_NETLIST=$(PORT_SLEW_LAYOUT)/10_eco.v \
	PORT_SLEW_SPEF=$(PORT_SLEW_LAYOUT)/10_eco.rcx.slow.spef $(STA_RUN) flow/port_slew.tcl 2>&1 | tee $(BUILD)/port_slew.log
signoff-scripts: port-slew

# Worst paths and clock arrivals of every mode on the final layout, at
# sign-off's conditions (max RC at the slow corner, min RC at the fast one),
# and the worst paths of each group for run records
TIMING_DIR := $(BUILD)/timing

# Report every mode at both corners: $(call timing_sessions,ODB,MAXRC_SPEF,MINRC_SPEF,FOLDER)
define timing_sessions
rm -rf $(4)
mkdir -p $(4)
for mode in func func_120 shift mbist; do \
    for corner in slow fast; do \
        spef=$(2); \
        if [ $$corner = fast ]; then spef=$(3); fi; \
        FINAL_ODB=$(1) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC=constraints/$$mode.sdc TIMING_SPEF=$$spef \
        TIMING_DIR=$(4) $(PNR_RUN) flow/timing_report.tcl 2>&1 | tee $(4)/$$mode.$$corner.log || exit 1; \
    done; \
done
python3 scripts/timing_excerpt.py $(4) >$(4)/excerpt.rst
python3 scripts/path_groups.py $(4) --out $(4)/groups.rst
endef

.PHONY: timing-report
timing-report: $(FINAL_ODB) $(SPEF_MAXRC) $(SPEF_MINRC) flow/timing_report.tcl flow/load_corner.tcl scripts/timing_excerpt.py \
               scripts/path_groups.py
	$(call timing_sessions,$(FINAL_ODB),$(SPEF_MAXRC),$(SPEF_MINRC),$(TIMING_DIR))
	python3 scripts/timing_excerpt.py $(TIMING_DIR) --compare runs/r21_signoff.rst runs/r21_signoff.csv \
	    --before r21 >$(TIMING_DIR)/against_r21.rst
signoff-scripts: timing-report

# Final-stage slack against sign-off's, within 50 ps in every mode, at both
# corners, setup and hold, at each grade
# SIGNOFF_REPORT and SIGNOFF_120_REPORT name the report.json of sign-off runs
# with slack. The 120 MHz run names its functional mode func.
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
SIGNOFF_120_REPORT ?= build/signoff/$(TOP)_120/report.json
.PHONY: slack-against-signoff
slack-against-signoff: scripts/final_slack.py
	python3 scripts/final_slack.py $(FINAL_SLACK) --signoff $(SIGNOFF_REPORT) func shift mbist \
	    --signoff $(SIGNOFF_120_REPORT) func_120=func shift mbist
signoff-scripts: slack-against-signoff

# Comparison cases: a table equal to its reports passes, and a copy with one
# value moved by 60 ps, a report without one figure and a report with one
# unreadable figure must each fail
SLACK_CASE = tests/cases/slack_against_signoff
slack_case = python3 scripts/final_slack.py $(SLACK_CASE)/$(1) --signoff $(SLACK_CASE)/$(2) func shift mbist \
    --signoff $(SLACK_CASE)/report_120.json func_120=func
# Run a case that must fail with a message: $(call slack_case_refused,TABLE,REPORT,MESSAGE)
define slack_case_refused
@status=0; output=$$($(call slack_case,$(1),$(2))) || status=$$?; echo "$$output"; \
if [ $$status -ne 1 ] || ! grep -qF '$(3)' <<<"$$output"; then \
    echo "slack-against-signoff-faults: $(1) against $(2) was not refused with '$(3)' (exit $$status)"; exit 1; \
fi
@echo "slack-against-signoff-faults: $(1) against $(2) refused"
endef
.PHONY: slack-against-signoff-faults
slack-against-signoff-faults: scripts/final_slack.py
	$(call slack_case,slack.tsv,report.json)
	$(call slack_case_refused,slack_moved.tsv,report.json,FAIL shift slow setup differs by -0.0600 ns)
	$(call slack_case_refused,slack.tsv,report_missing.json,FAIL mbist fast hold: no figure)
	$(call slack_case_refused,slack.tsv,report_unreadable.json,FAIL mbist slow setup: not a number)
	@echo "slack-against-signoff-faults: every case refused"

# Run a proof in a folder of its own: $(call sby_proof,SBY,SOURCES,OTHER_FILES)
# The job takes the sources, read through sources.f, and the other files.
define sby_proof
rm -rf $(@D)
mkdir -p $(@D)
{ cat $(1); \
  echo "[file sources.f]"; printf '%s\n' $(notdir $(2)); \
  echo; echo "[files]"; printf '%s\n' $(abspath $(2) $(3)); } >$(@D)/$(notdir $(1))
cd $(@D) && sby -f $(notdir $(1))
touch $@
endef

# A beat and the fallback flag in the same cycle (review item DR-32)
# The proof checks the integrator's choice in every case, and the cover task
# reaches both meetings: a beat that wins as in release 1.0.1, and one that
# waits for the next group while a lag wait falls back.
BEAT_ORDER_DIR = $(BUILD)/formal-beat-order
BEAT_ORDER_SOURCES = $(RTL_FILES) formal/clock_gate_cell.sv formal/beat_order.sv
.PHONY: beat-order

beat-order: $(BEAT_ORDER_DIR)/beat_order.pass
signoff-scripts: beat-order

$(BEAT_ORDER_DIR)/beat_order.pass: design.json $(BEAT_ORDER_SOURCES) formal/beat_order.sby formal/beat_order_property.v
	$(call sby_proof,formal/beat_order.sby,$(BEAT_ORDER_SOURCES),formal/beat_order_property.v)

# Held words of a line-buffer bank against the SRAM (power measure P1)
# The proof runs one bank's read control against one word of the bank, at
# an address that the solver picks, with free requests, stalls, writes and
# memory test from a reset. The data is one bit wide: the read control never
# reads data, so the result holds for each bit of the word alike.
HELD_WORD_DIR = $(BUILD)/formal-held-word
HELD_WORD_SOURCES = rtl/bank_reader.sv
.PHONY: held-word-proof

held-word-proof: $(HELD_WORD_DIR)/held_word.pass
signoff-scripts: held-word-proof
signoff-scripts: gate-equiv

$(HELD_WORD_DIR)/held_word.pass: $(HELD_WORD_SOURCES) formal/held_word.sby formal/held_word.sv
	$(call sby_proof,formal/held_word.sby,$(HELD_WORD_SOURCES),formal/held_word.sv)

# Pose file of release 1.4 against release 1.3's (POSE_FILE_BASE)
# Release 1.4 keeps five coefficients in each entry and forms h00, h01 and
# h11 at the read ports. Both files run side by side at 12 entries from any
# start state, with the write word shaped as the integrator writes it, and
# every port must return the same data for an entry written since the start.
# Release 1.3's file stands in formal/pose_file_base.sv under the module
# name pose_file_base, written from git by make pose-file-base, so that the
# proof also runs in a copy of the project without its history.
POSE_FILE_BASE    = 657b373
POSE_FILE_DIR     = $(BUILD)/formal-pose-file
POSE_FILE_OLD     = formal/pose_file_base.sv
POSE_FILE_SOURCES = rtl/pose_file.sv rtl/clock_gate.sv formal/clock_gate_cell.sv $(POSE_FILE_OLD) formal/pose_file_compare.sv
.PHONY: pose-file-proof pose-file-base

pose-file-proof: $(POSE_FILE_DIR)/proof/pose_file_compare.pass
signoff-scripts: pose-file-proof

pose-file-base:
	{ echo "// Pose file of release 1.3, generated by make pose-file-base from commit $(POSE_FILE_BASE)"; \
	  git show $(POSE_FILE_BASE):rtl/pose_file.sv | sed '1{/^\/\/ Row-pose register file$$/d}' | \
	  sed 's/^module pose_file #/module pose_file_base #/'; } >$(POSE_FILE_OLD)
	grep -q '^module pose_file_base #' $(POSE_FILE_OLD)

$(POSE_FILE_DIR)/proof/pose_file_compare.pass: $(POSE_FILE_SOURCES) formal/pose_file_compare.sby formal/pose_file_property.v
	$(call sby_proof,formal/pose_file_compare.sby,$(POSE_FILE_SOURCES),formal/pose_file_property.v)

# Faults of the pose file, each of which the proof must refuse
# Each patch of POSE_FILE_FAULTS goes onto a copy of rtl/pose_file.sv, and
# the proof runs on the copy. Only a failed property counts as refused.
POSE_FILE_FAULTS ?= $(wildcard tests/faults/pose_file_*.patch)
.PHONY: pose-file-proof-faults
pose-file-proof-faults:
	@for fault in $(POSE_FILE_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    copy=$(POSE_FILE_DIR)/$$name; \
	    echo "pose-file-proof-faults: $$name: $$(head -1 $$fault)"; \
	    rm -rf $$copy && mkdir -p $$copy/rtl && cp rtl/pose_file.sv $$copy/rtl/ && \
	    patch -s -d $$copy -p1 <$$fault || exit 1; \
	    { cat formal/pose_file_compare.sby; echo "[file sources.f]"; \
	      printf '%s\n' pose_file.sv clock_gate.sv clock_gate_cell.sv pose_file_base.sv pose_file_compare.sv; \
	      echo; echo "[files]"; printf '%s\n' $(abspath $$copy/rtl/pose_file.sv rtl/clock_gate.sv formal/clock_gate_cell.sv \
	          $(POSE_FILE_OLD) formal/pose_file_compare.sv formal/pose_file_property.v); } >$$copy/pose_file_compare.sby; \
	    status=0; (cd $$copy && sby -f pose_file_compare.sby prove >sby.log 2>&1) || status=$$?; \
	    grep -q 'Assert failed\|FAIL' $$copy/pose_file_compare_prove/logfile.txt 2>/dev/null && [ $$status -ne 0 ] || \
	        { echo "pose-file-proof-faults: $$name was not refused (exit $$status)"; exit 1; }; \
	    echo "pose-file-proof-faults: $$name refused"; \
	done
	@echo "pose-file-proof-faults: every fault refused"

# Power of a sign-off run by unit and kind, at each grade
# POWER_SIGNOFF and POWER_120_SIGNOFF name the runs' folders, whose power
# checks left the instance table and the activity.
POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_120_SIGNOFF ?= build/signoff/$(TOP)_120
# $(call power_split,RUN_FOLDER,NAME,GRADE)
define power_split
python3 scripts/power_split.py --instances $(1)/power/instances.tsv \
    --activity $(1)/activity/activity.tcl --liberty $(CELL_LIB_TYP) --macro-liberty $(SRAM_LIB_TYP) \
    --title "Power by unit and kind at $(3)" --tsv $(BUILD)/power/$(2).tsv >$(BUILD)/power/$(2).rst
cat $(BUILD)/power/$(2).rst
endef
.PHONY: power-split
power-split: scripts/power_split.py scripts/liberty.py
	mkdir -p $(BUILD)/power
	$(call power_split,$(POWER_SIGNOFF),split,100 MHz)
	$(call power_split,$(POWER_120_SIGNOFF),split_120,120 MHz)
signoff-scripts: power-split

# Standard-cell area by unit, kind and stage
# AREA_LAYOUT can name the layout folder of another build, such as a clean
# checkout's sign-off build.
AREA_LAYOUT ?= $(LAYOUT_DIR)
AREA_NAME ?= this layout
AREA_STAGES = 01_floorplan 02_scan 03_global_place 04_scan_stitch 05_place 06_cts 07_global_route 08_detail_route 10_eco
.PHONY: area-report
area-report: flow/cell_list.tcl scripts/area_report.py
	mkdir -p $(BUILD)/area
	for stage in $(AREA_STAGES); do \
	    INPUT_ODB=$(AREA_LAYOUT)/$$stage.odb CELL_LIST=$(BUILD)/area/$$stage.cells $(PNR_RUN) flow/cell_list.tcl \
	        >$(BUILD)/area/$$stage.log 2>&1 || { tail -5 $(BUILD)/area/$$stage.log; exit 1; }; \
	done
	python3 scripts/area_report.py --lef $(CELL_LEF) --name "$(AREA_NAME)" --tsv $(BUILD)/area/area.tsv \
	    $(addprefix $(BUILD)/area/,$(addsuffix .cells,$(AREA_STAGES)))

# Metal-only ECO on the final layout, for the block's next metal-only change
# The trial edit list of tests/cases/eco_trial changes no function; the stage
# and its comparison run on it by default.
include flow/eco.mk

# Sign-off at both grades, then the project's own scripts
# Scripts of the project add themselves as prerequisites of signoff-scripts.
# SIGNOFF_ARGS passes options such as --release and --record.
.PHONY: signoff-scripts
SIGNOFF_ARGS ?=
signoff: all
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)
	signoff run signoff/$(TOP)_120.toml $(SIGNOFF_ARGS)
	$(MAKE) signoff-scripts

clean:
	rm -rf $(BUILD) $(BUILD)_eco build/constraints
