# ECO REVISION
# The frozen RTL, benches and base database stay as they are. The patches in eco/ are applied
# to a copy in ECO_BUILD/tree, and the trial works on copies of the base netlist and database.
ECO_BUILD    ?= build/eco
ECO_SOURCE   ?= .
ECO_COPY     := $(ECO_BUILD)/tree
ECO_BASE     ?= build/fdp_slice
ECO_BASE_DB  ?= $(ECO_BASE)/detail_place.odb
ECO_TRIAL    := $(ECO_BUILD)/trial
ECO_PATCHES  := eco/monitor_rtl.patch eco/monitor_bench.patch
ECO_ALTERED  := u_backward.knock_early*

.PHONY: eco-rtl eco-benches eco-bench eco-trial

# The copy is made again when a patch or a frozen source changes, or when it has gone. The RTL
# and the benches are patched in two steps, so that the layout waits for the RTL's patch alone.
eco-rtl:
	@test -d $(ECO_COPY)/rtl || rm -f $(ECO_BUILD)/copy.key
	@STAGE_BUILD=$(ECO_BUILD) STAGE_SETTINGS= flow/common/stage.sh copy eco/apply.sh eco/monitor_rtl.patch \
	  $(ECO_SOURCE)/rtl -- eco/apply.sh $(ECO_COPY) $(ECO_SOURCE) rtl

eco-benches: eco-rtl
	@test -d $(ECO_COPY)/tb || rm -f $(ECO_BUILD)/benches.key
	@STAGE_BUILD=$(ECO_BUILD) STAGE_SETTINGS= flow/common/stage.sh benches $(ECO_BUILD)/copy.key eco/apply.sh \
	  eco/monitor_bench.patch $(addprefix $(ECO_SOURCE)/,tb tests model) -- eco/apply.sh $(ECO_COPY) $(ECO_SOURCE) benches

eco-bench: eco-benches
	THREADS=$(THREADS) eco/bench.sh $(ECO_COPY) $(ECO_BUILD)/bench

# The trial synthesis is the slice's own, on the copy's RTL.
eco-trial: eco-synth
	mkdir -p $(ECO_TRIAL)
	cp $(ECO_BASE)/synth.v $(ECO_TRIAL)/base_synth.v
	cp $(ECO_BASE_DB) $(ECO_TRIAL)/base.odb
	python3 eco/compare_netlists.py $(ECO_TRIAL)/base_synth.v $(ECO_BUILD)/slice/synth.v --altered '$(ECO_ALTERED)' \
	  --json $(ECO_TRIAL)/compare.json --patch $(ECO_TRIAL)/patch.tcl > $(ECO_TRIAL)/compare.txt
	for locked in 1 0; do \
	  ECO_DATABASE=$(ECO_TRIAL)/base.odb ECO_PATCH=$(ECO_TRIAL)/patch.tcl ECO_LOCKED=$$locked \
	  openroad -no_init -threads $(THREADS) -exit eco/trial_place.tcl > $(ECO_TRIAL)/place_locked_$$locked.log 2>&1 || exit 1; \
	done
	@grep -E "^(cells|flops|patch|registers whose function)" $(ECO_TRIAL)/compare.txt
	@grep -h -E "^(patch in the database|base instances|patch cell distance)" $(ECO_TRIAL)/place_locked_1.log \
	  $(ECO_TRIAL)/place_locked_0.log

# The ECO revision's own runs on the unpatched RTL, where each must fail on a result unless it
# holds N = 1 alone.
.PHONY: eco-bench-base
eco-bench-base: eco-benches
	THREADS=$(THREADS) BASE_RTL=$(ECO_SOURCE)/rtl eco/bench.sh --base $(ECO_COPY) $(ECO_BUILD)/bench_base

# ECO STAGE
# The change goes into the signed-off slice database, not into a new implementation. The patched
# RTL's synthesis is matched by function against the routed base's netlist, the logic that the
# base lacks is placed among its locked cells, joined to clock leaves and scan chains, and only
# the nets that changed are routed again. Each sub-stage writes a database of its own in
# ECO_SLICE, keyed by content as in the slice flow, and the last ones are the slice's own finish,
# report and stream stages.
ECO_SLICE      := $(ECO_BUILD)/fdp_slice
ECO_SLICE_FLOW := flow/fdp_slice_eco
ECO_THREADS    ?= 4
ECO_OPENROAD   := openroad -no_init -threads $(ECO_THREADS) -exit
ECO_STAGE = SLICE_BUILD=$(ECO_SLICE) STAGE_BUILD=$(ECO_SLICE) STAGE_SETTINGS="threads=$(ECO_THREADS)" \
  flow/common/stage.sh

.PHONY: eco-synth eco-slice eco-slice-netlist eco-slice-patch eco-slice-route eco-slice-repair eco-slice-clean \
  eco-slice-finish eco-slice-report eco-slice-gds

