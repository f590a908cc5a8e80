# Check directory build

LEVELS := iecc_slice iecc_check_cache iecc_top
PARTITIONS := iecc_slice iecc_check_cache
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
BUILD := build

.PHONY: all test bench mutants model early ci signoff clean

all: test

# Check the lock, design descriptions and bench at every level
test: $(addprefix bench-,$(LEVELS))

bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/$*.bench

# Mutants at every level
mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/$*.mutants

# Protocol models, outside CI
model:
	$(MAKE) -C protocol

# Early sign-off of constraints and taps: partitions as placed, the top from its netlist
EARLY_JOBS ?= 4
.PHONY: $(addprefix early-,$(LEVELS))

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(PARTITIONS)): early-%: place-%
	$(SIGNOFF) run signoff/$*.toml -j $(EARLY_JOBS) --early $(BUILD)/$*/def/3_place.def --out $(BUILD)/signoff/$*.early

early-iecc_top: synth-iecc_top
	$(SIGNOFF) run signoff/iecc_top.toml -j $(EARLY_JOBS) --early $(BUILD)/iecc_top/synth/iecc_top.v --out $(BUILD)/signoff/iecc_top.early

# Run two goals side by side, each one serial inside, because the flow's stages of one
# level must not overlap. Fail if either fails.
define side_by_side
$(MAKE) -j1 $(1) & first=$$!; $(MAKE) -j1 $(2) & second=$$!; \
  wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
  test $$first_status -eq 0 && test $$second_status -eq 0
endef

# Run every landing's checks in order, stopping at the first failure
ci:
	@echo "ci: lock, design and bench at every level"
	$(MAKE) test
	@echo "ci: mutants at every level"
	$(MAKE) mutants
	@echo "ci: flow through placement of both partitions"
	$(call side_by_side,place-iecc_slice,place-iecc_check_cache)
	@echo "ci: equivalence of the placed partitions with the RTL"
	$(call side_by_side,equiv-iecc_slice,equiv-iecc_check_cache)
	@echo "ci: early sign-off of every level"
	$(MAKE) $(addprefix early-,$(LEVELS))
	@echo "ci: floorplan and scan checks of the placed partitions"
	$(MAKE) $(addprefix check-,$(PARTITIONS))
	@echo "ci: passed"

-include tools/tools.mk
-include tools/simulation.mk
-include flow/flow.mk
-include flow/targets.mk
