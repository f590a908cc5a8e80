# ECOs on the released top
#
# The RTL at the head is the latest revision. Each ECO of a release keeps its RTL change as a
# patch from the released RTL to the head's, and the top's layout is built from the head's RTL
# with those patches taken back out, so that it is the released layout. The top's final stage
# then makes the ECOs on it in order; build/iecc_top/final holds the top as shipped, and each
# ECO's start, the layout before it, stays in build/eco/NAME/start for the frozen check.

# Release 1.2 is a new layout of the top and carries no ECO yet. The files of release 1.1's ECO
# (hash_reset) stay as the pattern for the next one.
TOP_ECOS :=
RELEASE_SOURCE := $(BUILD)/release
SYNTH_SOURCES_iecc_top = $(patsubst rtl/%,$(RELEASE_SOURCE)/rtl/%,$(RTL_iecc_top))
ECO_THREADS := 4
ECO ?= $(lastword $(TOP_ECOS))
ECO_LEVEL := iecc_top
ECO_WORK = $(BUILD)/eco/$(ECO)
ECO_FILES := odb def gds v sdc

# The flow's folders of one ECO, which replace the level's own
ECO_FLOW = $(call ORFS,$(ECO_LEVEL)) WORK_HOME=$(PROJECT_DIR)/$(ECO_WORK) \
  RESULTS_DIR=$(PROJECT_DIR)/$(ECO_WORK)/results LOG_DIR=$(PROJECT_DIR)/$(ECO_WORK)/logs \
  REPORTS_DIR=$(PROJECT_DIR)/$(ECO_WORK)/reports OBJECTS_DIR=$(PROJECT_DIR)/$(ECO_WORK)/objects \
  NUM_CORES=$(ECO_THREADS)

.PHONY: release-rtl eco eco-synth eco-layout eco-signoff eco-trial $(addprefix eco-synth-,$(TOP_ECOS))

# Take the patches back out of a copy of the head's RTL, the newest first
release-rtl:
	rm -rf $(RELEASE_SOURCE) && mkdir -p $(RELEASE_SOURCE) && cp -r rtl $(RELEASE_SOURCE)/rtl
	$(foreach eco,$(call reverse_words,$(TOP_ECOS)),\
	  patch -R -p1 --batch --silent -d $(RELEASE_SOURCE) < eco/$(eco).patch &&) true
	@echo "release-rtl: the released RTL is in $(RELEASE_SOURCE)/rtl"
