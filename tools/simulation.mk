# Scan shift and reset simulations

SIMULATION_DIR ?= $(BUILD)/simulation
SIMULATION_SEED ?= 1
SIMULATE = $(SIMULATOR_EXE) sim --seed $(SIMULATION_SEED)

# Cell models: the kit's regular-threshold cells, which the scripts rename for the other
# thresholds, and the project's own macro and clock-gate models with the package they import
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
OWN_MODELS := $(sort $(wildcard rtl/models/*.sv))
MODEL_PACKAGES := tb/iecc_tb_inject_pkg.sv
SCAN_MODELS = $(foreach model,$(OWN_MODELS),--models $(model)) \
  $(foreach package,$(MODEL_PACKAGES),--support $(package)) \
  $(foreach model,$(KIT_CELL_MODELS),--kit $(model))

# Netlists with the chains stitched, the level's own first. The routed ones are taken by
# default. These rules never run the flow, so a missing netlist fails the check.
SCAN_NETLIST_iecc_slice ?= $(BUILD)/iecc_slice/final/iecc_slice.v
SCAN_NETLIST_iecc_check_cache ?= $(BUILD)/iecc_check_cache/final/iecc_check_cache.v
SCAN_NETLIST_iecc_top ?= $(BUILD)/iecc_top/final/iecc_top.v
SCAN_BLOCKS_iecc_top = $(SCAN_NETLIST_iecc_slice) $(SCAN_NETLIST_iecc_check_cache)
scan_netlists = $(foreach netlist,$(SCAN_NETLIST_$(1)) $(SCAN_BLOCKS_$(1)),--netlist $(netlist))

# Run the simulator on a folder's source list and compare the outcome with the one expected
# (pass or fail). A pass needs exit 0 and the testbench's closing line with nothing failed.
define SIMULATION_RUN
status=0; $(SIMULATE) -f $(1)/files.f --top $(2) $(3) > $(1)/simulation.log 2>&1 || status=$$?; \
  grep -h -E '^($(4):|ERROR|.*error)' $(1)/simulation.log | grep -v -E 'cycles shifted$$' | head -60; \
  if [ $$status -eq 0 ] && grep -q -E '^$(4): [0-9]+ passed, 0 failed' $(1)/simulation.log; then outcome=pass; else outcome=fail; fi; \
  echo "$(4): the simulator ended with exit $$status, $$outcome, $(5) expected"; \
  test $$outcome = $(5)
endef

SCAN_SIMULATION_OPTIONS := -nospecify --timescale 1ns/1ps

.PHONY: $(foreach level,$(LEVELS),scan-shift-$(level) scan-shift-$(level)-fault)
.PHONY: reset-x reset-x-fault $(foreach level,$(LEVELS),reset-x-$(level))

# Trace every chain of a level's netlist and shift a pattern through all of them at once
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	@echo "scan_shift: tracing the chains of $*"
	cd $(PROJECT_DIR) && rm -rf $(SIMULATION_DIR)/scan_$* && \
	  $(PYTHON) scripts/scan_chains.py --top $* $(call scan_netlists,$*) $(SCAN_MODELS) \
	  --out $(SIMULATION_DIR)/scan_$*
	@echo "scan_shift: shifting the chains of $*"
	cd $(PROJECT_DIR) && $(call SIMULATION_RUN,$(SIMULATION_DIR)/scan_$*,scan_shift_tb,$(SCAN_SIMULATION_OPTIONS),scan_shift,pass)

# Cut one chain connection in a copy of the level's own netlist. Tracing must fail, and so
# must the shift by the chains traced in the whole netlist.
$(foreach level,$(LEVELS),scan-shift-$(level)-fault): scan-shift-%-fault: scan-shift-%
	@echo "scan_shift: cutting one chain connection of $*"
	cd $(PROJECT_DIR) && rm -rf $(SIMULATION_DIR)/scan_$*_fault && mkdir -p $(SIMULATION_DIR)/scan_$*_fault && \
	  $(PYTHON) tests/cases/scan_chain_cut.py $(SCAN_NETLIST_$*) $(SIMULATION_DIR)/scan_$*_fault/cut.v
	@echo "scan_shift: tracing the cut copy, which must fail"
	cd $(PROJECT_DIR) && status=0 && \
	  { $(PYTHON) scripts/scan_chains.py --top $* --netlist $(SIMULATION_DIR)/scan_$*_fault/cut.v \
	    $(foreach netlist,$(SCAN_BLOCKS_$*),--netlist $(netlist)) $(SCAN_MODELS) \
	    --out $(SIMULATION_DIR)/scan_$*_fault/trace > $(SIMULATION_DIR)/scan_$*_fault/trace.log 2>&1 || status=$$?; } && \
	  grep -E 'FAIL' $(SIMULATION_DIR)/scan_$*_fault/trace.log | cut -c1-300 && \
	  echo "scan_shift: tracing ended with exit $$status, 1 expected" && test $$status -eq 1
	@echo "scan_shift: shifting the cut copy by the chains of the whole netlist, which must fail"
	cd $(PROJECT_DIR) && $(PYTHON) scripts/scan_chains.py --top $* --netlist $(SIMULATION_DIR)/scan_$*_fault/cut.v \
	  $(foreach netlist,$(SCAN_BLOCKS_$*),--netlist $(netlist)) $(SCAN_MODELS) \
	  --chains $(SIMULATION_DIR)/scan_$*/chains.json --out $(SIMULATION_DIR)/scan_$*_fault/shift
	cd $(PROJECT_DIR) && $(call SIMULATION_RUN,$(SIMULATION_DIR)/scan_$*_fault/shift,scan_shift_tb,$(SCAN_SIMULATION_OPTIONS),scan_shift,fail)

# Four-state reset of each level's RTL, with no control output unknown after reset
reset-x: reset-x-iecc_top reset-x-iecc_slice reset-x-iecc_check_cache

$(foreach level,$(LEVELS),reset-x-$(level)): reset-x-%:
	@echo "reset_x: simulating the reset of $* from unknown"
	cd $(PROJECT_DIR) && rm -rf $(SIMULATION_DIR)/reset_$* && \
	  $(PYTHON) scripts/reset_x.py --top $* --out $(SIMULATION_DIR)/reset_$* $(RTL_$*) $(MODEL_PACKAGES) $(OWN_MODELS)
	cd $(PROJECT_DIR) && $(call SIMULATION_RUN,$(SIMULATION_DIR)/reset_$*,reset_x_tb,,reset_x,pass)

# Leave one valid register of the slice out of reset in a copy of the RTL, and expect the check to fail
reset-x-fault:
	@echo "reset_x: leaving a valid register out of reset in a copy of the RTL"
	cd $(PROJECT_DIR) && rm -rf $(SIMULATION_DIR)/reset_fault && mkdir -p $(SIMULATION_DIR)/reset_fault && \
	  cp -r rtl $(SIMULATION_DIR)/reset_fault/ && \
	  patch -p1 -d $(SIMULATION_DIR)/reset_fault < tests/cases/reset_x_unreset_valid.patch
	cd $(PROJECT_DIR) && $(PYTHON) scripts/reset_x.py --top iecc_top --out $(SIMULATION_DIR)/reset_fault \
	  $(addprefix $(SIMULATION_DIR)/reset_fault/,$(RTL_iecc_top)) $(MODEL_PACKAGES) \
	  $(addprefix $(SIMULATION_DIR)/reset_fault/,$(OWN_MODELS))
	cd $(PROJECT_DIR) && $(call SIMULATION_RUN,$(SIMULATION_DIR)/reset_fault,reset_x_tb,,reset_x,fail)

# Workload run of the testbench with the SRAM access probe beside it. A first run gives the
# workload window from the testbench's own figures, and the second counts within it.
SRAM_ACCESS_DIR = $(SIMULATION_DIR)/sram_access
SRAM_ACCESS_SOURCES = $(call sources,$(RTL_iecc_top)) model/iecc_model.sv \
  $(call sources,$(sort $(wildcard tb/*.sv))) $(OWN_MODELS) tests/power/sram_access_probe.sv
SRAM_ACCESS_RUN = $(SIMULATE) --threads 4 --timescale 1ns/1ps -f $(SRAM_ACCESS_DIR)/files.f \
  --top iecc_tb --top sram_access_probe +test=workload +period_ns=1

.PHONY: sram-access

sram-access:
	@echo "sram_access: finding the workload window"
	cd $(PROJECT_DIR) && rm -rf $(SRAM_ACCESS_DIR) && mkdir -p $(SRAM_ACCESS_DIR) && \
	  printf '%s\n' $(SRAM_ACCESS_SOURCES) > $(SRAM_ACCESS_DIR)/files.f && \
	  $(SRAM_ACCESS_RUN) > $(SRAM_ACCESS_DIR)/window.log 2>&1 && \
	  grep -q '^BENCH PASS' $(SRAM_ACCESS_DIR)/window.log
	@echo "sram_access: counting the SRAMs' accesses in the whole run and in the window"
	cd $(PROJECT_DIR) && \
	  start=$$(sed -n 's/^FIGURE workload_start_ns //p' $(SRAM_ACCESS_DIR)/window.log) && \
	  end=$$(sed -n 's/^FIGURE workload_end_ns //p' $(SRAM_ACCESS_DIR)/window.log) && \
	  test -n "$$start" && test -n "$$end" && \
	  $(SRAM_ACCESS_RUN) +sram_window_start_ns=$$start +sram_window_end_ns=$$end \
	    > $(SRAM_ACCESS_DIR)/simulation.log 2>&1 && \
	  grep -q '^BENCH PASS' $(SRAM_ACCESS_DIR)/simulation.log && \
	  echo "sram_access: window $$start to $$end ns, $$(grep -c '^SRAM_ACCESS' $(SRAM_ACCESS_DIR)/simulation.log) probe lines in $(SRAM_ACCESS_DIR)/simulation.log"

# Workload run of the testbench with the register load probe beside it, over the whole run
REGISTER_LOAD_DIR = $(SIMULATION_DIR)/register_load
REGISTER_LOAD_SOURCES = $(call sources,$(RTL_iecc_top)) model/iecc_model.sv \
  $(call sources,$(sort $(wildcard tb/*.sv))) $(OWN_MODELS) tests/power/register_load_probe.sv

.PHONY: register-load

register-load:
	@echo "register_load: counting the load enables of the ungated register groups"
	cd $(PROJECT_DIR) && rm -rf $(REGISTER_LOAD_DIR) && mkdir -p $(REGISTER_LOAD_DIR) && \
	  printf '%s\n' $(REGISTER_LOAD_SOURCES) > $(REGISTER_LOAD_DIR)/files.f && \
	  $(SIMULATE) --threads 4 --timescale 1ns/1ps -f $(REGISTER_LOAD_DIR)/files.f \
	    --top iecc_tb --top register_load_probe +test=workload +period_ns=1 > $(REGISTER_LOAD_DIR)/simulation.log 2>&1 && \
	  grep -q '^BENCH PASS' $(REGISTER_LOAD_DIR)/simulation.log && \
	  echo "register_load: $$(grep -c '^REGISTER_LOAD' $(REGISTER_LOAD_DIR)/simulation.log) probe lines in $(REGISTER_LOAD_DIR)/simulation.log"

# One run of the project's testbench on the top's RTL, outside CI: make bench-run
# BENCH_ARGS="+test=NAME +seed=N" [BENCH_RUN_DIR=folder]. The run passes on the testbench's
# closing line BENCH PASS and exit 0.
BENCH_ARGS ?= +test=workload
BENCH_RUN_DIR ?= $(SIMULATION_DIR)/bench_run
BENCH_RUN_THREADS ?= 2
BENCH_RUN_SOURCES = $(call sources,$(RTL_iecc_top)) model/iecc_model.sv \
  $(call sources,$(sort $(wildcard tb/*.sv))) $(OWN_MODELS)

.PHONY: bench-run

bench-run:
	cd $(PROJECT_DIR) && rm -rf $(BENCH_RUN_DIR) && mkdir -p $(BENCH_RUN_DIR) && \
	  printf '%s\n' $(BENCH_RUN_SOURCES) > $(BENCH_RUN_DIR)/files.f && \
	  status=0 && $(SIMULATE) --threads $(BENCH_RUN_THREADS) --build-threads $(BENCH_RUN_THREADS) --timescale 1ns/1ps -f $(BENCH_RUN_DIR)/files.f \
	    --top iecc_tb $(BENCH_ARGS) +period_ns=1 > $(BENCH_RUN_DIR)/simulation.log 2>&1 || status=$$?; \
	  grep -E '^BENCH|FAIL|ERROR' $(BENCH_RUN_DIR)/simulation.log | head -20; \
	  echo "bench_run: $(BENCH_ARGS): the simulator ended with exit $$status"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BENCH_RUN_DIR)/simulation.log
