TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = dtf_tile
export DESIGN_NICKNAME = dtf_tile

# SOURCES
TILE_RTL_ROOT ?= $(TILE_ROOT)
TILE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_RTL_ROOT)/designs/dtf_tile.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(TILE_RTL_ROOT)/,$(TILE_FILES))
export SDC_FILE = $(TILE_ROOT)/sdc/dtf_tile/flow.sdc
export SYNTH_HDL_FRONTEND = slang
# The SDC sets its period through a variable, which the flow's own parser doesn't follow.
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# Synthesis gives 4,023 um2 of cells at PTERMS 12, which needs 7,451 um2 of core at 54%. The nearest square
# of whole rows is 320 rows of 0.27 um (86.40 um, 53.9%), with a 1.08 um margin for the pins.
export CORE_AREA = 1.08 1.08 87.48 87.48
export DIE_AREA = 0 0 88.56 88.56
export FOOTPRINT_TCL = $(TILE_ROOT)/flow/dtf_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_ROOT)/flow/dtf_tile/scan.tcl
export PDN_TCL = $(TILE_ROOT)/flow/dtf_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
