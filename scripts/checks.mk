# Own checks beside sign-off, included by the top Makefile

BUILD ?= build
EVB_BUILD ?= $(BUILD)/evb_slice
CHECKS_BUILD ?= $(BUILD)/checks

# The flow writes the stitched netlist and its chain report.
SCAN_NETLIST ?= $(EVB_BUILD)/final.v
SCAN_CHAINS ?= $(EVB_BUILD)/reports/scan_chains.txt

.PHONY: four-state fifo-latency scan-shift check-scripts-fail
.PHONY: four-state-case fifo-latency-case scan-shift-case

four-state:
	scripts/four_state_reset.sh --work $(CHECKS_BUILD)/four_state

fifo-latency:
	scripts/fifo_latency.sh --work $(CHECKS_BUILD)/fifo_latency

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_BUILD)/scan_shift

# Bad cases
# Each script must fail on its bad input, and for the reason planted there.
check-scripts-fail: four-state-case fifo-latency-case scan-shift-case

four-state-case:
	mkdir -p $(CHECKS_BUILD)
	scripts/four_state_reset.sh --patch tests/cases/four_state_no_reset.patch \
	    --work $(CHECKS_BUILD)/four_state_case > $(CHECKS_BUILD)/four_state_case.log 2>&1; \
	test $$? -eq 1 && grep -q '^four_state clk_cfg_out unknown ' $(CHECKS_BUILD)/four_state_case.log

fifo-latency-case:
	mkdir -p $(CHECKS_BUILD)
	scripts/fifo_latency.sh --limit 5 --work $(CHECKS_BUILD)/fifo_latency_case \
	    > $(CHECKS_BUILD)/fifo_latency_limit.log 2>&1; \
	test $$? -eq 1 && grep -q 'FAIL: fifo_to_fifo_cycles [0-9]* above the limit of 5$$' $(CHECKS_BUILD)/fifo_latency_limit.log
	scripts/fifo_latency.sh --log tests/cases/fifo_latency_over_limit.log \
	    > $(CHECKS_BUILD)/fifo_latency_over.log 2>&1; \
	test $$? -eq 1 && grep -q 'FAIL: fifo_to_fifo_cycles 13 above the limit of 12$$' $(CHECKS_BUILD)/fifo_latency_over.log

scan-shift-case: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_BUILD)
	awk -f tests/cases/scan_chain_off_by_one.awk $(SCAN_CHAINS) > $(CHECKS_BUILD)/scan_chains_off_by_one.txt
	! cmp -s $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_chains_off_by_one.txt
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(CHECKS_BUILD)/scan_chains_off_by_one.txt \
	    --work $(CHECKS_BUILD)/scan_shift_case > $(CHECKS_BUILD)/scan_shift_case.log 2>&1; \
	test $$? -eq 1 && grep -q '^scan_shift chain 3 length [0-9]* mismatch ' $(CHECKS_BUILD)/scan_shift_case.log
