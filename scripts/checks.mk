# Own checks beside sign-off, included by the top Makefile

BUILD ?= build
EVB_BUILD ?= $(BUILD)/evb_slice
CHECKS_BUILD ?= $(BUILD)/checks
STA ?= sta

# The flow writes the stitched netlist and its chain report.
SCAN_NETLIST ?= $(EVB_BUILD)/final.v
SCAN_CHAINS ?= $(EVB_BUILD)/reports/scan_chains.txt

# Clock trees of the final database. SKEW_SPEF names a folder of
# CORNER.spef files; without it the parasitics are estimated from placement.
SKEW_DB ?= $(EVB_BUILD)/final.odb
SKEW_SPEF ?=
export SKEW_DB SKEW_SPEF

# Reset recovery and removal on the final database. RESET_SPEF names the
# folder of CORNER.spef files from the sign-off run.
RESET_DB ?= $(EVB_BUILD)/final.odb
RESET_SPEF ?= $(BUILD)/signoff/full/parasitics
export RESET_DB RESET_SPEF

# The lock reset walk reads a gate netlist.
LOCK_NETLIST ?= $(EVB_BUILD)/synth.v

# The stop-restart report runs the bench on the RTL and on this netlist.
STOP_NETLIST ?= $(EVB_BUILD)/final.v

.PHONY: four-state fifo-latency scan-shift clock-skew stop-restart-report reset-timing lock-resets own-checks
.PHONY: check-scripts-fail four-state-case fifo-latency-case scan-shift-case clock-skew-case stop-restart-case
.PHONY: reset-timing-case lock-resets-case

four-state:
	scripts/four_state_reset.sh --work $(CHECKS_BUILD)/four_state

fifo-latency:
	scripts/fifo_latency.sh --work $(CHECKS_BUILD)/fifo_latency

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_BUILD)/scan_shift

clock-skew: $(SKEW_DB)
	$(OPENROAD) -exit -no_init -threads 4 scripts/clock_skew.tcl

reset-timing:
	RESET_OUT=$(CHECKS_BUILD)/reset_timing.txt $(OPENROAD) -exit -no_init -threads 2 scripts/reset_timing.tcl

lock-resets: $(LOCK_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	LOCK_NETLIST=$(LOCK_NETLIST) $(STA) -exit -no_init scripts/lock_resets.tcl > $(CHECKS_BUILD)/lock_resets.log 2>&1; \
	status=$$?; grep '^lock_resets' $(CHECKS_BUILD)/lock_resets.log; exit $$status

stop-restart-report: $(STOP_NETLIST)
	scripts/stop_restart_report.sh --netlist $(STOP_NETLIST) --work $(CHECKS_BUILD)/stop_restart \
	    --report $(CHECKS_BUILD)/stop_restart.txt

# Own checks of the whole sign-off
# Each runs whatever failed before it, on what the flow has left. The flow
# results are marked old, so that a stage that failed is not run again.
SIGNOFF_LOGS ?= $(CHECKS_BUILD)/signoff
SIGNOFF_CHECKS := clock-skew check-floorplan scan-shift four-state fifo-latency stop-restart-report reset-timing lock-resets \
	views-check
FINAL_DB := $(EVB_BUILD)/final.odb

# A line of the summary from the exit status of the command before it
step_result = if [ $$? -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	echo "$(1): $$result, $$(grep -v '^make' $(SIGNOFF_LOGS)/$(1).log | grep . | tail -n 1)" | tee -a $(SIGNOFF_LOGS)/summary.txt

own-checks:
	mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory -o $(FINAL_DB) -o $(SCAN_NETLIST) $$check CHECK_DB=$(FINAL_DB) \
	        LOCK_NETLIST=$(SCAN_NETLIST) \
	        > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	    $(call step_result,$$check); \
	    case $$result in FAIL) status=1 ;; esac; \
	done; \
	exit $$status

# Bad cases
# Each script must fail on its bad input, and for the reason planted there.
check-scripts-fail: four-state-case fifo-latency-case scan-shift-case clock-skew-case reset-timing-case stop-restart-case \
	views-check-case lock-resets-case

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

# A bench log with words lost at a clk_rxb stop and a late clk_tx restart
stop-restart-case:
	mkdir -p $(CHECKS_BUILD)
	scripts/stop_restart_report.sh --log tests/cases/stop_restart_over_limit.log \
	    --report $(CHECKS_BUILD)/stop_restart_case.txt > $(CHECKS_BUILD)/stop_restart_case.log 2>&1; \
	test $$? -eq 1 && grep -q '^stop_restart: MISS: clk_rxb: 3 words lost or duplicated in other domains$$' \
	    $(CHECKS_BUILD)/stop_restart_case.log && \
	    grep -q '^stop_restart: MISS: clk_tx: first word 70 cycles after a restart, limit 64$$' $(CHECKS_BUILD)/stop_restart_case.log

# rxa_lock under a false path, and a parasitics folder without the ff corner
reset-timing-case:
	mkdir -p $(CHECKS_BUILD)/reset_timing_case
	RESET_EDIT=tests/cases/reset_timing_lock_false_path.tcl RESET_OUT=$(CHECKS_BUILD)/reset_timing_lock_false_path.txt \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/reset_timing.tcl > $(CHECKS_BUILD)/reset_timing_lock_false_path.log 2>&1; \
	test $$? -eq 1 && grep -q '^reset_timing func ss_100C_1v60 rxa_lock .* FAIL: no recovery path$$' \
	    $(CHECKS_BUILD)/reset_timing_lock_false_path.log && \
	    ! grep -q 'FAIL: session ended' $(CHECKS_BUILD)/reset_timing_lock_false_path.log
	ln -sf $(abspath $(RESET_SPEF))/ss_100C_1v60.spef $(CHECKS_BUILD)/reset_timing_case/ss_100C_1v60.spef
	RESET_SPEF=$(CHECKS_BUILD)/reset_timing_case RESET_OUT=$(CHECKS_BUILD)/reset_timing_one_corner.txt \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/reset_timing.tcl > $(CHECKS_BUILD)/reset_timing_one_corner.log 2>&1; \
	test $$? -eq 1 && grep -q '^reset_timing FAIL: missing .*/reset_timing_case/ff_n40C_1v95.spef$$' \
	    $(CHECKS_BUILD)/reset_timing_one_corner.log

# A core flop cleared by rxa_lock beside a proper loss synchronizer, and a
# netlist that does not exist
lock-resets-case:
	mkdir -p $(CHECKS_BUILD)
	LOCK_NETLIST=tests/cases/lock_reset_core_flop.v LOCK_TOP=lock_case $(STA) -exit -no_init scripts/lock_resets.tcl \
	    > $(CHECKS_BUILD)/lock_resets_case.log 2>&1; \
	test $$? -eq 1 && grep -q '^lock_resets miss: core register reset by a lock, not a first stage: core_flop ' \
	    $(CHECKS_BUILD)/lock_resets_case.log && \
	    grep -q '^lock_resets loss synchronizer first stages on clk_core: 1$$' $(CHECKS_BUILD)/lock_resets_case.log
	LOCK_NETLIST=tests/cases/no_such.v $(STA) -exit -no_init scripts/lock_resets.tcl \
	    > $(CHECKS_BUILD)/lock_resets_no_netlist.log 2>&1; \
	test $$? -eq 1 && grep -q '^lock_resets: FAIL: missing tests/cases/no_such.v$$' $(CHECKS_BUILD)/lock_resets_no_netlist.log
