include tools/top_pnr.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP := build/rast_top
TOP_SCRIPTS := flow/top
TOP_SDC := constraints/rast_top_func.sdc
TILE_LAYOUT ?= build/rast_tile/3_4_resize.odb
TILE_LEF ?= $(if $(wildcard build/rast_tile/views/rast_tile.lef),build/rast_tile/views/rast_tile.lef,$(TOP)/rast_tile.lef)
TILE_LIB ?= $(wildcard build/rast_tile/views/rast_tile_ss.lib)
TILE_FAST_LIB ?= $(wildcard build/rast_tile/views/rast_tile_ff.lib)
TILE_GDS ?= build/rast_tile/6_final.gds

# The routed stages extract their parasitics as the sign-off does, with OpenROAD on four threads (see
# flow/top/parasitics.tcl).
TOP_EXTRACT := openroad -no_splash -threads 4 -exit
top_env = TOP_BUILD=$(TOP) TILE_LEF=$(TILE_LEF) TILE_LAYOUT=$(TILE_LAYOUT) TILE_LIB=$(TILE_LIB) \
    TILE_FAST_LIB=$(TILE_FAST_LIB) TOP_NETLIST=$(TOP)/1_synth.v TOP_SDC=$(TOP_SDC) TOP_EXTRACT="$(TOP_EXTRACT)"

# A stage runs again only when the content of one of its inputs changes. Its key holds their hashes, with the
# previous stage's key in place of that stage's database, and is rewritten only when they differ. Databases
# of earlier stages are order-only, so their dates never start a stage.
$(TOP)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

FORCE:

define top_stage
	@mkdir -p $(TOP)/logs
	$(top_env) $(TOP_PNR) $(TOP_SCRIPTS)/$(1).tcl > $(TOP)/logs/$(1).log 2>&1 \
	    || { tail -20 $(TOP)/logs/$(1).log; exit 1; }
endef

# provisional tile abstract, from the tile floorplan, until the tile's own LEF exists
$(TOP)/0_abstract.key: $(TOP_SCRIPTS)/tile_abstract.tcl $(TILE_LAYOUT)
$(TOP)/rast_tile.lef: $(TOP)/0_abstract.key
	$(call top_stage,tile_abstract)

# floorplan and bands
$(TOP)/1_floorplan.key: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/platform.tcl $(TILE_LEF) $(TOP)/1_synth.v
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.key
	$(call top_stage,floorplan)

# tile array, channels and taps
$(TOP)/2_tiles.key: $(TOP_SCRIPTS)/tiles.tcl $(TOP)/1_floorplan.key
$(TOP)/2_tiles.odb: $(TOP)/2_tiles.key | $(TOP)/1_floorplan.odb
	$(call top_stage,tiles)

# ports
$(TOP)/3_pins.key: $(TOP_SCRIPTS)/pins.tcl $(TOP)/2_tiles.key
$(TOP)/3_pins.odb: $(TOP)/3_pins.key | $(TOP)/2_tiles.odb
	$(call top_stage,pins)

# power grid
$(TOP)/4_pdn.key: $(TOP_SCRIPTS)/pdn.tcl $(TOP)/3_pins.key
$(TOP)/4_pdn.odb: $(TOP)/4_pdn.key | $(TOP)/3_pins.odb
	$(call top_stage,pdn)

# scan flops
$(TOP)/4_scan.key: $(TOP_SCRIPTS)/scan.tcl $(TOP)/4_pdn.key
$(TOP)/4_scan.odb: $(TOP)/4_scan.key | $(TOP)/4_pdn.odb
	$(call top_stage,scan)

# column trunks, record repeaters, global placement with the tiles fixed, repair against the tile's timing view
$(TOP)/5_place.key: $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/fences.tcl $(TOP_SCRIPTS)/platform.tcl $(TOP_SCRIPTS)/length_sizes.tcl $(TOP_SDC) \
    $(TILE_LIB) $(TOP)/4_scan.key
$(TOP)/5_place.odb: $(TOP)/5_place.key | $(TOP)/4_scan.odb
	$(call top_stage,place)

$(TOP)/5_place.def: $(TOP)/5_place.odb ;

# scan chains through the top's flops and the tiles' chains, with lockup latches
TILE_NETLIST ?= build/rast_tile/5_2_route.v
$(TOP)/5_stitch.key: $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_SCRIPTS)/platform.tcl $(TOP_SDC) $(TILE_LIB) $(TILE_NETLIST) \
    $(TOP)/5_place.key
