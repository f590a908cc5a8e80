# ECOs on the released database

ECO ?=
ECO_LEVEL ?= iecc_top
ECO_WORK = $(BUILD)/eco/$(ECO)
ECO_PATCH ?= eco/$(ECO).patch
ECO_SCRIPT ?= flow/scripts/eco_$(ECO).tcl
ECO_CONFIG ?= signoff/eco_$(ECO).toml
ECO_FILES := odb def gds v sdc
ECO_THREADS := 4

# The flow's folders of one ECO, which replace the level's own
ECO_FLOW = $(call ORFS,$(ECO_LEVEL)) WORK_HOME=$(PROJECT_DIR)/$(ECO_WORK) \
  RESULTS_DIR=$(PROJECT_DIR)/$(ECO_WORK)/results LOG_DIR=$(PROJECT_DIR)/$(ECO_WORK)/logs \
  REPORTS_DIR=$(PROJECT_DIR)/$(ECO_WORK)/reports OBJECTS_DIR=$(PROJECT_DIR)/$(ECO_WORK)/objects \
  NUM_CORES=$(ECO_THREADS)

.PHONY: eco eco-name eco-source eco-synth eco-start eco-run eco-gds eco-signoff

eco-name:
	@test -n "$(ECO)" || { echo "eco: name the ECO with ECO=NAME"; exit 1; }
	@echo "eco: $(ECO) on $(ECO_LEVEL) in $(ECO_WORK)"

# Export the committed checkout and apply the ECO's patch to that copy alone
eco-source: eco-name
	rm -rf $(ECO_WORK)/source
	mkdir -p $(ECO_WORK)/source
	git archive HEAD | tar -x -C $(ECO_WORK)/source
	if [ -f $(ECO_PATCH) ]; then patch -p1 --batch --forward -d $(ECO_WORK)/source < $(ECO_PATCH); \
	  else echo "eco: no $(ECO_PATCH), so the copy holds the frozen source"; fi

# Synthesize the patched level in the copy; its netlist is the ECO's synthesis netlist in sign-off
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_WORK)/source synth-$(ECO_LEVEL) FLOW_THREADS=$(ECO_THREADS)

# Take the start from the released layout, which the stamps rebuild only if the frozen inputs moved.
# The start stays untouched for the frozen check, and the flow's ECO stage loads a copy of it.
eco-start: eco-name gds-$(ECO_LEVEL)
	rm -rf $(ECO_WORK)/start $(ECO_WORK)/results $(ECO_WORK)/final
	mkdir -p $(ECO_WORK)/start $(ECO_WORK)/results
	$(foreach suffix,$(ECO_FILES),cp $(BUILD)/$(ECO_LEVEL)/final/$(ECO_LEVEL).$(suffix) $(ECO_WORK)/start/ &&) true
	cp $(ECO_WORK)/start/$(ECO_LEVEL).odb $(ECO_WORK)/results/5_3_fillcell.odb
	cp $(ECO_WORK)/start/$(ECO_LEVEL).sdc $(ECO_WORK)/results/5_route.sdc

# Run the ECO's script on the start, writing the routed database of the flow's ECO stage. A
# patched ECO is synthesized first, since its script takes the changed cones from that netlist.
eco-run: eco-start $(if $(wildcard $(ECO_PATCH)),eco-synth)
	@test -f $(ECO_SCRIPT) || { echo "eco: no script $(ECO_SCRIPT)"; exit 1; }
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SYNTH=$(PROJECT_DIR)/$(ECO_WORK)/source/build/$(ECO_LEVEL)/synth/$(ECO_LEVEL).v

# Finish the ECO's database and GDS as the level's own
eco-gds: eco-run
	$(ECO_FLOW) do-finish do-gds
	mkdir -p $(ECO_WORK)/final
	$(foreach suffix,$(ECO_FILES),cp $(ECO_WORK)/results/6_final.$(suffix) $(ECO_WORK)/final/$(ECO_LEVEL).$(suffix) &&) true

# Sign off the ECO by its own configuration
eco-signoff: eco-name
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_$(ECO)

eco: eco-gds
	$(MAKE) --no-print-directory eco-signoff
