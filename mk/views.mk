VIEWS_SOURCE ?= $(BUILD)
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_LEVELS = chp_port chp_plane
signoff_corner_slow = SS
signoff_corner_typical = TT
signoff_corner_fast = FF

# inputs: each level's final layout, the partition's views and sign-off's extraction
view_port = $(VIEWS_SOURCE)/chp_port
view_plane = $(VIEWS_SOURCE)/chp_plane
view_layout = $(firstword $(wildcard $(1)/final/$(notdir $(1)).odb) $(1)/final/$(notdir $(1)).def)

# outputs
VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level),.gds .lef .v .func.sdc .shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef)))

define copy_view
	@mkdir -p $(@D)
	cp $< $@.part
	@mv $@.part $@
endef

# partition: its views and layout as the flow wrote them
$(VIEWS)/chp_port/chp_port.gds: $(view_port)/final/chp_port.gds
	$(copy_view)
$(VIEWS)/chp_port/chp_port.lef: $(view_port)/views/chp_port.lef
	$(copy_view)
$(VIEWS)/chp_port/chp_port.v: $(view_port)/final/chp_port.v
	$(copy_view)
$(VIEWS)/chp_port/chp_port_%.lib: $(view_port)/views/chp_port_%.lib
	$(copy_view)

# each mode's constraints, read on the final layout at the slow and fast corners together, so that
# the port budgets count from a register near the mean at both
$(VIEWS)/chp_port/chp_port.func.sdc $(VIEWS)/chp_port/chp_port.shift.sdc &: $(call view_layout,$(view_port)) \
  flow/chp_port/modes.tcl flow/lib/modes.tcl $(chp_port_MODE_SDCS)
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work/chp_port
	@echo "chp_port modes: $(VIEWS)/logs/chp_port.modes.log"
	@DESIGN=chp_port BUILD_DIR=$(VIEWS)/work/chp_port FLOW_SDC=$(chp_port_SDC) $(corner_env) \
	  VIEW_LAYOUT=$< VIEW_DIR=$(VIEWS)/chp_port VIEW_MODE_SDCS="$(chp_port_MODE_SDCS)" THREADS=4 \
	  $(PNR_RUN) flow/chp_port/modes.tcl > $(VIEWS)/logs/chp_port.modes.log 2>&1 \
	  || { tail -40 $(VIEWS)/logs/chp_port.modes.log; exit 1; }

# plane: one session a corner, each after the last, since each loads the whole plane. The slow session
# writes the abstract as well, and a last session with both corners the modes' constraints.
VIEW_PLANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(view_port)/views/chp_port.lef
view_plane_cells = $(CELL_LIBS) $(subst _RVT_,_LVT_,$(CELL_LIBS))
VIEW_PLANE_LIBS_slow = $(view_plane_cells) $(view_port)/views/chp_port_slow.lib
VIEW_PLANE_LIBS_typical = $(subst _SS_,_TT_,$(view_plane_cells)) $(view_port)/views/chp_port_typical.lib
VIEW_PLANE_LIBS_fast = $(subst _SS_,_FF_,$(view_plane_cells)) $(view_port)/views/chp_port_fast.lib
view_plane_inputs = $(call view_layout,$(view_plane)) $(view_port)/views/chp_port.lef flow/chp_plane/views.tcl \
  flow/chp_plane/setup.tcl flow/chp_plane/lib_plane.tcl flow/lib/modes.tcl $(chp_plane_SDC)

define view_plane_session
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work/chp_plane
	@echo "chp_plane $(1) view: $(VIEWS)/logs/chp_plane.$(1).log"
	@SCAN_FREE=1 DESIGN=chp_plane BUILD_DIR=$(VIEWS)/work/chp_plane FLOW_SDC=$(chp_plane_SDC) \
	  FLOW_LEFS="$(VIEW_PLANE_LEFS)" FLOW_LIBS="$(VIEW_PLANE_LIBS_$(1))" THREADS=4 \
	  VIEW_CORNER=$(1) VIEW_LAYOUT=$(call view_layout,$(view_plane)) VIEW_DIR=$(VIEWS)/chp_plane \
	  VIEW_MODE_SDCS="$(chp_plane_MODE_SDCS)" $(PNR_RUN) flow/chp_plane/views.tcl \
	  > $(VIEWS)/logs/chp_plane.$(1).log 2>&1 || { tail -40 $(VIEWS)/logs/chp_plane.$(1).log; exit 1; }
endef

