# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, stream-out and sign-off of both levels
# ----------------------------------------------------------------------------

TILE_BACKEND       := $(TILE_PHYSICAL) flow/lib/clock.tcl flow/crux_tile/clock.tcl
TILE_SIGNOFF       := build/signoff/crux_tile

.PHONY: cts-tile groute-tile route-tile finish-tile gds-tile sdc-tile signoff-tile

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

cts-tile: place-tile
	LEVEL=crux_tile $(STAGE) $(TILE) cts --time-limit 3600 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/stages/cts.tcl $(TILE_BACKEND) $(TILE)/place.odb \
	  --outputs $(TILE)/cts.odb $(TILE)/cts.figures \
	  -- $(OPENROAD) flow/stages/cts.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

groute-tile: cts-tile
	LEVEL=crux_tile ROUTE_STEP=global $(STAGE) $(TILE) groute --time-limit 3600 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/stages/route.tcl $(TILE_BACKEND) $(TILE)/cts.odb \
	  --outputs $(TILE)/groute.odb $(TILE)/groute.figures \
	  -- $(OPENROAD) flow/stages/route.tcl

# Run 24's detailed route took 4,860 s on 8 threads.
route-tile: groute-tile
	LEVEL=crux_tile ROUTE_STEP=detailed $(STAGE) $(TILE) route --time-limit 9000 \
	  --inputs $(OR_LIB) flow/stages/route.tcl $(TILE_BACKEND) $(TILE)/groute.odb \
	  --outputs $(TILE)/route.odb $(TILE)/route.figures $(TILE)/route.png \
	  -- $(OPENROAD) flow/stages/route.tcl

# ---------------------------------------------------------------------------
# Finish and stream-out
# ---------------------------------------------------------------------------

finish-tile: route-tile
	LEVEL=crux_tile $(STAGE) $(TILE) finish --time-limit 3600 \
	  --inputs $(OR_LIB) flow/stages/finish.tcl $(TILE_BACKEND) $(TILE)/route.odb \
	  --outputs $(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef \
	  -- $(OPENROAD) flow/stages/finish.tcl

gds-tile: finish-tile
	LEVEL=crux_tile $(STAGE) $(TILE) gds --time-limit 1800 \
	  --inputs $(KIT) flow/stages/gds.py $(TILE)/final.def \
	  --outputs $(TILE)/final.gds \
	  -- $(PYTHON_EXE) flow/stages/gds.py --kit $(KIT) --def $(TILE)/final.def \
	    --top crux_tile --out $(TILE)/final.gds

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------

# One file per mode, written from the final database with the port budgets'
# reference registers resolved, so that it reads without the sign-off tools.
MODES              := func shift

sdc-tile: finish-tile
	for mode in $(MODES); do \
	  LEVEL=crux_tile $(STAGE) $(TILE) sdc_$$mode --time-limit 1800 \
	    --inputs $(OR_LIB) flow/stages/handoff_sdc.tcl $(TILE_PHYSICAL) $(TILE)/final.odb $(TILE)/final.spef \
	    --outputs $(TILE)/crux_tile_$$mode.sdc \
	    -- env SIGNOFF_MODE=$$mode $(OPENROAD) flow/stages/handoff_sdc.tcl || exit 1; \
	done

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff-tile: gds-tile
	signoff run signoff/crux_tile.toml --out $(TILE_SIGNOFF)

# ---------------------------------------------------------------------------
# crux_ssr
# ---------------------------------------------------------------------------

TOP_BACKEND        := $(TOP_PHYSICAL) flow/lib/clock.tcl flow/lib/scan.tcl flow/crux_ssr/clock.tcl $(TILE_VIEWS)
TOP_SIGNOFF        := build/signoff/crux_ssr

.PHONY: cts-top estimate-top groute-top route-top eco-top eco-route-top eco2-top eco2-route-top eco3-top eco3-route-top eco4-top eco4-route-top eco5-top eco5-route-top finish-top gds-top \
        picture-top abstract-top sdc-top signoff-top

cts-top: place-top
	LEVEL=crux_ssr $(STAGE) $(TOP) cts --time-limit 5400 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/stages/cts.tcl $(TOP_BACKEND) $(TOP)/place.odb \
	  --outputs $(TOP)/cts.odb $(TOP)/cts.figures \
	  -- $(OPENROAD) flow/stages/cts.tcl

estimate-top: cts-top
	LEVEL=crux_ssr $(STAGE) $(TOP) estimate --time-limit 1800 \
	  --inputs $(OR_LIB) flow/stages/estimate.tcl $(TOP_BACKEND) $(TOP)/cts.odb \
	  --outputs $(TOP)/cts.v $(TOP)/cts_estimate.spef \
	  -- $(OPENROAD) flow/stages/estimate.tcl

groute-top: cts-top
	LEVEL=crux_ssr ROUTE_STEP=global $(STAGE) $(TOP) groute --time-limit 5400 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/stages/route.tcl $(TOP_BACKEND) $(TOP)/cts.odb \
	  --outputs $(TOP)/groute.odb $(TOP)/groute.figures \
	  -- $(OPENROAD) flow/stages/route.tcl

# Run 17's detailed route was still converging (659 violations after its
# tenth iteration) when 9,000 s ran out. The top's detailed route runs alone,
# on a pinned thread count of its own.
TOP_ROUTE_THREADS  := 12

route-top: groute-top
	LEVEL=crux_ssr ROUTE_STEP=detailed $(STAGE) $(TOP) route --time-limit 21600 \
	  --inputs $(OR_LIB) flow/stages/route.tcl $(TOP_BACKEND) $(TOP)/groute.odb \
	  --outputs $(TOP)/route.odb $(TOP)/route.figures $(TOP)/route.png \
	  -- env ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) flow/stages/route.tcl

