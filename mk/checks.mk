FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECKS_DIR = $(BUILD)/checks
PORT_SIGNOFF = $(BUILD)/signoff/chp_port
PLANE_SIGNOFF = $(BUILD)/signoff/chp_plane
CHECK_CORNERS = SS FF

.PHONY: checks checks-cases check-flat-timing check-clock-tree

checks: check-flat-timing check-clock-tree
checks-cases:

# sequential libraries whose clock gates pass a clock whatever their enables, so that the timer
# traces gated registers in every mode
CHECK_SEQ_LIBS = $(foreach corner,$(CHECK_CORNERS),$(foreach flavor,RVT LVT SLVT,\
  $(CHECKS_DIR)/liberty/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))
$(CHECKS_DIR)/liberty/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# flat session of both levels at SS and FF, read by the timing and clock checks. Its inputs are
# named as files, never as the flow's targets, so that a check never starts a layout run.
FLAT_INPUTS = $(wildcard $(PORT_SIGNOFF)/layout/final.v $(PORT_SIGNOFF)/parasitics/*.spef \
  $(PLANE_SIGNOFF)/layout/final.v $(PLANE_SIGNOFF)/parasitics/*.spef \
  $(foreach stage,place_gp place_dp cts grt route final/chp_plane,$(BUILD)/chp_plane/$(stage).v))
$(CHECKS_DIR)/flat/done: $(FLAT_INPUTS) $(CHECK_SEQ_LIBS) scripts/flat_timing.sh scripts/flat_timing.tcl scripts/stitch_spef.py \
  constraints/chp_plane.func.sdc
	@rm -f $@
	sh scripts/flat_timing.sh $(CHECKS_DIR)/flat $(PORT_SIGNOFF) $(PLANE_SIGNOFF) $(BUILD)/chp_plane $(CHECKS_DIR)/liberty
	@touch $@

check-flat-timing: $(CHECKS_DIR)/flat/done
	python3 scripts/check_flat_timing.py --figures $(CHECKS_DIR)/flat --partial $(CHECKS_DIR)/flat/partial

check-clock-tree: $(CHECKS_DIR)/flat/done
	python3 scripts/check_clock_tree.py --figures $(CHECKS_DIR)/flat --partial $(CHECKS_DIR)/flat/partial

# the same session in the shift mode, at SS and FF, written as build/checks/flat/shift.CORNER.*
.PHONY: check-flat-shift
checks: check-flat-shift

$(CHECKS_DIR)/flat/shift.done: $(FLAT_INPUTS) $(CHECK_SEQ_LIBS) scripts/flat_timing.sh scripts/flat_timing.tcl \
  scripts/stitch_spef.py constraints/chp_plane.shift.sdc
	@rm -f $@
	sh scripts/flat_timing.sh $(CHECKS_DIR)/flat $(PORT_SIGNOFF) $(PLANE_SIGNOFF) $(BUILD)/chp_plane $(CHECKS_DIR)/liberty shift
	@touch $@

check-flat-shift: $(CHECKS_DIR)/flat/shift.done
	python3 scripts/check_flat_timing.py --mode shift --figures $(CHECKS_DIR)/flat --partial $(CHECKS_DIR)/flat/shift.partial

# layouts: the partition's final one, and the top's final one or else its latest stage, which
# stands in with a note that fails the check
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PORT_FINAL_DEF = $(BUILD)/chp_port/final/chp_port.def
top_layout = top=""; for stage in final/chp_plane route grt cts place_dp; do \
  if [ -f $(BUILD)/chp_plane/$$stage.def ]; then top=$(BUILD)/chp_plane/$$stage.def; break; fi; done; \
  [ -n "$$top" ] || { echo "FAIL: the top has no layout in $(BUILD)/chp_plane"; exit 1; }; \
  partial=""; [ $$top = $(BUILD)/chp_plane/final/chp_plane.def ] || partial="the top's final layout is missing, so $$top stands in"; \
  echo "top layout: $$top"
top_layout_args = --top-def $$top --partial "$$partial"

.PHONY: check-channels check-slvt check-hold-buffers
checks: check-channels check-slvt check-hold-buffers

check-channels:
	@$(top_layout); python3 scripts/check_channels.py --partition-def $(PORT_FINAL_DEF) $(top_layout_args) \
	  $(addprefix --lef ,$(CHECK_LEFS)) $(chp_port_CHECK_ARGS)

check-slvt:
	@$(top_layout); python3 scripts/check_cell_share.py --share slvt --limit 35 --partition-def $(PORT_FINAL_DEF) \
	  $(top_layout_args) $(addprefix --lef ,$(CHECK_LEFS))

# hold buffers are the cells that repair named hold<N> and that the placed layout lacks
check-hold-buffers:
	@$(top_layout); python3 scripts/check_cell_share.py --share hold --limit 10 --partition-def $(PORT_FINAL_DEF) \
	  --partition-before $(BUILD)/chp_port/place_dp.def --top-before $(BUILD)/chp_plane/place_dp.def \
	  $(top_layout_args) $(addprefix --lef ,$(CHECK_LEFS))

# bad cases: each spoils one layout by a sed script, and its check must fail on it
case_lines = sed -n 's/^\# $(2): //p' $(1)
.PHONY: check-channels-cases check-cell-share-cases
checks-cases: check-channels-cases check-cell-share-cases

check-channels-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@$(top_layout) > /dev/null; for case in tests/cases/channels/*.sed; do \
	  name=$$(basename $$case .sed); port_def=$(PORT_FINAL_DEF); top_def=$$top; \
	  if [ "$$($(call case_lines,$$case,input))" = top ]; then top_def=$(CHECKS_DIR)/cases/$$name.def; sed -f $$case $$top > $$top_def; \
	  else port_def=$(CHECKS_DIR)/cases/$$name.def; sed -f $$case $(PORT_FINAL_DEF) > $$port_def; fi; \
	  sh scripts/expect_failure.sh $$case $(CHECKS_DIR)/cases/$$name.log python3 scripts/check_channels.py \
	    --partition-def $$port_def --top-def $$top_def $(addprefix --lef ,$(CHECK_LEFS)) $(chp_port_CHECK_ARGS) || exit 1; \
	  rm -f $(CHECKS_DIR)/cases/$$name.def; \
	done

check-cell-share-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@$(top_layout) > /dev/null; for case in tests/cases/cell_share/*.sed; do \
	  name=$$(basename $$case .sed); port_def=$(PORT_FINAL_DEF); top_def=$$top; share=$$($(call case_lines,$$case,check)); \
	  limit=35; [ $$share = hold ] && limit=10; \
	  if [ "$$($(call case_lines,$$case,input))" = top ]; then top_def=$(CHECKS_DIR)/cases/$$name.def; sed -f $$case $$top > $$top_def; \
	  else port_def=$(CHECKS_DIR)/cases/$$name.def; sed -f $$case $(PORT_FINAL_DEF) > $$port_def; fi; \
	  sh scripts/expect_failure.sh $$case $(CHECKS_DIR)/cases/$$name.log python3 scripts/check_cell_share.py \
	    --share $$share --limit $$limit --partition-def $$port_def --top-def $$top_def \
	    --partition-before $(BUILD)/chp_port/place_dp.def --top-before $(BUILD)/chp_plane/place_dp.def \
	    $(addprefix --lef ,$(CHECK_LEFS)) || exit 1; \
	  rm -f $(CHECKS_DIR)/cases/$$name.def; \
	done

# four-state reset of the plane's RTL: no control output unknown after reset, then a little traffic
include tools/checks.mk
RESET_X_DIR = $(CHECKS_DIR)/reset_x
reset_x_sources = rtl/chp_pkg.sv $(filter-out rtl/chp_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.v)) \
  tests/reset_x/reset_x_tb.sv

.PHONY: check-reset-x check-reset-x-cases
checks: check-reset-x
checks-cases: check-reset-x-cases

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(reset_x_sources) > $(RESET_X_DIR)/files.f
	@timeout 900 $(call four_state_sim,$(RESET_X_DIR)/files.f,reset_x_tb) > $(RESET_X_DIR)/run.log 2>&1; \
	  python3 scripts/check_reset_x.py --log $(RESET_X_DIR)/run.log --status $$?

# each case spoils one source file by a sed script
check-reset-x-cases:
	@for case in tests/cases/reset_x/*.sed; do \
	  name=$$(basename $$case .sed); file=$$($(call case_lines,$$case,file)); dir=$(RESET_X_DIR)/cases/$$name; \
	  mkdir -p $$dir; sed -f $$case $$file > $$dir/$$(basename $$file); \
	  printf '%s\n' $(reset_x_sources) | sed "s|^$$file\$$|$$dir/$$(basename $$file)|" > $$dir/files.f; \
	  cmp -s $$file $$dir/$$(basename $$file) && { echo "$$name: the case changes nothing in $$file"; exit 1; }; \
	  sh scripts/expect_failure.sh $$case $$dir/check.log sh -c \
	    'timeout 900 $(call four_state_sim,'$$dir/files.f',reset_x_tb) > '$$dir/run.log' 2>&1; \
	     python3 scripts/check_reset_x.py --log '$$dir/run.log' --status $$?' || exit 1; \
	done

# the judges of the flat session on written figures: each bad set must fail with its expected
# message, and the good set must pass
.PHONY: check-flat-timing-cases check-clock-tree-cases
checks-cases: check-flat-timing-cases check-clock-tree-cases

check-flat-timing-cases check-clock-tree-cases: check-%-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/$(subst -,_,$*)/*/; do \
	  sh scripts/expect_failure.sh $${case}expect $(CHECKS_DIR)/cases/$*_$$(basename $$case).log \
	    python3 scripts/check_$(subst -,_,$*).py --figures $$case --partial $${case}partial || exit 1; \
	done
	@python3 scripts/check_$(subst -,_,$*).py --figures tests/cases/flat_figures/good \
	  --partial tests/cases/flat_figures/good/partial > $(CHECKS_DIR)/cases/$*_good.log \
	  || { echo "good figures: the check failed them, see $(CHECKS_DIR)/cases/$*_good.log"; exit 1; }
	@echo "good figures: pass as expected"

.PHONY: check-flat-shift-cases
checks-cases: check-flat-shift-cases

check-flat-shift-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/flat_shift/*/; do \
	  sh scripts/expect_failure.sh $${case}expect $(CHECKS_DIR)/cases/flat-shift_$$(basename $$case).log \
	    python3 scripts/check_flat_timing.py --mode shift --figures $$case --partial $${case}partial || exit 1; \
	done
	@python3 scripts/check_flat_timing.py --mode shift --figures tests/cases/flat_figures/good \
	  --partial tests/cases/flat_figures/good/partial > $(CHECKS_DIR)/cases/flat-shift_good.log \
	  || { echo "good shift figures: the check failed them, see $(CHECKS_DIR)/cases/flat-shift_good.log"; exit 1; }
	@echo "good shift figures: pass as expected"

# scan shift through every chain, in Verilator with cell models made from the typical Liberty and
# the project's clock gate model
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO_$(flavor)_TT_nldm_211120.lib.gz OA_$(flavor)_TT_nldm_211120.lib.gz \
  SIMPLE_$(flavor)_TT_nldm_211120.lib.gz INVBUF_$(flavor)_TT_nldm_220122.lib.gz SEQ_$(flavor)_TT_nldm_220123.lib,$(CHECK_LIB_DIR)/asap7sc7p5t_$(group)))
$(SCAN_DIR)/models/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)
	@for lib in $(SCAN_LIBS); do case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac > $(@D)/$$(basename $$lib .gz); done
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(foreach lib,$(SCAN_LIBS),$(@D)/$(notdir $(lib:.gz=))); write_verilog -noattr $@.part"
	@mv $@.part $@

PORT_FINAL_NETLIST = $(BUILD)/chp_port/final/chp_port.v
top_netlist = top=""; for stage in final/chp_plane route grt cts place_dp; do \
  if [ -f $(BUILD)/chp_plane/$$stage.v ]; then top=$(BUILD)/chp_plane/$$stage.v; break; fi; done; \
  [ -n "$$top" ] || { echo "FAIL: the top has no netlist in $(BUILD)/chp_plane"; exit 1; }; \
  partial=""; [ $$top = $(BUILD)/chp_plane/final/chp_plane.v ] || partial="the top's final netlist is missing, so $$top stands in"

.PHONY: check-scan-shift check-scan-shift-port check-scan-shift-plane
checks: check-scan-shift
check-scan-shift: check-scan-shift-port check-scan-shift-plane

check-scan-shift-port: $(SCAN_DIR)/models/cells.v
	@sh scripts/scan_shift.sh $(SCAN_DIR)/chp_port chp_port $(PORT_FINAL_NETLIST) $< ""

$(SCAN_DIR)/chp_port/chains.json: $(PORT_FINAL_NETLIST) scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py trace --netlist $< --top chp_port --out $@

# the top's core_clk chains, all but chain 9, lie within 2% of their mean length
PLANE_SCAN_BALANCE = --balance 2 --apart 9

check-scan-shift-plane: $(SCAN_DIR)/models/cells.v $(SCAN_DIR)/chp_port/chains.json
	@$(top_netlist); sh scripts/scan_shift.sh $(SCAN_DIR)/chp_plane chp_plane $$top $< "$$partial" \
	  $(SCAN_DIR)/chp_port/chains.json $(PORT_FINAL_NETLIST) "$(PLANE_SCAN_BALANCE)"

# each case spoils the partition's final netlist by a sed script, or with "# input: top" the top's
# netlist, whose chains are then traced alone
.PHONY: check-scan-shift-cases
checks-cases: check-scan-shift-cases

check-scan-shift-cases: $(SCAN_DIR)/models/cells.v $(SCAN_DIR)/chp_port/chains.json
	@for case in tests/cases/scan_shift/*.sed; do \
	  name=$$(basename $$case .sed); dir=$(SCAN_DIR)/cases/$$name; mkdir -p $$dir; \
	  if [ "$$($(call case_lines,$$case,input))" = top ]; then \
	    $(top_netlist); sed -f $$case $$top > $$dir/chp_plane.v; \
	    cmp -s $$top $$dir/chp_plane.v && { echo "$$name: the case changes nothing"; exit 1; }; \
	    sh scripts/expect_failure.sh $$case $$dir/check.log python3 scripts/scan_shift.py trace --netlist $$dir/chp_plane.v \
	      --top chp_plane --partition-chains $(SCAN_DIR)/chp_port/chains.json --out $$dir/chains.json \
	      $(PLANE_SCAN_BALANCE) || exit 1; \
	    rm -f $$dir/chp_plane.v; \
	    continue; \
	  fi; \
	  sed -f $$case $(PORT_FINAL_NETLIST) > $$dir/chp_port.v; \
	  cmp -s $(PORT_FINAL_NETLIST) $$dir/chp_port.v && { echo "$$name: the case changes nothing"; exit 1; }; \
	  sh scripts/expect_failure.sh $$case $$dir/check.log sh scripts/scan_shift.sh $$dir chp_port $$dir/chp_port.v $< "" || exit 1; \
	  rm -rf $$dir/obj; \
	done

# the joining of the two levels' parasitics on small written cases: the good case must give the
# expected net, and each bad one must fail with its message
.PHONY: check-stitch-spef-cases
checks-cases: check-stitch-spef-cases
check-stitch-spef-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@for case in tests/cases/stitch_spef/*/; do \
	  [ -f $${case}expect ] || continue; \
	  sh scripts/expect_failure.sh $${case}expect $(CHECKS_DIR)/cases/stitch_$$(basename $$case).log \
	    python3 scripts/stitch_spef.py --top $${case}top.spef --partition $${case}partition.spef --instances u_port0 \
	    --out $(CHECKS_DIR)/cases/stitch_$$(basename $$case).spef || exit 1; \
	done
	@python3 scripts/stitch_spef.py --top tests/cases/stitch_spef/good/top.spef --partition tests/cases/stitch_spef/good/partition.spef \
	  --instances u_port0 --out $(CHECKS_DIR)/cases/stitch_good.spef > $(CHECKS_DIR)/cases/stitch_good.log 2>&1 \
	  || { cat $(CHECKS_DIR)/cases/stitch_good.log; exit 1; }
	@sed -n '/^\*D_NET/,$$p' $(CHECKS_DIR)/cases/stitch_good.spef | cmp -s - tests/cases/stitch_spef/good/expected.spef \
	  || { echo "good case: the joined net differs from tests/cases/stitch_spef/good/expected.spef"; exit 1; }
	@echo "good case: the joined net is as expected"

# where the power goes, from each level's sign-off power check and final netlist
.PHONY: power-report
power-report:
	@mkdir -p $(BUILD)/reports
	@for level in chp_port chp_plane; do \
	  python3 scripts/power_report.py --signoff $(BUILD)/signoff/$$level --netlist $(BUILD)/$$level/final/$$level.v \
	    --platform $(PLATFORM_DIR) --out $(BUILD)/reports/power.$$level.rst || exit 1; \
	  echo "power report: $(BUILD)/reports/power.$$level.rst"; \
	done
