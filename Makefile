THREADS ?= 6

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
# Both levels from their sources to GDS, sign-off at each, then the project's own checks on the
# final databases. The tile is placed, given its tree and routed on the views of the slice after
# its tree (SIGNOFF_EARLY_STAGE) while the slice is routed beside it; from its repair on routed
# wires on it takes the finished slice's views, and the slice is signed off beside that. Each step's exit status is kept, so that a
# failing level does not hide the rest; the target fails if any step failed. The tile's levels
# check reads the slice's report.
SIGNOFF_OUT  ?= build/signoff
SIGNOFF_EARLY_STAGE ?= cts
SIGNOFF_STEP := scripts/signoff_step.sh $(SIGNOFF_OUT)/status

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_OUT)/status
	$(SIGNOFF_STEP) layout $(MAKE) -k -j 2 slice-final tile-stage-detail_route SLICE_VIEW_STAGE=$(SIGNOFF_EARLY_STAGE)
	$(SIGNOFF_STEP) slice-signoff signoff run signoff/fdp_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fdp_slice & \
	$(SIGNOFF_STEP) tile-layout $(MAKE) tile-final SLICE_VIEW_STAGE=$(SIGNOFF_EARLY_STAGE); wait
	$(SIGNOFF_STEP) tile-signoff signoff run signoff/fdp_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fdp_tile
	$(SIGNOFF_STEP) own-checks $(MAKE) -k own-checks own-checks-tests
	$(SIGNOFF_STEP) scan-sim $(MAKE) -k scan-sim SCAN_SIM_DEPEND= SCAN_SLICE_NETLIST=$(SLICE_BUILD)/final.odb \
	  SCAN_TILE_NETLIST=$(TILE_BUILD)/final.odb SCAN_BLOCK_NETLIST=$(SLICE_BUILD)/final.odb
	@scripts/signoff_step.sh --summary $(SIGNOFF_OUT)/status
