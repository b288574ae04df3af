# ----------------------------------------------------------------------------
# Makefile : kit, synthesis and physical flow of crux_tile and crux_ssr
# ----------------------------------------------------------------------------

SHELL              := /bin/bash
STAGE              := python3 flow/lib/stage.py
export QT_QPA_PLATFORM := offscreen
export XDG_RUNTIME_DIR := /tmp/crux-ssr-runtime

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

KIT                := build/kit/kit.tcl
OPENROAD           := openroad -no_init -exit
OR_LIB             := $(KIT) flow/lib/common.tcl flow/lib/openroad.tcl
SYNTH_LIB          := $(KIT) flow/lib/common.tcl flow/lib/yosys.tcl flow/stages/synth.tcl

.PHONY: all kit synth-tile floorplan-tile pdn-tile place-tile abstract-tile \
        synth-top floorplan-top pdn-top place-top check-floorplan test-check-floorplan ci-flow

all: place-tile

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

kit:
	@mkdir -p $(XDG_RUNTIME_DIR)
	$(STAGE) build/kit kit --time-limit 600 --inputs scripts/kit_setup.sh \
	  --outputs $(KIT) -- scripts/kit_setup.sh build/kit

# ---------------------------------------------------------------------------
# crux_tile
# ---------------------------------------------------------------------------

# Flow stages hash the design file without its bench, so that a new test
# does not rebuild the layout.
build/%/design_key.json: FORCE
	python3 flow/lib/design_key.py designs/$*.json $@

.PHONY: FORCE
FORCE:

TILE               := build/crux_tile
TILE_SETUP         := flow/crux_tile/setup.tcl $(TILE)/design_key.json
TILE_RTL            = $(call design_files,designs/crux_tile.json)
TILE_SYNTH         := $(TILE)/synth.v $(TILE)/scan_skip.txt $(TILE)/sync_flops.txt
TILE_PHYSICAL      := $(TILE_SETUP) flow/crux_tile/floorplan.tcl constraints/crux_tile.sdc
TILE_CORNERS       := slow typical fast

synth-tile: kit $(TILE)/design_key.json
	LEVEL=crux_tile $(STAGE) $(TILE) synth --time-limit 3600 \
	  --inputs $(SYNTH_LIB) $(TILE_SETUP) $(TILE_RTL) \
	  --outputs $(TILE_SYNTH) -- yosys -c flow/stages/synth.tcl

floorplan-tile: synth-tile
	LEVEL=crux_tile $(STAGE) $(TILE) floorplan --time-limit 1800 \
	  --inputs $(OR_LIB) flow/lib/scan.tcl flow/stages/floorplan.tcl $(TILE_PHYSICAL) $(TILE_SYNTH) \
	  --outputs $(TILE)/floorplan.odb -- $(OPENROAD) flow/stages/floorplan.tcl

pdn-tile: floorplan-tile
	LEVEL=crux_tile $(STAGE) $(TILE) pdn --time-limit 1800 \
	  --inputs $(OR_LIB) flow/stages/pdn.tcl $(TILE_PHYSICAL) $(TILE)/floorplan.odb \
	  --outputs $(TILE)/pdn.odb -- $(OPENROAD) flow/stages/pdn.tcl

place-tile: pdn-tile
	LEVEL=crux_tile $(STAGE) $(TILE) place --time-limit 5400 \
	  --inputs $(OR_LIB) flow/lib/scan.tcl flow/lib/checks.tcl flow/stages/place.tcl \
	    $(TILE_PHYSICAL) $(TILE)/pdn.odb $(TILE)/sync_flops.txt \
	  --outputs $(TILE)/place.odb $(TILE)/place.def $(TILE)/place.png \
	  -- $(OPENROAD) flow/stages/place.tcl

abstract-tile: finish-tile
	for corner in $(TILE_CORNERS); do \
	  LEVEL=crux_tile CORNER=$$corner ABSTRACT_SOURCE=final $(STAGE) $(TILE) abstract_$$corner --time-limit 1800 \
	    --inputs $(OR_LIB) flow/stages/abstract.tcl $(TILE_PHYSICAL) $(TILE)/final.odb $(TILE)/final.spef \
	    --outputs $(TILE)/crux_tile_$$corner.lib \
	    -- env CORNER=$$corner $(OPENROAD) flow/stages/abstract.tcl || exit 1; \
	done

# ---------------------------------------------------------------------------
# crux_ssr
# ---------------------------------------------------------------------------

