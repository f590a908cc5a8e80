# Flat timing and clock of both levels

FLAT_WORK ?= $(BUILD)/work_flat
FLAT_SPEF_DIR = $(FLAT_WORK)/spef
FLAT_REPORTS ?= $(FLAT_WORK)/reports
FLAT_RUN ?= unnamed
FLAT_PENDING ?= signoff/pending
FLAT_MAX_INSERTION ?= 595
FLAT_MAX_SKEW ?= 100
FLAT_MIN_MARGIN ?= 20
FLAT_MINIMUMS := constraints/port_minimums.tcl
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_INSTANCES_iecc_slice := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_INSTANCES_iecc_check_cache := u_check_cache

# A bad input of the fault targets replaces some of the settings above
ifdef FLAT_CASE
include $(PROJECT_DIR)/$(FLAT_CASE)
endif

FLAT_MACRO_LIBS = $(foreach macro,$(sort $(foreach partition,$(PARTITIONS),$(MACROS_$(partition)))),$(LIBRARY_DIR)/$(macro).lib)
FLAT_CELL_LIBS_slow = $(SLOW_LIBS)
FLAT_CELL_LIBS_fast = $(FAST_LIBS)
FLAT_LIBS_slow = $(FLAT_CELL_LIBS_slow) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(FLAT_CELL_LIBS_fast) $(FLAT_MACRO_LIBS)
FLAT_STAMPS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/stamps/gds)
FLAT_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v)
FLAT_SPEFS = top $(FLAT_SPEF_DIR)/iecc_top_$(1).spef \
  $(foreach partition,$(PARTITIONS),$(foreach instance,$(FLAT_INSTANCES_$(partition)),$(instance) $(FLAT_SPEF_DIR)/$(partition)_$(1).spef))
FLAT_SCRIPTS := flow/scripts/flat_load.tcl flow/scripts/flat_groups.tcl constraints/iecc_top.sdc
FLAT_REPORT_FILES := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_REPORTS)/flat_$(corner)_$(mode).rpt))
FLAT_BUDGET_FILES := $(foreach partition,$(PARTITIONS),$(FLAT_SPEF_DIR)/$(partition).budgets)
FLAT_TABLE := $(FLAT_REPORTS)/port_budgets.rst

.PHONY: flat-timing flat-timing-fault flat-clock flat-clock-fault flat-table flat-minimums

# Final layouts, built only where a level has no final stamp yet
$(FLAT_STAMPS): $(BUILD)/%/stamps/gds:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk gds-$*

# Parasitics of each level and corner, with the partitions' own port slack at the slow corner
define FLAT_EXTRACTION
$(FLAT_SPEF_DIR)/$(1)_$(2).spef: $(BUILD)/$(1)/stamps/gds flow/scripts/flat_extract.tcl flow/scripts/flat_groups.tcl
	$$(call ROUTER_SCRIPT,$(1),flow/scripts/flat_extract.tcl,$(BUILD)/$(1)/final/$(1).odb,\
	  CORNER=$(2) FLOW_HOME=$(FLOW_HOME) SPEF=$$@.part \
	  FLAT_LIBS="$$(FLAT_CELL_LIBS_$(2)) $$(foreach macro,$$(MACROS_$(1)),$$(LIBRARY_DIR)/$$(macro).lib)" \
	  BUDGETS=$(FLAT_SPEF_DIR)/$(1).budgets.part)
	cd $(PROJECT_DIR) && mv $$@.part $$@ && if [ -f $(FLAT_SPEF_DIR)/$(1).budgets.part ]; then \
	  mv $(FLAT_SPEF_DIR)/$(1).budgets.part $(FLAT_SPEF_DIR)/$(1).budgets; fi
endef
$(foreach level,$(LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call FLAT_EXTRACTION,$(level),$(corner)))))
$(foreach partition,$(PARTITIONS),$(FLAT_SPEF_DIR)/$(partition).budgets): $(FLAT_SPEF_DIR)/%.budgets: $(FLAT_SPEF_DIR)/%_slow.spef

# One flat session for each corner and mode
define FLAT_SESSION
$(FLAT_REPORTS)/flat_$(1)_$(2).rpt: $(FLAT_STAMPS) $(foreach level,$(LEVELS),$(FLAT_SPEF_DIR)/$(level)_$(1).spef) \
  flow/scripts/flat_timing.tcl $(FLAT_SCRIPTS) $(FLAT_CASE)
	cd $(PROJECT_DIR) && mkdir -p $(FLAT_REPORTS)
	$$(call ROUTER_SCRIPT,iecc_top,flow/scripts/flat_timing.tcl,$(BUILD)/iecc_top/final/iecc_top.odb,\
	  CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_TOP=iecc_top FLAT_LIBS="$$(FLAT_LIBS_$(1))" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$$(call FLAT_SPEFS,$(1))" FLAT_REPORT=$$@.part \
	  FLAT_PINS=$(FLAT_REPORTS)/pins_$(1)_$(2).txt.part)
	cd $(PROJECT_DIR) && mv $(FLAT_REPORTS)/pins_$(1)_$(2).txt.part $(FLAT_REPORTS)/pins_$(1)_$(2).txt && mv $$@.part $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call FLAT_SESSION,$(corner),$(mode)))))
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_REPORTS)/pins_$(corner)_$(mode).txt)): \
  $(FLAT_REPORTS)/pins_%.txt: $(FLAT_REPORTS)/flat_%.rpt

