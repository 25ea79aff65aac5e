# Clock tree, routing and the hand-off views of evb_slice, included by the
# top Makefile after flow.mk

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KIT_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

.PHONY: cts hold groute antenna route final

cts: $(EVB_BUILD)/cts.odb
hold: $(EVB_BUILD)/hold.odb
groute: $(EVB_BUILD)/groute.odb
antenna: $(EVB_BUILD)/antenna.odb
route: $(EVB_BUILD)/route.odb
final: $(EVB_BUILD)/final.odb $(EVB_BUILD)/final.def $(EVB_BUILD)/final.v $(EVB_BUILD)/final.gds

$(EVB_BUILD)/cts.odb: $(EVB_BUILD)/place.odb flow/clock.tcl flow/scan_clock.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,clock)

$(EVB_BUILD)/hold_func.odb: $(EVB_BUILD)/cts.odb flow/hold.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,hold)

$(EVB_BUILD)/hold.odb: $(EVB_BUILD)/hold_func.odb flow/hold.tcl flow/hold_shift.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,hold_shift)

$(EVB_BUILD)/groute.odb: $(EVB_BUILD)/hold.odb flow/route.tcl flow/route_repair.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,route,5400)

# The router's incremental reroute after a round of diodes can stop with
# GRT-0183 (heap underflow, run fg in its second round). The stage then
# runs again with one round, and as a last resort with none, which its
# report and the sign-off antenna check both show.
$(EVB_BUILD)/antenna.odb: $(EVB_BUILD)/groute.odb flow/antenna.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,antenna,5400) || \
	(export ANTENNA_ITERATIONS=1; $(call OPENROAD_STAGE,antenna,5400)) || \
	(export ANTENNA_ITERATIONS=0; $(call OPENROAD_STAGE,antenna,600))

$(EVB_BUILD)/route.odb: $(EVB_BUILD)/antenna.odb flow/droute.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,droute,10800)

# The final database takes the timing ECO unless FINISH_INPUT = route
FINISH_INPUT ?= eco
export FINISH_INPUT

$(EVB_BUILD)/final.odb $(EVB_BUILD)/final.def $(EVB_BUILD)/final.v &: $(EVB_BUILD)/$(FINISH_INPUT).odb flow/finish.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,finish)

# The LEFs are named by absolute path, and the kit's map puts pins on
# datatype 16 and their names on datatype 5.
$(EVB_BUILD)/final.gds: $(EVB_BUILD)/final.def flow/stream.py $(SRAM_VIEWS)
	timeout $(STAGE_TIMEOUT) $(PYTHON) flow/stream.py --def $(EVB_BUILD)/final.def --top evb_slice \
	    --map $(KIT_MAP) \
	    --lef $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef \
	        $(EVB_BUILD)/lib/$(SRAM).lef \
	    --gds $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM).gds \
	    --out $@ > $(FLOW_LOGS)/stream.log 2>&1

# Timing ECO on the routed block, one corner and mode a session, each step
# routed incrementally; the timing steps read an extraction made in a
# session of their own
.PHONY: eco
eco: $(EVB_BUILD)/eco.odb

ECO_SCRIPTS := flow/eco.tcl flow/stubs.tcl flow/diodes.tcl
ECO_STEP = mkdir -p $(FLOW_LOGS) && EVB_ECO_STEP=$(1) timeout $(2) $(OPENROAD) -exit -no_init -threads 8 \
	-log $(FLOW_LOGS)/eco_$(1).log flow/eco.tcl
ECO_EXTRACT = mkdir -p $(FLOW_LOGS) && EVB_ECO_STEP=$(1) EVB_ECO_EXTRACT=1 timeout $(STAGE_TIMEOUT) $(OPENROAD) -exit \
	-no_init -threads 8 -log $(FLOW_LOGS)/eco_$(1)_extract.log flow/eco.tcl

$(EVB_BUILD)/eco_diodes.odb: $(EVB_BUILD)/route.odb $(ECO_SCRIPTS) $(FLOW_SETUP)
	$(call ECO_EXTRACT,diodes)
	$(call ECO_STEP,diodes,10800)

# One repair step: its extraction, then the repair and its route
define eco_repair
$(EVB_BUILD)/eco_$(1).odb: $(EVB_BUILD)/$(2).odb $(ECO_SCRIPTS) $(FLOW_SETUP)
	$$(call ECO_EXTRACT,$(1))
	$$(call ECO_STEP,$(1),10800)
endef
$(eval $(call eco_repair,setup,eco_diodes))
$(eval $(call eco_repair,setup_2,eco_setup))
$(eval $(call eco_repair,hold_func,eco_setup_2))
$(eval $(call eco_repair,hold_shift,eco_hold_func))
$(eval $(call eco_repair,hold_func_tt,eco_hold_shift))
$(eval $(call eco_repair,hold_shift_tt,eco_hold_func_tt))
$(eval $(call eco_repair,hold_func_2,eco_hold_shift_tt))
$(eval $(call eco_repair,hold_shift_2,eco_hold_func_2))

$(EVB_BUILD)/eco_route.odb: $(EVB_BUILD)/eco_hold_shift_2.odb $(ECO_SCRIPTS) $(FLOW_SETUP)
	$(call ECO_EXTRACT,route)
	$(call ECO_STEP,route,10800)

$(EVB_BUILD)/eco.odb: $(EVB_BUILD)/eco_route.odb $(ECO_SCRIPTS) $(FLOW_SETUP)
	$(call ECO_EXTRACT,electrical)
	$(call ECO_STEP,electrical,10800)
