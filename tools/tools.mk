# Tool commands

# Variables for the flow's make rules
#   THREADS     threads for every tool, 4 unless make is given another
#   SYNTH_RUN   runs a synthesis Tcl script:         $(SYNTH_RUN) tools/synth.tcl WORDS
#   PNR_RUN     runs an OpenROAD-Tcl script, exits:  $(PNR_RUN) flow/floorplan.tcl
#   ECO_HOOKS   router procedures that the metal-only ECO sources
#   SIM_RUN     compiles and runs a simulation:      $(SIM_RUN) $(SIM_MODELS) FILES --top TOP +ARGS
#   SIM_MODELS  the kit's cell and SRAM models for SIM_RUN
#   SIM_RANDOM_START  SIM_RUN options for random two-state register values in the design
#   EQUIV_RUN   runs an equivalence job file:        $(EQUIV_RUN) JOB.yaml
#   LINT_RUN    parses and elaborates the RTL:       $(LINT_RUN) --top TOP FILES
THREADS ?= 4

# Stop early where a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	    echo "tools-check: $$tool found"; \
	done

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

SYNTH_RUN = $(SYNTH)
PNR_RUN   = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
ECO_HOOKS = tools/eco_route.tcl
SIM_RUN   = $(SIM) sim --threads $(THREADS)
EQUIV_RUN = $(EQUIV) --config
SIM_MODELS = -DFUNCTIONAL $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),-v $(model))
# Poppy's random start also draws the assertion monitors' reset_seen, whose
# declared start value of 0 it does not keep, so the design's assertions are
# dropped in that run. Sign-off's Verilator run keeps them active.
SIM_RANDOM_START = --two-state=random:1 --two-state-module $(TOP) --two-state-no-assert
LINT_RUN  = $(SYNTH) lint --rules chip --ours $(LINT_CELLS) --empty-blackboxes

# Port-only kit cells for the lint, which reads no Liberty
LINT_CELLS = $(BUILD)/lint/cells.v

$(LINT_CELLS): tools/cell_stubs.py
	mkdir -p $(@D)
	python3 tools/cell_stubs.py --cell sg13g2_slgcp_1 --cell $(SRAM) --output $@ \
	    $(CELL_MODELS) $(KIT)/sg13g2_sram/verilog/$(SRAM).v

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below. Scan outputs
# are taken off both designs, and scan_en is held at 0. Reads of an array
# past its end are x in the reference (ref.v.findings lists them), and the
# netlist may give any value there, so the job takes an x as a free choice.
EQUIV_WORK = $(realpath build)/$(EQUIV_DIR:build/%=%)

# EQUIV_RTL_FILES can name a patched copy of the RTL, with EQUIV_DIR.
EQUIV_RTL_FILES ?= $(RTL_FILES)

$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/in/ref.v.sha256
	$(SYNTH) ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	    --remove-port scan_out --findings $@.findings --threads $(THREADS) -o $@ $(EQUIV_RTL_FILES)

$(EQUIV_DIR)/in/ref.v.sha256: design.json $(EQUIV_RTL_FILES) FORCE
	$(content_stamp)

$(EQUIV_DIR)/in/net.v: $(EQUIV_DIR)/in/net.v.sha256
	python3 tools/strip_ports.py --port scan_out $(PLACE_NETLIST) $@
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/stages

$(EQUIV_DIR)/in/net.v.sha256: $(PLACE_NETLIST) $(SYNTH_NETLIST) tools/strip_ports.py FORCE
	$(content_stamp)

