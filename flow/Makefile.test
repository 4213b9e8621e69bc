# TEST
SIGNOFF_JOBS ?= 4
TEST_OUT     := build/signoff

.PHONY: test test-tile-function test-slice-function test-model test-xcheck test-fp test-slice-flow test-tile-early \
  test-tile-coverage test-slice-coverage test-mutant-proofs

test: test-tile-function test-slice-function test-model test-xcheck test-fp test-slice-flow \
  test-tile-early test-tile-coverage test-slice-coverage scan-sim-slice scan-sim-broken
	@echo "TEST PASS"

test-tile-function:
	signoff run signoff/fdp_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(TEST_OUT)/ci_tile_function

test-slice-function:
	signoff run signoff/fdp_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(TEST_OUT)/ci_slice_function

test-model:
	cd model && python3 check_numerics.py

test-xcheck:
	tests/xcheck/run.sh

test-fp:
	tests/unit/fp/run.sh

# SAT proofs that the arms taken out of the FP units after the freeze were unreachable, that
# the units are unchanged without them, and that every reciprocal seed has bit 11 set, each
# with a control that must fail. About 100 s. They read the frozen units from the repository's
# history, so they stay out of make test, which may run on a checkout without it.
.PHONY: test-fp-arms
FP_ARMS_OUT ?= build/fp_arms

test-fp-arms:
	tests/fp_arms/run.sh $(FP_ARMS_OUT)

test-slice-flow: slice-stage-detail_place
	signoff run signoff/fdp_slice.toml --early $(SLICE_BUILD)/detail_place.odb -j 2 \
	  --out $(TEST_OUT)/ci_slice_early
	CHECK_ODB=$(SLICE_BUILD)/detail_place.odb openroad -no_init -threads $(THREADS) -exit \
	  scripts/check_floorplan.tcl

test-tile-early: tile-synth
	signoff run signoff/fdp_tile.toml --early $(TILE_BUILD)/synth.v -D slice_views=$(SLICE_VIEWS) -j 2 \
	  --out $(TEST_OUT)/ci_tile_early

test-tile-coverage:
	signoff run signoff/fdp_tile.toml --only coverage -j 2 --out $(TEST_OUT)/ci_tile_coverage

test-slice-coverage:
	signoff run signoff/fdp_slice.toml --only coverage -j 2 --out $(TEST_OUT)/ci_slice_coverage

# Equivalence proofs of the mutants that no port can see, each with a control that must fail.
# They run one at a time, and the dispatcher proof takes about 20 minutes.
test-mutant-proofs:
	tests/mutants/run.sh build/mutant_proofs/tile
	tests/slice_mutants/run.sh build/mutant_proofs/slice

# SCAN SHIFT
# Either level takes a Verilog netlist or a scanned database, such as final.v once it exists.
# The tile's slices are simulated from the slice database that its views came from. Give
# SCAN_SIM_DEPEND= to simulate the databases as they stand.
SCAN_SIM_OUT        ?= build/scan-sim
SCAN_SLICE_NETLIST  ?= $(SLICE_BUILD)/detail_place.odb
SCAN_SLICE_CHAINS   ?= $(SLICE_BUILD)/scan_chains.txt
SCAN_TILE_NETLIST   ?= $(TILE_BUILD)/detail_place.odb
SCAN_TILE_CHAINS    ?= $(TILE_BUILD)/scan_chains.txt
SCAN_BLOCK_NETLIST  ?= $(SLICE_DATABASES)/$(SLICE_VIEW_STAGE).odb
SCAN_BLOCK_CHAINS   ?= $(SLICE_DATABASES)/scan_chains.txt
SCAN_SIM_DEPEND     ?= slice-stage-detail_place tile-stage-detail_place
SCAN_SIM            := python3 tests/scan/scan_sim.py

.PHONY: scan-sim scan-sim-slice scan-sim-broken scan-sim-tile

scan-sim: scan-sim-slice scan-sim-broken scan-sim-tile

scan-sim-slice: $(filter slice-%,$(SCAN_SIM_DEPEND))
	$(SCAN_SIM) --top fdp_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --out $(SCAN_SIM_OUT)/slice

# Each broken copy must fail in chain 5 and nowhere else.
scan-sim-broken: $(filter slice-%,$(SCAN_SIM_DEPEND))
	$(SCAN_SIM) --top fdp_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --break cut:5 --out $(SCAN_SIM_OUT)/slice_cut
	$(SCAN_SIM) --top fdp_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --break swap:5 --out $(SCAN_SIM_OUT)/slice_swap

scan-sim-tile: $(SCAN_SIM_DEPEND)
	$(SCAN_SIM) --top fdp_tile --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --block fdp_slice --block-netlist $(SCAN_BLOCK_NETLIST) --block-chains $(SCAN_BLOCK_CHAINS) \
	  --out $(SCAN_SIM_OUT)/tile

# STENCIL READS
# Sign-off's design check takes a bind as reaching inside the design, so the stencil-read
# assertions run in the project's own builds of both benches. Each damaged copy must stop on them.
STENCIL_OUT ?= build/stencil

.PHONY: test-stencil
test: test-stencil

test-stencil:
	THREADS=$(THREADS) tests/stencil/run.sh $(STENCIL_OUT)/normal
	THREADS=$(THREADS) tests/checks/expect_fail.sh $(STENCIL_OUT)/below.log "lower_in_grid: stencil of node 0 reads node -1," \
	  tests/stencil/run.sh $(STENCIL_OUT)/below below
	THREADS=$(THREADS) tests/checks/expect_fail.sh $(STENCIL_OUT)/above.log "upper_in_grid: stencil of node 255 reads node 256," \
	  tests/stencil/run.sh $(STENCIL_OUT)/above above