eco-top: route-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco --time-limit 3600 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/lib/wires.tcl flow/stages/eco.tcl flow/crux_ssr/eco.tcl $(TOP_BACKEND) $(TOP)/route.odb \
	  --outputs $(TOP)/eco_edit.odb $(TOP)/eco_edit.def $(TOP)/eco_nets.txt \
	  -- $(OPENROAD) flow/stages/eco.tcl

# The ECO's route reads the edited design from DEF in a session of its own,
# with every other net held as fixed metal (flow/stages/eco_route.tcl). Run
# 25's first round took 4,062 s; the limit leaves room for later rounds.
eco-route-top: eco-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco_route --time-limit 9000 \
	  --inputs $(OR_LIB) flow/lib/wires.tcl flow/stages/eco_route.tcl $(TOP_BACKEND) \
	    $(TOP)/eco_edit.def $(TOP)/eco_nets.txt \
	  --outputs $(TOP)/eco.odb $(TOP)/eco.spef $(TOP)/eco.figures \
	  -- $(OPENROAD) flow/stages/eco_route.tcl

# A second round repairs the first round's routed result on its own
# extraction, which gives the timing of every net that the first round's
# repairs rerouted or split.
eco2-top: eco-route-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco2 --time-limit 3600 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/lib/wires.tcl flow/stages/eco.tcl flow/crux_ssr/eco.tcl $(TOP_BACKEND) \
	    $(TOP)/eco.odb $(TOP)/eco.spef \
	  --outputs $(TOP)/eco2_edit.odb $(TOP)/eco2_edit.def $(TOP)/eco2_nets.txt \
	  -- env ECO_SOURCE=eco ECO_STAGE=eco2 $(OPENROAD) flow/stages/eco.tcl

eco2-route-top: eco2-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco2_route --time-limit 9000 \
	  --inputs $(OR_LIB) flow/lib/wires.tcl flow/stages/eco_route.tcl $(TOP_BACKEND) \
	    $(TOP)/eco2_edit.def $(TOP)/eco2_nets.txt \
	  --outputs $(TOP)/eco2.odb $(TOP)/eco2.spef $(TOP)/eco2.figures \
	  -- env ECO_STAGE=eco2 $(OPENROAD) flow/stages/eco_route.tcl

# A third, targeted round on the second's result (flow/stages/eco.tcl):
# buffers moved to their loads and the repeaters that flow/crux_ssr/eco.tcl
# names, each placed clear of clock wires, and hold pads.
eco3-top: eco2-route-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco3 --time-limit 3600 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/lib/wires.tcl flow/stages/eco.tcl flow/crux_ssr/eco.tcl $(TOP_BACKEND) \
	    $(TOP)/eco2.odb $(TOP)/eco2.spef \
	  --outputs $(TOP)/eco3_edit.odb $(TOP)/eco3_edit.def $(TOP)/eco3_nets.txt \
	  -- env ECO_SOURCE=eco2 ECO_STAGE=eco3 $(OPENROAD) flow/stages/eco.tcl

