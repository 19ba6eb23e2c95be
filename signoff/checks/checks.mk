CHECKS := build/checks
CHECK_SCRIPTS := signoff/checks
export CHECK_THREADS := 4

# targets that the sign-off command does not judge
GATED_FLOPS_MIN_PCT := 90
SLVT_MAX_PCT := 25
SLVT_AIM_PCT := 10
INSERTION_MAX_PS := 595
IDLE_MAX_PCT := 15
PARTIAL_MAX_PCT := 45
TILE_UTILIZATION_PCT := 58
MAX_ASPECT := 1.2
MAX_CHANNEL_UM := 12

# margins of the checks
# The utilization tolerance is that of the floorplan check, and the activity share is the sign-off command's own
# bar for a power run.
UTILIZATION_TOLERANCE := 2
ACTIVITY_MIN_PCT := 95

# levels and the blocks that each holds
BLOCKS_rast_tile :=
BLOCKS_rast_top := rast_tile
XPROP_BENCH_rast_tile := xprop_tile_tb
XPROP_BENCH_rast_top := xprop_top_tb
UTILIZATION_rast_tile := $(TILE_UTILIZATION_PCT)
UTILIZATION_rast_top :=
OUTLINE_LAYOUT_rast_tile ?= build/rast_tile/3_4_resize.odb
OUTLINE_LAYOUT_rast_top ?= build/rast_top/8_ports.odb
SCAN_APB_CLOCK_rast_top := --apb-clock

# kit views read by the text checks and the simulations
NLDM := $(PLATFORM_DIR)/lib/NLDM
liberty = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz \
    SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz,$(NLDM)/asap7sc7p5t_$(group))
LIBERTY := $(call liberty,RVT) $(call liberty,LVT) $(call liberty,SLVT)
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
RTL_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

bench_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
    print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json $(2))
clock_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    designs/$(1).json)

need = for file in $(1); do test -r $$file || { echo "FAIL: cannot read $$file"; echo "0 passed, 1 failed"; exit 1; }; done

# The kit has simulation models of its regular threshold cells only, so the simulations read copies of the
# netlists in which every cell is renamed to its regular twin.
model_names = mkdir -p $(dir $(2)) && sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# stages that the checks read; a level is read with its blocks as routed, except where a check compares stages
SYNTH_STAGE ?= 1_synth
PLACED_STAGE_rast_tile ?= 3_4_resize
PLACED_STAGE_rast_top ?= 5_stitch
ROUTED_STAGE_rast_tile ?= 5_2_route
ROUTED_STAGE_rast_top ?= 8_ports
stage_files = build/$(1)/$(2).v $(foreach block,$(BLOCKS_$(1)),build/$(block)/$(2).v)
placed_files = build/$(1)/$(PLACED_STAGE_$(1)).v $(foreach block,$(BLOCKS_$(1)),build/$(block)/$(PLACED_STAGE_$(block)).v)
level_files = build/$(1)/$(2).v $(foreach block,$(BLOCKS_$(1)),build/$(block)/$(ROUTED_STAGE_$(block)).v)
block_entries = $(foreach block,$(BLOCKS_$(1)),$(block)=build/$(block)/$(ROUTED_STAGE_$(block)).v=build/$(block)/$(ROUTED_STAGE_$(block)).spef)
copy_name = $(CHECKS)/$(1)/$(2)/$(notdir $(patsubst %/,%,$(dir $(3))))

# clock-gated flops on the synthesized and placed netlists
check-gated-flops-%:
	@$(call need,$(call stage_files,$*,$(SYNTH_STAGE)) $(call placed_files,$*))
	@python3 $(CHECK_SCRIPTS)/gated_flops.py --top $* --liberty $(LIBERTY) --min-pct $(GATED_FLOPS_MIN_PCT) \
	    --netlist $(call stage_files,$*,$(SYNTH_STAGE)) --netlist $(call placed_files,$*)

# super-low threshold share over the level and every block below it
check-slvt-%:
	@$(call need,$(call level_files,$*,$(ROUTED_STAGE_$*)))
	@python3 $(CHECK_SCRIPTS)/slvt_share.py --top $* --netlist $(call level_files,$*,$(ROUTED_STAGE_$*)) \
	    --liberty $(call liberty,RVT) $(call liberty,LVT) --slvt-liberty $(call liberty,SLVT) \
	    --max-pct $(SLVT_MAX_PCT) --aim-pct $(SLVT_AIM_PCT)

