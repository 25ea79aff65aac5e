# evb_slice: bench, flow and sign-off

BUILD ?= build
DESIGN := evb_slice
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all lock bench ci-bench ci-flow ci-early ci-floorplan ci-checks early model signoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

# Sign-off groups

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-bench

# CI stops the flow after global placement, without timing-driven placement
ci-flow:
	$(MAKE) global GPL_TIMING_DRIVEN=0

ci-early: ci-flow
	signoff run $(CONFIG) --early $(BUILD)/$(DESIGN)/global.odb --out $(SIGNOFF_OUT)/early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan check-floorplan-case CHECK_DB=$(BUILD)/$(DESIGN)/global.odb

ci-checks: four-state fifo-latency four-state-case fifo-latency-case

early: place
	signoff run $(CONFIG) --early $(BUILD)/$(DESIGN)/place.odb --out $(SIGNOFF_OUT)/early

signoff:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full

# Protocol models, outside CI

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