eco3-route-top: eco3-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco3_route --time-limit 9000 \
	  --inputs $(OR_LIB) flow/lib/wires.tcl flow/stages/eco_route.tcl $(TOP_BACKEND) \
	    $(TOP)/eco3_edit.def $(TOP)/eco3_nets.txt \
	  --outputs $(TOP)/eco3.odb $(TOP)/eco3.spef $(TOP)/eco3.figures \
	  -- env ECO_STAGE=eco3 $(OPENROAD) flow/stages/eco_route.tcl

# A fourth round makes the repairs that only sign-off's reports and the flat
# timing through the partitions show, each named with its reason in
# flow/crux_ssr/eco_targets.tcl (flow/stages/eco_targets.tcl). It reads the
# procedures of flow/stages/eco.tcl, which is therefore one of its inputs.
eco4-top: eco3-route-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco4 --time-limit 3600 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/lib/wires.tcl flow/stages/eco.tcl flow/crux_ssr/eco.tcl \
	    flow/stages/eco_targets.tcl flow/crux_ssr/eco_targets.tcl $(TOP_BACKEND) $(TOP)/eco3.odb $(TOP)/eco3.spef \
	  --outputs $(TOP)/eco4_edit.odb $(TOP)/eco4_edit.def $(TOP)/eco4_nets.txt \
	  -- env ECO_SOURCE=eco3 ECO_STAGE=eco4 $(OPENROAD) flow/stages/eco_targets.tcl

eco4-route-top: eco4-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco4_route --time-limit 9000 \
	  --inputs $(OR_LIB) flow/lib/wires.tcl flow/stages/eco_route.tcl $(TOP_BACKEND) \
	    $(TOP)/eco4_edit.def $(TOP)/eco4_nets.txt \
	  --outputs $(TOP)/eco4.odb $(TOP)/eco4.spef $(TOP)/eco4.figures \
	  -- env ECO_STAGE=eco4 $(OPENROAD) flow/stages/eco_route.tcl

# A fifth round, targeted as the third, pads the hold endpoints that the
# fourth round's routed extraction reads under half the margin: after the
# fourth round's route the flow read -0.4 ps of hold at FF on the scan path
# from u_drain_seq.drain_active[5] to u_broadcast.credits[14], across a
# leaf that the round split behind a repeater.
eco5-top: eco4-route-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco5 --time-limit 3600 \
	  --inputs $(OR_LIB) flow/lib/checks.tcl flow/lib/wires.tcl flow/stages/eco.tcl flow/crux_ssr/eco.tcl $(TOP_BACKEND) \
	    $(TOP)/eco4.odb $(TOP)/eco4.spef \
	  --outputs $(TOP)/eco5_edit.odb $(TOP)/eco5_edit.def $(TOP)/eco5_nets.txt \
	  -- env ECO_SOURCE=eco4 ECO_STAGE=eco5 $(OPENROAD) flow/stages/eco.tcl

eco5-route-top: eco5-top
	LEVEL=crux_ssr $(STAGE) $(TOP) eco5_route --time-limit 9000 \
	  --inputs $(OR_LIB) flow/lib/wires.tcl flow/stages/eco_route.tcl $(TOP_BACKEND) \
	    $(TOP)/eco5_edit.def $(TOP)/eco5_nets.txt \
	  --outputs $(TOP)/eco5.odb $(TOP)/eco5.spef $(TOP)/eco5.figures \
	  -- env ECO_STAGE=eco5 $(OPENROAD) flow/stages/eco_route.tcl

# The top finishes from the last ECO round. Run 24's first ECO layout had
# one short at sign-off's lvs check, since the route's held copies left out
# the router's patch rectangles (runs/crux_ssr_backend_08.rst); the copies
# now include them (flow/lib/wires.tcl).
finish-top: eco5-route-top
	LEVEL=crux_ssr $(STAGE) $(TOP) finish --time-limit 3600 \
	  --inputs $(OR_LIB) flow/stages/finish.tcl $(TOP_BACKEND) $(TOP)/eco5.odb \
	  --outputs $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef \
	  -- env FINISH_SOURCE=eco5 $(OPENROAD) flow/stages/finish.tcl

