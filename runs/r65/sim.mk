# Workload runs of run r65

# Read with the Makefile, which gives SIM_RUN and the bench's files:
#   make -f Makefile -f runs/r65/sim.mk r65-run R65_CASES=DIR R65_CASE=NAME R65_LOG=FILE
# R65_RTL can name a changed copy of the RTL under build/, and R65_PROBE a
# probe to bind into the design.
R65_RTL   ?= $(RTL_FILES)
R65_PROBE ?=

.PHONY: r65-run
r65-run:
	$(if $(and $(R65_CASES),$(R65_CASE),$(R65_LOG)),,$(error r65-run: give R65_CASES, R65_CASE and R65_LOG))
	$(SIM_RUN) $(SIM_MODELS) $(R65_RTL) $(BENCH_FILES) $(R65_PROBE) --top $(BENCH_TOP) \
	    +test=workload +case=$(R65_CASE) +cases=$(R65_CASES) +period_ns=10 >$(R65_LOG) 2>&1
