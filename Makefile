include tools/tools.mk
include flow/flow.mk
include signoff/checks/checks.mk
-include flow/top.mk
include flow/handoff.mk

SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
LEVELS := rast_tile rast_top

# model unit tests
model-test:
	python3 -m pytest -q model

# surviving mutants proved at cycle level by induction
# Each gated clock becomes the enable of its registers, one proof step per cycle, and the proof needs every
# always_ff of the tile in that form, so a copy that still holds an edge is refused. Tile mutant 108 (every tile)
# and top mutant 94 (tile (0,1) held out of reset) are proved against the tile under the reset rules that the top
# gives each tile. The tile's own bench kills 108 at the tile's ports, and the proof shows that the top never does.
TILE_PROOF_FILES := rtl/tile/rast_tile_edge.sv rtl/tile/rast_tile_plane.sv rtl/tile/rast_tile_round_bary.sv \
    rtl/tile/rast_tile_round_depth.sv rtl/tile/rast_tile.sv
TILE_PROOF_CYCLES := sed -e 's/always_ff @(posedge \([a-z_0-9]*\)) begin/always_ff @($$global_clock) if (\1) begin/'
TILE_PROOF_SECONDS ?= 3600

# 108_short lets a reset last one cycle and must find a run in which the packer takes a quad_early that the two
# tiles disagree on
proof_harness_108 := rast_tile_reset_proof
proof_harness_108_short := rast_tile_reset_proof
proof_harness_94 := rast_tile_reset_proof
proof_patch_108 := tests/cases/mutants/rast_tile_108.patch
proof_patch_108_short := tests/cases/mutants/rast_tile_108.patch
proof_task_108 := mutant_108
proof_task_108_short := short_reset_108
proof_task_94 := mutant_94

proof-mutant-%: tb/rast_clock_gate_cycles.sv
	rm -rf build/mutant_proofs/cycles_$*
	mkdir -p build/mutant_proofs/cycles_$*
	cat $(TILE_PROOF_FILES) | $(TILE_PROOF_CYCLES) > build/mutant_proofs/cycles_$*/golden.sv
	$(if $(proof_patch_$*),patch -s -o - rtl/tile/rast_tile.sv $(proof_patch_$*),cat rtl/tile/rast_tile.sv) \
	    | $(TILE_PROOF_CYCLES) -e 's/^module rast_tile (/module rast_tile_mutant (/' \
	    > build/mutant_proofs/cycles_$*/mutant.sv
	! grep -n posedge build/mutant_proofs/cycles_$*/golden.sv build/mutant_proofs/cycles_$*/mutant.sv
	cp $< tb/$(proof_harness_$*).sv tb/$(proof_harness_$*).sby build/mutant_proofs/cycles_$*/
	cd build/mutant_proofs/cycles_$* && timeout $(TILE_PROOF_SECONDS) sby -f $(proof_harness_$*).sby $(proof_task_$*) \
	    > proof.log 2>&1 || { tail -4 proof.log; exit 1; }
	@tail -1 build/mutant_proofs/cycles_$*/proof.log


# testbench, its coverage and mutants, and the design description at each level, as sign-off judges them
$(addprefix front-,$(LEVELS)): front-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/front_$*

# directed streams checked cycle by cycle against the ideal schedule, in Verilator and in the simulator
# SCHEDULE_RTL may name another checkout, whose design list and RTL are then simulated with this bench. The front
# end's and the column heads' bound checks are compiled in, and a run passes only when both report the cycles they
# checked.
SCHEDULE_RTL ?= $(CURDIR)
SCHEDULE_OUT ?= build/schedule
SCHEDULE_STREAMS ?= p1 p2 edges random shift test_mode
SCHEDULE_PERIOD_NS := $(call clock_period,rast_top)
SCHEDULE_FILES = $(RTL_CELL_MODELS) \
    $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
        $(SCHEDULE_RTL)/designs/rast_top.json $(SCHEDULE_RTL)) \
    $(addprefix $(CURDIR)/tb/,rast_model_pkg.sv rast_stimulus_pkg.sv rast_shader.sv rast_column_checks.sv \
        rast_front_checks.sv rast_schedule_tb.sv)
schedule_checked = grep -qE '^front checks: [1-9][0-9]* cycles checked' $(1) \
    && grep -qE '^column checks: ([1-9][0-9]* ){4}cycles checked' $(1)