# no unknown control output after reset, on the RTL and on the placed netlist
check-xprop-%:
	@$(call need,$(call level_files,$*,$(PLACED_STAGE_$*)))
	@$(foreach file,$(call level_files,$*,$(PLACED_STAGE_$*)),$(call model_names,$(file),$(call copy_name,$*,xprop,$(file)).v) &&) true
	@tools/checks_sim.sh '$(SIM)' $(XPROP_BENCH_$*) $(CHECKS)/$*/xprop/rtl.log $(RTL_CELL_MODELS) $(SOURCES_$*) \
	    $(CHECK_SCRIPTS)/$(XPROP_BENCH_$*).sv +label=rtl
	@tools/checks_sim.sh '$(SIM)' $(XPROP_BENCH_$*) $(CHECKS)/$*/xprop/netlist.log $(CELL_MODELS) \
	    $(foreach level,$* $(BLOCKS_$*),$(CHECKS)/$*/xprop/$(level).v) $(CHECK_SCRIPTS)/$(XPROP_BENCH_$*).sv \
	    +label=netlist

# the sign-off's drop item with another shape of the peak run as the power workload (make drop-rast_top-row)
# The configuration is the level's own with only the workload's shape replaced, so that shapes are compared on one
# layout. The top counts each tile at the tile's own whole run under build/signoff; without one the target fails
# and names the missing run, since the drop item would count the tile at 0 W (runs r93, r94).
drop-%:
	python3 $(CHECK_SCRIPTS)/peak_config.py --level $(firstword $(subst -, ,$*)) --shape $(lastword $(subst -, ,$*)) \
	    --out build/drop
	$(SIGNOFF) run build/drop/$*.toml --only ir -j $(SIGNOFF_JOBS) --out build/signoff_drop/$*

# a placement draw of the top in build/DRAW/rast_top, at peak with the given shape (make draw-d2-row): the sign-off's
# slack, electrical and drop items on the draw's layout, the tiles counted at their whole run under build/signoff
draw-%:
	python3 $(CHECK_SCRIPTS)/peak_config.py --level rast_top --shape $(lastword $(subst -, ,$*)) \
	    --layout build/$(firstword $(subst -, ,$*))/rast_top --out build/drop
	$(SIGNOFF) run build/drop/rast_top-$*.toml --only slack,electrical,ir -j $(SIGNOFF_JOBS) --out build/signoff_draw/$*

# whether a level's recorded whole run still stands: every input it lists byte-equal to the file now
run-inputs-%:
	@python3 $(CHECK_SCRIPTS)/run_inputs.py build/signoff/$*/report.json

# The drop target's guard is seen to refuse a top whose tile has no whole run (an empty folder of runs).
check-drop-guard:
	@rm -rf build/ci/drop_guard && mkdir -p build/ci/drop_guard/runs
	@if python3 $(CHECK_SCRIPTS)/peak_config.py --level rast_top --shape row --out build/ci/drop_guard \
	    --runs build/ci/drop_guard/runs > build/ci/drop_guard/log 2>&1; then \
	    echo "FAIL: the drop target's guard let a top without its tile's run pass"; exit 1; \
	elif grep -q '^FAIL: rast_tile: no whole sign-off run' build/ci/drop_guard/log; then \
	    echo "pass: the drop target refuses a top without its tile's whole run"; \
	else echo "FAIL: the drop target's guard stopped for another reason, see build/ci/drop_guard/log"; exit 1; fi

.PHONY: check-drop-guard

# column heads: the testbench's runs on the RTL with the heads' bound assertions
COLUMN_RUNS := full partial mixed random,seed=1 random,seed=2 peak,shape=sliver peak,shape=row
check-columns-rast_top:
	@$(foreach run,$(COLUMN_RUNS),tools/checks_bench.sh '$(SIM)' $(call bench_field,rast_top,top) \
	    $(CHECKS)/rast_top/columns/$(subst $(comma),_,$(subst =,,$(run))).log $(RTL_CELL_MODELS) $(SOURCES_rast_top) \
	    $(call bench_field,rast_top,files) tb/rast_column_checks.sv $(addprefix +,$(subst $(comma), ,test=$(run))) \
	    +period_ns=$(call clock_period,rast_top) && echo "pass: run $(run), column heads as asserted" &&) true

# every chain traced and shifted on the routed netlists
SCAN_STAGE_rast_tile ?= $(ROUTED_STAGE_rast_tile)
SCAN_STAGE_rast_top ?= $(ROUTED_STAGE_rast_top)