# Write a job file:
#   $(call job_file,GOLDEN,NETLIST_DIR,BUDGET,REPORT,LOG,FILE,EXTRA)
# GOLDEN is the reference with its .boxes beside it, NETLIST_DIR holds net.v
# and the synthesis stages, and EXTRA is one more line of the job, or empty.
define job_file
printf '%s\n' \
    "input_paths:" \
    "  - ['$(1)', '$(1).boxes']" \
    "  - ['$(2)/net.v', '$(1).boxes']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: ['$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "clock: ['core_clk', 'gyro_clk']" \
    "control_rule: off" \
    $(if $(7),"$(7)") \
    "hints: ['$(2)/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(3)" \
    "report_json: '$(4)'" \
    "log_file: '$(5)'" >$(6)
endef

# Write a netlist's job against the RTL: $(call equiv_job,SECONDS)
equiv_job = $(call job_file,in/ref.v,in,$(1),report.json,equiv.log,$@,constants: {scan_en: 0})

$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/job.yaml.sha256
	$(call equiv_job,900)

$(EQUIV_DIR)/job.yaml.sha256: tools/tools.mk FORCE
	$(content_stamp)

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/equiv.pass.sha256
	rm -f $@
	cd $(EQUIV_WORK) && $(EQUIV_RUN) job.yaml
	touch $@

$(EQUIV_DIR)/equiv.pass.sha256: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/job.yaml FORCE
	$(content_stamp)

equiv: $(EQUIV_DIR)/equiv.pass

# Equivalence of the final netlist with the RTL
# The routed netlist adds the clock tree, repair buffers, antenna diodes,
# fill and the ECO scripts' edits to the placed one. It is proved whole, with
# the job and reference of the placed netlist. Fill cells have no pins and
# are dropped, and the antenna diodes only load their nets. The budget of
# 30 minutes at 4 threads covers a job that now takes about 90 s. A run
# that ends without an answer exits 2, which fails the rule.
# EQUIV_FINAL_NETLIST can name another routed netlist, such as an ECO's,
# with EQUIV_DIR and EQUIV_RTL_FILES for its RTL, EQUIV_FINAL_SYNTH for the
# synthesis whose stages (EQUIV_FINAL_STAGES) guide the proof, and
# X_READS_LIST for its reads past an array's end.
EQUIV_FINAL_DIR  ?= $(BUILD)/equiv_final
EQUIV_FINAL_WORK = $(realpath build)/$(EQUIV_FINAL_DIR:build/%=%)
EQUIV_FINAL_BUDGET = 1800
EQUIV_FINAL_NETLIST ?= $(FINAL_NETLIST)
EQUIV_FINAL_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_FINAL_STAGES ?= $(SYNTH_DIR)/stages
X_READS_LIST ?= formal/index_bounds.reads

$(EQUIV_FINAL_DIR)/in/ref.v: $(EQUIV_DIR)/in/ref.v
	mkdir -p $(@D)
	cp $<.boxes $@.boxes
	cp $<.findings $@.findings
	cp $< $@

# The clock tree's copies of a gate take the gate's enables through buffers
# and inverters. They are folded back into the gate, after a check of those
# enables, since eqcheck pairs a gate as a register and found no partner for
# the copies in its budget (run r57).
$(EQUIV_FINAL_DIR)/in/net.v: $(EQUIV_FINAL_DIR)/in/net.v.sha256
	python3 tools/strip_ports.py --port scan_out $(EQUIV_FINAL_NETLIST) $@.stripped
	python3 tools/merge_gate_copies.py --cell $(CLOCK_GATE_CELL) $@.stripped $@
	rm -f $@.stripped
	rm -rf $(@D)/stages
	cp -r $(EQUIV_FINAL_STAGES) $(@D)/stages

$(EQUIV_FINAL_DIR)/in/net.v.sha256: $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_SYNTH) tools/strip_ports.py tools/merge_gate_copies.py FORCE
	$(content_stamp)

