THREADS ?= 6
# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM ?= offscreen

.PHONY: all
all: slice-place

include flow/Makefile.slice
-include flow/Makefile.tile
include flow/Makefile.test
include flow/Makefile.checks
include flow/Makefile.lockstep
include flow/Makefile.eco
include flow/Makefile.handoff

# SIGN-OFF FEED POINTS
# The tile's bump feed points follow its power grid; regenerate them when the grid changes.
.PHONY: tile-bumps
tile-bumps: tile-stage-pdn
	BUMP_ODB=$(TILE_BUILD)/pdn.odb BUMP_TOML=signoff/fdp_tile.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# FULL SIGN-OFF
# Both revisions, both levels, from their sources to GDS, sign-off at each, then the project's own
# checks and the hand-off views on the final databases. The tile is placed, given its tree and
# routed on the views of the slice after its tree (SIGNOFF_EARLY_STAGE) while the slice is routed
# beside it; from its repair on routed wires on it takes the finished slice's views. Beside that
# repair, the slice is signed off, the ECO goes into its routed database and the ECO slice is
# signed off. The ECO tile then takes the base tile's final database and is signed off beside the
# base tile. Each step's exit status is kept, so that a failing level does not hide the rest; the
# target fails if any step failed. Each tile's levels check reads its slice's report, and both
# ECO sign-offs run the patched benches (eco-benches).
SIGNOFF_OUT      ?= build/signoff
SIGNOFF_EARLY_STAGE ?= cts
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_STEP     := scripts/signoff_step.sh $(SIGNOFF_OUT)/status

# The own checks of the ECO revision read its databases, sign-off folders and slice views. The
# RTL lockstep is the base's alone: it stubs the slices, and the ECO patch changes no spine file.
ECO_CHECKS_VARS := CHECKS_BUILD=build/checks-eco CHECKS_SLICE_SIGNOFF=$(SIGNOFF_OUT)/fdp_slice_eco \
  CHECKS_TILE_SIGNOFF=$(SIGNOFF_OUT)/fdp_tile_eco CHECKS_SLICE_ODB=build/eco/fdp_slice/final.odb \
  CHECKS_TILE_ODB=build/eco/fdp_tile/final.odb CHECKS_SLICE_VIEWS=build/eco/fdp_tile/slice_final_views
ECO_SCAN_VARS := SCAN_SIM_OUT=build/scan-sim-eco SCAN_SIM_DEPEND= \
  SCAN_SLICE_NETLIST=build/eco/fdp_slice/final.odb SCAN_SLICE_CHAINS=build/eco/fdp_slice/scan_chains.txt \
  SCAN_TILE_NETLIST=build/eco/fdp_tile/final.odb SCAN_TILE_CHAINS=$(TILE_BUILD)/scan_chains.txt \
  SCAN_BLOCK_NETLIST=build/eco/fdp_slice/final.odb SCAN_BLOCK_CHAINS=build/eco/fdp_slice/scan_chains.txt

.PHONY: signoff own-checks-eco scan-sim-eco
signoff:
	rm -rf $(SIGNOFF_OUT)/status
	mkdir -p $(SIGNOFF_OUT)/status && date +%s > $(SIGNOFF_OUT)/status/start
	$(SIGNOFF_STEP) layout $(MAKE) -k -j 2 slice-final tile-stage-detail_route SLICE_VIEW_STAGE=$(SIGNOFF_EARLY_STAGE)
	{ $(SIGNOFF_STEP) slice-signoff signoff run signoff/fdp_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fdp_slice; \
	  $(SIGNOFF_STEP) eco-slice-layout $(MAKE) -k eco-slice eco-benches eco-limits eco-checks-tests; \
	  $(SIGNOFF_STEP) eco-slice-signoff signoff run signoff/fdp_slice_eco.toml -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/fdp_slice_eco; } & \
	$(SIGNOFF_STEP) tile-layout $(MAKE) tile-final SLICE_VIEW_STAGE=$(SIGNOFF_EARLY_STAGE); wait
	$(SIGNOFF_STEP) tile-signoff signoff run signoff/fdp_tile.toml -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_OUT)/fdp_tile & \
	{ $(SIGNOFF_STEP) eco-tile-layout $(MAKE) eco-tile; \
	  $(SIGNOFF_STEP) eco-tile-signoff signoff run signoff/fdp_tile_eco.toml -j $(SIGNOFF_TOP_JOBS) \
	    --out $(SIGNOFF_OUT)/fdp_tile_eco; }; wait
	$(SIGNOFF_STEP) own-checks $(MAKE) -k own-checks own-checks-tests
	$(SIGNOFF_STEP) own-checks-eco $(MAKE) -k own-checks-eco
	$(SIGNOFF_STEP) scan-sim $(MAKE) -k scan-sim SCAN_SIM_DEPEND= SCAN_SLICE_NETLIST=$(SLICE_BUILD)/final.odb \
	  SCAN_TILE_NETLIST=$(TILE_BUILD)/final.odb SCAN_BLOCK_NETLIST=$(SLICE_BUILD)/final.odb
	$(SIGNOFF_STEP) scan-sim-eco $(MAKE) -k scan-sim-eco
	$(SIGNOFF_STEP) handoff $(MAKE) -k -j 6 handoff HANDOFF_REVISION=base
	$(SIGNOFF_STEP) handoff-eco $(MAKE) -k -j 6 handoff HANDOFF_REVISION=eco
	@scripts/signoff_step.sh --summary $(SIGNOFF_OUT)/status

own-checks-eco:
	$(MAKE) -k own-utilization own-slvt own-ir-split own-clock-tree own-flat-timing $(ECO_CHECKS_VARS)

scan-sim-eco:
	$(MAKE) -k scan-sim $(ECO_SCAN_VARS)
