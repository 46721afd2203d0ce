# top level: the partitions come in as hardened views
PLANE_PORT_VIEWS ?= $(BUILD)/chp_port/views
PLANE_PORT_LEF ?= $(PLANE_PORT_VIEWS)/chp_port.lef
PLANE_PORT_LIB ?= $(PLANE_PORT_VIEWS)/chp_port_slow.lib
PLANE_PORT_TYPICAL_LIB ?= $(PLANE_PORT_VIEWS)/chp_port_typical.lib

chp_plane_SOURCES ?= rtl/chp_pkg.sv $(filter-out rtl/chp_pkg.sv rtl/chp_port%.sv $(WRAPPERS),$(sort $(wildcard rtl/chp_*.sv))) $(WRAPPERS)
chp_plane_SDC = constraints/chp_plane.func.sdc
chp_plane_MODE_SDCS = constraints/chp_plane.func.sdc constraints/chp_plane.shift.sdc
chp_plane_CLOCKS = core_clk ahb_clk
chp_plane_EQ_CONSTANTS = scan_en:0
chp_plane_EQ_REMOVE_PORTS = scan_out

# the stage targets (chp_plane-synth, -floorplan, -pdn, -place_gp, -place); mk/flow.mk has
# expanded its own list by the time this file is read
$(eval $(call flow_design,chp_plane))

# the top runs on four threads, with RVT and LVT cells, the partition's views in place of the
# register files, and the flop with asynchronous clear that its reset synchronizers need. The
# views are read as they stand and are no prerequisite, since a prerequisite would be built with
# these settings: build them first with chp_port-views.
PLANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLANE_PORT_ABSTRACT)
$(BUILD)/chp_plane/%: THREADS = 4
$(BUILD)/chp_plane/%: MACRO_LIBS = $(PLANE_PORT_LIB)
$(BUILD)/chp_plane/%: FAST_MACRO_LIBS = $(PLANE_PORT_VIEWS)/chp_port_fast.lib
$(BUILD)/chp_plane/%: CELL_LIBS := $(CELL_LIBS) $(subst _RVT_,_LVT_,$(CELL_LIBS))
$(BUILD)/chp_plane/%: FLOW_LEFS = $(PLANE_LEFS)
$(BUILD)/chp_plane/%: flow_lib = flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/chp_plane/lib_plane.tcl $(PLANE_PORT_ABSTRACT)

# the top routes to the partition through a copy of its abstract, which has a way cut into each signal pin;
# the stages read it, so its content is part of their keys. The partition's views are read as they
# stand, never made from here.
PLANE_PORT_ABSTRACT = $(BUILD)/chp_plane/abstract/chp_port.lef
$(PLANE_PORT_ABSTRACT): FORCE
	@mkdir -p $(@D)
	@test -f $(PLANE_PORT_LEF) || { echo "no partition abstract at $(PLANE_PORT_LEF)"; exit 1; }
	@cp $(PLANE_PORT_LEF) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "abstract $@ changed"; fi
$(BUILD)/chp_plane/floorplan.key: $(PLANE_PORT_ABSTRACT)

# the top sizes the tails of its chains to the lengths of the partition's chains, which the
# partition's placement reports. The top reads a copy, whose content is part of its placement key,
# and the report is read as it stands, never made from here.
PLANE_PORT_CHAINS ?= $(BUILD)/chp_port/reports/scan_chains.rpt
PLANE_PORT_CHAINS_COPY = $(BUILD)/chp_plane/abstract/scan_chains.rpt
$(PLANE_PORT_CHAINS_COPY): FORCE
	@mkdir -p $(@D)
	@test -f $(PLANE_PORT_CHAINS) || { echo "no partition scan chains at $(PLANE_PORT_CHAINS)"; exit 1; }
	@cp $(PLANE_PORT_CHAINS) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "partition chains $@ changed"; fi
$(BUILD)/chp_plane/place_gp.key: $(PLANE_PORT_CHAINS_COPY)
chp_plane_PLACE_KEY_FILES = $(PLANE_PORT_CHAINS_COPY)

# the partition's timing views time every stage from synthesis on, so their content is part of
# the keys from there
chp_plane_KEY_VIEWS = $(PLANE_PORT_LIB) $(PLANE_PORT_VIEWS)/chp_port_fast.lib $(PLANE_PORT_TYPICAL_LIB)
$(BUILD)/chp_plane/%: SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# the H-tree's trim from sign-off's parasitics of the final layout: run the plane's sign-off first,
# then this, then the flow again from the ECO
TRIM_SIGNOFF = $(BUILD)/signoff/chp_plane
.PHONY: chp_plane-trim
chp_plane-trim:
	@test -f $(TRIM_SIGNOFF)/parasitics/SS.spef -a -f $(TRIM_SIGNOFF)/parasitics/FF.spef \
	  || { echo "no parasitics from sign-off in $(TRIM_SIGNOFF)"; exit 1; }
	@python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  sys.exit(0 if sys.argv[2] in [value for key, value in inputs.items() if key.endswith("chp_plane/final/chp_plane.def")] else 1)' \
	  $(TRIM_SIGNOFF)/report.json $$(sha256sum < $(BUILD)/chp_plane/final/chp_plane.def | cut -d' ' -f1) \
	  || { echo "sign-off in $(TRIM_SIGNOFF) read another layout than $(BUILD)/chp_plane/final"; exit 1; }
	$(MAKE) --no-print-directory $(BUILD)/chp_plane/trim.run