# Gate copies whose enables differ from their gate's must be refused
CLOCK_GATE_CELL = sg13g2_slgcp_1
.PHONY: gate-copies-faults
gate-copies-faults: tools/merge_gate_copies.py
	mkdir -p $(BUILD)/gate-copies
	python3 tools/merge_gate_copies.py --cell $(CLOCK_GATE_CELL) tests/cases/gate_copies/copies.v $(BUILD)/gate-copies/copies.v
	@status=0; python3 tools/merge_gate_copies.py --cell $(CLOCK_GATE_CELL) tests/cases/gate_copies/other_enable.v \
	    $(BUILD)/gate-copies/other_enable.v || status=$$?; \
	if [ $$status -ne 1 ]; then echo "gate-copies-faults: other_enable.v was not refused (exit $$status)"; exit 1; fi
	@echo "gate-copies-faults: a copy with another enable refused"

$(EQUIV_FINAL_DIR)/job.yaml: $(EQUIV_FINAL_DIR)/job.yaml.sha256
	$(call equiv_job,$(EQUIV_FINAL_BUDGET))

$(EQUIV_FINAL_DIR)/job.yaml.sha256: tools/tools.mk FORCE
	$(content_stamp)

# Print the counts of the report, which a pass leaves beside the log
$(EQUIV_FINAL_DIR)/equiv.pass: $(EQUIV_FINAL_DIR)/equiv.pass.sha256
	rm -f $@
	@echo "equiv-final: proving $(EQUIV_FINAL_NETLIST) against the RTL, budget $(EQUIV_FINAL_BUDGET) s"
	cd $(EQUIV_FINAL_WORK) && $(EQUIV_RUN) job.yaml
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    print("equiv-final: %s, %d compare points, %d registers against %d, %.0f s" % (r["verdict"], \
	    r["comparison"]["compare_points_compared"], r["counted"]["stores"][1], r["counted"]["stores"][0], \
	    r["resources"]["wall_s"]))' $(@D)/report.json
	touch $@

$(EQUIV_FINAL_DIR)/equiv.pass.sha256: $(EQUIV_FINAL_DIR)/in/ref.v $(EQUIV_FINAL_DIR)/in/net.v \
                                      $(EQUIV_FINAL_DIR)/job.yaml FORCE
	$(content_stamp)

# Reads past an array's end
# The job lets an x of the reference take any value. Each read past an end
# that the reference reports has to be one whose bound formal/ proves after
# reset, so that a new read fails here until a proof covers it.
$(EQUIV_FINAL_DIR)/x_reads.pass: $(EQUIV_FINAL_DIR)/in/ref.v $(X_READS_LIST) tools/check_x_reads.py
	rm -f $@
	python3 tools/check_x_reads.py $<.findings $(X_READS_LIST)
	touch $@

.PHONY: equiv-final
equiv-final: $(EQUIV_FINAL_DIR)/x_reads.pass $(EQUIV_FINAL_DIR)/equiv.pass

# Equivalence of the RTL with the RTL of an earlier commit
# RTL_BASE names the commit. Each side is written as a reference and
# synthesized, and each side's netlist is proved against the other side's
# reference. The two one-way proofs together give equality outside the x
# reads that the references' findings list. The checker pairs registers by
# name, so names that the change moved into a new level of hierarchy are
# moved in the references first, by the OLD=NEW prefixes of RTL_MOVES. A
# name moves only where the other side has the moved name, which leaves the
# logic as it is.
RTL_BASE  ?=
RTL_MOVES ?=
EQUIV_RTL_DIR  = $(BUILD)/equiv-rtl
EQUIV_RTL_WORK = $(realpath build)/$(EQUIV_RTL_DIR:build/%=%)
RTL_MOVES_BACK = $(foreach move,$(RTL_MOVES),$(word 2,$(subst =, ,$(move)))=$(word 1,$(subst =, ,$(move))))

# Write the job of one direction: $(call rtl_job,GOLDEN,NETLIST,NAME)
rtl_job = $(call job_file,in/$(1),in/$(2),900,$(3).json,$(3).log,$(EQUIV_RTL_DIR)/$(3).yaml,)

