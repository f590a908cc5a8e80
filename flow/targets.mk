# Target checks

PYTHON ?= python3
TARGET_CHECKS := utilization channels slvt ir_split footprint

.PHONY: targets-check targets-fault $(addprefix targets-fault-,$(TARGET_CHECKS))

# Run every check on the routed levels and their whole sign-off reports, and fail
# after the last one if any failed, so that every figure is printed
targets-check:
	@status=0; \
	for check in $(TARGET_CHECKS); do \
	  echo "targets-check: $$check"; \
	  $(PYTHON) scripts/check_$$check.py || status=1; \
	done; \
	test $$status -eq 0 && echo "targets-check: passed" || { echo "targets-check: failed"; exit 1; }

# Run a check on its bad input with no open items, and pass only when it reports a miss
# and fails: $(call expect_miss,NAME,ARGUMENTS)
define expect_miss
@echo "targets-fault: $(1) on its bad input"
@output=$$($(PYTHON) scripts/check_$(1).py $(2) --pending /dev/null 2>&1); status=$$?; \
  echo "$$output"; \
  if test $$status -eq 1 && echo "$$output" | grep -q ": MISS "; then \
    echo "targets-fault: $(1) fails on its bad input, as it must"; \
  else echo "targets-fault: FAIL $(1) gave status $$status and no miss on its bad input"; exit 1; fi
endef

targets-fault: $(addprefix targets-fault-,$(TARGET_CHECKS))

targets-fault-utilization:
	$(call expect_miss,utilization,--partition iecc_slice --config tests/cases/slice_sparse.mk \
	  --final tests/cases/slice_sparse.def --floorplan tests/cases/slice_sparse.def)

targets-fault-channels:
	$(call expect_miss,channels,--def tests/cases/top_channel_wide.def --lef tests/cases/partition_outlines.lef)

targets-fault-slvt:
	$(call expect_miss,slvt,--top iecc_slice --netlist iecc_slice=tests/cases/slice_slvt_heavy.v)

targets-fault-ir_split:
	$(call expect_miss,ir_split,--report iecc_top=tests/cases/ir_split/iecc_top/report.json \
	  --report iecc_slice=tests/cases/ir_split/iecc_slice/report.json)

# The top's layout with one pin moved by four M7 tracks, and with two pins' order swapped
FOOTPRINT_DEF ?= $(BUILD)/iecc_top/final/iecc_top.def

targets-fault-footprint:
	$(PYTHON) tests/cases/footprint_change.py $(FOOTPRINT_DEF) $(BUILD)/targets/footprint_moved.def
	$(call expect_miss,footprint,--def $(BUILD)/targets/footprint_moved.def)
	$(PYTHON) tests/cases/footprint_change.py --swap $(FOOTPRINT_DEF) $(BUILD)/targets/footprint_swapped.def
	$(call expect_miss,footprint,--def $(BUILD)/targets/footprint_swapped.def)
