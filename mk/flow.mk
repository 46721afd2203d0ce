BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# libraries at the slow corner
CELL_LIBS = $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
  OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# libraries at the fast and typical corners; the register files have one view, which serves every
# corner under a doubled derate
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS))
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS))
FAST_MACRO_LIBS = $(MACRO_LIBS)
TYPICAL_MACRO_LIBS = $(MACRO_LIBS)
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# DFFHQx4 and the other flops without a scan twin stay out of synthesis
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
WRAPPERS = rtl/chp_sram_128x64.sv rtl/chp_sram_64x64.sv rtl/chp_clock_gate.sv rtl/chp_sync2.sv rtl/chp_reset_sync.sv

# designs
chp_port_SOURCES ?= rtl/chp_pkg.sv $(sort $(wildcard rtl/chp_port*.sv)) $(WRAPPERS)
chp_port_SDC = constraints/chp_port.func.sdc
chp_port_MODE_SDCS = constraints/chp_port.func.sdc constraints/chp_port.shift.sdc
chp_port_CLOCKS = core_clk
# equivalence holds scan_en low and leaves out the scan outputs, which the source ties low
chp_port_EQ_CONSTANTS = scan_en:0
chp_port_EQ_REMOVE_PORTS = scan_out
# the outline holds the scan netlist and taps at 54.2%; placement repair and the scan enable tree added
# 1.5 points, and hold buffers after the tree are expected to add as much again, so 4 points either way
chp_port_CHECK_ARGS = --utilization 54 --tolerance 4 --chains 4

FLOW_DESIGNS += chp_port

export THREADS PLATFORM_DIR FLOW_LEFS

# a stage key changes only with the content of what the stage reads, and a stage runs again only when its key changes
define write_key
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key $@ changed"; fi
endef

define run_logged
	@mkdir -p $(BUILD)/$*/logs
	@echo "$* $(2): $(BUILD)/$*/logs/$(2).log"
	@$(1) > $(BUILD)/$*/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$*/logs/$(2).log; exit 1; }
endef

# the flow leaves scan_en and test_mode free, so that shift paths are repaired too; sign-off runs hold them
stage_env = SCAN_FREE=1 DESIGN=$* BUILD_DIR=$(BUILD)/$* FLOW_SDC=$($*_SDC) FLOW_LIBS="$(CELL_LIBS) $(MACRO_LIBS)"
synth_env = SCAN_FREE=1 DESIGN=$* SYNTH_OUT=$(BUILD)/$*/synth SYNTH_NETLIST=$(BUILD)/$*/synth.v SYNTH_SDC=$($*_SDC) \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$($*_SOURCES)"
flow_lib = flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/spares.tcl
# stages from the clock tree on repair and time both corners
corner_env = FLOW_CORNERS="slow fast" FLOW_LIBS_slow="$(CELL_LIBS) $(MACRO_LIBS)" \
  FLOW_LIBS_fast="$(FAST_CELL_LIBS) $(FAST_MACRO_LIBS)"

.PHONY: FORCE
FORCE:
.SECONDEXPANSION:

# keys
$(BUILD)/%/synth.key: FORCE
	$(call write_key,$($*_SOURCES) $($*_SDC) tools/synth.tcl $($*_KEY_VIEWS),$* $(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE))
$(BUILD)/%/floorplan.key: $(BUILD)/%/synth.key FORCE
	$(call write_key,$< $(flow_lib) flow/$*/setup.tcl flow/$*/floorplan.tcl,$(FLOW_LEFS) $(THREADS))
$(BUILD)/%/pdn.key: $(BUILD)/%/floorplan.key FORCE
	$(call write_key,$< flow/$*/pdn.tcl,)
$(BUILD)/%/place_gp.key: $(BUILD)/%/pdn.key FORCE
	$(call write_key,$< flow/$*/place.tcl $($*_PLACE_KEY_FILES),)
$(BUILD)/%/place_dp.key: $(BUILD)/%/place_gp.key FORCE
	$(call write_key,$< flow/$*/place.tcl,)
$(BUILD)/%/spares.key: $(BUILD)/%/place_dp.key FORCE
	$(call write_key,$< flow/$*/spares.tcl,)