# Run one direction and print its verdict, compare points and wall time
define rtl_proof
echo "equiv-rtl: $(1)"
cd $(EQUIV_RTL_WORK) && $(EQUIV_RUN) $(1).yaml >$(1).out 2>&1 || { tail -5 $(1).out; echo "equiv-rtl: $(1) failed"; exit 1; }
grep -h 'Verdict:' $(EQUIV_RTL_DIR)/$(1).log
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); points = report["comparison"]; print("equiv-rtl: %s: %d of %d points compared, %.1f s" % (sys.argv[2], points["compare_points_compared"], points["compare_points_comparable"], report["resources"]["wall_s"]))' $(EQUIV_RTL_DIR)/$(1).json $(1)
endef

.PHONY: equiv-rtl
equiv-rtl: $(SYNTH_NETLIST)
	$(if $(RTL_BASE),,$(error equiv-rtl: give RTL_BASE, the commit to compare with))
	rm -rf $(EQUIV_RTL_DIR)
	mkdir -p $(EQUIV_RTL_DIR)/base $(EQUIV_RTL_DIR)/in/head_net $(EQUIV_RTL_DIR)/in/base_net
	@echo "equiv-rtl: RTL of $(RTL_BASE) into $(EQUIV_RTL_DIR)/base"
	git archive $(RTL_BASE) design.json rtl constraints tools/synth.tcl | tar -x -C $(EQUIV_RTL_DIR)/base
	@echo "equiv-rtl: references"
	cd $(EQUIV_RTL_DIR)/base && $(SYNTH) ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	    --findings $(EQUIV_RTL_WORK)/in/base.v.findings --threads $(THREADS) -o $(EQUIV_RTL_WORK)/in/base.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
	$(SYNTH) ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	    --findings $(EQUIV_RTL_DIR)/in/head.v.findings --threads $(THREADS) -o $(EQUIV_RTL_DIR)/in/head.v $(RTL_FILES)
	@echo "equiv-rtl: synthesis of $(RTL_BASE)"
	cd $(EQUIV_RTL_DIR)/base && $(SYNTH_RUN) tools/synth.tcl >synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	cp $(EQUIV_RTL_DIR)/base/$(SYNTH_NETLIST) $(EQUIV_RTL_DIR)/in/base_net/net.v
	cp -r $(EQUIV_RTL_DIR)/base/$(SYNTH_DIR)/stages $(EQUIV_RTL_DIR)/in/base_net/stages
	cp $(SYNTH_NETLIST) $(EQUIV_RTL_DIR)/in/head_net/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_RTL_DIR)/in/head_net/stages
	@echo "equiv-rtl: moved names"
	$(if $(RTL_MOVES),python3 tools/move_names.py $(addprefix --move ,$(RTL_MOVES)) \
	    --names-from $(EQUIV_RTL_DIR)/in/head.v,cp) $(EQUIV_RTL_DIR)/in/base.v $(EQUIV_RTL_DIR)/in/base_moved.v
	$(if $(RTL_MOVES),python3 tools/move_names.py $(addprefix --move ,$(RTL_MOVES_BACK)) \
	    --names-from $(EQUIV_RTL_DIR)/in/base.v,cp) $(EQUIV_RTL_DIR)/in/head.v $(EQUIV_RTL_DIR)/in/head_moved.v
	cp $(EQUIV_RTL_DIR)/in/base.v.boxes $(EQUIV_RTL_DIR)/in/base_moved.v.boxes
	cp $(EQUIV_RTL_DIR)/in/head.v.boxes $(EQUIV_RTL_DIR)/in/head_moved.v.boxes
	$(call rtl_job,base_moved.v,head_net,forward)
	$(call rtl_job,head_moved.v,base_net,backward)
	$(call rtl_proof,forward)
	$(call rtl_proof,backward)
	@echo "equiv-rtl: PASS, $(RTL_BASE) and the working tree"

