# tools of the flow
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQ_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# thread count for synthesis, layout and equivalence runs
THREADS ?= 8

# one step each: synthesis of $(DESIGN) by script, a layout script, the equivalence check
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -exit
EQ_RUN = sh tools/eqcheck.sh

# one testbench run in the four-state simulator, from the bench's file list
.PHONY: bench-sim
bench-sim: $(BENCH_DIR)/files.f
	$(SIM_TOOL) sim -f $(BENCH_DIR)/files.f --top chp_tb +test=$(TEST) $(if $(filter random,$(TEST)),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD_NS)