eco-synth: eco-rtl
	@$(MAKE) --no-print-directory slice-synth SLICE_RTL_DIR=$(ECO_COPY)/rtl SLICE_BUILD=$(ECO_BUILD)/slice \
	  SLICE_THREADS=$(ECO_THREADS)

eco-slice-netlist: eco-synth
	@mkdir -p $(ECO_SLICE)
	@$(ECO_STAGE) eco_netlist $(ECO_BASE)/final.odb $(ECO_BASE)/synth.v $(ECO_BUILD)/slice/synth.v \
	  eco/compare_netlists.py $(ECO_SLICE_FLOW)/base_netlist.tcl -- \
	  sh -c 'ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_NETLIST=$(ECO_SLICE)/base.v $(ECO_OPENROAD) $(ECO_SLICE_FLOW)/base_netlist.tcl && \
	    python3 eco/compare_netlists.py $(ECO_BASE)/synth.v $(ECO_BUILD)/slice/synth.v --altered "$(ECO_ALTERED)" \
	      --final $(ECO_SLICE)/base.v --eco-patch $(ECO_SLICE)/eco_patch.tcl --json $(ECO_SLICE)/compare.json \
	      > $(ECO_SLICE)/compare.txt && tail -n 1 $(ECO_SLICE)/compare.txt'

eco-slice-patch: eco-slice-netlist
	@$(ECO_STAGE) eco_patch $(ECO_SLICE)/eco_patch.tcl $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef \
	  flow/fdp_slice/setup.tcl $(ECO_SLICE_FLOW)/patch.tcl flow/common/eco_reroute.tcl constraints/fdp_slice.func.sdc -- \
	  env ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_BASE_SPEF=$(ECO_BASE)/final.spef ECO_PATCH=$(ECO_SLICE)/eco_patch.tcl \
	  $(ECO_OPENROAD) $(ECO_SLICE_FLOW)/patch.tcl

eco-slice-route: eco-slice-patch
	@$(ECO_STAGE) detail_route $(ECO_SLICE)/eco_patch.key $(ECO_SLICE_FLOW)/route.tcl flow/common/route_retry.tcl -- \
	  $(ECO_OPENROAD) $(ECO_SLICE_FLOW)/route.tcl

# Repair on extracted parasitics, from a session that extracts and writes no database.
eco-slice-repair: eco-slice-route
	@$(ECO_STAGE) post_route $(ECO_SLICE)/detail_route.key flow/fdp_slice/extract.tcl $(ECO_SLICE_FLOW)/repair.tcl \
	  flow/common/route_retry.tcl flow/common/eco_reroute.tcl constraints/fdp_slice.func.sdc -- \
	  sh -c 'SLICE_EXTRACT=detail_route $(ECO_OPENROAD) flow/fdp_slice/extract.tcl && \
	    $(ECO_OPENROAD) $(ECO_SLICE_FLOW)/repair.tcl'

# Nets named by router markers are routed again, as in the slice flow.
eco-slice-clean: eco-slice-repair
	@$(ECO_STAGE) route_clean $(ECO_SLICE)/post_route.key flow/fdp_slice/setup.tcl flow/fdp_slice/route_clean.tcl \
	  flow/common/route_retry.tcl -- $(ECO_OPENROAD) flow/fdp_slice/route_clean.tcl

eco-slice-finish: eco-slice-clean
	@$(ECO_STAGE) finish $(ECO_SLICE)/route_clean.key flow/fdp_slice/finish.tcl -- $(ECO_OPENROAD) flow/fdp_slice/finish.tcl

eco-slice-report: eco-slice-finish
	@$(ECO_STAGE) final_report $(ECO_SLICE)/finish.key flow/fdp_slice/final_report.tcl \
	  constraints/fdp_slice.func.sdc constraints/fdp_slice.shift.sdc -- \
	  sh -c 'for mode in func shift; do SLICE_MODE=$$mode $(ECO_OPENROAD) flow/fdp_slice/final_report.tcl || exit 1; done'

eco-slice-gds: eco-slice-finish
	@$(ECO_STAGE) gds $(ECO_SLICE)/finish.key flow/fdp_slice/stream.py -- python3 flow/fdp_slice/stream.py $(ECO_SLICE)

eco-slice: eco-slice-report eco-slice-gds

# ECO LIMITS
# The specification's limits on the change and the unchanged power grid, from the base's and the
# ECO's final DEFs. The test must see the check fail on limits set below the change, on a grid
# wire moved by one unit and on a missing DEF.
ECO_LIMITS      := python3 eco/eco_limits.py $(ECO_BASE)/final.def
ECO_CHECKS_TEST := $(ECO_SLICE)/tests

.PHONY: eco-limits eco-checks-tests

eco-limits:
	@scripts/checks/run_check.sh $(ECO_SLICE)/limits.log $(ECO_LIMITS) $(ECO_SLICE)/final.def