$(BUILD)/%/cts.key: $(BUILD)/%/spares.key FORCE
	$(call write_key,$< flow/$*/clock.tcl,$(FAST_CELL_LIBS) $(FAST_MACRO_LIBS))
$(BUILD)/%/grt.key: $(BUILD)/%/cts.key FORCE
	$(call write_key,$< flow/$*/route.tcl,)
$(BUILD)/%/route.key: $(BUILD)/%/grt.key FORCE
	$(call write_key,$< flow/$*/route.tcl,)
# the ECO also runs again when sign-off has extracted a layout other than the last
eco_parasitics = $(shell cat $(BUILD)/signoff/$(1)/parasitics/*.spef 2>/dev/null | grep -v '^\*DATE' | sha256sum)
$(BUILD)/%/eco.key: $(BUILD)/%/route.key FORCE
	$(call write_key,$< flow/$*/eco.tcl $(wildcard flow/$*/htree_trim.tcl),$(call eco_parasitics,$*))

# stages
$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	$(call run_logged,$(synth_env) $(SYNTH_RUN),synth)
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.key $(BUILD)/%/synth.v
	$(call run_logged,$(stage_env) NETLIST=$(BUILD)/$*/synth.v $(PNR_RUN) flow/$*/floorplan.tcl,floorplan)
$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.key $(BUILD)/%/floorplan.odb
	$(call run_logged,$(stage_env) $(PNR_RUN) flow/$*/pdn.tcl,pdn)
$(BUILD)/%/place_gp.odb: $(BUILD)/%/place_gp.key $(BUILD)/%/pdn.odb
	$(call run_logged,$(stage_env) STAGE=place_gp $(PNR_RUN) flow/$*/place.tcl,place_gp)
$(BUILD)/%/place_dp.odb: $(BUILD)/%/place_dp.key $(BUILD)/%/place_gp.odb
	$(call run_logged,$(stage_env) STAGE=place_dp $(PNR_RUN) flow/$*/place.tcl,place_dp)
$(BUILD)/%/spares.odb: $(BUILD)/%/spares.key $(BUILD)/%/place_dp.odb
	$(call run_logged,$(stage_env) $(PNR_RUN) flow/$*/spares.tcl,spares)
$(BUILD)/%/cts.odb: $(BUILD)/%/cts.key $(BUILD)/%/spares.odb
	$(call run_logged,$(stage_env) $(corner_env) $(PNR_RUN) flow/$*/clock.tcl,cts)
$(BUILD)/%/grt.odb: $(BUILD)/%/grt.key $(BUILD)/%/cts.odb
	$(call run_logged,$(stage_env) $(corner_env) STAGE=grt $(PNR_RUN) flow/$*/route.tcl,grt)
$(BUILD)/%/route.odb: $(BUILD)/%/route.key $(BUILD)/%/grt.odb
	$(call run_logged,$(stage_env) $(corner_env) STAGE=route $(PNR_RUN) flow/$*/route.tcl,route)
# the ECO stage writes the final database, DEF and netlist
$(BUILD)/%/eco.odb: $(BUILD)/%/eco.key $(BUILD)/%/route.odb
	$(call run_logged,$(stage_env) $(corner_env) $(PNR_RUN) flow/$*/eco.tcl,eco)

# GDS of the final layout: the platform's cell layouts merged into the DEF, cells kept as instances.
# The technology file names every LEF, and the register files have no layout of their own.
$(BUILD)/%/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(@D)
# The GDS carries its time of writing, so it is made again only when the final DEF's content changes,
# and a rerun of the final stage that changes nothing keeps the GDS that sign-off read.
$(BUILD)/%/final/gds.key: $(BUILD)/%/eco.odb $(BUILD)/%/final/klayout.lyt FORCE
	$(call write_key,$(BUILD)/$*/final/$*.def $(BUILD)/$*/final/klayout.lyt,$(GDS_FILES))
