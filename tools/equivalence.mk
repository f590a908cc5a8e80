# Equivalence of the placed partitions with the RTL

ifndef EQUIVALENCE_RULES
EQUIVALENCE_RULES := 1
including_goal := $(.DEFAULT_GOAL)

EQUIVALENCE_LEVELS := iecc_slice iecc_check_cache
EQUIVALENCE_THREADS := 8
EQUIVALENCE_WALL_S := 900
EQUIVALENCE_CLOCKS := clk
EQUIVALENCE_RESET := rst_n
EQUIVALENCE_RESET_CYCLES := 2
EQUIVALENCE_JOB = $(PROJECT_DIR)/tools/equivalence.yaml

empty :=
comma := ,
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# Libraries of a level, macros last because the first sets the units
equivalence_libraries = $(SLOW_LIBS) $(foreach macro,$(MACROS_$(1)),$(LIBRARY_DIR)/$(macro).lib)

# Reference of a level: the RTL as word-level cells, with the macros as boxes of their Liberty.
# Leave out the scan outputs, because the RTL ties them low until the chains are stitched.
define EQUIVALENCE_REFERENCE
$(SYNTHESIS_EXE) ref --top $(1) $(foreach library,$(call equivalence_libraries,$(1)),--lib $(library)) \
  --remove-port scan_out --findings $(2)/findings.txt -o $(2)/reference.v $(RTL_$(1))
endef

# Synthesis of a level as the flow runs it, keeping the stages that guide the checker
define EQUIVALENCE_STAGES
SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_MACRO_LIBS="$(foreach macro,$(MACROS_$(1)),$(LIBRARY_DIR)/$(macro).lib)" \
  SYNTH_LEFS="$(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)" \
  SYNTH_BLACKBOXES="$(BOXES_$(1))" TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)' SIGNOFF_MODE=flow \
  $(SYNTHESIS_EXE) $(PROJECT_DIR)/tools/synth_stages.tcl $(2)/stages $(1) $(2)/synth constraints/$(1).sdc $(RTL_$(1))
endef

# Job of a level in the folder given
define EQUIVALENCE_JOB_FILE
sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$(call quoted_list,$(call equivalence_libraries,$(1)))|" \
  -e "s|@CLOCKS@|$(call quoted_list,$(EQUIVALENCE_CLOCKS))|" \
  -e 's|@RESET@|$(EQUIVALENCE_RESET)|' -e 's|@RESET_CYCLES@|$(EQUIVALENCE_RESET_CYCLES)|' \
  -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@WALL_S@|$(EQUIVALENCE_WALL_S)|' \
  $(EQUIVALENCE_JOB) > $(2)/job.yaml
endef

# Run the checker in its folder, which must be a real path with the inputs one folder below,
# and compare its exit with the one expected. Only 0 is a proof: 1 is a difference and 2 no answer.
define EQUIVALENCE_RUN
cd $(1) && start=$$(date +%s) && status=0 && \
  { $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && \
  { grep -h -E 'Found difference for|Verdict:' run.log | sed -E 's/^.*(Found|Verdict)/equiv: $(2): \1/' | cut -c1-600 || true; } && \
  echo "equiv: $(2) ended with exit $$status after $$(( $$(date +%s) - start )) s, exit $(3) expected" && \
  test $$status -eq $(3)
endef

.PHONY: equiv
.PHONY: $(foreach level,$(EQUIVALENCE_LEVELS),equiv-inputs-$(level) equiv-$(level) equiv-fault-$(level))

equiv: $(foreach level,$(EQUIVALENCE_LEVELS),equiv-$(level))

# Write the placed netlist, with the chains stitched, the reference, the stages and the job
$(foreach level,$(EQUIVALENCE_LEVELS),equiv-inputs-$(level)): equiv-inputs-%: place-%
	@echo "equiv: writing the placed netlist, the reference and the stages of $*"
	cd $(PROJECT_DIR) && rm -rf $(BUILD)/$*/equiv && mkdir -p $(BUILD)/$*/equiv/in
	$(call ROUTER_SCRIPT,$*,scripts/equiv_netlist.tcl,$(BUILD)/$*/results/3_place.odb,\
	  NETLIST=$(BUILD)/$*/equiv/in/placed.v) > $(BUILD)/$*/equiv/netlist.log 2>&1 \
	  || { cat $(BUILD)/$*/equiv/netlist.log; exit 1; }
	grep -h 'Equivalence netlist' $(PROJECT_DIR)/$(BUILD)/$*/equiv/netlist.log
	cd $(PROJECT_DIR) && $(call EQUIVALENCE_REFERENCE,$*,$(BUILD)/$*/equiv/in) \
	  > $(BUILD)/$*/equiv/reference.log 2>&1 || { cat $(BUILD)/$*/equiv/reference.log; exit 1; }
	cd $(PROJECT_DIR) && mkdir -p $(BUILD)/$*/equiv/synth && $(call EQUIVALENCE_STAGES,$*,$(BUILD)/$*/equiv) \
	  > $(BUILD)/$*/equiv/stages.log 2>&1 || { cat $(BUILD)/$*/equiv/stages.log; exit 1; }
	cd $(PROJECT_DIR) && if cmp -s $(BUILD)/$*/equiv/synth/$*.v $(BUILD)/$*/synth/$*.v; then \
	  echo "equiv: the stages come from a synthesis equal to the flow's"; \
	  else echo "equiv: the stages come from a synthesis that differs from the flow's, so they only guide"; fi
	cd $(PROJECT_DIR) && $(call EQUIVALENCE_JOB_FILE,$*,$(BUILD)/$*/equiv)

# Prove the placed netlist equal to the RTL
$(foreach level,$(EQUIVALENCE_LEVELS),equiv-$(level)): equiv-%: equiv-inputs-%
	@echo "equiv: checking $* with $(EQUIVALENCE_THREADS) threads and $(EQUIVALENCE_WALL_S) s"
	$(call EQUIVALENCE_RUN,$$(cd $(PROJECT_DIR)/$(BUILD)/$*/equiv && pwd -P),$*,0) \
	  || { cd $(PROJECT_DIR) && $(PYTHON) scripts/open_item.py equiv_$*; }

# Change one gate of the placed netlist and expect the checker to find the difference
$(foreach level,$(EQUIVALENCE_LEVELS),equiv-fault-$(level)): equiv-fault-%: equiv-inputs-%
	@echo "equiv: changing one gate of the placed netlist of $*"
	cd $(PROJECT_DIR) && rm -rf $(BUILD)/$*/equiv/fault && mkdir -p $(BUILD)/$*/equiv/fault/in
	cd $(PROJECT_DIR)/$(BUILD)/$*/equiv && cp -r job.yaml stages fault/ && cp in/reference.v in/reference.v.boxes fault/in/
	cd $(PROJECT_DIR) && $(PYTHON) tests/cases/equiv_gate_change.py \
	  $(BUILD)/$*/equiv/in/placed.v $(BUILD)/$*/equiv/fault/in/placed.v
	$(call EQUIVALENCE_RUN,$$(cd $(PROJECT_DIR)/$(BUILD)/$*/equiv/fault && pwd -P),$* with one gate changed,1)

.DEFAULT_GOAL := $(including_goal)

endif