eco-checks-tests:
	@mkdir -p $(ECO_CHECKS_TEST)
	@tests/checks/expect_fail.sh $(ECO_CHECKS_TEST)/limits_lowered.log 'cells added .*FAIL' \
	  $(ECO_LIMITS) $(ECO_SLICE)/final.def --max-added 10 --max-moved-pct 0
	@python3 eco/damaged_grid.py $(ECO_SLICE)/final.def $(ECO_CHECKS_TEST)/damaged_grid.def
	@tests/checks/expect_fail.sh $(ECO_CHECKS_TEST)/limits_grid.log 'power grid wiring .*FAIL' \
	  $(ECO_LIMITS) $(ECO_CHECKS_TEST)/damaged_grid.def
	@rm -f $(ECO_CHECKS_TEST)/absent.def
	@tests/checks/expect_fail.sh $(ECO_CHECKS_TEST)/limits_missing.log 'cannot run: .*absent.def' \
	  $(ECO_LIMITS) $(ECO_CHECKS_TEST)/absent.def

# ECO TILE
# The base tile's final database with its slices moved onto the ECO slice's abstract, timed on
# the ECO slice's models and repaired only where they fail. The views are written one corner a
# session from the ECO slice's final database, as for the base tile.
ECO_TILE      := $(ECO_BUILD)/fdp_tile
ECO_TILE_BASE ?= build/fdp_tile
ECO_TILE_FLOW := flow/fdp_tile_eco
ECO_TILE_VIEWS := $(ECO_TILE)/slice_final_views
ECO_TILE_STAGE = TILE_BUILD=$(ECO_TILE) STAGE_BUILD=$(ECO_TILE) STAGE_SETTINGS="threads=$(ECO_THREADS)" \
  flow/common/stage.sh
ECO_TILE_ENV = env TILE_BUILD=$(ECO_TILE) SLICE_VIEWS=$(ECO_TILE_VIEWS) FLOW_HOME=$(FLOW_HOME)

.PHONY: eco-tile eco-tile-views eco-tile-synth eco-tile-eco eco-tile-report eco-tile-gds

eco-tile-views: TILE_BUILD = $(ECO_TILE)
eco-tile-views: TILE_THREADS = $(ECO_THREADS)
eco-tile-views: eco-slice-finish
	@mkdir -p $(ECO_TILE)
	$(call slice_views_stage,slice_final_views,$(ECO_SLICE)/final.odb,$(ECO_SLICE)/final.spef,$(ECO_TILE_VIEWS))

# The spine's synthesis from the patched RTL, for the equivalence check. The slice is a black
# box there, given by views of its own in the synthesis folder.
eco-tile-synth: eco-rtl eco-slice-finish
	@$(MAKE) --no-print-directory tile-synth TILE_RTL_DIR=$(ECO_COPY)/rtl TILE_BUILD=$(ECO_BUILD)/tile \
	  TILE_SLICE_DEPEND= SLICE_DATABASES=$(ECO_SLICE) SLICE_VIEW_STAGE=final SLICE_VIEWS=$(ECO_BUILD)/tile/slice_views \
	  TILE_THREADS=$(ECO_THREADS)

eco-tile-eco: eco-tile-views
	@$(ECO_TILE_STAGE) eco $(ECO_TILE)/slice_final_views.key $(ECO_TILE_BASE)/final.odb $(ECO_TILE_BASE)/final.spef \
	  flow/fdp_tile/setup.tcl $(ECO_TILE_FLOW)/eco.tcl flow/common/eco_reroute.tcl flow/common/route_retry.tcl $(TILE_SDC) -- \
	  $(ECO_TILE_ENV) ECO_TILE_BASE_DB=$(ECO_TILE_BASE)/final.odb ECO_TILE_BASE_SPEF=$(ECO_TILE_BASE)/final.spef \
	  $(ECO_OPENROAD) $(ECO_TILE_FLOW)/eco.tcl

eco-tile-report: eco-tile-eco
	@$(ECO_TILE_STAGE) final_report $(ECO_TILE)/eco.key flow/fdp_tile/final_report.tcl $(TILE_SDC) -- \
	  $(ECO_TILE_ENV) TILE_ROUTER_REPORT=eco_drc.rpt $(ECO_OPENROAD) flow/fdp_tile/final_report.tcl

eco-tile-gds: eco-tile-eco eco-slice-gds
	@$(ECO_TILE_STAGE) stream $(ECO_TILE)/eco.key flow/fdp_tile/stream.py $(ECO_TILE_VIEWS)/fdp_slice.lef \
	  $(ECO_SLICE)/final.gds -- env FLOW_HOME=$(FLOW_HOME) python3 flow/fdp_tile/stream.py $(ECO_TILE) \
	  $(ECO_TILE_VIEWS)/fdp_slice.lef $(ECO_SLICE)/final.gds

eco-tile: eco-tile-synth eco-tile-report eco-tile-gds
