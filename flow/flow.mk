DESIGN ?= rast_tile
FLOW_DIR := flow

export DESIGN FLOW_DIR
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = build/$(DESIGN)
export REPORTS_DIR = build/$(DESIGN)/reports
export SDC_FILE = constraints/$(DESIGN)_func.sdc
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*

include flow/tile/config.mk

BUILD := build/$(DESIGN)
LOADER := flow/scripts/load.tcl $(SDC_FILE)

# A stage runs again only when the content of one of its inputs or settings changes. Its stamp holds their hashes
# and is rewritten only when they differ, so make sees a new date exactly then.
%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@printf '%s\n' $(foreach name,$(SETTINGS),'$(name)=$($(name))') >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

FORCE:

define run_stage
	@mkdir -p $(BUILD)/logs $(REPORTS_DIR)
	$(PNR) -log $(BUILD)/logs/$(1).log $(2) > /dev/null || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

# floorplan
$(BUILD)/2_1_floorplan.stamp: private SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_SITES CORE_ROWS \
    TAP_DISTANCE DONT_USE_CELLS
$(BUILD)/2_1_floorplan.stamp: flow/tile/floorplan.tcl $(LOADER) $(BUILD)/1_synth.v
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call run_stage,2_1_floorplan,flow/tile/floorplan.tcl)

# scan flops
$(BUILD)/2_2_scan.stamp: flow/scripts/scan_swap.tcl $(LOADER) $(BUILD)/2_1_floorplan.odb
$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.stamp
	$(call run_stage,2_2_scan,flow/scripts/scan_swap.tcl)

# power grid
$(BUILD)/2_3_pdn.stamp: flow/tile/pdn.tcl $(LOADER) $(BUILD)/2_2_scan.odb
$(BUILD)/2_3_pdn.odb: $(BUILD)/2_3_pdn.stamp
	$(call run_stage,2_3_pdn,flow/tile/pdn.tcl)

# pins
$(BUILD)/2_4_pins.stamp: private SETTINGS = IO_PLACER_V IO_PLACER_H
$(BUILD)/2_4_pins.stamp: flow/tile/pins.tcl flow/tile/pin_places.tcl $(LOADER) $(BUILD)/2_3_pdn.odb
$(BUILD)/2_4_pins.odb: $(BUILD)/2_4_pins.stamp
	$(call run_stage,2_4_pins,flow/tile/pins.tcl)

# first placement, for the chain order
$(BUILD)/3_1_place_first.stamp: private SETTINGS = PLACE_DENSITY
$(BUILD)/3_1_place_first.stamp: flow/tile/place_first.tcl $(LOADER) $(BUILD)/2_4_pins.odb
$(BUILD)/3_1_place_first.odb: $(BUILD)/3_1_place_first.stamp
	$(call run_stage,3_1_place_first,flow/tile/place_first.tcl)

# scan chains
$(BUILD)/3_2_scan_stitch.stamp: private SETTINGS = SCAN_CHAINS
$(BUILD)/3_2_scan_stitch.stamp: flow/scripts/scan_stitch.tcl $(LOADER) $(BUILD)/3_1_place_first.odb
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_2_scan_stitch.stamp
	$(call run_stage,3_2_scan_stitch,flow/scripts/scan_stitch.tcl)

# global placement
$(BUILD)/3_3_place.stamp: private SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(BUILD)/3_3_place.stamp: flow/tile/place.tcl $(LOADER) $(BUILD)/3_2_scan_stitch.odb
$(BUILD)/3_3_place.odb: $(BUILD)/3_3_place.stamp
	$(call run_stage,3_3_place,flow/tile/place.tcl)

# port buffers, repair and legal placement
$(BUILD)/3_4_resize.stamp: flow/tile/resize.tcl $(LOADER) $(BUILD)/3_3_place.odb
$(BUILD)/3_4_resize.odb: $(BUILD)/3_4_resize.stamp
	$(call run_stage,3_4_resize,flow/tile/resize.tcl)

