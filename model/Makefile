# Murphi models of the cell ownership protocol and the FIFO restart, checked with rumur

BUILD ?= ../build/model
MODELS := cell_ownership fifo_restart
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
RUMURFLAGS := --threads $(THREADS) --pack-state off --set-capacity 536870912
CC ?= cc
CFLAGS := -O2 -mcx16 -pthread

.PHONY: model tools clean
.SECONDARY:
.DEFAULT_GOAL := model

model: $(MODELS:%=$(BUILD)/%.log)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "timeout not found"; exit 1; }

$(BUILD)/%.c: %.m | tools
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The checker exits non-zero on an error and timeout exits with 124 when the
# limit is reached, so both fail the target. The log is kept either way.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	  tail -n 8 $@.part; \
	  if [ $$status -eq 124 ]; then echo "$*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: checker failed with status $$status"; exit 1; fi; \
	  grep -q "No error found" $@.part || { echo "$*: no pass line in the log"; exit 1; }; \
	  mv $@.part $@

clean:
	rm -rf $(BUILD)