bench-schedule:
	@mkdir -p $(SCHEDULE_OUT)
	@status=0; \
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DTILE_PROBES --top-module rast_schedule_tb \
	    -Mdir $(SCHEDULE_OUT)/verilator $(SCHEDULE_FILES) > $(SCHEDULE_OUT)/verilator_build.log 2>&1 \
	    || { echo "FAIL: Verilator build, see $(SCHEDULE_OUT)/verilator_build.log"; status=1; }; \
	for stream in $(SCHEDULE_STREAMS); do \
	    log=$(SCHEDULE_OUT)/verilator_$$stream.log; \
	    $(SCHEDULE_OUT)/verilator/Vrast_schedule_tb +stream=$$stream +period_ns=$(SCHEDULE_PERIOD_NS) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	        && $(call schedule_checked,$$log); then \
	        echo "pass: Verilator, streams $$stream"; else echo "FAIL: Verilator, streams $$stream, see $$log"; status=1; fi; \
	    log=$(SCHEDULE_OUT)/simulator_$$stream.log; \
	    if tools/checks_bench.sh '$(SIM)' rast_schedule_tb $$log -DTILE_PROBES $(SCHEDULE_FILES) +stream=$$stream \
	        +period_ns=$(SCHEDULE_PERIOD_NS) > /dev/null && $(call schedule_checked,$$log); then \
	        echo "pass: simulator, streams $$stream"; else echo "FAIL: simulator, streams $$stream, see $$log"; status=1; fi; \
	done; \
	exit $$status

.PHONY: bench-schedule

# constraints and taps before routing
early-rast_tile: build/rast_tile/3_4_resize.def
	$(SIGNOFF) run signoff/rast_tile.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_rast_tile

early-rast_top: build/rast_top/1_synth.v
	$(SIGNOFF) run signoff/rast_top.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_rast_top

# the landing gate
ci: model-test check-rtl-frozen check-run-table check-drop-guard $(addprefix front-,$(LEVELS)) bench-schedule place check-floorplan equiv-rast_tile $(addprefix early-,$(LEVELS))

test: ci

.PHONY: model-test ci test $(addprefix front-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# RTL freeze
# rtl/frozen.sha256 is generated by rtl-freeze when the RTL is frozen. check-rtl-frozen fails on any design file
# changed, added or removed since; a change after the freeze comes with its reason in the RTL freeze record and a
# new list.
RTL_FILES = $(shell find rtl -type f \( -name '*.sv' -o -name '*.svh' -o -name '*.v' -o -name '*.vh' \) | LC_ALL=C sort)

rtl-freeze:
	{ echo '# hashes of the frozen RTL, generated by make rtl-freeze; make check-rtl-frozen compares them'; \
	    sha256sum $(RTL_FILES); } > rtl/frozen.sha256

check-rtl-frozen:
	@python3 signoff/checks/rtl_frozen.py --list rtl/frozen.sha256 --root rtl

.PHONY: rtl-freeze check-rtl-frozen

# run table as CSV
RUN_TABLE ?= runs/runs.csv

check-run-table:
	@python3 $(CHECK_SCRIPTS)/run_table.py --table $(RUN_TABLE)

.PHONY: check-run-table

# every level from a clean checkout to GDS and views, the sign-off command on each, the project's own checks, then
# the hand-off views of the same layouts, each read back against the sign-off's figures
# A failing level does not stop the next, so one run shows every miss; the target fails if any step failed.
# SIGNOFF_FLAGS=--record writes the run's main figures into runs/signoff.csv, after a change that moves them.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) gds views images || status=1; \
	$(SIGNOFF) run signoff/rast_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) synth-rast_top top-gds top-views || status=1; \
	$(SIGNOFF) run signoff/rast_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff handoff-check || status=1; \
	exit $$status

.PHONY: signoff

# layout pictures for the documents, made small from the flow's pictures
doc/images/%_routed.png: build/%/images/5_2_route.png
	@mkdir -p $(@D)
	convert $< -resize 360x360 -colors 32 -strip $@

doc/images/rast_top_routed.png: build/rast_top/images/8_ports.png
	@mkdir -p $(@D)
	convert $< -resize 420x420 -colors 32 -strip $@
