# Own checks beside sign-off, included by the top Makefile

BUILD ?= build
EVB_BUILD ?= $(BUILD)/evb_slice
CHECKS_BUILD ?= $(BUILD)/checks

# The flow writes the stitched netlist and its chain report.
SCAN_NETLIST ?= $(EVB_BUILD)/final.v
SCAN_CHAINS ?= $(EVB_BUILD)/reports/scan_chains.txt

# Clock trees of the final database. SKEW_SPEF names a folder of
# CORNER.spef files; without it the parasitics are estimated from placement.
SKEW_DB ?= $(EVB_BUILD)/final.odb
SKEW_SPEF ?=
export SKEW_DB SKEW_SPEF

.PHONY: four-state fifo-latency scan-shift clock-skew own-checks check-scripts-fail
.PHONY: four-state-case fifo-latency-case scan-shift-case clock-skew-case

four-state:
	scripts/four_state_reset.sh --work $(CHECKS_BUILD)/four_state

fifo-latency:
	scripts/fifo_latency.sh --work $(CHECKS_BUILD)/fifo_latency

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_BUILD)/scan_shift

clock-skew: $(SKEW_DB)
	$(OPENROAD) -exit -no_init -threads 4 scripts/clock_skew.tcl

# Own checks of the whole sign-off
# Each runs whatever failed before it, on what the flow has left. The flow
# results are marked old, so that a stage that failed is not run again.
SIGNOFF_LOGS ?= $(CHECKS_BUILD)/signoff
SIGNOFF_CHECKS := clock-skew check-floorplan scan-shift four-state fifo-latency
FINAL_DB := $(EVB_BUILD)/final.odb

# A line of the summary from the exit status of the command before it
step_result = if [ $$? -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$(1): $$result, $$(grep -v '^make' $(SIGNOFF_LOGS)/$(1).log | grep . | tail -n 1)" | tee -a $(SIGNOFF_LOGS)/summary.txt

own-checks:
	mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory -o $(FINAL_DB) -o $(SCAN_NETLIST) $$check CHECK_DB=$(FINAL_DB) \
	        > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	    $(call step_result,$$check); \
	    case $$result in FAIL) status=1 ;; esac; \
	done; \
	exit $$status

# Bad cases
# Each script must fail on its bad input, and for the reason planted there.
check-scripts-fail: four-state-case fifo-latency-case scan-shift-case clock-skew-case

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

# A late SRAM clock pin, and a database that does not exist
clock-skew-case: $(SKEW_DB)
	mkdir -p $(CHECKS_BUILD)
	SKEW_EDIT=tests/cases/clock_skew_late_sram.tcl $(OPENROAD) -exit -no_init -threads 4 scripts/clock_skew.tcl \
	    > $(CHECKS_BUILD)/clock_skew_late_sram.log 2>&1; \
	test $$? -eq 1 && grep -q '^clock_skew func ss_100C_1v60 clk_core .* skew FAIL .* latest u_bank0.u_macro/clk0$$' \
	    $(CHECKS_BUILD)/clock_skew_late_sram.log
	SKEW_DB=tests/cases/no_such.odb $(OPENROAD) -exit -no_init -threads 4 scripts/clock_skew.tcl \
	    > $(CHECKS_BUILD)/clock_skew_no_db.log 2>&1; \
	test $$? -eq 1 && grep -q '^clock_skew: FAIL: no database tests/cases/no_such.odb$$' $(CHECKS_BUILD)/clock_skew_no_db.log