# clock tree and repair
$(BUILD)/4_1_cts.stamp: private SETTINGS = CTS_MAX_SKEW HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
$(BUILD)/4_1_cts.stamp: flow/tile/cts.tcl $(LOADER) $(BUILD)/3_4_resize.odb
$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.stamp
	$(call run_stage,4_1_cts,flow/tile/cts.tcl)

# global route and repair on its wires
$(BUILD)/5_1_global_route.stamp: private SETTINGS = HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
$(BUILD)/5_1_global_route.stamp: flow/tile/global_route.tcl $(LOADER) $(BUILD)/4_1_cts.odb
$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.stamp
	$(call run_stage,5_1_global_route,flow/tile/global_route.tcl)

# detailed route and fill
$(BUILD)/5_2_detail.stamp: private SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS
$(BUILD)/5_2_detail.stamp: flow/tile/detail_route.tcl $(LOADER) $(BUILD)/5_1_global_route.odb
$(BUILD)/5_2_detail.odb: $(BUILD)/5_2_detail.stamp
	$(call run_stage,5_2_detail,flow/tile/detail_route.tcl)

# repair of the last violations on the routed database, whose result keeps the name of the routed stage
$(BUILD)/5_2_route.stamp: private SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS \
    HOLD_SLACK_MARGIN
$(BUILD)/5_2_route.stamp: flow/tile/eco.tcl $(LOADER) $(BUILD)/5_2_detail.odb
$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(call run_stage,5_2_route,flow/tile/eco.tcl)

# stream of the routed layout with the cells' own streams
$(BUILD)/6_final.stamp: flow/scripts/gds.py $(BUILD)/5_2_route.def
$(BUILD)/6_final.gds: $(BUILD)/6_final.stamp
	@mkdir -p $(BUILD)/logs
	klayout -b -r flow/scripts/gds.py -rd def_file=$(BUILD)/5_2_route.def -rd design=$(DESIGN) -rd gds_file=$@ \
	    > $(BUILD)/logs/6_final.log 2>&1 || { tail -5 $(BUILD)/logs/6_final.log; exit 1; }

# abstract and timing views for the top, one session for each corner
$(BUILD)/views.stamp: flow/tile/views.tcl $(LOADER) $(BUILD)/5_2_route.odb
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views.stamp
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	VIEW_CORNER=ss $(PNR) -log $(BUILD)/logs/views_ss.log flow/tile/views.tcl > /dev/null
	VIEW_CORNER=tt $(PNR) -log $(BUILD)/logs/views_tt.log flow/tile/views.tcl > /dev/null
	VIEW_CORNER=ff $(PNR) -log $(BUILD)/logs/views_ff.log flow/tile/views.tcl > /dev/null

# pictures of the placed and routed layouts
$(BUILD)/images/%.png: $(BUILD)/%.def flow/scripts/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 8 -exit flow/scripts/image.tcl \
	    > $(BUILD)/logs/image_$*.log 2>&1

$(BUILD)/3_4_resize.def $(BUILD)/3_4_resize.v: $(BUILD)/3_4_resize.odb ;
$(BUILD)/5_2_route.def $(BUILD)/5_2_route.v: $(BUILD)/5_2_route.odb ;

floorplan: $(BUILD)/2_4_pins.odb
place: $(BUILD)/3_4_resize.odb
cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_2_detail.odb
eco: $(BUILD)/5_2_route.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(DESIGN).lef
images: $(BUILD)/images/3_4_resize.png $(BUILD)/images/5_2_route.png

check-floorplan: $(BUILD)/3_4_resize.odb
	CHECK_LAYOUT=$(BUILD)/3_4_resize.odb $(PNR) flow/check_floorplan.tcl

.PHONY: floorplan place cts route eco gds views images check-floorplan FORCE
