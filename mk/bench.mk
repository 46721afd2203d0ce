BUILD ?= build
VERILATOR ?= verilator

BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vchp_tb
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 1.176
BENCH_RTL := rtl/chp_pkg.sv $(filter-out rtl/chp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v macros/ICGx1_ASAP7_75t_R.v
BENCH_TB := tb/chp_ref_pkg.sv tb/chp_tb.sv
BENCH_RUNS := workload latency conflict moesi errors full writeback core_reset ahb slow_socket random:1 random:2
TEST ?= workload
SEED ?= 1

.PHONY: bench bench-one bench-build bench-files

bench-build: $(BENCH_BIN)

# source list of the bench, one file a line, for simulators that read one
bench-files: $(BENCH_DIR)/files.f

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $^ > $@

# the RTL is timed in nanoseconds like the bench, so every module gets the same unit
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -j $(BENCH_THREADS) --top-module chp_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last line from the bench is BENCH PASS and no check failed
define bench_run
	name=$$(echo $(1) | tr ':' '_'); \
	args="+test=$$(echo $(1) | cut -d: -f1)"; \
	case "$(1)" in *:*) args="$$args +seed=$$(echo $(1) | cut -d: -f2)";; esac; \
	start=$$(date +%s.%N); \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	took=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	if grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1 | grep -qx 'BENCH PASS' \
	   && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	  printf 'PASS  %-12s %6.1f s\n' "$$name" "$$took"; \
	else \
	  printf 'FAIL  %-12s %6.1f s  (%s)\n' "$$name" "$$took" "$(BENCH_DIR)/$$name.log"; \
	  grep -m 5 'BENCH FAIL' $(BENCH_DIR)/$$name.log; \
	  false; \
	fi
endef

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-one TEST=$${run%%:*} SEED=$$(echo $$run | cut -s -d: -f2) || failed=1; \
	done; \
	exit $$failed

bench-one: $(BENCH_BIN)
	@$(call bench_run,$(TEST)$(if $(filter random,$(TEST)),:$(SEED)))