.PRECIOUS: $(BUILD)/%/final/gds.key
$(BUILD)/%/final/gds.done: $(BUILD)/%/final/gds.key
	@echo "$* gds: $(BUILD)/$*/logs/gds.log"
	@cd $(BUILD)/$*/final && GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$* -rd in_def=$*.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$*.part.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(abspath $(BUILD)/$*/logs/gds.log) 2>&1 \
	  || { tail -20 $(abspath $(BUILD)/$*/logs/gds.log); exit 1; }
	@mv $(BUILD)/$*/final/$*.part.gds $(BUILD)/$*/final/$*.gds
	@touch $@

# checks of a stage: every mode's constraints match and constrain, macros are legal, supplies are joined
$(BUILD)/%/place_gp.checked: $(BUILD)/%/place_gp.odb flow/lib/check_stage.tcl $$($$*_MODE_SDCS)
	@for sdc in $($*_MODE_SDCS); do \
	  log=$(BUILD)/$*/logs/check_place_gp.$$(basename $$sdc .sdc).log; echo "$* check with $$sdc: $$log"; \
	  $(stage_env) FLOW_SDC=$$sdc STAGE=place_gp $(PNR_RUN) flow/lib/check_stage.tcl > $$log 2>&1 || { grep FAIL $$log; exit 1; }; \
	done
	@touch $@

$(BUILD)/%/place_gp.eq: $(BUILD)/%/place_gp.odb
	$(synth_env) EQ_CLOCKS="$($*_CLOCKS)" EQ_CONSTANTS="$($*_EQ_CONSTANTS)" EQ_REMOVE_PORTS="$($*_EQ_REMOVE_PORTS)" \
	  $(EQ_RUN) $* $(BUILD)/$*/place_gp.v $(BUILD)/$*/synth/stages $(BUILD)/$*/equivalence

define flow_design
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-place_gp $(1)-spares $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-gds \
  $(1)-equivalence $(1)-check-floorplan
.SECONDARY: $(foreach stage,synth floorplan pdn place_gp place_dp spares cts grt route eco,$(BUILD)/$(1)/$(stage).key) $(BUILD)/$(1)/final/klayout.lyt \
  $(BUILD)/$(1)/synth.v $(foreach stage,floorplan pdn place_gp place_dp spares cts grt route eco,$(BUILD)/$(1)/$(stage).odb)
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place_gp: $(BUILD)/$(1)/place_gp.odb
$(1)-place: $(BUILD)/$(1)/place_dp.odb
$(1)-spares: $(BUILD)/$(1)/spares.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-grt: $(BUILD)/$(1)/grt.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-gds: $(BUILD)/$(1)/final/gds.done
# the check writes no file of its target's name, so it runs at every call
$(1)-equivalence: $(BUILD)/$(1)/place_gp.odb
	$$(MAKE) --no-print-directory $(BUILD)/$(1)/place_gp.eq
$(1)-check-floorplan: $(BUILD)/$(1)/place_dp.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/$(1)/place_dp.def --setup flow/$(1)/setup.tcl \
	  $$(addprefix --lef ,$(FLOW_LEFS)) $$($(1)_CHECK_ARGS)
endef
$(foreach design,$(FLOW_DESIGNS),$(eval $(call flow_design,$(design))))

# views for the top: the abstract and one timing view a corner, each from a session of its own
chp_port_VIEW_STAGE ?= eco
VIEW_LIBS_slow = $(CELL_LIBS) $(MACRO_LIBS)
VIEW_LIBS_fast = $(FAST_CELL_LIBS) $(FAST_MACRO_LIBS)
VIEW_LIBS_typical = $(TYPICAL_CELL_LIBS) $(TYPICAL_MACRO_LIBS)
VIEW_INPUTS = $(BUILD)/chp_port/$(chp_port_VIEW_STAGE).odb flow/chp_port/views.tcl $(chp_port_SDC) $(flow_lib)

$(BUILD)/chp_port/views/chp_port_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(BUILD)/chp_port/logs
	@echo "chp_port $* view: $(BUILD)/chp_port/logs/views_$*.log"
	@SCAN_FREE=1 DESIGN=chp_port BUILD_DIR=$(BUILD)/chp_port FLOW_SDC=$(chp_port_SDC) FLOW_LIBS="$(VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* VIEW_STAGE=$(chp_port_VIEW_STAGE) $(PNR_RUN) flow/chp_port/views.tcl \
	  > $(BUILD)/chp_port/logs/views_$*.log 2>&1 || { tail -40 $(BUILD)/chp_port/logs/views_$*.log; exit 1; }