$(VIEWS)/chp_plane/chp_plane_slow.lib $(VIEWS)/work/chp_plane/chp_plane.covered.lef $(VIEWS)/work/chp_plane/chp_plane.supply.txt &: \
  $(view_plane_inputs) $(view_port)/views/chp_port_slow.lib | $(VIEWS)/chp_port/chp_port.func.sdc
	$(call view_plane_session,slow)
$(VIEWS)/chp_plane/chp_plane_typical.lib: $(view_plane_inputs) $(view_port)/views/chp_port_typical.lib \
  | $(VIEWS)/chp_plane/chp_plane_slow.lib
	$(call view_plane_session,typical)
$(VIEWS)/chp_plane/chp_plane_fast.lib: $(view_plane_inputs) $(view_port)/views/chp_port_fast.lib \
  | $(VIEWS)/chp_plane/chp_plane_typical.lib
	$(call view_plane_session,fast)
$(VIEWS)/chp_plane/chp_plane.func.sdc $(VIEWS)/chp_plane/chp_plane.shift.sdc &: $(call view_layout,$(view_plane)) \
  $(view_port)/views/chp_port.lef $(view_port)/views/chp_port_slow.lib $(view_port)/views/chp_port_fast.lib \
  flow/chp_plane/modes.tcl flow/chp_plane/setup.tcl flow/chp_plane/lib_plane.tcl flow/lib/modes.tcl \
  $(chp_plane_MODE_SDCS) | $(VIEWS)/chp_plane/chp_plane_fast.lib
	@mkdir -p $(VIEWS)/logs $(VIEWS)/work/chp_plane
	@echo "chp_plane modes: $(VIEWS)/logs/chp_plane.modes.log"
	@DESIGN=chp_plane BUILD_DIR=$(VIEWS)/work/chp_plane FLOW_SDC=$(chp_plane_SDC) FLOW_LEFS="$(VIEW_PLANE_LEFS)" \
	  FLOW_CORNERS="slow fast" FLOW_LIBS_slow="$(VIEW_PLANE_LIBS_slow)" FLOW_LIBS_fast="$(VIEW_PLANE_LIBS_fast)" \
	  VIEW_LAYOUT=$(call view_layout,$(view_plane)) VIEW_DIR=$(VIEWS)/chp_plane VIEW_MODE_SDCS="$(chp_plane_MODE_SDCS)" \
	  THREADS=4 $(PNR_RUN) flow/chp_plane/modes.tcl > $(VIEWS)/logs/chp_plane.modes.log 2>&1 \
	  || { tail -40 $(VIEWS)/logs/chp_plane.modes.log; exit 1; }

# the abstract as an L: the notch left to the service controller, a way cut to each signal pin, the
# M8 straps added to the supply pins. Pad holds nothing of the plane but the notch's blockage, and is
# left to the bumps over the M9 straps.
$(VIEWS)/chp_plane/chp_plane.lef: $(VIEWS)/work/chp_plane/chp_plane.covered.lef $(VIEWS)/work/chp_plane/chp_plane.supply.txt \
  scripts/plane_abstract.py
	python3 scripts/plane_abstract.py --covered $< --supply $(VIEWS)/work/chp_plane/chp_plane.supply.txt --open Pad \
	  --out $@.part
	@mv $@.part $@

# the plane's GDS already holds the partitions' layout, which the check confirms
$(VIEWS)/chp_plane/chp_plane.gds: $(view_plane)/final/chp_plane.gds
	$(copy_view)
$(VIEWS)/chp_plane/chp_plane.v: $(view_plane)/final/chp_plane.v
	$(copy_view)

# parasitics as sign-off extracted them, one file a corner; sign-off must have run on the same layout
define view_spef
$(VIEWS)/$(1)/$(1)_$(2).spef: $(wildcard $(VIEWS_SOURCE)/signoff/$(1)/parasitics/$(signoff_corner_$(2)).spef)
	@test -n "$$<" || { echo "no extraction by sign-off at $(VIEWS_SOURCE)/signoff/$(1)/parasitics: run its sign-off first"; exit 1; }
	$$(copy_view)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(level),$(corner)))))

# consistency of the views with each other and with the layouts they came from, then their checksums
VIEW_CHECK = python3 scripts/check_views.py --source $(VIEWS_SOURCE)
$(VIEWS)/SHA256SUMS: $(VIEW_FILES) scripts/check_views.py
	@mkdir -p $(VIEWS)/logs
	@$(VIEW_CHECK) --views $(VIEWS) > $(VIEWS)/logs/check.log 2>&1; status=$$?; cat $(VIEWS)/logs/check.log; exit $$status
	@cd $(VIEWS) && sha256sum $(patsubst $(VIEWS)/%,%,$(VIEW_FILES)) > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS

