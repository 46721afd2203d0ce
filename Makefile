BUILD ?= build
SIGNOFF ?= signoff
JOBS ?= 8
# fewer jobs for the top's sign-off, to stay within memory
PLANE_JOBS ?= 4

.PHONY: all check ci ci-bench ci-bench-port ci-bench-plane ci-layout ci-early signoff signoff-port signoff-plane bench-signoff clean

# CI runs at pinned thread counts, 8 in all, in two lanes: the plane's testbench checks, whose mutants take
# longest, and the partition's followed by the layout checks
CI_PLANE_JOBS ?= 5
CI_PORT_JOBS ?= 3
CI_LAYOUT_THREADS ?= 3

all: ci

include tools/tools.mk
include $(wildcard mk/*.mk)

# sign-off of the testbench and sources, as CI runs it
bench-signoff:
	$(SIGNOFF) run signoff/chp_port.toml --only lock,design,bench --out $(BUILD)/signoff/chp_port.bench
	$(SIGNOFF) run signoff/chp_plane.toml --only lock,design,bench --out $(BUILD)/signoff/chp_plane.bench

# CI: the testbench with coverage and mutants on both levels, beside the partition's flow through placement, its
# equivalence and floorplan checks, and the early sign-off of both levels
ci:
	@$(MAKE) --no-print-directory ci-bench-plane > $(BUILD)/ci-bench-plane.log 2>&1 & plane=$$!; \
	$(MAKE) --no-print-directory ci-bench-port; port=$$?; \
	$(MAKE) --no-print-directory ci-layout THREADS=$(CI_LAYOUT_THREADS); layout=$$?; \
	wait $$plane; status=$$?; cat $(BUILD)/ci-bench-plane.log; \
	echo "ci-bench-port exit $$port, ci-layout exit $$layout, ci-bench-plane exit $$status"; \
	test $$port -eq 0 -a $$layout -eq 0 -a $$status -eq 0

ci-bench:
	@$(MAKE) --no-print-directory ci-bench-port > $(BUILD)/ci-bench-port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory ci-bench-plane; plane=$$?; \
	wait $$port; status=$$?; cat $(BUILD)/ci-bench-port.log; \
	test $$plane -eq 0 -a $$status -eq 0

ci-bench-port:
	$(SIGNOFF) run signoff/chp_port.toml --only lock,design,bench,coverage,mutants -j $(CI_PORT_JOBS) --out $(BUILD)/signoff/chp_port.ci

ci-bench-plane:
	$(SIGNOFF) run signoff/chp_plane.toml --only lock,design,bench,coverage,mutants -j $(CI_PLANE_JOBS) --out $(BUILD)/signoff/chp_plane.ci

ci-layout: ci-flow ci-equivalence ci-floorplan ci-early check-reset-x check-reset-x-cases check-flat-timing-cases check-clock-tree-cases check-flat-shift-cases check-stitch-spef-cases

# the top is synthesized against views of the placed partition, since CI routes nothing
ci-early: ci-flow
	$(SIGNOFF) run signoff/chp_port.toml --early $(BUILD)/chp_port/place_gp.def -j $(THREADS) --out $(BUILD)/signoff/chp_port.early
	$(MAKE) --no-print-directory chp_port-views chp_port_VIEW_STAGE=place_dp
	$(MAKE) --no-print-directory chp_plane-synth chp_port_VIEW_STAGE=place_dp
	$(SIGNOFF) run signoff/chp_plane.toml --early $(BUILD)/chp_plane/synth.v -j $(THREADS) --out $(BUILD)/signoff/chp_plane.early

# whole sign-off, one level at a time, partition first: each level is built to GDS, judged, and the
# own checks then read both sign-off runs. A failing level still lets the rest run, and fails the target.
signoff-port:
	$(MAKE) --no-print-directory chp_port-gds chp_port-views
	$(SIGNOFF) run signoff/chp_port.toml -j $(JOBS) --out $(BUILD)/signoff/chp_port

signoff-plane:
	$(MAKE) --no-print-directory chp_plane-gds
	$(SIGNOFF) run signoff/chp_plane.toml -j $(PLANE_JOBS) --out $(BUILD)/signoff/chp_plane

signoff:
	@$(MAKE) --no-print-directory signoff-port; port=$$?; \
	$(MAKE) --no-print-directory signoff-plane; plane=$$?; \
	$(MAKE) --no-print-directory -k checks; checks=$$?; \
	echo "sign-off: partition exit $$port, plane exit $$plane, own checks exit $$checks"; \
	test $$port -eq 0 -a $$plane -eq 0 -a $$checks -eq 0

clean:
	rm -rf $(BUILD)/*