# Equivalence of a routed netlist with a synthesized one, from reset
# An ECO's netlist keeps the structure of the release's synthesis and carries
# the patch, so it is proved against the synthesis of the patched RTL, which
# equiv-final proves against that RTL. The run starts with both resets low.
EQUIV_PAIR_DIR     ?= $(BUILD)_eco/equiv_netlists
EQUIV_PAIR_WORK     = $(realpath build)/$(EQUIV_PAIR_DIR:build/%=%)
EQUIV_PAIR_BUDGET   = 1800
EQUIV_PAIR_GOLDEN  ?= $(SYNTH_NETLIST)
EQUIV_PAIR_NETLIST ?= $(FINAL_NETLIST)

.PHONY: equiv-netlists
equiv-netlists: $(EQUIV_PAIR_DIR)/equiv.pass

$(EQUIV_PAIR_DIR)/equiv.pass: $(EQUIV_PAIR_GOLDEN) $(EQUIV_PAIR_NETLIST) tools/strip_ports.py tools/tools.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	python3 tools/strip_ports.py --port scan_out $(EQUIV_PAIR_GOLDEN) $(@D)/in/golden.v
	python3 tools/strip_ports.py --port scan_out $(EQUIV_PAIR_NETLIST) $(@D)/in/net.v
	touch $(@D)/in/golden.v.boxes
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v', 'in/golden.v.boxes']" \
	    "  - ['in/net.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: ['$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "reset: {core_rst_n: 0, gyro_rst_n: 0}" \
	    "reset_cycles: 8" \
	    "clock: ['core_clk', 'gyro_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_PAIR_BUDGET)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" >$(@D)/job.yaml
	@echo "equiv-netlists: proving $(EQUIV_PAIR_NETLIST) against $(EQUIV_PAIR_GOLDEN), budget $(EQUIV_PAIR_BUDGET) s"
	cd $(EQUIV_PAIR_WORK) && $(EQUIV_RUN) job.yaml
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    print("equiv-netlists: %s, %d compare points, %.0f s" % (r["verdict"], \
	    r["comparison"]["compare_points_compared"], r["resources"]["wall_s"]))' $(@D)/report.json
	touch $@

