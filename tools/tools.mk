# Team tools

SYNTHESIS_EXE := /usr/local/bin/gatesyn
ROUTER_EXE := /usr/local/bin/laypnr
SIMULATOR_EXE := /usr/local/bin/poppy
EQUIVALENCE_EXE := /usr/local/bin/eqcheck

# Synthesis of one level: $(SYNTHESIZE) LEVEL OUTPUT_DIR SDC SOURCES..
SYNTHESIZE = $(SYNTHESIS_EXE) $(PROJECT_DIR)/tools/synth.tcl
SYNTHESIS_INPUTS = tools/synth.tcl

# Scripts run in the router's own session: $(ROUTER_RUN) SCRIPT
ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Router hooks that use the router's own commands, passed to the flow by name
ROUTER_HOOKS = CLOCK_SPINE_LAYERS_TCL=$(PROJECT_DIR)/tools/spine_layers.tcl \
  ECO_TIMING_TCL=$(PROJECT_DIR)/tools/eco_timing.tcl

# Equivalence rules
include $(dir $(lastword $(MAKEFILE_LIST)))equivalence.mk
