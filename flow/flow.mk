# Physical flow rules

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 8
BUILD := build
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON ?= python3
PICTURE_EXE ?= openroad
STAMP = $(PYTHON) scripts/stamp.py

LEVELS := iecc_slice iecc_check_cache iecc_top
PARTITIONS := iecc_slice iecc_check_cache

# Slow corner for synthesis, regular threshold first for flops and clock buffers
LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
VT_TAGS := R L
SLOW_LIBS := $(foreach vt,$(VT_TAGS),\
  $(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FAST_LIBS := $(foreach vt,$(VT_TAGS),\
  $(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
  $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)
TYPICAL_LIBS := $(foreach vt,$(VT_TAGS),\
  $(LIBRARY_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
  $(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)

# Barred cells: DFFHQx4 has no scan twin, and synthesis leaves scan cells to the swap and
# clock gates to the RTL's wrapper; the layout may size both
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*DC* DFFHQx4* DFFLQ*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Sources and macros by level, packages first
sources = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_COMMON := rtl/iecc_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_iecc_slice := $(call sources,$(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv)))
RTL_iecc_check_cache := $(call sources,$(RTL_COMMON) $(sort $(wildcard rtl/cache/*.sv)))
RTL_iecc_top := $(call sources,$(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv rtl/cache/*.sv rtl/top/*.sv)))

# Files that a level's constraints read
SDC_FILES_iecc_slice := constraints/iecc_slice.sdc constraints/port_minimums.tcl
SDC_FILES_iecc_check_cache := constraints/iecc_check_cache.sdc constraints/port_minimums.tcl
SDC_FILES_iecc_top := constraints/iecc_top.sdc

MACROS_iecc_slice := fakeregfile_64x64
MACROS_iecc_check_cache := fakeram_256x128 fakeram7_64x28
BOXES_iecc_top := $(PARTITIONS)

FLOOR_SCRIPTS_iecc_slice := flow/scripts/macros_slice.tcl flow/scripts/pdn_partition.tcl
FLOOR_SCRIPTS_iecc_check_cache := flow/scripts/macros_check_cache.tcl flow/scripts/pdn_partition.tcl
FLOOR_SCRIPTS_iecc_top := flow/scripts/macros_top.tcl flow/scripts/pdn_top.tcl
FLOOR_SCRIPTS = flow/scripts/macros_common.tcl flow/scripts/floorplan_finish.tcl flow/scripts/scan_swap.tcl flow/scripts/stage_setup.tcl \
  flow/scripts/write_def.tcl $(FLOOR_SCRIPTS_$(1))
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl flow/scripts/place_repair.tcl \
  flow/scripts/report_place.tcl flow/scripts/place_checks.tcl
CTS_SCRIPTS := flow/scripts/cts_prepare.tcl flow/scripts/cts_finish.tcl flow/scripts/report_clock.tcl
CTS_SCRIPTS_iecc_top := flow/scripts/clock_spine.tcl flow/scripts/clock_balance.tcl tools/spine_layers.tcl
ROUTE_SCRIPTS := flow/scripts/report_route.tcl
ROUTE_SCRIPTS_iecc_top := flow/scripts/fastroute_top.tcl
FINAL_SCRIPTS := flow/scripts/final_setup.tcl
FLOOR_INPUTS_iecc_top := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/stamps/views)

# Router flow, one level at a time, with its output under build/LEVEL
define ORFS
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$(1) \
  RESULTS_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/results LOG_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/reports OBJECTS_DIR=$(PROJECT_DIR)/$(BUILD)/$(1)/objects \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(FLOW_THREADS) SIGNOFF_MODE=flow $(ROUTER_HOOKS) \
  DONT_USE_CELLS='$(DONT_USE)'
endef

# Run a saved database through a script of the router: $(call ROUTER_SCRIPT,LEVEL,SCRIPT,ODB,WORDS)
define ROUTER_SCRIPT
cd $(PROJECT_DIR) && LEVEL=$(1) DATABASE=$(3) OUTPUT=$(BUILD)/$(1) PROJECT_DIR=$(PROJECT_DIR) $(4) \
  $(ROUTER_RUN) $(2)
endef

.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) picture-$(level) check-$(level))
.PHONY: $(foreach level,$(LEVELS),cts-$(level) grt-$(level) route-$(level) eco-$(level) gds-$(level) signoff-$(level))
.PHONY: $(foreach level,$(LEVELS),views-$(level))

# Synthesis of one level's sources into a folder: $(call SYNTH_RUN,LEVEL,FOLDER,SOURCES)
define SYNTH_RUN
cd $(PROJECT_DIR) && mkdir -p $(2)/synth && \
SYNTH_LIBS="$(SLOW_LIBS)" \
SYNTH_MACRO_LIBS="$(foreach macro,$(MACROS_$(1)),$(LIBRARY_DIR)/$(macro).lib)" \
SYNTH_LEFS="$(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)" \
SYNTH_BLACKBOXES="$(BOXES_$(1))" TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
DONT_USE_CELLS='$(SYNTH_DONT_USE)' SIGNOFF_MODE=flow \
$(STAMP) $(2)/stamps/synth --log $(2)/synth/synth.log \
  $(foreach file,$(3) $(SDC_FILES_$(1)) $(SYNTHESIS_INPUTS),--file $(file)) \
  --value "$(SLOW_LIBS) $(MACROS_$(1)) $(BOXES_$(1)) $(SYNTH_DONT_USE)" -- \
  $(SYNTHESIZE) $(1) $(2)/synth constraints/$(1).sdc $(3)
cd $(PROJECT_DIR) && $(PYTHON) scripts/count_cells.py $(2)/synth/$(1).v
endef

# Synthesis of the layout's RTL: the head's, or for the top the released RTL that its ECOs start from
$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	$(call SYNTH_RUN,$*,$(BUILD)/$*,$(or $(SYNTH_SOURCES_$*),$(RTL_$*)))
synth-iecc_top: release-rtl

# Floorplan: outline, pins, macros, taps, grid and the scan swap
$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: synth-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/floorplan --log $(BUILD)/$*/floorplan.log \
	  --file $(BUILD)/$*/stamps/synth --file flow/$*/config.mk --file flow/pins/$*.tcl \
	  $(foreach file,$(call FLOOR_SCRIPTS,$*) $(FLOOR_INPUTS_$*) $(SDC_FILES_$*),--file $(file)) \
	  --value "$(DONT_USE) $(FLOW_HOME)" -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-floorplan-$*

run-floorplan-%:
	$(call ORFS,$*) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(call ROUTER_SCRIPT,$*,flow/scripts/write_def.tcl,$(BUILD)/$*/results/2_floorplan.odb,DEF=$(BUILD)/$*/def/2_floorplan.def)

# Placement, with the chains stitched after global placement
$(foreach level,$(LEVELS),place-$(level)): place-%: floorplan-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/place --log $(BUILD)/$*/place.log \
	  --file $(BUILD)/$*/stamps/floorplan $(foreach file,$(PLACE_SCRIPTS),--file $(file)) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-place-$*

run-place-%:
	$(call ORFS,$*) do-place
	$(call ROUTER_SCRIPT,$*,flow/scripts/write_def.tcl,$(BUILD)/$*/results/3_place.odb,DEF=$(BUILD)/$*/def/3_place.def)
	cd $(PROJECT_DIR) && $(PYTHON) scripts/count_cells.py --config flow/$*/config.mk $(BUILD)/$*/def/3_place.def

# Count the spare cells of a layout with none, and pass only when the count fails
.PHONY: spares-fault
spares-fault:
	@echo "spares-fault: counting a slice layout that holds no spare cells"
	@cd $(PROJECT_DIR) && if $(PYTHON) scripts/count_cells.py --config flow/iecc_slice/config.mk tests/cases/slice_sparse.def; \
	  then echo "spares-fault: FAIL the count passed a layout without spare cells"; exit 1; \
	  else echo "spares-fault: the count fails on a layout without spare cells, as it must"; fi

# Clock tree, with the SRAMs on the register tree and setup and hold repaired at both corners
$(foreach level,$(LEVELS),cts-$(level)): cts-%: place-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/cts --log $(BUILD)/$*/cts.log \
	  --file $(BUILD)/$*/stamps/place $(foreach file,$(CTS_SCRIPTS) $(CTS_SCRIPTS_$*),--file $(file)) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-cts-$*

run-cts-%:
	$(call ORFS,$*) do-cts
	$(call ROUTER_SCRIPT,$*,flow/scripts/write_def.tcl,$(BUILD)/$*/results/4_cts.odb,DEF=$(BUILD)/$*/def/4_cts.def)

# Global route, which stops on overflow or on setup far from met
$(foreach level,$(LEVELS),grt-$(level)): grt-%: cts-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/grt --log $(BUILD)/$*/grt.log \
	  --file $(BUILD)/$*/stamps/cts $(foreach file,$(ROUTE_SCRIPTS) $(ROUTE_SCRIPTS_$*),--file $(file)) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-grt-$*

run-grt-%:
	$(call ORFS,$*) do-grt

# Detailed route with antenna repair, then filler cells
$(foreach level,$(LEVELS),route-$(level)): route-%: grt-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/route --log $(BUILD)/$*/route.log \
	  --file $(BUILD)/$*/stamps/grt -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-route-$*

run-route-%:
	$(call ORFS,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database: a buffer back on each data port that timing repair left bare, and
# the changes that the partitions' clock pins need on the routed wires, with only the new cells
# legalized and the touched nets routed again
ECO_PORT_BUFFER := BUFx2_ASAP7_75t_R
$(foreach level,$(LEVELS),eco-$(level)): eco-%: route-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/eco --log $(BUILD)/$*/eco.log \
	  --file $(BUILD)/$*/stamps/route --file flow/scripts/eco_ports.tcl --file flow/scripts/eco_clock.tcl \
	  --file flow/scripts/clock_balance.tcl --file tools/eco_timing.tcl \
	  --file flow/$*/config.mk --value "$(ECO_PORT_BUFFER)" -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-eco-$*

run-eco-%:
	$(call ORFS,$*) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_ports.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_PORT_BUFFER=$(ECO_PORT_BUFFER)

# Final database, DEF, netlist and GDS, copied to build/LEVEL/final, with a picture
$(foreach level,$(LEVELS),gds-$(level)): gds-%: eco-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/gds --log $(BUILD)/$*/gds.log \
	  --file $(BUILD)/$*/stamps/eco $(foreach file,$(FINAL_SCRIPTS) $(FINAL_INPUTS_$*),--file $(file)) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-gds-$*

run-gds-%:
	$(call ORFS,$*) do-finish do-gds
	mkdir -p $(BUILD)/$*/final
	cp $(BUILD)/$*/results/6_final.def $(BUILD)/$*/final/$*.def
	cp $(BUILD)/$*/results/6_final.gds $(BUILD)/$*/final/$*.gds
	cp $(BUILD)/$*/results/6_final.odb $(BUILD)/$*/final/$*.odb
	cp $(BUILD)/$*/results/6_final.v $(BUILD)/$*/final/$*.v
	cp $(BUILD)/$*/results/6_final.sdc $(BUILD)/$*/final/$*.sdc
	$(if $(filter iecc_top,$*),$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-eco-layouts)
	cd $(PROJECT_DIR) && $(PYTHON) scripts/count_cells.py --config flow/$*/config.mk $(BUILD)/$*/final/$*.v
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk final-picture-$*

# Abstracts of a final level: one session a corner. A partition's serve the top, and the top's,
# which time the partitions by their own views of the same corner, serve the hand-off.
$(foreach level,$(LEVELS),views-$(level)): views-%: gds-%
	cd $(PROJECT_DIR) && $(STAMP) $(BUILD)/$*/stamps/views --log $(BUILD)/$*/views.log \
	  --file $(BUILD)/$*/stamps/gds --file flow/scripts/write_views.tcl \
	  $(foreach box,$(BOXES_$*),--file $(BUILD)/$(box)/stamps/views) -- \
	  $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-views-$*

# Libraries of one level at one corner: $(call VIEW_LIBS,LEVEL,CORNER)
VIEW_CELL_LIBS_slow = $(SLOW_LIBS)
VIEW_CELL_LIBS_fast = $(FAST_LIBS)
VIEW_CELL_LIBS_typical = $(TYPICAL_LIBS)
VIEW_LIBS = $(VIEW_CELL_LIBS_$(2)) $(foreach macro,$(MACROS_$(1)),$(LIBRARY_DIR)/$(macro).lib) \
  $(foreach box,$(BOXES_$(1)),$(BUILD)/$(box)/views/$(box)_$(2).lib)

run-views-%:
	$(call ROUTER_SCRIPT,$*,flow/scripts/write_views.tcl,$(BUILD)/$*/final/$*.odb,\
	  CORNER=slow FLOW_HOME=$(FLOW_HOME) VIEW_LIBS="$(call VIEW_LIBS,$*,slow)")
	$(call ROUTER_SCRIPT,$*,flow/scripts/write_views.tcl,$(BUILD)/$*/final/$*.odb,\
	  CORNER=fast FLOW_HOME=$(FLOW_HOME) VIEW_LIBS="$(call VIEW_LIBS,$*,fast)")
	$(call ROUTER_SCRIPT,$*,flow/scripts/write_views.tcl,$(BUILD)/$*/final/$*.odb,\
	  CORNER=typical FLOW_HOME=$(FLOW_HOME) VIEW_LIBS="$(call VIEW_LIBS,$*,typical)")

floorplan-iecc_top: $(foreach partition,$(PARTITIONS),views-$(partition))
FINAL_INPUTS_iecc_top := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/stamps/gds)

# Whole sign-off of one level; run one at a time, because each takes most of the memory. The
# run renews the level's row of main figures in runs/signoff.csv, which is committed. With
# SIGNOFF_BARS=--release it judges the release bars instead and compares its figures with the
# committed rows, which it leaves as they are.
SIGNOFF_BARS ?= --record
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: gds-%
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) --out $(BUILD)/signoff/$*

# Placement checks against the floorplan and scan targets
$(foreach level,$(LEVELS),check-$(level)): check-%: place-%
	cd $(PROJECT_DIR) && $(PYTHON) scripts/check_floorplan.py --level $* --def $(BUILD)/$*/def/3_place.def

# Pictures of the placed level
$(foreach level,$(LEVELS),picture-$(level)): picture-%: place-%
	cd $(PROJECT_DIR) && DEF=$(BUILD)/$*/def/3_place.def IMAGE=$(BUILD)/$*/$*_place.png \
	  LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(foreach macro,$(MACROS_$*),$(LEF_DIR)/$(macro).lef) \
	    $(foreach box,$(BOXES_$*),$(BUILD)/$(box)/views/$(box).lef)" \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

# Picture of the routed top for the README, 800 pixels wide
readme-picture: gds-iecc_top
	cd $(PROJECT_DIR) && DEF=$(BUILD)/iecc_top/final/iecc_top.def IMAGE=doc/images/iecc_top.png SHOW_ROUTING=1 IMAGE_SIZE=800 \
	  LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(foreach box,$(BOXES_iecc_top),$(BUILD)/$(box)/views/$(box).lef)" \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

final-picture-%:
	cd $(PROJECT_DIR) && DEF=$(BUILD)/$*/final/$*.def IMAGE=$(BUILD)/$*/$*_final.png SHOW_ROUTING=1 \
	  LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(foreach macro,$(MACROS_$*),$(LEF_DIR)/$(macro).lef) \
	    $(foreach box,$(BOXES_$*),$(BUILD)/$(box)/views/$(box).lef)" \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

include $(PROJECT_DIR)/flow/flat.mk
include $(PROJECT_DIR)/flow/eco.mk