check-scan-%:
	@$(call need,$(call level_files,$*,$(SCAN_STAGE_$*)))
	@$(foreach file,$(call level_files,$*,$(SCAN_STAGE_$*)),$(call model_names,$(file),$(call copy_name,$*,scan,$(file)).v) &&) true
	@python3 $(CHECK_SCRIPTS)/scan_chains.py --top $* --liberty $(LIBERTY) --models $(CELL_MODELS) \
	    --netlist $(foreach level,$* $(BLOCKS_$*),$(CHECKS)/$*/scan/$(level).v) --bench $(CHECK_SCRIPTS)/scan_tb.sv \
	    --simulator "tools/checks_sim.sh $(SIM)" --work $(CHECKS)/$*/scan $(SCAN_APB_CLOCK_$*)

# a layout session prints its items, and its log keeps the rest
run_session = $(PNR) -log $(1) $(2) > /dev/null; status=$$?; \
    grep -E '^(pass|FAIL|note|FIGURE)[: ]|^[0-9]+ passed, [0-9]+ failed$$' $(1); \
    grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1) || { echo "FAIL: the session stopped, see $(1)"; echo "0 passed, 1 failed"; }; \
    test $$status -eq 0

# die and block outlines, utilization, channels between blocks
check-outline-%:
	@mkdir -p $(CHECKS)/$*
	@CHECK_LAYOUT=$(OUTLINE_LAYOUT_$*) CHECK_UTILIZATION=$(UTILIZATION_$*) \
	    CHECK_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) CHECK_MAX_ASPECT=$(MAX_ASPECT) \
	    CHECK_MAX_CHANNEL_UM=$(MAX_CHANNEL_UM) $(call run_session,$(CHECKS)/$*/outline.log,$(CHECK_SCRIPTS)/outline.tcl)

# The flat checks read the routed netlist and parasitics of the level and of each block. At a level with blocks
# they read copies in which the block instances have plain names (see tools/checks_flat_names.py).
flat_netlist = $(if $(BLOCKS_$(1)),$(CHECKS)/$(1)/flat,build/$(1))/$(ROUTED_STAGE_$(1)).v
flat_spef = $(if $(BLOCKS_$(1)),$(CHECKS)/$(1)/flat,build/$(1))/$(ROUTED_STAGE_$(1)).spef
flat_copies = $(if $(BLOCKS_$(1)),python3 tools/checks_flat_names.py --blocks $(BLOCKS_$(1)) \
    --netlist build/$(1)/$(ROUTED_STAGE_$(1)).v --other build/$(1)/$(ROUTED_STAGE_$(1)).spef $(2) --out $(CHECKS)/$(1)/flat,true)
flat_session = CHECK_TOP=$(1) CHECK_NETLIST=$(call flat_netlist,$(1)) CHECK_SPEF=$(call flat_spef,$(1)) \
    CHECK_BLOCKS="$(call block_entries,$(1))"

# clock arrival at every flop of the tile, through the top's tree at the top
check-insertion-%:
	@$(call need,$(call level_files,$*,$(ROUTED_STAGE_$*)) build/$*/$(ROUTED_STAGE_$*).spef)
	@mkdir -p $(CHECKS)/$*
	@$(call flat_copies,$*)
	@$(call flat_session,$*) CHECK_SDC=constraints/$*_func.sdc CHECK_INSERTION_PS=$(INSERTION_MAX_PS) \
	    $(call run_session,$(CHECKS)/$*/insertion.log,$(CHECK_SCRIPTS)/insertion.tcl)

# setup and hold over the whole hierarchy, in each mode at the slow and fast corners
# Every mode and corner has a session of its own, and both modes run even where the first fails. At a level with
# blocks the SDC is first read with the blocks by their abstracts, as the sign-off command reads it, and the flat
# session times the constraints written there. Read on the flat netlist, the port budgets would count from a mean
# clock arrival that takes in the blocks' own flops, 58 ps earlier at SS on the top of run r25.
# Both sessions read the parasitics extracted the sign-off's way for the hand-off, so that the flat timing differs
# from the sign-off's only in the blocks' models. The router's own extraction cost the top of run r40 9 ps of setup
# slack at SS.
extracted_spef = $(HANDOFF_DIR)/$(1)/$(1).spef
flat_timing_spef = $(if $(BLOCKS_$(1)),$(CHECKS)/$(1)/flat/$(notdir $(call extracted_spef,$(1))),$(call extracted_spef,$(1)))
flat_timing_blocks = $(foreach block,$(BLOCKS_$(1)),$(block)=build/$(block)/$(ROUTED_STAGE_$(block)).v=$(call extracted_spef,$(block)))
flat_timing_session = CHECK_TOP=$(1) CHECK_NETLIST=$(call flat_netlist,$(1)) CHECK_SPEF=$(call flat_timing_spef,$(1)) \
    CHECK_BLOCKS="$(call flat_timing_blocks,$(1))"
