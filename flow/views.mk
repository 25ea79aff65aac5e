# Hand-off views of the routed block, included by the top Makefile after
# backend.mk

VIEWS := $(EVB_BUILD)/views
MODES := func shift
VIEW_FILES := $(VIEWS)/evb_slice.gds $(VIEWS)/evb_slice.lef $(VIEWS)/evb_slice.v $(VIEWS)/evb_slice.pg.v \
	$(CORNERS:%=$(VIEWS)/evb_slice_%.spef) $(CORNERS:%=$(VIEWS)/evb_slice_%.lib) \
	$(MODES:%=$(VIEWS)/evb_slice_%.sdc)

VIEW_SESSION = timeout $(STAGE_TIMEOUT) $(OPENROAD) -exit -no_init -threads 4 -log $(FLOW_LOGS)/$(1).log flow/$(2).tcl

.PHONY: views

views: $(VIEW_FILES)

$(VIEWS)/evb_slice.gds: $(EVB_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/evb_slice.lef $(VIEWS)/evb_slice.v $(VIEWS)/evb_slice.pg.v &: $(EVB_BUILD)/final.odb flow/views.tcl $(FLOW_SETUP)
	mkdir -p $(FLOW_LOGS)
	$(call VIEW_SESSION,views,views)

$(VIEWS)/evb_slice_%.spef: $(EVB_BUILD)/final.odb flow/views_spef.tcl $(FLOW_SETUP)
	mkdir -p $(FLOW_LOGS)
	VIEW_CORNER=$* $(call VIEW_SESSION,views_spef_$*,views_spef)

# One corner in each session. With several corners loaded, the fast model
# takes the slow corner's clock latency and hides hold misses at the chip.
$(VIEWS)/evb_slice_%.lib: $(VIEWS)/evb_slice_%.spef flow/views_liberty.tcl $(FLOW_SETUP)
	mkdir -p $(FLOW_LOGS)
	VIEW_CORNER=$* $(call VIEW_SESSION,views_liberty_$*,views_liberty)

$(VIEWS)/evb_slice_%.sdc: $(EVB_BUILD)/final.odb $(CORNERS:%=$(VIEWS)/evb_slice_%.spef) flow/views_sdc.tcl $(FLOW_SETUP)
	mkdir -p $(FLOW_LOGS)
	VIEW_MODE=$* $(call VIEW_SESSION,views_sdc_$*,views_sdc)
