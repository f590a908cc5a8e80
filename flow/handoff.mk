# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_READ := $(BUILD)/handoff_read
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow fast typical
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_FILES :=
HANDOFF_ENTRIES :=

# Flow rules and these, for a sub-make whose router sessions run at the pinned thread count
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk -f $(PROJECT_DIR)/flow/handoff.mk \
  FLOW_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-files handoff-manifest handoff-read

# Bring every level's layout and views up to date by their stamps, then copy and write the views
handoff:
	$(HANDOFF_MAKE) $(foreach level,$(LEVELS),views-$(level))
	$(HANDOFF_MAKE) handoff-files
	$(HANDOFF_MAKE) handoff-manifest

# Copy a built file: $(call HANDOFF_COPY,NAME,SOURCE,PREREQUISITE,TARGET). The copy replaces the
# hand-off file and never writes into the source, which may be a link into a released build.
define HANDOFF_COPY
$(HANDOFF)/$(1): $(3)
	mkdir -p $$(@D)
	cp $(2) $$@.part && mv -f $$@.part $$@
HANDOFF_FILES += $(HANDOFF)/$(1)
HANDOFF_ENTRIES += $(1)=$(4)
endef

# GDS of the top, merged with both partitions
$(eval $(call HANDOFF_COPY,gds/iecc_top.gds,$(BUILD)/iecc_top/final/iecc_top.gds,$(BUILD)/iecc_top/stamps/gds,gds-iecc_top))

# Abstracts and timing models, written one corner a session
$(foreach level,$(LEVELS),\
  $(eval $(call HANDOFF_COPY,lef/$(level).lef,$(BUILD)/$(level)/views/$(level).lef,$(BUILD)/$(level)/stamps/views,views-$(level)))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call HANDOFF_COPY,lib/$(level)_$(corner).lib,$(BUILD)/$(level)/views/$(level)_$(corner).lib,\
      $(BUILD)/$(level)/stamps/views,views-$(level)))))

# Netlists of the final layouts
$(foreach level,$(LEVELS),\
  $(eval $(call HANDOFF_COPY,netlist/$(level).v,$(BUILD)/$(level)/final/$(level).v,$(BUILD)/$(level)/stamps/gds,gds-$(level))))

# Parasitics of the flat extraction. The slices share one layout, so one file serves every slice instance.
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(eval $(call HANDOFF_COPY,spef/$(level)_$(corner).spef,$(FLAT_SPEF_DIR)/$(level)_$(corner).spef,\
    $(FLAT_SPEF_DIR)/$(level)_$(corner).spef,$(FLAT_SPEF_DIR)/$(level)_$(corner).spef))))

# Flat netlist of both levels, linked as the flat timing links them
$(HANDOFF)/netlist/iecc_top_flat.v: $(FLAT_STAMPS) flow/scripts/write_flat_netlist.tcl flow/scripts/flat_load.tcl
	mkdir -p $(@D)
	$(call ROUTER_SCRIPT,iecc_top,flow/scripts/write_flat_netlist.tcl,none,\
	  FLAT_TOP=iecc_top FLAT_LIBS="$(FLAT_LIBS_slow)" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS= \
	  FLAT_NETLIST=$@.part)
	mv -f $@.part $@
HANDOFF_FILES += $(HANDOFF)/netlist/iecc_top_flat.v
HANDOFF_ENTRIES += netlist/iecc_top_flat.v=$(HANDOFF)/netlist/iecc_top_flat.v

# Constraints of one mode as sign-off reads them on the routed level, with the pins in the
# functional session: $(call HANDOFF_MODE,LEVEL,MODE)
define HANDOFF_MODE
$(HANDOFF)/sdc/$(1)_$(2).sdc: $(BUILD)/$(1)/stamps/views $(FLAT_SPEF_DIR)/$(1)_slow.spef $(SDC_FILES_$(1)) \
  flow/scripts/write_constraints.tcl
	mkdir -p $(HANDOFF)/sdc $(HANDOFF)/pins
	$$(call ROUTER_SCRIPT,$(1),flow/scripts/write_constraints.tcl,$(BUILD)/$(1)/final/$(1).odb,\
	  SIGNOFF_MODE=$(2) VIEW_LIBS="$$(call VIEW_LIBS,$(1),slow)" SPEF=$(FLAT_SPEF_DIR)/$(1)_slow.spef \
	  SDC=$$@.part $(if $(filter func,$(2)),PINS=$(HANDOFF)/pins/$(1)_pins.csv.part))
	mv -f $$@.part $$@
	$(if $(filter func,$(2)),mv -f $(HANDOFF)/pins/$(1)_pins.csv.part $(HANDOFF)/pins/$(1)_pins.csv)