TOP                := build/crux_ssr
TOP_SETUP          := flow/crux_ssr/setup.tcl $(TOP)/design_key.json
TOP_RTL             = $(call design_files,designs/crux_ssr.json)
TOP_SYNTH          := $(TOP)/synth.v $(TOP)/scan_skip.txt $(TOP)/sync_flops.txt
TOP_PHYSICAL       := $(TOP_SETUP) flow/crux_ssr/floorplan.tcl constraints/crux_ssr.sdc
TILE_VIEWS         := $(TILE)/crux_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/crux_tile_$(corner).lib)

synth-top: kit $(TOP)/design_key.json
	LEVEL=crux_ssr $(STAGE) $(TOP) synth --time-limit 3600 \
	  --inputs $(SYNTH_LIB) $(TOP_SETUP) $(TOP_RTL) \
	  --outputs $(TOP_SYNTH) -- yosys -c flow/stages/synth.tcl

floorplan-top: synth-top abstract-tile
	LEVEL=crux_ssr $(STAGE) $(TOP) floorplan --time-limit 1800 \
	  --inputs $(OR_LIB) flow/lib/scan.tcl flow/stages/floorplan.tcl $(TOP_PHYSICAL) $(TOP_SYNTH) $(TILE_VIEWS) \
	  --outputs $(TOP)/floorplan.odb -- $(OPENROAD) flow/stages/floorplan.tcl

pdn-top: floorplan-top
	LEVEL=crux_ssr $(STAGE) $(TOP) pdn --time-limit 1800 \
	  --inputs $(OR_LIB) flow/stages/pdn.tcl $(TOP_PHYSICAL) $(TOP)/floorplan.odb $(TILE_VIEWS) \
	  --outputs $(TOP)/pdn.odb -- $(OPENROAD) flow/stages/pdn.tcl

place-top: pdn-top
	LEVEL=crux_ssr $(STAGE) $(TOP) place --time-limit 5400 \
	  --inputs $(OR_LIB) flow/lib/scan.tcl flow/lib/checks.tcl flow/stages/place.tcl \
	    $(TOP_PHYSICAL) $(TOP)/pdn.odb $(TOP)/sync_flops.txt $(TILE_VIEWS) \
	  --outputs $(TOP)/place.odb $(TOP)/place.def $(TOP)/place.png \
	  -- $(OPENROAD) flow/stages/place.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan: place-tile
	python3 scripts/check_floorplan.py --setup flow/crux_tile/setup.tcl \
	  --def $(TILE)/place.def --lef build/kit/lef/*.lef

test-check-floorplan:
	python3 scripts/check_floorplan.py --self-test tests/cases

ci-flow: place-tile check-floorplan test-check-floorplan

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

SIGNOFF            := signoff run
SIGNOFF_OUT        := build/signoff

.PHONY: test-model vectors bench xreset model own-checks-tile early-tile early-top \
        signoff-ci-top signoff-ci-tile verilator-cpp ci

test-model:
	python3 model/test_model.py
	python3 scripts/gen_setup_pkg.py --check

vectors:
	python3 model/gen_vectors.py

bench:
	scripts/run_bench.sh

xreset:
	scripts/xreset_check.sh

verilator-cpp:
	scripts/verilator_harness.sh

model:
	model/murphi/run.sh

# The own checks' self-tests show each check failing on bad inputs; CI runs
# them with the gating check on the synthesized partition.
own-checks-tile: synth-tile
	python3 scripts/gating_ratio.py --self-test tests/cases
	python3 scripts/gating_ratio.py $(TILE)/synth.v
	python3 scripts/scan_shift.py --self-test tests/cases
	python3 scripts/flat_timing.py --self-test tests/cases
	python3 scripts/idle_power.py --self-test tests/cases
	python3 scripts/ir_sum.py --self-test tests/cases
	python3 scripts/no_slvt.py --self-test tests/cases

signoff-ci-top:
	$(SIGNOFF) signoff/crux_ssr.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_crux_ssr

signoff-ci-tile:
	$(SIGNOFF) signoff/crux_tile.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_crux_tile

early-tile: place-tile
	$(SIGNOFF) signoff/crux_tile.toml --early $(TILE)/place.odb --out $(SIGNOFF_OUT)/early_crux_tile

early-top: synth-top
	$(SIGNOFF) signoff/crux_ssr.toml --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/early_crux_ssr

# The function checks and the flow share the machine, so they run one after
# the other to keep each tool's thread count fixed.
ci:
	$(MAKE) test-model
	$(MAKE) signoff-ci-top
	$(MAKE) signoff-ci-tile
	$(MAKE) ci-flow
	$(MAKE) early-tile
	$(MAKE) own-checks-tile
	$(MAKE) synth-top
	$(MAKE) early-top
	$(MAKE) xreset
	$(MAKE) verilator-cpp

include flow/backend.mk