# Clock arrival at every flip-flop and SRAM at the slow corner. It is taken in shift mode, where
# scan enable opens every clock gate: in functional mode the top ties off the configuration
# answer of slices 1 to 3, whose gated registers would then see no clock. The tree and its
# delays are the same in both modes.
$(FLAT_REPORTS)/arrivals.txt: $(FLAT_STAMPS) $(foreach level,$(LEVELS),$(FLAT_SPEF_DIR)/$(level)_slow.spef) \
  flow/scripts/flat_clock.tcl $(FLAT_SCRIPTS)
	cd $(PROJECT_DIR) && mkdir -p $(FLAT_REPORTS)
	$(call ROUTER_SCRIPT,iecc_top,flow/scripts/flat_clock.tcl,$(BUILD)/iecc_top/final/iecc_top.odb,\
	  CORNER=slow SIGNOFF_MODE=shift FLAT_TOP=iecc_top FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(call FLAT_SPEFS,slow)" FLAT_ARRIVALS=$@.part)
	cd $(PROJECT_DIR) && mv $@.part $@

# Judge the flat reports and write the port budget table
flat-timing: $(FLAT_REPORT_FILES) $(FLAT_BUDGET_FILES)
	cd $(PROJECT_DIR) && $(PYTHON) scripts/flat_report.py --pending $(FLAT_PENDING) timing \
	  $(foreach report,$(FLAT_REPORT_FILES),--report $(report)) \
	  $(foreach budgets,$(FLAT_BUDGET_FILES),--budgets $(budgets)) --minimums $(FLAT_MINIMUMS) \
	  --table $(FLAT_TABLE) --run $(FLAT_RUN)

# Copy the table of the last flat run into the documents
flat-table: flat-timing
	cd $(PROJECT_DIR) && cp $(FLAT_TABLE) doc/flat_port_budgets.rst

# Derive the partitions' minimum port budgets from the fast corner in functional mode, and write
# them to the constraints and the partitions' sign-off configurations
flat-minimums: $(FLAT_REPORTS)/pins_fast_func.txt
	cd $(PROJECT_DIR) && $(PYTHON) scripts/port_minimums.py $< --margin $(FLAT_MIN_MARGIN) \
	  --run $(FLAT_RUN) --output $(FLAT_MINIMUMS) --signoff signoff

# Judge insertion and skew at every clock pin
flat-clock: $(FLAT_REPORTS)/arrivals.txt
	cd $(PROJECT_DIR) && $(PYTHON) scripts/flat_report.py --pending $(FLAT_PENDING) clock \
	  --arrivals $(FLAT_REPORTS)/arrivals.txt --max-insertion $(FLAT_MAX_INSERTION) --max-skew $(FLAT_MAX_SKEW)

# Bad inputs, judged without the pending list so that an open item cannot pass them
FLAT_FAULT = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/flow.mk FLAT_PENDING=/dev/null FLAT_CASE=$(1)

flat-timing-fault: $(FLAT_STAMPS)
	cd $(PROJECT_DIR) && $(call FLAT_FAULT,tests/cases/flat_spef_missing.mk) \
	  FLAT_REPORTS=$(FLAT_WORK)/fault/flat_spef_missing $(FLAT_WORK)/fault/flat_spef_missing/flat_slow_func.rpt
	cd $(PROJECT_DIR) && if $(PYTHON) scripts/flat_report.py --pending /dev/null timing --expect slow_func \
	  --report $(FLAT_WORK)/fault/flat_spef_missing/flat_slow_func.rpt > $(FLAT_WORK)/fault/flat_spef_missing.log; \
	  then cat $(FLAT_WORK)/fault/flat_spef_missing.log; echo "flat: the timing check passed slice 2 without parasitics"; exit 1; fi
	cd $(PROJECT_DIR) && cat $(FLAT_WORK)/fault/flat_spef_missing.log && \
	  grep -q "in u_slice2 have no parasitics" $(FLAT_WORK)/fault/flat_spef_missing.log && \
	  echo "flat: the timing check failed on slice 2 without parasitics, as expected"

flat-clock-fault: $(FLAT_REPORTS)/arrivals.txt
	cd $(PROJECT_DIR) && if $(call FLAT_FAULT,tests/cases/flat_clock_tight.mk) flat-clock \
	  > $(FLAT_WORK)/flat_clock_tight.log; \
	  then cat $(FLAT_WORK)/flat_clock_tight.log; echo "flat: the clock check passed a 100 ps limit"; exit 1; fi
	cd $(PROJECT_DIR) && cat $(FLAT_WORK)/flat_clock_tight.log && \
	  grep -q "FAIL insertion .* is over 100 ps" $(FLAT_WORK)/flat_clock_tight.log && \
	  echo "flat: the clock check failed on a 100 ps limit, as expected"
