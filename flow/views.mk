# Hand-off views of the routed block, included by the top Makefile after
# backend.mk

VIEWS := $(EVB_BUILD)/views
VIEW_MODES := func shift
VIEW_THREADS ?= 4
export VIEW_THREADS

VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(CORNERS:%=$(VIEWS)/evb_slice_$(mode)_%.lib))
VIEW_FILES := $(VIEWS)/evb_slice.gds $(VIEWS)/evb_slice.lef $(VIEWS)/evb_slice.v $(VIEWS)/evb_slice.pg.v \
	$(CORNERS:%=$(VIEWS)/evb_slice_%.spef) $(VIEW_LIBS) $(VIEW_MODES:%=$(VIEWS)/evb_slice_%.sdc)

VIEW_SESSION = mkdir -p $(FLOW_LOGS) && $(3) timeout $(STAGE_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) \
	-log $(FLOW_LOGS)/$(1).log flow/$(2).tcl

.PHONY: views views-check views-check-case

views: $(VIEW_FILES)

$(VIEWS)/evb_slice.gds: $(EVB_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/evb_slice.lef $(VIEWS)/evb_slice.v $(VIEWS)/evb_slice.pg.v &: $(EVB_BUILD)/final.odb flow/views.tcl $(FLOW_SETUP)
	$(call VIEW_SESSION,views,views)

$(VIEWS)/evb_slice_%.spef: $(EVB_BUILD)/final.odb flow/views_spef.tcl $(FLOW_SETUP)
	$(call VIEW_SESSION,views_spef_$*,views_spef,VIEW_CORNER=$*)

# One corner and mode in each session. With several corners loaded, the fast
# model takes the slow corner's clock latency and hides hold misses at the
# chip.
define liberty_view
$(VIEWS)/evb_slice_$(1)_$(2).lib: $(VIEWS)/evb_slice_$(2).spef flow/views_liberty.tcl $(FLOW_SETUP)
	$$(call VIEW_SESSION,views_liberty_$(1)_$(2),views_liberty,VIEW_MODE=$(1) VIEW_CORNER=$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

$(VIEWS)/evb_slice_%.sdc: $(EVB_BUILD)/final.odb $(CORNERS:%=$(VIEWS)/evb_slice_%.spef) flow/views_sdc.tcl $(FLOW_SETUP)
	$(call VIEW_SESSION,views_sdc_$*,views_sdc,VIEW_MODE=$*)

# Chip-level load of the views
# Two slices abutted as the chip places them, with their supply pins
# compared, and the Liberty arcs against the block's own timing at the slow
# and fast corners
VIEW_ARC_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
VIEW_ARCS := $(VIEW_ARC_CORNERS:%=$(EVB_BUILD)/reports/views_arcs_%.txt)
VIEW_CASES := $(EVB_BUILD)/views_cases
VIEW_CHECK = VIEW_CORNERS="$(CORNERS)" VIEW_ARC_CORNERS="$(VIEW_ARC_CORNERS)"

$(EVB_BUILD)/reports/views_arcs_%.txt: $(VIEWS)/evb_slice_%.spef flow/views_arcs.tcl $(FLOW_SETUP)
	$(call VIEW_SESSION,views_arcs_$*,views_arcs,VIEW_CORNER=$*)

views-check: $(VIEWS)/evb_slice.lef $(VIEW_LIBS) $(VIEW_ARCS)
	$(call VIEW_SESSION,views_check,views_check,$(VIEW_CHECK))

# The abstract with one supply pin moved off its strap, and a view folder
# without the slow func model
VIEW_MISSING := evb_slice_func_ss_100C_1v60.lib

views-check-case: $(VIEWS)/evb_slice.lef $(VIEW_LIBS) $(VIEW_ARCS)
	rm -rf $(VIEW_CASES)
	mkdir -p $(VIEW_CASES)/no_lib
	awk -f tests/cases/views_supply_pin_shifted.awk $(VIEWS)/evb_slice.lef > $(VIEW_CASES)/evb_slice_shifted.lef
	! cmp -s $(VIEWS)/evb_slice.lef $(VIEW_CASES)/evb_slice_shifted.lef
	$(VIEW_CHECK) VIEW_LEF=$(VIEW_CASES)/evb_slice_shifted.lef \
	    $(OPENROAD) -exit -no_init -threads 1 flow/views_check.tcl > $(VIEW_CASES)/shifted.log 2>&1; \
	test $$? -eq 1 && grep -q '^views_check VPWR at met5 y [0-9.]* to [0-9.]* on the west edge has no strap end opposite FAIL$$' \
	    $(VIEW_CASES)/shifted.log
	ln -s $(filter-out %/$(VIEW_MISSING),$(abspath $(VIEWS)/evb_slice.lef $(VIEW_LIBS))) $(VIEW_CASES)/no_lib
	$(VIEW_CHECK) VIEW_DIR=$(VIEW_CASES)/no_lib \
	    $(OPENROAD) -exit -no_init -threads 1 flow/views_check.tcl > $(VIEW_CASES)/no_lib.log 2>&1; \
	test $$? -eq 1 && grep -q '^views_check: FAIL: no file .*/no_lib/$(VIEW_MISSING)$$' $(VIEW_CASES)/no_lib.log
