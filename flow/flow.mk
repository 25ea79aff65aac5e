# Physical flow of evb_slice, included by the top Makefile

EVB_BUILD ?= build/evb_slice
STAGE_TIMEOUT ?= 3600
GPL_TIMING_DRIVEN ?= 1
export EVB_BUILD GPL_TIMING_DRIVEN

YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_LOGS := $(EVB_BUILD)/logs
OPENROAD_STAGE = mkdir -p $(FLOW_LOGS) && timeout $(if $(2),$(2),$(STAGE_TIMEOUT)) $(OPENROAD) -exit -no_init -threads 6 \
	-log $(FLOW_LOGS)/$(1).log flow/$(1).tcl

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
SRAM_VIEWS := $(EVB_BUILD)/lib/$(SRAM).lef $(CORNERS:%=$(EVB_BUILD)/lib/$(SRAM)_%.lib)
RTL_FILES := $(wildcard rtl/*.sv)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/setup.tcl $(SDC_FILES) $(SRAM_VIEWS)

.PHONY: synth floorplan global place picture check-floorplan check-floorplan-case

synth: $(EVB_BUILD)/synth.v
floorplan: $(EVB_BUILD)/floorplan.odb
global: $(EVB_BUILD)/global.odb
place: $(EVB_BUILD)/place.odb $(EVB_BUILD)/reports/place_timing.txt

# Run-time copies of the SRAM views
# The LEF gets an antenna gate area on every input, which the kit's view
# lacks. Each Liberty copy drops the 0.04 ns input transition limit and is
# renamed for its corner.
$(EVB_BUILD)/lib/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' \
	    -e 's/^\(\s*\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(EVB_BUILD)/lib/$(SRAM)_%.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e 's/^\(\s*\)max_transition\s*:\s*0\.04\s*;/\1max_transition : 1.5 ;/' \
	    -e '1s/^library (\([A-Za-z0-9_]*\))/library (\1_$*)/' $< > $@

# Stages
$(EVB_BUILD)/synth.v: $(RTL_FILES) flow/synth.tcl $(SRAM_VIEWS)
	mkdir -p $(FLOW_LOGS)
	timeout $(STAGE_TIMEOUT) $(YOSYS) -q -c flow/synth.tcl -l $(FLOW_LOGS)/synth.log > /dev/null

$(EVB_BUILD)/floorplan.odb: $(EVB_BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,floorplan)

$(EVB_BUILD)/scan.odb: $(EVB_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,scan)

$(EVB_BUILD)/pdn.odb: $(EVB_BUILD)/scan.odb flow/pdn.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,pdn)

# Timing-driven global placement of some netlists stops on a divergence
# (GPL-0307, trials c1 to c3 and p1) and, with the smaller step bound that
# the message advises, on others with a crash (p2). A failed attempt is
# therefore run once more with the step bound at 1.03, and its log is kept.
$(EVB_BUILD)/global.odb: $(EVB_BUILD)/pdn.odb flow/global.tcl flow/fences.tcl flow/chains.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,global) || \
	(mv $(FLOW_LOGS)/global.log $(FLOW_LOGS)/global_first.log; \
	 export GPL_MAX_PHI_COEF=1.03; $(call OPENROAD_STAGE,global))

$(EVB_BUILD)/place.odb: $(EVB_BUILD)/global.odb flow/place.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,place)

$(EVB_BUILD)/reports/place_timing.txt: $(EVB_BUILD)/place.odb flow/place_report.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,place_report)

# CI checks the database after global placement (CHECK_DB) and the full
# flow checks place.odb.
CHECK_DB ?= $(EVB_BUILD)/place.odb
export CHECK_DB

check-floorplan: $(CHECK_DB)
	$(OPENROAD) -exit -no_init -threads 6 scripts/check_floorplan.tcl

# The check must find each fault of the bad case
check-floorplan-case: $(CHECK_DB)
	CHECK_EDIT=tests/cases/check_floorplan_bad.tcl $(OPENROAD) -exit -no_init -threads 6 \
	    scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_case.log 2>&1; \
	status=$$?; test $$status -eq 1 && \
	grep -q 'orient u_bank4.u_macro .* MISS' $(FLOW_LOGS)/check_floorplan_case.log && \
	grep -q 'rst_n on the north edge' $(FLOW_LOGS)/check_floorplan_case.log && \
	grep -q 'chain 3 does not reach' $(FLOW_LOGS)/check_floorplan_case.log

# Layout picture, one colour per unit
PICTURE_STAGE ?= place
export PICTURE_STAGE

picture: $(EVB_BUILD)/$(PICTURE_STAGE).odb flow/picture_cells.tcl flow/picture.py
	$(call OPENROAD_STAGE,picture_cells)
	timeout 600 klayout -b -r flow/picture.py