$(BUILD)/chp_port/views/chp_port.lef: $(BUILD)/chp_port/views/chp_port_slow.lib flow/chp_port/abstract.py
	@test -f $(@D)/chp_port.covered.lef
	python3 flow/chp_port/abstract.py $(@D)/chp_port.covered.lef $@.part
	@mv $@.part $@

.PHONY: chp_port-views
chp_port-views: $(foreach corner,slow fast typical,$(BUILD)/chp_port/views/chp_port_$(corner).lib) \
  $(BUILD)/chp_port/views/chp_port.lef

# every pin of the abstract has metal and a label in the final GDS
PIN_CHECK = python3 scripts/check_pin_shapes.py --gds $(BUILD)/chp_port/final/chp_port.gds \
  --lyt $(BUILD)/chp_port/final/klayout.lyt
.PHONY: chp_port-check-pins chp_port-check-pins-cases
chp_port-check-pins: $(BUILD)/chp_port/final/gds.done $(BUILD)/chp_port/views/chp_port.lef
	$(PIN_CHECK) --lef $(BUILD)/chp_port/views/chp_port.lef

# each case spoils the abstract in one way, and the check must fail on it with the expected message
chp_port-check-pins-cases: $(BUILD)/chp_port/final/gds.done $(BUILD)/chp_port/views/chp_port.lef
	@mkdir -p $(BUILD)/check_pins
	@cases=$$(ls tests/cases/pin_shapes/*.sed); [ -n "$$cases" ] || { echo "no bad cases"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(BUILD)/chp_port/views/chp_port.lef > $(BUILD)/check_pins/$$name.lef; \
	  cmp -s $(BUILD)/chp_port/views/chp_port.lef $(BUILD)/check_pins/$$name.lef && { echo "$$name: the case changes nothing"; exit 1; }; \
	  sh scripts/expect_failure.sh $$case $(BUILD)/check_pins/$$name.log $(PIN_CHECK) --lef $(BUILD)/check_pins/$$name.lef || exit 1; \
	done

# picture of the placed partition, drawn from its DEF
.PHONY: chp_port-image
chp_port-image: $(BUILD)/chp_port/place_dp.odb
	@mkdir -p doc/images
	IMAGE_DEF=$(BUILD)/chp_port/place_dp.def IMAGE_FILE=doc/images/chp_port_placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/lib/image.tcl > $(BUILD)/chp_port/logs/image.log 2>&1

# ci
.PHONY: ci-flow ci-equivalence ci-floorplan check-floorplan-cases
ci-flow: $(BUILD)/chp_port/place_gp.checked
ci-equivalence: chp_port-equivalence
ci-floorplan: chp_port-check-floorplan check-floorplan-cases

# each case spoils the placed partition in one way, and the check must fail on it with the expected message
check-floorplan-cases: $(BUILD)/chp_port/place_dp.odb
	@mkdir -p $(BUILD)/check_floorplan
	@cases=$$(ls tests/cases/check_floorplan/*.sed); [ -n "$$cases" ] || { echo "no bad cases"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .sed); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(BUILD)/chp_port/place_dp.def > $(BUILD)/check_floorplan/$$name.def; \
	  if python3 scripts/check_floorplan.py --def $(BUILD)/check_floorplan/$$name.def --setup flow/chp_port/setup.tcl \
	      $(addprefix --lef ,$(FLOW_LEFS)) $(chp_port_CHECK_ARGS) > $(BUILD)/check_floorplan/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan"; exit 1; \
	  elif ! grep -q "FAIL: .*$$expect" $(BUILD)/check_floorplan/$$name.log; then \
	    echo "$$name: the check failed without the expected message '$$expect'"; cat $(BUILD)/check_floorplan/$$name.log; exit 1; \
	  else \
	    echo "$$name: $$(grep FAIL $(BUILD)/check_floorplan/$$name.log | head -1)"; \
	  fi; \
	done