$(BUILD)/chp_plane/trim.run: $(BUILD)/%/trim.run: FORCE
	$(call run_logged,$(stage_env) $(corner_env) TRIM_OUT=flow/chp_plane/htree_trim.tcl \
	  TRIM_PARASITICS="slow $(TRIM_SIGNOFF)/parasitics/SS.spef fast $(TRIM_SIGNOFF)/parasitics/FF.spef" \
	  TRIM_LAYOUT=$$(sha256sum < $(BUILD)/chp_plane/final/chp_plane.def | cut -d' ' -f1) $(PNR_RUN) flow/chp_plane/trim.tcl,trim)
	@cat flow/chp_plane/htree_trim.tcl

# picture of the placed plane
.PHONY: chp_plane-image
chp_plane-image: $(BUILD)/chp_plane/place_dp.odb
	@mkdir -p doc/images
	IMAGE_DEF=$(BUILD)/chp_plane/place_dp.def IMAGE_PNG=doc/images/chp_plane_placement.png \
	  IMAGE_LEFS="$(PLANE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/chp_plane/image.tcl

# pictures of the final routed plane, after the routed rounds of hold repair: its cells, and the
# clock's wires
.PHONY: chp_plane-route-image
chp_plane-route-image: $(BUILD)/chp_plane/eco.odb
	@mkdir -p doc/images
	IMAGE_DEF=$(BUILD)/chp_plane/eco.def IMAGE_PNG=doc/images/chp_plane_route.png IMAGE_LEFS="$(PLANE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/chp_plane/image.tcl
	IMAGE_DEF=$(BUILD)/chp_plane/eco.def IMAGE_PNG=doc/images/chp_plane_clock.png IMAGE_LEFS="$(PLANE_LEFS)" IMAGE_CLOCK=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/chp_plane/image.tcl

# picture of the assembled plane for the README, drawn from its GDS and routed DEF as they stand:
# build them first with chp_plane-gds
PLANE_PICTURE_LAYOUT ?= $(BUILD)/chp_plane/final
PLANE_PICTURE_PORT_LAYOUT ?= $(BUILD)/chp_port/final
PLANE_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
.PHONY: chp_plane-picture
chp_plane-picture:
	@mkdir -p doc/images
	python3 scripts/plane_picture.py --gds $(PLANE_PICTURE_LAYOUT)/chp_plane.gds --def $(PLANE_PICTURE_LAYOUT)/chp_plane.def \
	  --port-def $(PLANE_PICTURE_PORT_LAYOUT)/chp_port.def --lef $(PLANE_PICTURE_LEFS) --out doc/images/chp_plane.png

# static drop of the top's grid at the typical corner, and the bump sources for sign-off
.PHONY: chp_plane-ir
chp_plane-ir: $(BUILD)/chp_plane/place_dp.odb
	@mkdir -p $(BUILD)/chp_plane/logs
	DESIGN=chp_plane BUILD_DIR=$(BUILD)/chp_plane FLOW_SDC=$(chp_plane_SDC) THREADS=4 \
	  FLOW_LEFS="$(PLANE_LEFS)" FLOW_LIBS="$(subst _SS_,_TT_,$(CELL_LIBS) $(subst _RVT_,_LVT_,$(CELL_LIBS))) $(PLANE_PORT_TYPICAL_LIB)" \
	  $(PNR_RUN) flow/chp_plane/ir.tcl > $(BUILD)/chp_plane/logs/ir.log 2>&1 || { tail -40 $(BUILD)/chp_plane/logs/ir.log; exit 1; }
	cat $(BUILD)/chp_plane/reports/ir.rpt

# GDS of the assembled plane: the top's DEF with the cell layouts and the partition's own GDS
PLANE_PORT_GDS ?= $(BUILD)/chp_port/final/chp_port.gds
PLANE_GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
$(BUILD)/chp_plane/final/gds.done: $(BUILD)/chp_plane/eco.odb $(BUILD)/chp_plane/final/klayout.lyt flow/chp_plane/gds.py
	@echo "chp_plane gds: $(BUILD)/chp_plane/logs/gds.log"
	@test -f $(PLANE_PORT_GDS) || { echo "no partition GDS at $(PLANE_PORT_GDS)"; exit 1; }
	@cd $(BUILD)/chp_plane/final && klayout -zz -rd design=chp_plane -rd in_def=chp_plane.def -rd tech_file=klayout.lyt \
	  -rd cells="$(PLANE_GDS_FILES)" -rd block=chp_port -rd block_gds=$(abspath $(PLANE_PORT_GDS)) \
	  -rd allow_empty='fakeregfile.*' -rd out_file=chp_plane.part.gds -r $(abspath flow/chp_plane/gds.py) \
	  > $(abspath $(BUILD)/chp_plane/logs/gds.log) 2>&1 || { tail -20 $(abspath $(BUILD)/chp_plane/logs/gds.log); exit 1; }
	@mv $(BUILD)/chp_plane/final/chp_plane.part.gds $(BUILD)/chp_plane/final/chp_plane.gds
	@touch $@