FLAT_CORNERS := ss ff
FLAT_MODES := func shift
SDC_DIR ?= constraints
block_views = $(foreach block,$(BLOCKS_$(1)),$(block)=build/$(block)/views/$(block).lef=build/$(block)/views/$(block)_$(2).lib)
block_view_files = $(foreach block,$(BLOCKS_$(1)),build/$(block)/views/$(block).lef \
    $(foreach corner,$(FLAT_CORNERS),build/$(block)/views/$(block)_$(corner).lib))
flat_sdc = $(if $(BLOCKS_$(1)),$(CHECKS)/$(1)/flat_timing_$(2)_$(3).sdc,$(SDC_DIR)/$(1)_$(2).sdc)
flat_constraints = $(if $(BLOCKS_$(1)),{ $(call flat_timing_session,$(1)) CHECK_CORNER=$(3) CHECK_SDC=$(SDC_DIR)/$(1)_$(2).sdc \
    CHECK_BLOCK_VIEWS="$(call block_views,$(1),$(3))" CHECK_WRITTEN_SDC=$(call flat_sdc,$(1),$(2),$(3)) \
    $(call run_session,$(CHECKS)/$(1)/flat_constraints_$(2)_$(3).log,$(CHECK_SCRIPTS)/flat_constraints.tcl); } &&)
flat_timing = { $(call flat_constraints,$(1),$(2),$(3)) { $(call flat_timing_session,$(1)) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
    CHECK_SDC=$(call flat_sdc,$(1),$(2),$(3)) \
    $(call run_session,$(CHECKS)/$(1)/flat_timing_$(2)_$(3).log,$(CHECK_SCRIPTS)/flat_timing.tcl); }; } || failed=1;

check-flat-timing-%:
	@$(call need,$(call level_files,$*,$(ROUTED_STAGE_$*)) build/$*/$(ROUTED_STAGE_$*).spef $(call block_view_files,$*))
	@$(MAKE) --no-print-directory $(foreach level,$* $(BLOCKS_$*),$(call extracted_spef,$(level)))
	@mkdir -p $(CHECKS)/$*
	@$(call flat_copies,$*,$(call extracted_spef,$*))
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing,$*,$(mode),$(corner)))) \
	test $$failed -eq 0

# power at full, partial, idle and peak load, from the testbench's runs on the routed netlists
# The peak load of a level is the peak run of the shape that drew most there among the bench's runs. A load named
# peak_SHAPE runs that shape instead (LOADS="full peak_compact peak_sliver peak_row" compares them).
LOADS := full partial idle peak
PEAK_SHAPE_rast_tile := row
PEAK_SHAPE_rast_top := sliver
load_plusargs = $(if $(filter peak,$(1)),+test=peak +shape=$(PEAK_SHAPE_$(2)),$(if $(filter peak_%,$(1)),+test=peak \
    +shape=$(patsubst peak_%,%,$(1)),+test=$(1)))
ACTIVITY_SCOPE_rast_tile = rast_tb.$(call bench_field,rast_tile,instance)
ACTIVITY_SCOPE_rast_top = rast_tb.dut

# the dump takes the nets of the level's scope and, at a level with blocks, those of every block instance
activity_scopes = { printf '`define ACTIVITY_SCOPES $(ACTIVITY_SCOPE_$(1))'; \
    $(foreach block,$(BLOCKS_$(1)),grep -oE '^\s*$(block)\s+\S+' build/$(1)/$(ROUTED_STAGE_$(1)).v | \
    awk '{ printf ", $(ACTIVITY_SCOPE_$(1)).%s ", $$2 }';) echo; } > $(2)

power_session = $(call flat_session,$(1)) CHECK_SDC=constraints/$(1)_func.sdc CHECK_SCOPE=$(subst .,/,$(ACTIVITY_SCOPE_$(1))) \
    CHECK_ACTIVITY="$(foreach load,$(LOADS),$(load)=$(if $(BLOCKS_$(1)),$(CHECKS)/$(1)/flat,$(CHECKS)/$(1)/power)/$(load).vcd=$(CHECKS)/$(1)/power/$(load).log)" \
    CHECK_MIN_ANNOTATED_PCT=$(ACTIVITY_MIN_PCT)

