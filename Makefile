# evb_slice: bench, flow and sign-off

BUILD ?= build
DESIGN := evb_slice
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all lock bench ci-bench ci-early early model signoff check-floorplan check-floorplan-bad clean

all: place

include flow/flow.mk
include scripts/checks.mk

# Sign-off groups

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci-bench

early ci-early: place
	signoff run $(CONFIG) --early $(BUILD)/$(DESIGN)/place.odb --out $(SIGNOFF_OUT)/early

signoff:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full

# Protocol models, outside CI

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