HANDOFF_FILES += $(HANDOFF)/sdc/$(1)_$(2).sdc
HANDOFF_ENTRIES += sdc/$(1)_$(2).sdc=$(HANDOFF)/sdc/$(1)_$(2).sdc
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_MODE,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(HANDOFF)/pins/$(level)_pins.csv): $(HANDOFF)/pins/%_pins.csv: $(HANDOFF)/sdc/%_func.sdc
HANDOFF_FILES += $(foreach level,$(LEVELS),$(HANDOFF)/pins/$(level)_pins.csv)
HANDOFF_ENTRIES += $(foreach level,$(LEVELS),pins/$(level)_pins.csv=$(HANDOFF)/sdc/$(level)_func.sdc)

# Port budgets by mode and the pin map by edge
$(HANDOFF)/budgets/%_budgets.csv $(HANDOFF)/pins/%_pin_map.csv: $(HANDOFF)/pins/%_pins.csv \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/%_$(mode).sdc) scripts/handoff.py
	$(PYTHON) scripts/handoff.py tables --level $* --pins $(HANDOFF)/pins/$*_pins.csv \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF)/sdc/$*_$(mode).sdc) \
	  --budgets $(HANDOFF)/budgets/$*_budgets.csv --pin-map $(HANDOFF)/pins/$*_pin_map.csv
HANDOFF_FILES += $(foreach level,$(LEVELS),$(HANDOFF)/budgets/$(level)_budgets.csv $(HANDOFF)/pins/$(level)_pin_map.csv)
HANDOFF_ENTRIES += $(foreach level,$(LEVELS),budgets/$(level)_budgets.csv=$(HANDOFF)/budgets/$(level)_budgets.csv \
  pins/$(level)_pin_map.csv=$(HANDOFF)/pins/$(level)_pin_map.csv)

handoff-files: $(HANDOFF_FILES)

# List every file with the commit and the target that wrote it
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)
handoff-manifest:
	cd $(PROJECT_DIR) && $(PYTHON) scripts/handoff.py manifest --root $(HANDOFF) --commit $(HANDOFF_COMMIT) \
	  $(foreach entry,$(HANDOFF_ENTRIES),--entry $(entry)) --manifest $(HANDOFF)/MANIFEST.csv

# Read back each level from its netlist, parasitics and constraints, with the partitions as their
# hand-off models at the top: $(call HANDOFF_READ_LEVEL,LEVEL,CORNER,MODE)
HANDOFF_READ_LIBS = $(VIEW_CELL_LIBS_$(2)) $(foreach macro,$(MACROS_$(1)),$(LIBRARY_DIR)/$(macro).lib) \
  $(foreach box,$(BOXES_$(1)),$(HANDOFF)/lib/$(box)_$(2).lib)
define HANDOFF_READ_LEVEL
$(HANDOFF_READ)/$(1)_$(2)_$(3).rpt: flow/scripts/read_level.tcl $(HANDOFF)/netlist/$(1).v \
  $(HANDOFF)/spef/$(1)_$(2).spef $(HANDOFF)/sdc/$(1)_$(3).sdc $(foreach box,$(BOXES_$(1)),$(HANDOFF)/lib/$(box)_$(2).lib)
	mkdir -p $(HANDOFF_READ)
	$$(call ROUTER_SCRIPT,$(1),flow/scripts/read_level.tcl,none,CORNER=$(2) SIGNOFF_MODE=$(3) \
	  READ_LIBS="$$(call HANDOFF_READ_LIBS,$(1),$(2))" NETLIST=$(HANDOFF)/netlist/$(1).v \
	  SPEF=$(HANDOFF)/spef/$(1)_$(2).spef SDC=$(HANDOFF)/sdc/$(1)_$(3).sdc REPORT=$$@.part)
	mv -f $$@.part $$@
