export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH := gatesyn
PNR := laypnr -threads 8 -no_splash -exit
# hand-off sessions, on four threads beside the top's layout
HANDOFF_PNR := laypnr -threads 4 -no_splash -exit
SIM := poppy
EQUIV := eqcheck

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
SOURCES_rast_tile ?= $(call design_files,rast_tile)
SOURCES_rast_top ?= $(call design_files,rast_top)

SS_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
comma := ,
empty :=
space := $(empty) $(empty)

# synthesis
build/rast_tile/1_synth.stamp: tools/synth.tcl constraints/rast_tile_func.sdc $(SOURCES_rast_tile)
build/rast_top/1_synth.stamp: tools/synth.tcl constraints/rast_top_func.sdc $(SOURCES_rast_top)

build/%/1_synth.v: build/%/1_synth.stamp
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $* $(@D) constraints/$*_func.sdc $(SOURCES_$*) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]' $(@D)/synth.log

synth-%: build/%/1_synth.v
	@:

# equivalence of the placed netlist with the RTL, scan held off
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
equiv-%: build/%/3_4_resize.v
	rm -rf build/$*/eqcheck
	mkdir -p build/$*/eqcheck/inputs
	$(SYNTH) ref --top $* --threads 8 $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    -o build/$*/eqcheck/inputs/reference.v $(SOURCES_$*) > build/$*/eqcheck/reference.log 2>&1
	python3 tools/strip_ports.py scan_out < $< > build/$*/eqcheck/inputs/netlist.v
	cp -r build/$*/stages build/$*/eqcheck/inputs/stages
	sed -e 's|@TOP@|$*|' -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS),'$(lib)'))|" \
	    tools/eqcheck.yaml > build/$*/eqcheck/job.yaml
	cd "$$(realpath build/$*/eqcheck)" && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]*' build/$*/eqcheck/run.log

.PRECIOUS: build/%/1_synth.v build/%/1_synth.stamp
.PHONY: synth-% equiv-%