# Clock gates of release 1.2 against the load enables of release 1.1
# Each unit that release 1.2 gates is proved alone against its RTL at
# GATE_BASE, register by register in strict mode: from any start state in
# which the paired registers agree, each register holds the value of its
# partner in every cycle, and every output agrees. The checker takes a
# library clock gate as the enable of the flip-flops that it clocks, so a
# gate must open exactly where release 1.1 loaded. It reads clock gates only
# as cells of a netlist, so the candidate is the unit's own synthesis.
# scan_en is held at 0, so the proof covers the functional mode. In scan
# mode the test enable holds every gate open. Release 1.1 has no scan_en on
# these units, so an unused one is added to a copy of its text to give both
# sides the same ports.
#
# The reference names its registers by made-up cell names, so the checker
# pairs them by behaviour. A second job pairs them by name: release 1.1's
# unit is synthesized alike, the cell type is cut off each flip-flop's name
# on both sides, and the job must pass with no register renamed. A register
# whose name pairs with a register of other behaviour fails that job.
#
# Functional changes made since GATE_BASE are applied to the base copy as
# patches (GATE_BASE_PATCHES, in name order), so that the proof still
# compares the clock gates alone. Release 1.6's gyro lag change is one.
#
# The bilinear resampler is left out, since its read skipping changes
# read_enable, read_address and held_valid by design. The pose file is left
# out as well, because release 1.4 changed its entries and no longer holds
# h00, h01 and h11 in registers. The pose-file proof compares it with
# release 1.3 instead.
GATE_BASE      ?= ff9c658
GATE_BASE_PATCHES ?= $(sort $(wildcard tests/cases/gate_base/*.patch))
GATE_UNITS     ?= gyro_fifo config_decoder gyro_integrator frame_control
GATE_DIR        = $(BUILD)/gate-equiv
GATE_WORK       = $(realpath build)/$(GATE_DIR:build/%=%)
GATE_BUDGET     = 900
GATE_ENTRIES   := $(shell sed -n 's/^ *parameter int ENTRIES = \([0-9]*\).*/\1/p' rtl/rsc_top.sv)

# Sources, parameters and clocks of each unit
comma := ,
gate_files  = $(if $(filter gyro_fifo,$(1)),rtl/sync_2ff.sv) rtl/$(1).sv
gate_params = $(if $(filter gyro_integrator frame_control,$(1)),ENTRIES=$(GATE_ENTRIES))
gate_clocks = $(if $(filter gyro_fifo,$(1)),'gyro_clk'$(comma) 'core_clk','core_clk')

# Write a job: $(call gate_job,UNIT,GOLDEN,CANDIDATE,NAME,FOLDER)
# Two clocks need control_rule: off, which leaves the FIFO's crossings to
# the crossing checks.
define gate_job
printf '%s\n' \
    "input_paths:" \
    "  - ['$(2)', 'in/golden.v.boxes']" \
    "  - ['$(3)', 'in/golden.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: ['$(CELL_LIB_SLOW)']" \
    "registers: paired" \
    "mode: strict" \
    $(if $(filter in/golden.v,$(2)),"coarse_cells: true") \
    "clock_gates: as_enables" \
    "clock: [$(call gate_clocks,$(1))]" \
    $(if $(filter gyro_fifo,$(1)),"control_rule: off") \
    "constants: {scan_en: 0}" \
    "hints: ['in/net/stages']" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(GATE_BUDGET)" \
    "report_json: '$(4).json'" \
    "log_file: '$(4).log'" >$(5)/$(4).yaml
endef

# Write the reference, both syntheses and both jobs of one unit:
#   $(call gate_inputs,UNIT,CANDIDATE_RTL_FOLDER,FOLDER)
define gate_inputs
rm -rf $(3)
mkdir -p $(3)/base $(3)/in/names
git archive $(GATE_BASE) rtl | tar -x -C $(3)/base
for patch in $(abspath $(GATE_BASE_PATCHES)); do patch -s -d $(3)/base -p1 <$$patch || exit 1; done
sed -i -E 's/^( *input +logic +core_reset *,)/\1\n  input  logic scan_en,/' $(3)/base/rtl/$(1).sv
grep -q 'scan_en' $(3)/base/rtl/$(1).sv
$(SYNTH) ref --top $(1) $(addprefix -G ,$(call gate_params,$(1))) --lib $(CELL_LIB_SLOW) \
    --findings $(3)/in/golden.v.findings --threads $(THREADS) -o $(3)/in/golden.v \
    $(addprefix $(3)/base/,$(call gate_files,$(1))) >$(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
$(SYNTH_RUN) tools/unit_synth.tcl $(1) $(3)/in/net '$(call gate_params,$(1))' \
    $(2)/clock_gate.sv $(addprefix $(2)/,$(notdir $(call gate_files,$(1)))) >$(3)/synth.log 2>&1 || \
    { tail -20 $(3)/synth.log; exit 1; }
$(SYNTH_RUN) tools/unit_synth.tcl $(1) $(3)/in/base_net '$(call gate_params,$(1))' \
    $(addprefix $(3)/base/,$(call gate_files,$(1))) >$(3)/base_synth.log 2>&1 || \
    { tail -20 $(3)/base_synth.log; exit 1; }
sed -E 's/^( *sg13g2_[a-z0-9_]+ +[^ ]*)\$$_[A-Z0-9_]+_ /\1$$reg /' $(3)/in/base_net/net.v >$(3)/in/names/base.v
sed -E 's/^( *sg13g2_[a-z0-9_]+ +[^ ]*)\$$_[A-Z0-9_]+_ /\1$$reg /' $(3)/in/net/net.v >$(3)/in/names/net.v
$(call gate_job,$(1),in/golden.v,in/net/net.v,proof,$(3))
$(call gate_job,$(1),in/names/base.v,in/names/net.v,names,$(3))
endef

# One unit, also with a fault applied to a copy of the RTL (GATE_RTL)
GATE_UNIT ?=
GATE_RTL  ?= rtl
GATE_NAME ?= $(GATE_UNIT)

# Run a job, and on a failure print the checker's verdict and first difference
define gate_run
cd $(GATE_WORK)/$(GATE_NAME) && $(EQUIV_RUN) $(1).yaml >$(1).out 2>&1 || \
    { status=$$?; grep -h 'Verdict:' $(1).out | sed 's/.*Verdict:/gate-equiv: $(GATE_NAME): $(1):/' | cut -c1-300; \
      python3 -c 'import json, sys; print("gate-equiv: $(GATE_NAME): $(1): " + json.load(open(sys.argv[1]))["why"])' \
          $(1).json 2>/dev/null || true; \
      echo "gate-equiv: $(GATE_NAME): $(1) exit $$status"; exit $$status; }
endef

.PHONY: gate-equiv-unit
gate-equiv-unit:
	$(if $(GATE_UNIT),,$(error gate-equiv-unit: give GATE_UNIT))
	@$(call gate_inputs,$(GATE_UNIT),$(GATE_RTL),$(GATE_DIR)/$(GATE_NAME))
	@$(call gate_run,proof)
	@$(call gate_run,names)
	@python3 tools/gate_report.py --unit $(GATE_NAME) $(GATE_DIR)/$(GATE_NAME)

# Every unit in turn
.PHONY: gate-equiv
gate-equiv: $(GATE_DIR)/gate-equiv.pass

$(GATE_DIR)/gate-equiv.pass: $(GATE_DIR)/gate-equiv.pass.sha256
	rm -f $@
	@for unit in $(GATE_UNITS); do \
	    echo "gate-equiv: $$unit against $(GATE_BASE), budget $(GATE_BUDGET) s"; \
	    $(MAKE) --no-print-directory gate-equiv-unit GATE_UNIT=$$unit || exit 1; \
	done
	@echo "gate-equiv: PASS, $(words $(GATE_UNITS)) units"
	touch $@

$(GATE_DIR)/gate-equiv.pass.sha256: $(RTL_FILES) $(GATE_BASE_PATCHES) tools/unit_synth.tcl tools/gate_report.py tools/tools.mk FORCE
	$(content_stamp)

# Faults of the enables, each of which the proof must refuse
# Each patch of GATE_FAULTS goes onto a copy of the RTL, and its unit is
# proved as above. Only exit 1 of a job, a difference found, counts as
# refused. A pass, no answer (exit 2) or a refused input fails the rule.
# Registers that trade names pass the first job and fail the second.
GATE_FAULTS ?= $(wildcard tests/faults/gate_*.patch)

.PHONY: gate-equiv-faults
gate-equiv-faults:
	@for fault in $(GATE_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    unit=$$(sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' $$fault); \
	    copy=$(GATE_DIR)/$$name-rtl; \
	    echo "gate-equiv-faults: $$name on $$unit: $$(head -1 $$fault)"; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl $$copy/rtl; \
	    patch -s -p1 -d $$copy <$$fault; \
	    status=0; \
	    $(MAKE) --no-print-directory -s gate-equiv-unit GATE_UNIT=$$unit GATE_RTL=$$copy/rtl GATE_NAME=$$name \
	        >$(GATE_DIR)/$$name.out 2>&1 || status=$$?; \
	    cat $(GATE_DIR)/$$name.out; \
	    [ $$status -ne 0 ] || { echo "gate-equiv-faults: $$name passed the proof"; exit 1; }; \
	    grep -q -E ': (proof|names) exit 1$$' $(GATE_DIR)/$$name.out || \
	        { echo "gate-equiv-faults: $$name ended without a difference"; exit 1; }; \
	    echo "gate-equiv-faults: $$name refused"; \
	done
	@echo "gate-equiv-faults: every fault refused"
