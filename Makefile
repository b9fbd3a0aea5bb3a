# ============================================================================
# Makefile : lint, test, synthesis, place and route, release runs
# ============================================================================

SHELL     := /bin/bash
export TMPDIR := /tmp

DEVICE    := --85k --package CABGA756 --speed 8
TOP       := blm_top
LPF       := constraints/blm_top.lpf
SEED      ?= 1
SEEDS     ?= 1 2 3 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
UNITS     := clock capture channel permit trigger buffer event net control top
COMMON    := rtl/common/blm_pkg.sv $(sort $(wildcard rtl/tmr/*.sv))
UNIT_SRC  := $(foreach u,$(UNITS),$(if $(wildcard rtl/$(u)/sources.f),$(shell grep -v '^\s*$$' rtl/$(u)/sources.f)))
SOURCES   := $(COMMON) $(UNIT_SRC)
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
BLACKBOXES := $(shell yosys-config --datdir)/ecp5/cells_bb.v

LINT_FLAGS := -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-UNUSEDPARAM

.PHONY: all test lint synth copies pack pnr seeds ooc model faults full clean

all: test

test:
	python3 scripts/run_tests.py

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only --timing $(LINT_FLAGS) --top-module $(TOP) flow/lint.vlt $(wildcard rtl/*/*.vlt) $(SIM_MODELS) $(SOURCES)
	yosys -q -p "read_slang --top $(TOP) $(BLACKBOXES) $(SOURCES); hierarchy -check -top $(TOP)"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Every unit is synthesized alone in parallel, each kept until its sources
# change, and the top level links them.
build/synth/$(TOP).json: FORCE
	python3 flow/synth_units.py

synth: build/synth/$(TOP).json

copies: build/synth/$(TOP).json
	python3 scripts/check_copies.py build/synth/$(TOP).json --flops build/synth/protected_flops.txt
	python3 scripts/check_netlist.py build/synth/$(TOP).json

# ----------------------------------------------------------------------------
# Packing, place and route
# ----------------------------------------------------------------------------
pack: build/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only 2>&1 | tee build/synth/pack.log | tail -5
	! grep -q "^ERROR" build/synth/pack.log

# Placement and routing are two nextpnr runs. The placement run is timing
# driven and writes the placed netlist; the routing run reloads it without
# packing, uses router1 and is congestion driven unless ROUTE_OPTIONS says
# otherwise (scripts/route_prep.py gives the reason). A route that has not converged
# after PNR_TIMEOUT seconds fails the stage. The pre-route step writes the
# repaired placement, so a failed route still gets its placement picture and
# its region check. A clock below its target also fails the routing run, and
# the global-line and crossing checks then still read the routed netlist.
# REGIONS=off places without the region script and skips the repair and the
# region check, for the routes that the regions do not yet allow.
PNR_TIMEOUT  ?= 10800
ROUTE_OPTIONS ?= --router router1
REGIONS      ?= on
RUN_NAME     := seed$(SEED)$(if $(filter off,$(REGIONS)),-noregions)
PNR_DIR      := build/pnr/$(RUN_NAME)
REGION_SCRIPT := $(if $(filter off,$(REGIONS)),,scripts/regions.py)

$(PNR_DIR)/placed.json: build/synth/$(TOP).json $(LPF) $(REGION_SCRIPT)
	@mkdir -p $(@D)
	python3 scripts/stage.py place_$(RUN_NAME) $@ --inputs $^ -- \
	  timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) $(if $(REGION_SCRIPT),--pre-place $(REGION_SCRIPT)) \
	    --placer static --seed $(SEED) --no-route --write $@ --log $(@D)/place.log

$(PNR_DIR)/$(TOP).config: $(PNR_DIR)/placed.json $(LPF) scripts/route_prep.py scripts/route_setup.py scripts/region_repair.py
	python3 scripts/route_prep.py $< $(@D)/route_input.json $(ROUTE_OPTIONS)
	BLM_PLACE_LOG=$(@D)/place.log BLM_PLACEMENT=$(@D)/placement.tsv BLM_REGIONS=$(REGIONS) \
	python3 scripts/stage.py route_$(RUN_NAME) $@ $(@D)/routed.json $(@D)/report.json \
	  --inputs $(@D)/route_input.json $(filter-out $<,$^) -- \
	  timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(@D)/route_input.json --lpf $(LPF) --no-pack --no-place \
	    --pre-route scripts/route_setup.py \
	    --textcfg $@ --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json \
	    --log $(@D)/route.log; \
	status=$$?; \
	if [ -f $(@D)/placement.tsv ]; then python3 scripts/placement_png.py $(@D)/placement.tsv $(@D)/placement.png; fi; \
	$(if $(REGION_SCRIPT),python3 tests/unit/regions_place/check_regions.py $(@D)/route_input.json $(@D)/placement.tsv || status=1;) \
	if [ -f $(@D)/routed.json ] && [ -f $(@D)/report.json ]; then \
	  python3 scripts/check_globals.py $(@D)/route.log $(@D)/routed.json || status=1; \
	  python3 scripts/check_crossings.py $(@D)/report.json $(@D)/routed.json || status=1; \
	else \
	  echo "no routed netlist: global-line and crossing checks not run"; status=1; \
	fi; \
	exit $$status

pnr: $(PNR_DIR)/$(TOP).config

seeds:
	for s in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$s > build/pnr_$(RUN_NAME:seed$(SEED)%=seed$$s%).out 2>&1 & done; wait

$(PNR_DIR)/$(TOP).bit: $(PNR_DIR)/$(TOP).config
	ecppack --compress $< $@

# ----------------------------------------------------------------------------
# Models and planted faults
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

faults:
	python3 scripts/faults.py run

# ----------------------------------------------------------------------------
# Release runs
# ----------------------------------------------------------------------------
full: synth copies seeds
	python3 scripts/full_report.py $(SEEDS)

clean:
	rm -rf build/*

FORCE:

# ----------------------------------------------------------------------------
# Fault injection, every protected flop, outside CI
# ----------------------------------------------------------------------------
# It takes the netlist of the last make synth and fails without it.
.PHONY: faultinj
faultinj:
	tests/faultinj/run