$(TOP)/5_stitch.odb: private top_env += TILE_NETLIST=$(TILE_NETLIST)
$(TOP)/5_stitch.odb: $(TOP)/5_stitch.key | $(TOP)/5_place.odb
	$(call top_stage,scan_stitch)

$(TOP)/5_stitch.v: $(TOP)/5_stitch.odb ;

top-stitch: $(TOP)/5_stitch.odb
.PHONY: top-stitch

# placed timing at the slow corner
$(TOP)/5_timing.key: $(TOP_SCRIPTS)/timing.tcl $(TOP_SCRIPTS)/platform.tcl $(TOP_SDC) $(TILE_LIB) $(TOP)/5_place.key
$(TOP)/5_timing.rpt: $(TOP)/5_timing.key | $(TOP)/5_place.odb
	$(call top_stage,timing)

# clock trees, balance, repair with propagated clocks at SS and FF
$(TOP)/6_cts.key: $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/fences.tcl $(TOP_SCRIPTS)/corners.tcl $(TOP_SCRIPTS)/platform.tcl \
    $(TOP_SCRIPTS)/length_sizes.tcl $(TOP_SDC) $(TILE_LIB) $(TILE_FAST_LIB) $(TOP)/5_stitch.key
$(TOP)/6_cts.odb: $(TOP)/6_cts.key | $(TOP)/5_stitch.odb
	$(call top_stage,cts)

$(TOP)/6_cts.rpt: $(TOP)/6_cts.odb ;

# global route with tile abstracts
$(TOP)/6_route.key: $(TOP_SCRIPTS)/route.tcl $(TOP)/6_cts.key
$(TOP)/6_route.odb: $(TOP)/6_route.key | $(TOP)/6_cts.odb
	$(call top_stage,route)

$(TOP)/6_route.guide $(TOP)/6_overflow.rpt: $(TOP)/6_route.odb ;

# The route passes only without overflow, so the check runs every time and keeps no stamp.
top-congestion: $(TOP)/6_route.odb
	$(call top_stage,congestion)

# detailed route, fill and extraction
# The congestion check is not a prerequisite. Its overflow is counted against the derated tracks, and the detailed
# router has closed routes that overflowed only those (run r19).
$(TOP)/7_route.key: $(TOP_SCRIPTS)/detail_route.tcl $(TOP_SCRIPTS)/parasitics.tcl flow/scripts/extract.tcl $(TOP)/6_route.key
$(TOP)/7_route.odb: $(TOP)/7_route.key | $(TOP)/6_route.odb
	$(call top_stage,detail_route)

$(TOP)/7_route.def $(TOP)/7_route.v $(TOP)/7_route.spef: $(TOP)/7_route.odb ;

# repair of the last violations on the routed database
$(TOP)/8_eco.key: $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/parasitics.tcl flow/scripts/extract.tcl $(TOP_SCRIPTS)/fences.tcl $(TOP_SCRIPTS)/corners.tcl $(TOP_SCRIPTS)/platform.tcl \
    $(TOP_SCRIPTS)/length_sizes.tcl $(TOP_SCRIPTS)/electrical.tcl $(TOP_SDC) constraints/rast_top_shift.sdc \
    $(TILE_LIB) $(TILE_FAST_LIB) $(TOP)/7_route.key
$(TOP)/8_eco.odb: $(TOP)/8_eco.key | $(TOP)/7_route.odb
	$(call top_stage,eco)

$(TOP)/8_eco.def $(TOP)/8_eco.v $(TOP)/8_eco.spef $(TOP)/8_eco.rpt: $(TOP)/8_eco.odb ;

# buffers at the input ports that still meet logic, routed alone
$(TOP)/8_ports.key: $(TOP_SCRIPTS)/port_eco.tcl $(TOP_SCRIPTS)/parasitics.tcl flow/scripts/extract.tcl $(TOP_SCRIPTS)/fences.tcl $(TOP_SCRIPTS)/platform.tcl $(TOP_SDC) $(TILE_LIB) $(TOP)/8_eco.key
$(TOP)/8_ports.odb: $(TOP)/8_ports.key | $(TOP)/8_eco.odb
	$(call top_stage,port_eco)

$(TOP)/8_ports.def $(TOP)/8_ports.v $(TOP)/8_ports.spef: $(TOP)/8_ports.odb ;

