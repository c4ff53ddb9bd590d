export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(TOP_ROOT)/flow/dtf_top

export PLATFORM = asap7
export DESIGN_NAME = dtf_top
export DESIGN_NICKNAME = dtf_top

# SOURCES
# The tile is a hard macro here, so its own modules stay out of synthesis.
# The package and the clock gate wrapper are shared.
TOP_RTL_ROOT ?= $(TOP_ROOT)
TOP_FILES := $(shell python3 -c 'import json; top = json.load(open("$(TOP_RTL_ROOT)/design.json"))["files"]; tile = set(json.load(open("$(TOP_RTL_ROOT)/designs/dtf_tile.json"))["files"]) - {"rtl/dtf_pkg.sv", "rtl/dtf_clock_gate.sv"}; print(" ".join(f for f in top if f not in tile))')
export VERILOG_FILES ?= $(addprefix $(TOP_RTL_ROOT)/,$(TOP_FILES))
export SDC_FILE = $(TOP_ROOT)/sdc/dtf_top/func.sdc
export SYNTH_HDL_FRONTEND = slang
# func.sdc leaves scan_en free in the flow, so that hold repair sees the
# shift paths too.
export TOP_SCAN_EN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176
# The platform maps adders to ripple chains of half adders, which left the
# capture timestamp (a 32-bit counter) 335 ps short after placement.
export ADDER_MAP_FILE =

# MACROS
export TILE_VIEWS ?= $(TOP_ROOT)/build/dtf_tile/views
RAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
RAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(RAM_LEF) $(TILE_VIEWS)/dtf_tile.lef
export ADDITIONAL_LIBS = $(RAM_LIB) $(TILE_VIEWS)/dtf_tile_slow.lib

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_VIEWS)/dtf_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_VIEWS)/dtf_tile_fast.lib

# FLOORPLAN
export DIE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl $(TILE_VIEWS)/dtf_tile.lef die)
export CORE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl $(TILE_VIEWS)/dtf_tile.lef core)
export TILE_LEF = $(TILE_VIEWS)/dtf_tile.lef
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export MACRO_PLACE_HALO = 1.08 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_place.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PLACE_DENSITY = 0.45
# Timing-driven placement stops in its rebuffering (RSZ-2008) on a tap input buffer.
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/rc.tcl

# CLOCK TREE
# clock.tcl builds the spine and hands the tree builder only the local
# nets. post_cts.tcl balances the branches, hangs the SRAMs on the register
# tree and repairs timing against port budgets from the built tree.
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(TOP_ROOT)/sdc/dtf_top/func.sdc
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Setup is repaired 20 ps inside the period and slew 15% inside the limit,
# which the routed tile showed to be the step from estimated to extracted
# wires.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 15

# ROUTING
# Slew, capacitance and timing are repaired again on the global router's
# parasitics, so that the strip's long nets are buffered for their real
# wires before detailed routing.
export SKIP_INCREMENTAL_REPAIR = 0

# FINISHING
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
# The tile's GDS goes into the merged GDS. The SRAMs stay empty cells, and
# so does the tile before its routed GDS exists.
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEWS)/dtf_tile.gds)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ADDITIONAL_GDS),,|dtf_tile)
