# Clock tree, routing and the hand-off views of evb_slice, included by the
# top Makefile after flow.mk

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KIT_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

.PHONY: cts hold groute route final

cts: $(EVB_BUILD)/cts.odb
hold: $(EVB_BUILD)/hold.odb
groute: $(EVB_BUILD)/groute.odb
route: $(EVB_BUILD)/route.odb
final: $(EVB_BUILD)/final.odb $(EVB_BUILD)/final.def $(EVB_BUILD)/final.v $(EVB_BUILD)/final.gds

$(EVB_BUILD)/cts.odb: $(EVB_BUILD)/place.odb flow/clock.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,clock)

$(EVB_BUILD)/hold_func.odb: $(EVB_BUILD)/cts.odb flow/hold.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,hold)

$(EVB_BUILD)/hold.odb: $(EVB_BUILD)/hold_func.odb flow/hold.tcl flow/hold_shift.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,hold_shift)

$(EVB_BUILD)/groute.odb: $(EVB_BUILD)/hold.odb flow/route.tcl flow/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,route,5400)

# Detailed routing of the whole block and its antenna rounds
$(EVB_BUILD)/route.odb: $(EVB_BUILD)/groute.odb flow/droute.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,droute,10800)

$(EVB_BUILD)/final.odb $(EVB_BUILD)/final.def $(EVB_BUILD)/final.v &: $(EVB_BUILD)/route.odb flow/finish.tcl $(FLOW_SETUP)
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