# slew, capacitance and fanout of the final top in OpenSTA, in each mode, as the sign-off reads them
# The router's timer missed a slew violation that the sign-off found (run r79), so the stream waits for this.
TOP_STA := sta -no_splash -exit
$(TOP)/8_electrical.key: $(TOP_SCRIPTS)/electrical.tcl $(TOP_SCRIPTS)/platform.tcl $(TOP_SDC) \
    constraints/rast_top_shift.sdc $(TILE_LIB) $(TOP)/8_ports.key
$(TOP)/8_electrical.rpt: $(TOP)/8_electrical.key | $(TOP)/8_ports.odb
	@mkdir -p $(TOP)/logs
	@rm -f $@
	@for mode in func shift; do \
	    ELECTRICAL_STAGE=8_ports ELECTRICAL_MODE=$$mode ELECTRICAL_SDC=constraints/rast_top_$$mode.sdc $(top_env) \
	        $(TOP_STA) $(TOP_SCRIPTS)/electrical.tcl > $(TOP)/logs/electrical_8_ports_$$mode.log 2>&1 & \
	done; wait
	@status=0; for mode in func shift; do \
	    line=$$(grep '^electrical: ' $(TOP)/logs/electrical_8_ports_$$mode.log); \
	    echo "$${line:-electrical: no reading in mode $$mode, see $(TOP)/logs/electrical_8_ports_$$mode.log}"; \
	    case "$$line" in "electrical: 0 "*) ;; *) status=1; cat $(TOP)/8_ports_electrical_$$mode.rpt 2>/dev/null;; esac; \
	done; \
	[ $$status -eq 0 ] && cat $(TOP)/8_ports_electrical_func.rpt $(TOP)/8_ports_electrical_shift.rpt > $@

top-electrical: $(TOP)/8_electrical.rpt

# stream of the routed top with the tile's own stream
# The ECO's super-low threshold cells come with the kit's view and stream of them, passed like a block's.
SLVT_VIEWS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(TOP)/9_final.key: flow/scripts/gds.py $(TILE_LEF) $(TILE_GDS) $(TOP)/8_ports.key
$(TOP)/9_final.gds: $(TOP)/9_final.key | $(TOP)/8_ports.def $(TOP)/8_electrical.rpt
	klayout -b -r flow/scripts/gds.py -rd def_file=$(TOP)/8_ports.def -rd design=rast_top -rd gds_file=$@ \
	    -rd blocks="$(TILE_LEF)=$(TILE_GDS) $(SLVT_VIEWS)" > $(TOP)/logs/9_final.log 2>&1 \
	    || { tail -5 $(TOP)/logs/9_final.log; exit 1; }

# abstract and timing views for integration, one session for each corner
$(TOP)/views.key: $(TOP_SCRIPTS)/views.tcl $(TOP_SDC) $(wildcard $(dir $(TILE_LIB))rast_tile_*.lib) $(TOP)/8_ports.key
$(TOP)/views/rast_top.lef: $(TOP)/views.key | $(TOP)/8_ports.odb
	@mkdir -p $(TOP)/logs
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner TILE_VIEWS=$(dir $(TILE_LIB)) $(top_env) $(TOP_PNR) $(TOP_SCRIPTS)/views.tcl \
	        > $(TOP)/logs/views_$$corner.log 2>&1 || { tail -20 $(TOP)/logs/views_$$corner.log; exit 1; }; \
	done

# pictures of the placed and the routed top
$(TOP)/images/%.png: $(TOP)/%.def $(TOP_SCRIPTS)/image.tcl
	@mkdir -p $(@D) $(TOP)/logs
	$(top_env) IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads 4 -exit $(TOP_SCRIPTS)/image.tcl > $(TOP)/logs/image_$*.log 2>&1

top-image: $(TOP)/images/5_place.png $(TOP)/images/8_ports.png

top-floorplan: $(TOP)/4_pdn.odb
top-place: $(TOP)/5_place.odb
top-timing: $(TOP)/5_timing.rpt
top-cts: $(TOP)/6_cts.odb
top-route: top-congestion
top-detail-route: $(TOP)/7_route.odb
top-eco: $(TOP)/8_ports.odb $(TOP)/8_electrical.rpt
top-gds: $(TOP)/9_final.gds
top-views: $(TOP)/views/rast_top.lef

.PRECIOUS: $(TOP)/%.key $(TOP)/%.odb $(TOP)/rast_tile.lef
.PHONY: top-floorplan top-place top-timing top-cts top-route top-congestion top-detail-route top-eco top-gds top-views \
    top-image top-electrical FORCE
