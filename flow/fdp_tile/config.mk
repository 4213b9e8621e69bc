export DESIGN_NAME     = fdp_tile
export DESIGN_NICKNAME = fdp_tile
export PLATFORM        = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_RTL_DIR ?= $(PROJECT_ROOT)/rtl
SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/fdp_tile/slice_views

# SYNTHESIS
# The tile's own RTL: fdp_tile and the modules below it, the slice left out.
TILE_RTL_FILES ?= $(shell python3 $(PROJECT_ROOT)/flow/fdp_tile/rtl_files.py $(TILE_RTL_DIR) fdp_tile --blackbox fdp_slice)
ifeq ($(strip $(TILE_RTL_FILES)),)
$(error no RTL files for fdp_tile in $(TILE_RTL_DIR))
endif
export VERILOG_FILES      = $(TILE_RTL_FILES)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/fdp_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = RVT LVT SLVT

# The stock full-adder map and ABC's own pre-mapping give slow adders at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc -nofsm

# REGISTER NAMES
# Each RTL register stays one flip-flop under its own name and state encoding, so that the rtl
# check pairs the netlist with the RTL by name. FSM recoding is off for the same reason.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/fdp_tile/synth_keep_names.tcl

# SLICES
# The slice is hardened on its own. Its slow-corner model gives Yosys the black box's ports.
export SYNTH_BLACKBOXES = fdp_slice
export ADDITIONAL_LEFS  = $(SLICE_VIEWS)/fdp_slice.lef
export ADDITIONAL_LIBS  = $(SLICE_VIEWS)/fdp_slice_SS.lib
