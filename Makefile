include tools/tools.mk
include flow/flow.mk
include signoff/checks/checks.mk
-include flow/top.mk

SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
LEVELS := rast_tile rast_top

# model unit tests
model-test:
	python3 -m pytest -q model

# testbench, its coverage and mutants, and the design description at each level, as sign-off judges them
$(addprefix front-,$(LEVELS)): front-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/front_$*

# constraints and taps before routing
early-rast_tile: build/rast_tile/3_4_resize.def
	$(SIGNOFF) run signoff/rast_tile.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_rast_tile

early-rast_top: build/rast_top/1_synth.v
	$(SIGNOFF) run signoff/rast_top.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_rast_top

# the landing gate
ci: model-test $(addprefix front-,$(LEVELS)) place check-floorplan equiv-rast_tile $(addprefix early-,$(LEVELS))

test: ci

.PHONY: model-test ci test $(addprefix front-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# every level from a clean checkout to GDS and views, the sign-off command on each, then the project's own checks
# A failing level does not stop the next, so one run shows every miss; the target fails if any step failed.
signoff:
	@status=0; \
	$(MAKE) gds views images || status=1; \
	$(SIGNOFF) run signoff/rast_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) synth-rast_top top-gds top-views || status=1; \
	$(SIGNOFF) run signoff/rast_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

.PHONY: signoff

# layout pictures for the documents, made small from the flow's pictures
doc/images/%_routed.png: build/%/images/5_2_route.png
	@mkdir -p $(@D)
	convert $< -resize 360x360 -colors 32 -strip $@

doc/images/rast_top_routed.png: build/rast_top/images/8_ports.png
	@mkdir -p $(@D)
	convert $< -resize 420x420 -colors 32 -strip $@
