# Protocol models

RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD_DIR ?= ../build/model
MODELS := messages bank_pipeline

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD_DIR)/%.log)

$(BUILD_DIR):
	mkdir -p $@

# Generate the verifier
$(BUILD_DIR)/%.c: %.m | $(BUILD_DIR)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

# Compile the verifier
$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run the verifier, keeping its full output and failing on an error or on the time limit
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%.verifier
	@echo "checking $* (limit $(TIME_LIMIT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	grep -E "error\(s\) found|No error found|states, .* rules fired|Assertion failed|invariant .* failed|liveness property|deadlock" $@.run | sed 's/^[[:space:]]*/  /'; \
	echo "  $* finished in $$elapsed s with status $$status"; \
	if [ $$status -eq 124 ]; then echo "  $* ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "  trace in $@.run"; exit 1; fi; \
	mv $@.run $@

clean:
	rm -rf $(BUILD_DIR)
