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
# The core is sized for the cells after scan replacement, since every register becomes an SDFH at the floorplan.
# Placement then holds 4,284 um2 of cells, which need 7,933 um2 of core at 54%. The nearest square of whole rows
# is 330 rows of 0.27 um (89.10 um, 54.0%), with a 1.08 um margin for the pins.
export CORE_AREA = 1.08 1.08 90.18 90.18
export DIE_AREA = 0 0 91.26 91.26
export FOOTPRINT_TCL = $(TILE_ROOT)/flow/dtf_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_ROOT)/flow/dtf_tile/scan.tcl
export PDN_TCL = $(TILE_ROOT)/flow/dtf_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_ROOT)/flow/dtf_tile/stitch.tcl
export LAYER_PARASITICS_FILE = $(TILE_ROOT)/flow/dtf_tile/rc.tcl
# The clock gates take scan_en ahead of the registers that the port budgets refer to, and the stock timing
# reports then run without end once the tree is built.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(TILE_ROOT)/sdc/dtf_tile/flow.sdc
export POST_CTS_TCL = $(TILE_ROOT)/flow/dtf_tile/post_cts.tcl
# Hold at FF is repaired to 10 ps: the top's flat timing reads a block's hold 4 to 6 ps worse than the block
# alone, and the rest covers the step from estimated to extracted wires.
export HOLD_SLACK_MARGIN = 10
# The first routed tile missed setup at SS by 8 ps on two paths that repair on estimated wires had left at +0.1 ps
# (tile_rst_n into the configuration registers, and one hub lane register that feeds both edges), and slew by
# 8 ps on the scan_en and reset trees. Repair therefore aims 20 ps inside the period and 15% inside the slew limit.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 15
