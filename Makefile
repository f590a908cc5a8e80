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

-include tools/tools.mk
-include flow/flow.mk