gds-top: finish-top gds-tile
	LEVEL=crux_ssr $(STAGE) $(TOP) gds --time-limit 3600 \
	  --inputs $(KIT) flow/stages/gds.py $(TOP)/final.def $(TILE)/crux_tile.lef $(TILE)/final.gds \
	  --outputs $(TOP)/final.gds \
	  -- $(PYTHON_EXE) flow/stages/gds.py --kit $(KIT) --def $(TOP)/final.def \
	    --block $(TILE)/crux_tile.lef $(TILE)/final.gds --top crux_ssr --out $(TOP)/final.gds

# A picture of the finished top, after every ECO round
picture-top: finish-top
	LEVEL=crux_ssr $(STAGE) $(TOP) picture --time-limit 1800 \
	  --inputs $(OR_LIB) flow/stages/picture.tcl $(TOP)/final.odb \
	  --outputs $(TOP)/final.png \
	  -- $(OPENROAD) flow/stages/picture.tcl

TOP_CORNERS        := slow typical fast

abstract-top: finish-top
	for corner in $(TOP_CORNERS); do \
	  LEVEL=crux_ssr CORNER=$$corner ABSTRACT_SOURCE=final $(STAGE) $(TOP) abstract_$$corner --time-limit 3600 \
	    --inputs $(OR_LIB) flow/stages/abstract.tcl $(TOP_PHYSICAL) $(TILE_VIEWS) $(TOP)/final.odb $(TOP)/final.spef \
	    --outputs $(TOP)/crux_ssr_$$corner.lib \
	    -- env CORNER=$$corner $(OPENROAD) flow/stages/abstract.tcl || exit 1; \
	done

sdc-top: finish-top
	for mode in $(MODES); do \
	  LEVEL=crux_ssr $(STAGE) $(TOP) sdc_$$mode --time-limit 3600 \
	    --inputs $(OR_LIB) flow/stages/handoff_sdc.tcl $(TOP_PHYSICAL) $(TILE_VIEWS) $(TOP)/final.odb $(TOP)/final.spef \
	    --outputs $(TOP)/crux_ssr_$$mode.sdc \
	    -- env SIGNOFF_MODE=$$mode $(OPENROAD) flow/stages/handoff_sdc.tcl || exit 1; \
	done

signoff-top: gds-top
	signoff run signoff/crux_ssr.toml --out $(TOP_SIGNOFF)

# ---------------------------------------------------------------------------
# Own checks and sign-off
# ---------------------------------------------------------------------------

# Each check runs whatever the others report, and the target fails at the
# end if any of them failed.
OWN_CHECKS := \
  "python3 scripts/check_floorplan.py --setup flow/crux_tile/setup.tcl --def $(TILE)/place.def --lef build/kit/lef/*.lef" \
  "python3 scripts/check_floorplan.py --setup flow/crux_ssr/setup.tcl --def $(TOP)/final.def --lef build/kit/lef/*.lef $(TILE)/crux_tile.lef" \
  "python3 scripts/gating_ratio.py $(TILE)/final.odb" \
  "python3 scripts/gating_ratio.py $(TOP)/final.odb --block $(TILE)/final.odb" \
  "python3 scripts/scan_shift.py crux_tile" \
  "python3 scripts/scan_shift.py crux_ssr" \
  "scripts/xreset_check.sh" \
  "python3 scripts/flat_timing.py" \
  "python3 scripts/idle_power.py crux_tile" \
  "python3 scripts/idle_power.py crux_ssr" \
  "python3 scripts/idle_power.py die" \
  "python3 scripts/ir_sum.py" \
  "python3 scripts/no_slvt.py"

.PHONY: own-checks handoff signoff

own-checks: gds-tile gds-top
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; bash -c "$$check" || { echo "FAILED: $$check"; failed=1; }; \
	done; exit $$failed

# Hand-off views of both levels
handoff: gds-tile gds-top abstract-tile abstract-top sdc-tile sdc-top

signoff: signoff-tile signoff-top handoff
	$(MAKE) own-checks