check-power-%:
	@$(call need,$(call level_files,$*,$(ROUTED_STAGE_$*)) build/$*/$(ROUTED_STAGE_$*).spef)
	@$(foreach file,$(call level_files,$*,$(ROUTED_STAGE_$*)),$(call model_names,$(file),$(call copy_name,$*,power,$(file)).v) &&) true
	@$(call activity_scopes,$*,$(CHECKS)/$*/power/scopes.svh)
	@$(foreach load,$(LOADS),tools/checks_bench.sh '$(SIM)' $(call bench_field,$*,top),activity_dump \
	    $(CHECKS)/$*/power/$(load).log $(CELL_MODELS) $(foreach level,$* $(BLOCKS_$*),$(CHECKS)/$*/power/$(level).v) \
	    $(call bench_field,$*,files) $(CHECKS)/$*/power/scopes.svh $(CHECK_SCRIPTS)/activity_dump.sv \
	    $(call load_plusargs,$(load),$*) +period_ns=$(call clock_period,$*) +activity_vcd=$(CHECKS)/$*/power/$(load).vcd &&) true
	@$(call flat_copies,$*,$(foreach load,$(LOADS),$(CHECKS)/$*/power/$(load).vcd))
	@$(call power_session,$*) CHECK_IDLE_MAX_PCT=$(IDLE_MAX_PCT) CHECK_PARTIAL_MAX_PCT=$(PARTIAL_MAX_PCT) \
	    $(call run_session,$(CHECKS)/$*/power/power.log,$(CHECK_SCRIPTS)/power.tcl)

# power by unit, on the dumps and logs of the power check, with a group table for the level
# The table is a setting, so that another split of the same level can be read (POWER_UNITS_rast_top=FILE).
POWER_UNITS_rast_top ?= $(CHECK_SCRIPTS)/units_rast_top.tcl

report-power-units-%:
	@$(call need,$(POWER_UNITS_$*) $(call flat_netlist,$*) $(call flat_spef,$*) \
	    $(foreach load,$(LOADS),$(CHECKS)/$*/power/$(load).log))
	@$(call power_session,$*) CHECK_UNITS=$(POWER_UNITS_$*) CHECK_REPORT=$(CHECKS)/$*/power/units.rpt \
	    $(call run_session,$(CHECKS)/$*/power/units.log,$(CHECK_SCRIPTS)/power_units.tcl)
	@cat $(CHECKS)/$*/power/units.rpt
	@$(if $(BLOCKS_$*),python3 $(CHECK_SCRIPTS)/activations.py --vcd $(CHECKS)/$*/power/partial.vcd \
	    --log $(CHECKS)/$*/power/partial.log)
# the front end's slot checks, bound into the RTL, over every run of the testbench
# A run passes only when the bench passes and the bound module reports the cycles it checked.
FRONT_CHECKS := tb/rast_front_checks.sv
bench_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    designs/$(1).json

check-front-rast_top:
	@$(call need,$(FRONT_CHECKS))
	@$(call bench_runs,rast_top) | { passed=0; failed=0; while read -r run; do \
	    log=$(CHECKS)/rast_top/front/$$(echo "$$run" | tr -d '+' | tr ' ' ',').log; \
	    if tools/checks_bench.sh '$(SIM)' $(call bench_field,rast_top,top) $$log $(RTL_CELL_MODELS) $(SOURCES_rast_top) \
	        $(call bench_field,rast_top,files) $(FRONT_CHECKS) $$run +period_ns=$(call clock_period,rast_top) > /dev/null \
	        && grep -qE 'front checks: [1-9][0-9]* cycles checked' $$log; then \
	        echo "pass: $$run"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL: $$run, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0; }

.PHONY: check-front-rast_top

# the block-wide figures are those of the top
check-slvt: check-slvt-rast_top
check-power: check-power-rast_top
check-insertion: check-insertion-rast_top
check-flat-timing: check-flat-timing-rast_top
check-outline: check-outline-rast_top

CHECK_NAMES := gated-flops slvt xprop scan outline insertion flat-timing power
checks: $(foreach level,rast_tile rast_top,$(foreach name,$(CHECK_NAMES),check-$(name)-$(level)))

.PHONY: checks check-slvt check-power check-insertion check-flat-timing check-outline