# each level timed from its views alone by the open timer, with the standard cells' and the
# partition's Liberty: a reading of the hand-off as the integrator has it, one session at a time
view_cells = $(subst _SS_,_$(signoff_corner_$(1))_,$(CELL_LIBS) $(if $(filter chp_plane,$(2)),$(subst _RVT_,_LVT_,$(CELL_LIBS))))
view_timing_libs = $(call view_cells,$(1),$(2)) \
  $(if $(filter chp_plane,$(2)),$(VIEWS)/chp_port/chp_port_$(1).lib,$(MACRO_LIBS))
VIEW_TIMING = $(foreach level,$(VIEW_LEVELS),$(foreach corner,slow fast,$(foreach mode,func shift,\
  $(VIEWS)/logs/timing.$(level).$(mode).$(corner).log)))
define view_timing
$(VIEWS)/logs/timing.$(1).$(2).$(3).log: $(VIEW_FILES) scripts/views_timing.tcl
	@VIEWS=$(VIEWS) VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(call view_timing_libs,$(3),$(1))" \
	  sta -no_init -exit scripts/views_timing.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	@mv $$@.part $$@
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,slow fast,$(foreach mode,func shift,\
  $(eval $(call view_timing,$(level),$(mode),$(corner))))))

.PHONY: views-timing
views-timing: $(VIEW_FILES)
	@$(MAKE) --no-print-directory -j1 $(VIEW_TIMING)
	@cat $(VIEW_TIMING) | grep "^timing " || { echo "no figures in the timing logs"; exit 1; }

.PHONY: views views-files views-check-cases
views:
ifeq ($(VIEWS_SOURCE),$(BUILD))
	$(MAKE) --no-print-directory chp_port-gds chp_port-views
	$(MAKE) --no-print-directory chp_plane-gds
endif
	$(MAKE) --no-print-directory $(VIEWS)/SHA256SUMS

views-files: $(VIEW_FILES)

# each case spoils one view, and the check must fail on it with the expected message; the other
# views are linked from the good set
views-check-cases: $(VIEW_FILES)
	@cases=$$(ls tests/cases/views/*.sed); [ -n "$$cases" ] || { echo "no bad cases"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .sed); file=$$(sed -n 's/^# file: //p' $$case); dir=$(VIEWS)/cases/$$name; \
	  rm -rf $$dir; for level in $(VIEW_LEVELS); do mkdir -p $$dir/$$level; \
	    for view in $(VIEWS)/$$level/*; do ln -s $(abspath $(VIEWS))/$$level/$$(basename $$view) $$dir/$$level/; done; done; \
	  rm $$dir/$$file; sed -f $$case $(VIEWS)/$$file > $$dir/$$file; \
	  cmp -s $(VIEWS)/$$file $$dir/$$file && { echo "$$name: the case changes nothing in $$file"; exit 1; }; \
	  sh scripts/expect_failure.sh $$case $$dir/check.log $(VIEW_CHECK) --views $$dir || exit 1; \
	done

# hold on the partitions' views against flat timing, endpoint by endpoint, at FF: the top's
# endpoints whose worst hold path starts in a partition (needs make views and check-flat-timing)
VIEW_FLAT_ENDPOINTS = $(VIEWS)/logs/endpoints.chp_plane.func.fast.txt
$(VIEW_FLAT_ENDPOINTS): $(VIEW_FILES) scripts/views_timing.tcl
	@mkdir -p $(@D)
	@VIEWS=$(VIEWS) VIEW_LEVEL=chp_plane VIEW_MODE=func VIEW_CORNER=fast VIEW_LIBS="$(call view_timing_libs,fast,chp_plane)" \
	  VIEW_ENDPOINTS=$@.part sta -no_init -exit scripts/views_timing.tcl > $(VIEWS)/logs/endpoints.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/endpoints.log; exit 1; }
	@mv $@.part $@

.PHONY: view-flat
view-flat: $(VIEW_FLAT_ENDPOINTS) $(CHECKS_DIR)/flat/done
	python3 scripts/view_flat.py --views $(VIEW_FLAT_ENDPOINTS) --flat $(CHECKS_DIR)/flat/FF.endpoints \
	  > $(VIEWS)/logs/view_flat.txt || { cat $(VIEWS)/logs/view_flat.txt; exit 1; }
	@cat $(VIEWS)/logs/view_flat.txt