reverse_words = $(if $(1),$(call reverse_words,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

# Synthesize the RTL after each ECO, the head's for the last; its netlist is the ECO's
# synthesis netlist in sign-off and the reference for its gate-level change
$(addprefix eco-synth-,$(TOP_ECOS)): eco-synth-%:
	$(call SYNTH_RUN,iecc_top,$(BUILD)/eco/$*,$(RTL_iecc_top))
eco-synth: $(addprefix eco-synth-,$(TOP_ECOS))

# Make one ECO on the layout in build/iecc_top/final, which becomes its start, and leave the
# result in its own final folder. The gate-level change comes from comparing the registers'
# next-state cones of the start's netlist with the ECO's synthesis.
run-eco-layout:
	rm -rf $(ECO_WORK)/start $(ECO_WORK)/results $(ECO_WORK)/final $(ECO_WORK)/logs $(ECO_WORK)/reports
	mkdir -p $(ECO_WORK)/start $(ECO_WORK)/results $(ECO_WORK)/reports
	$(foreach suffix,$(ECO_FILES),cp $(BUILD)/$(ECO_LEVEL)/final/$(ECO_LEVEL).$(suffix) $(ECO_WORK)/start/ &&) true
	cp $(ECO_WORK)/start/$(ECO_LEVEL).odb $(ECO_WORK)/results/5_3_fillcell.odb
	cp $(ECO_WORK)/start/$(ECO_LEVEL).sdc $(ECO_WORK)/results/5_route.sdc
	cp $(BUILD)/$(ECO_LEVEL)/results/1_synth.sdc $(ECO_WORK)/results/1_synth.sdc
	cp $(BUILD)/$(ECO_LEVEL)/results/6_final.spef $(ECO_WORK)/start/$(ECO_LEVEL).spef
	cd $(PROJECT_DIR) && $(PYTHON) scripts/eco_cones.py --released $(ECO_WORK)/start/$(ECO_LEVEL).v \
	  --patched $(ECO_WORK)/synth/$(ECO_LEVEL).v --liberty $(LIBRARY_DIR) \
	  $(foreach box,$(BOXES_$(ECO_LEVEL)),--box-lef $(BUILD)/$(box)/views/$(box).lef) \
	  --scope $(ECO_SCOPE_$(ECO)) --batches 32 --def $(ECO_WORK)/start/$(ECO_LEVEL).def \
	  --top-layer $(ECO_TOP_LAYER) --out $(ECO_WORK)/reports/changes.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_$(ECO).tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_CHANGES=$(PROJECT_DIR)/$(ECO_WORK)/reports/changes.tcl ECO_START_SPEF=$(PROJECT_DIR)/$(ECO_WORK)/start/$(ECO_LEVEL).spef \
	  ECO_WIRE_DELAY=$(ECO_WIRE_DELAY) ECO_SLACK_MARGIN=$(ECO_SLACK_MARGIN) ECO_TOP_LAYER=$(ECO_TOP_LAYER)
	$(ECO_FLOW) do-finish do-gds
	mkdir -p $(ECO_WORK)/final
	$(foreach suffix,$(ECO_FILES),cp $(ECO_WORK)/results/6_final.$(suffix) $(ECO_WORK)/final/$(ECO_LEVEL).$(suffix) &&) true
	$(foreach suffix,$(ECO_FILES),cp $(ECO_WORK)/final/$(ECO_LEVEL).$(suffix) $(BUILD)/$(ECO_LEVEL)/final/ &&) true

# The registers that each ECO may change
ECO_SCOPE_hash_reset := u_config.

# A spare is judged by the setup slack of the nets it joins, less about 3 ps for each micron of
# wire that it adds at the slow corner (a fanout-of-one net on M2 to M5), and must keep 100 ps
ECO_WIRE_DELAY := 3.0

# Nets routed again keep to M1 to M5, so that the masks of M6 and above stay as released
ECO_TOP_LAYER := 5
ECO_SLACK_MARGIN := 100

# Every ECO of the top in order, on the released layout just finished
run-eco-layouts:
	$(foreach eco,$(TOP_ECOS),$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk run-eco-layout ECO=$(eco) &&) true

# Inputs of the top's final stage that the ECOs add
FINAL_INPUTS_iecc_top += $(foreach eco,$(TOP_ECOS),eco/$(eco).patch flow/scripts/eco_$(eco).tcl \
  $(BUILD)/eco/$(eco)/stamps/synth) scripts/eco_cones.py
gds-iecc_top: eco-synth

# The top as shipped, then its sign-off, which holds it to the start of the last ECO
eco: gds-iecc_top
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk eco-signoff

eco-signoff:
	$(SIGNOFF) run signoff/iecc_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/iecc_top

# Picture of the configuration unit's corner of the band with the nets that the ECO routed again
ECO_PICTURE_AREA_hash_reset := 40 125 175 170
eco-picture:
	cd $(PROJECT_DIR) && DEF=$(BUILD)/iecc_top/final/iecc_top.def IMAGE=doc/images/iecc_top_$(ECO).png \
	  IMAGE_SIZE=1200 IMAGE_AREA="$(ECO_PICTURE_AREA_$(ECO))" \
	  HIGHLIGHT_NETS="$$(sed -n 's/^ECO: routing again [0-9]* nets: //p' $(ECO_WORK)/logs/5_4_eco.log | tr -d ',')" \
	  LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(foreach box,$(BOXES_iecc_top),$(BUILD)/$(box)/views/$(box).lef)" \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -no_splash -exit flow/scripts/picture.tcl

# Trial of the ECO procedure on the current flow: build the top with release 1.1's ECO taken
# back out, make that ECO again on the routed layout, and judge the result by the frozen,
# equivalence and slack checks. It replaces the top's layout in this build folder, so run it
# in a build folder of its own.
ECO_TRIAL := hash_reset
eco-trial:
	$(MAKE) --no-print-directory gds-iecc_top TOP_ECOS=$(ECO_TRIAL)
	cd $(PROJECT_DIR) && $(SIGNOFF) run signoff/iecc_top_eco_trial.toml -j $(SIGNOFF_JOBS) \
	  --only frozen,equiv,slack --out $(BUILD)/signoff/eco_trial