HANDOFF_READ_REPORTS += $(HANDOFF_READ)/$(1)_$(2)_$(3).rpt
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call HANDOFF_READ_LEVEL,$(level),$(corner),$(mode))))))

# Read back the flat netlist with every level's parasitics, as the flat timing reads its levels
HANDOFF_SPEFS = top $(HANDOFF)/spef/iecc_top_$(1).spef \
  $(foreach partition,$(PARTITIONS),$(foreach instance,$(FLAT_INSTANCES_$(partition)),\
    $(instance) $(HANDOFF)/spef/$(partition)_$(1).spef))
define HANDOFF_READ_FLAT
$(HANDOFF_READ)/flat_$(1)_$(2).rpt: flow/scripts/flat_timing.tcl $(FLAT_SCRIPTS) $(HANDOFF)/netlist/iecc_top_flat.v \
  $(foreach level,$(LEVELS),$(HANDOFF)/spef/$(level)_$(1).spef)
	mkdir -p $(HANDOFF_READ)
	$$(call ROUTER_SCRIPT,iecc_top,flow/scripts/flat_timing.tcl,none,\
	  CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_TOP=iecc_top FLAT_LIBS="$$(FLAT_LIBS_$(1))" \
	  FLAT_NETLISTS=$(HANDOFF)/netlist/iecc_top_flat.v FLAT_SPEFS="$$(call HANDOFF_SPEFS,$(1))" FLAT_REPORT=$$@.part)
	mv -f $$@.part $$@
HANDOFF_READ_FLAT_REPORTS += $(HANDOFF_READ)/flat_$(1)_$(2).rpt
endef
$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_READ_FLAT,$(corner),$(mode)))))

# Read back the abstracts and one corner's models of every level in a trial top level of the SoC,
# from the kit's files and the hand-off alone
TRIAL_EXE ?= openroad
$(HANDOFF_READ)/trial_%.rpt: flow/scripts/read_trial_top.tcl $(foreach level,$(LEVELS),$(HANDOFF)/lef/$(level).lef \
  $(HANDOFF)/lib/$(level)_%.lib)
	mkdir -p $(HANDOFF_READ)/trial_$*
	cd $(PROJECT_DIR) && CORNER=$* HANDOFF=$(HANDOFF) WORK=$(HANDOFF_READ)/trial_$* REPORT=$@.part \
	  TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" READ_LIBS="$(VIEW_CELL_LIBS_$*)" \
	  $(TRIAL_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/scripts/read_trial_top.tcl
	mv -f $@.part $@
HANDOFF_READ_REPORTS += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READ)/trial_$(corner).rpt)

# Read back the GDS against the abstracts
GDS_READ_EXE ?= klayout
$(HANDOFF_READ)/gds.rpt: scripts/read_gds.py $(HANDOFF)/gds/iecc_top.gds $(foreach level,$(LEVELS),$(HANDOFF)/lef/$(level).lef)
	mkdir -p $(HANDOFF_READ)
	cd $(PROJECT_DIR) && $(GDS_READ_EXE) -b -r scripts/read_gds.py -rd gds=$(HANDOFF)/gds/iecc_top.gds \
	  -rd lefs="$(foreach level,$(LEVELS),$(HANDOFF)/lef/$(level).lef)" -rd report=$@.part
	mv -f $@.part $@
HANDOFF_READ_REPORTS += $(HANDOFF_READ)/gds.rpt

handoff-read:
	$(HANDOFF_MAKE) $(HANDOFF_READ_REPORTS) $(HANDOFF_READ_FLAT_REPORTS)
	cd $(PROJECT_DIR) && $(PYTHON) scripts/flat_report.py --pending /dev/null timing --key handoff_flat \
	  $(foreach report,$(HANDOFF_READ_FLAT_REPORTS),--report $(report))
	cd $(PROJECT_DIR) && $(PYTHON) scripts/handoff.py read $(foreach report,$(HANDOFF_READ_REPORTS),--report $(report))
