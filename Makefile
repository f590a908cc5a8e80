# Check directory build

LEVELS := iecc_slice iecc_check_cache iecc_top
PARTITIONS := iecc_slice iecc_check_cache
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
BUILD := build

.PHONY: all test bench mutants model early ci signoff clean

all: test

# Check the lock, design descriptions, bench and coverage at every level
test: $(addprefix bench-,$(LEVELS))

bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/$*.bench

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

# Run every landing's checks in three parts side by side: the top's mutants, which take longest
# and so start at once, the levels' own checks, and the flow of the partitions. Each part is
# serial inside and writes its log under build/ci. Job counts are fixed so that a run repeats
# exactly. The mutants of the three levels come to the 15 cores of the CI machine, and the
# flow beside them adds a few.
CI_LOGS := $(BUILD)/ci
CI_TOP_MUTANT_JOBS := 9
CI_BENCH_JOBS := 4
CI_PARTITION_MUTANT_JOBS := 3
CI_EARLY_JOBS := 2
CI_SUMMARY := ^ *(PASS|FAIL|OPEN|N/A|SIGNOFF|note: survivor|ci-[a-z]+: [a-z]|equiv: [a-z_]+ ended|check_floorplan: [a-z_]+ (passes|fails))
CI_PARTS = $(PYTHON) scripts/side_by_side.py --make "$(MAKE)" --summary '$(CI_SUMMARY)'

.PHONY: ci-levels ci-flow

ci:
	@echo "ci: the top's mutants, the levels' own checks and the partitions' flow side by side"
	@$(CI_PARTS) --logs $(CI_LOGS) "mutants-iecc_top SIGNOFF_JOBS=$(CI_TOP_MUTANT_JOBS)" ci-levels ci-flow
	@echo "ci: passed"

# Lock, design, bench and coverage of every level, then the partitions' mutants
ci-levels:
	@$(CI_PARTS) --prefix ci-levels --logs $(CI_LOGS)/levels \
	  $(foreach level,$(LEVELS),"bench-$(level) SIGNOFF_JOBS=$(CI_BENCH_JOBS)")
	@$(CI_PARTS) --prefix ci-levels --logs $(CI_LOGS)/levels \
	  $(foreach partition,$(PARTITIONS),"mutants-$(partition) SIGNOFF_JOBS=$(CI_PARTITION_MUTANT_JOBS)")

# Placement of both partitions and the top's synthesis, then equivalence and the floorplan
# check of the placed partitions, then early sign-off of every level
ci-flow:
	@$(CI_PARTS) --prefix ci-flow --logs $(CI_LOGS)/flow $(addprefix place-,$(PARTITIONS)) synth-iecc_top
	@$(CI_PARTS) --prefix ci-flow --logs $(CI_LOGS)/flow $(addprefix equiv-,$(PARTITIONS)) $(addprefix check-,$(PARTITIONS))
	@$(CI_PARTS) --prefix ci-flow --logs $(CI_LOGS)/flow \
	  $(foreach level,$(LEVELS),"early-$(level) EARLY_JOBS=$(CI_EARLY_JOBS)")

# Rebuild every level to GDS, then run the whole sign-off of the two partitions side by side at
# PARTITION_SIGNOFF_JOBS each, then the top's, whose levels check reads the partitions' runs, and
# the project's own checks. Every step runs, and the target fails at the end if any did.
OWN_CHECKS := targets-check flat-timing flat-clock reset-x \
  $(addprefix scan-shift-,$(LEVELS))
PARTITION_SIGNOFF_JOBS := 6

signoff:
	$(call side_by_side,gds-iecc_slice,gds-iecc_check_cache)
	$(MAKE) views-iecc_slice views-iecc_check_cache gds-iecc_top
	@status=0; \
	echo "signoff: signoff-iecc_slice and signoff-iecc_check_cache"; \
	$(MAKE) --no-print-directory signoff-iecc_slice SIGNOFF_JOBS=$(PARTITION_SIGNOFF_JOBS) & slice=$$!; \
	$(MAKE) --no-print-directory signoff-iecc_check_cache SIGNOFF_JOBS=$(PARTITION_SIGNOFF_JOBS) & cache=$$!; \
	wait $$slice || { status=1; echo "signoff: signoff-iecc_slice failed"; }; \
	wait $$cache || { status=1; echo "signoff: signoff-iecc_check_cache failed"; }; \
	for goal in signoff-iecc_top $(OWN_CHECKS); do \
	  echo "signoff: $$goal"; \
	  $(MAKE) --no-print-directory $$goal || { status=1; echo "signoff: $$goal failed"; }; \
	done; \
	test $$status -eq 0 && echo "signoff: every level and every own check passed" \
	  || { echo "signoff: failed, see the steps above"; exit 1; }

# Release: the whole sign-off above at the release bars, judged against the committed record of
# main figures, then the hand-off views and their read-back, all from the same layouts
.PHONY: release
release:
	@status=0; \
	$(MAKE) signoff SIGNOFF_BARS=--release || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-read || status=1; \
	test $$status -eq 0 && echo "release: sign-off, hand-off and read-back passed" \
	  || { echo "release: failed, see the steps above"; exit 1; }

# Power of the last whole sign-off of every level by group, with the SRAMs' access shares on
# the workload run, as in the records of the power of each release
POWER_RELEASE ?= 1.2
.PHONY: power-breakdown
power-breakdown: sram-access
	mkdir -p $(BUILD)/power
	$(PYTHON) scripts/power_breakdown.py --signoff $(addprefix $(BUILD)/signoff/,$(LEVELS)) \
	  --limits $(foreach level,$(LEVELS),signoff/$(level).limits.toml) \
	  --netlists $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v) \
	  --probe $(BUILD)/simulation/sram_access/simulation.log --release $(POWER_RELEASE) \
	  --out $(BUILD)/power/power-$(POWER_RELEASE)-tables.rst

-include tools/tools.mk
-include tools/simulation.mk
-include flow/flow.mk
-include flow/targets.mk
-include flow/handoff.mk
