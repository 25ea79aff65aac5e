# evb_slice: bench, flow and sign-off

BUILD ?= build
DESIGN := evb_slice
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

.PHONY: all lock bench ci-bench ci-flow ci-early ci-floorplan ci-checks early model signoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include scripts/checks.mk

# Sign-off groups

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench

# CI stops the flow after global placement, timing-driven as in make signoff.
# Without timing, the legalizer crashed (segfault in the group pass of
# detailed_placement) on three attempts with the RTL of fb0401b.
ci-flow:
	$(MAKE) global

ci-early: ci-flow
	signoff run $(CONFIG) --early $(BUILD)/$(DESIGN)/global.odb --out $(SIGNOFF_OUT)/early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan check-floorplan-case CHECK_DB=$(BUILD)/$(DESIGN)/global.odb

ci-checks: four-state fifo-latency four-state-case fifo-latency-case

early: place
	signoff run $(CONFIG) --early $(BUILD)/$(DESIGN)/place.odb --out $(SIGNOFF_OUT)/early

# Whole sign-off from a clean build: the flow to GDS, the command, then our
# own checks on its parasitics. Every step runs whatever failed before it,
# and the summary decides. The command passes only on SIGNOFF PASS, since it
# also exits 0 on SIGNOFF OPEN.
signoff:
	rm -rf $(EVB_BUILD) $(SIGNOFF_OUT)/full $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) final > $(SIGNOFF_LOGS)/flow.log 2>&1; \
	$(call step_result,flow)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_LOGS)/command.log 2>&1; \
	tail -n 1 $(SIGNOFF_LOGS)/command.log | grep -qx 'SIGNOFF PASS'; \
	$(call step_result,command)
	-$(MAKE) own-checks SKEW_SPEF=$(SIGNOFF_OUT)/full/parasitics
	@echo "sign-off summary"
	@cat $(SIGNOFF_LOGS)/summary.txt
	! grep -q ': FAIL' $(SIGNOFF_LOGS)/summary.txt

# Protocol models, outside CI

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
