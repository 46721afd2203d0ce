BUILD ?= build
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all check ci ci-bench ci-layout ci-early signoff signoff-port signoff-plane bench-signoff clean
CI_JOBS ?= 6

all: ci

include tools/tools.mk
include $(wildcard mk/*.mk)

# sign-off of the testbench and sources, as CI runs it
bench-signoff:
	$(SIGNOFF) run signoff/chp_port.toml --only lock,design,bench --out $(BUILD)/signoff/chp_port.bench
	$(SIGNOFF) run signoff/chp_plane.toml --only lock,design,bench --out $(BUILD)/signoff/chp_plane.bench

# CI: the testbench with mutants on both levels, beside the partition's flow through placement, its
# equivalence and floorplan checks, and the early sign-off of both levels
ci:
	@$(MAKE) --no-print-directory ci-bench > $(BUILD)/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$bench; status=$$?; cat $(BUILD)/ci-bench.log; \
	echo "ci-layout exit $$layout, ci-bench exit $$status"; \
	test $$layout -eq 0 -a $$status -eq 0

ci-bench:
	$(SIGNOFF) run signoff/chp_port.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/chp_port.ci
	$(SIGNOFF) run signoff/chp_plane.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/chp_plane.ci

ci-layout: ci-flow ci-equivalence ci-floorplan ci-early check-reset-x check-reset-x-cases check-flat-timing-cases check-clock-tree-cases

# the top is synthesized against views of the placed partition, since CI routes nothing
ci-early: ci-flow
	$(SIGNOFF) run signoff/chp_port.toml --early $(BUILD)/chp_port/place_gp.def --out $(BUILD)/signoff/chp_port.early
	$(MAKE) --no-print-directory chp_port-views chp_port_VIEW_STAGE=place_dp
	$(MAKE) --no-print-directory chp_plane-synth chp_port_VIEW_STAGE=place_dp
	$(SIGNOFF) run signoff/chp_plane.toml --early $(BUILD)/chp_plane/synth.v --out $(BUILD)/signoff/chp_plane.early

# whole sign-off, one level at a time, partition first
signoff-port:
	$(SIGNOFF) run signoff/chp_port.toml -j $(JOBS)

signoff-plane:
	$(SIGNOFF) run signoff/chp_plane.toml -j $(JOBS)

signoff: signoff-port signoff-plane

clean:
	rm -rf $(BUILD)/*
