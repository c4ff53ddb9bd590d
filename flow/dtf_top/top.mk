# DTF_TOP FLOW
# ORFS targets of the top as top-TARGET (top-synth, top-floorplan,
# top-place, top-do-3_3_place_gp and so on), run in build/dtf_top.
TOP_WORK := $(ROOT)/build/dtf_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/dtf_top/base

# DFFHQx4 has no scan twin, so registers map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line. Synthesis
# maps to RVT and LVT only, and repair may take SLVT where a path needs it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

# With TOP_REV set, the flow reads the RTL of that commit, and it always
# reads the copy of the tile's views that top-views takes, so that edits in
# the work tree and new tile views don't reach a run that is under way.
TOP_REV ?=
TOP_RTL_ROOT := $(if $(TOP_REV),$(TOP_WORK)/rtl/$(TOP_REV),$(ROOT))
TOP_VIEWS := $(TOP_WORK)/tile_views

# Threads of each flow step: ten, beside the tile's sign-off run at four jobs.
# The flow's do- targets are independent phony targets (do-finish and do-gds,
# and the steps inside do-finish, each read what the one before writes), so
# the flow's make runs one job at a time (-j 1) also under a caller's -j.
TOP_CORES ?= 10
TOP_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dtf_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  TOP_RTL_ROOT=$(TOP_RTL_ROOT) TILE_VIEWS=$(TOP_VIEWS)

.PHONY: top-views top-synth top-place top-bumps top-ir top-early top-picture top-route-picture

TILE_FINAL_GDS := $(ROOT)/build/dtf_tile/results/asap7/dtf_tile/base/6_final.gds

# Only views whose content changed are copied, so that the flow's own
# date checks don't redo the top for a rewritten but equal view.
TILE_VIEWS_BUILT ?= $(ROOT)/build/dtf_tile/views
top-views:
	mkdir -p $(TOP_VIEWS)
	for view in $(TILE_VIEWS_BUILT)/dtf_tile.lef $(TILE_VIEWS_BUILT)/dtf_tile_*.lib; do \
	  cmp -s $$view $(TOP_VIEWS)/$$(basename $$view) || cp $$view $(TOP_VIEWS)/ || exit 1; \
	done
	if [ -f $(TILE_FINAL_GDS) ]; then cmp -s $(TILE_FINAL_GDS) $(TOP_VIEWS)/dtf_tile.gds || cp $(TILE_FINAL_GDS) $(TOP_VIEWS)/dtf_tile.gds; fi

top-synth: $(if $(TOP_REV),$(TOP_RTL_ROOT))
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth


$(TOP_WORK)/rtl/%:
	mkdir -p $@ && git -C $(ROOT) archive $* rtl design.json designs/dtf_tile.json | tar -x -C $@

top-%:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" $*

# Bump map and the static drop estimate at placement. The tile's power is an
# estimate: 17.1 mW at the typical corner for the placed tile at the
# default switching activity, 2.05 W/mm2 over its 91.3 um square.
TILE_W_PER_MM2 ?= 2.05
TOP_IR_ODB ?= $(TOP_RESULTS)/3_6_place_repair_timing.odb

top-bumps:
	BUMP_ODB=$(TOP_IR_ODB) BUMP_OUT=$(ROOT)/flow/dtf_top/bump_map.tsv openroad -no_init -exit scripts/bump_map.tcl

top-ir: top-bumps
	TOP_ODB=$(TOP_IR_ODB) BUMP_MAP=$(ROOT)/flow/dtf_top/bump_map.tsv IR_OUT=$(TOP_WORK) TILE_VIEWS=$(TOP_VIEWS) \
	  TILE_W_PER_MM2=$(TILE_W_PER_MM2) openroad -no_init -exit scripts/ir_top.tcl | grep "^IR"

top-early:
	signoff run signoff/dtf_top.toml --early $(TOP_RESULTS)/3_6_place_repair_timing.odb -D tile_views=build/dtf_top/tile_views --out build/signoff_top_early

# Placed slack by corner, one corner a session as at sign-off
TOP_RAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
top_libs = $$($(TOP_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') $(TOP_RAM_LIB) $(TOP_VIEWS)/dtf_tile_$(2).lib
TOP_REPORT_ODB ?= $(TOP_RESULTS)/3_6_place_repair_timing.odb
top_report = cd $(ROOT) && REPORT_ODB=$(TOP_REPORT_ODB) REPORT_SDC=sdc/dtf_top/func.sdc \
  REPORT_LIBS="$(call top_libs,$(1),$(2))" PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  openroad -no_init -exit flow/common/report_placed.tcl > $(TOP_WORK)/report_$(2).log 2>&1

.PHONY: top-report
top-report:
	$(call top_report,WC,slow)
	$(call top_report,BC,fast)
	grep -H -E "^(worst|tns|cells|cell_area|vt_)" $(TOP_WORK)/report_slow.log $(TOP_WORK)/report_fast.log

# Pictures of the placed and the routed strip: tiles, SRAMs, cells,
# registers and the clock tree
top-picture:
	PICTURE_ODB=$(TOP_IR_ODB) PICTURE_BOXES=$(TOP_WORK)/boxes.tsv openroad -no_init -exit flow/dtf_top/picture.tcl
	python3 flow/dtf_top/picture.py $(TOP_WORK)/boxes.tsv runs/dtf_top_place.png 1600

top-route-picture:
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_BOXES=$(TOP_WORK)/boxes_route.tsv openroad -no_init -exit flow/dtf_top/picture.tcl
	python3 flow/dtf_top/picture.py $(TOP_WORK)/boxes_route.tsv runs/dtf_top_route.png 1600

# CONTENT STAMPS
# A fresh checkout dates every file anew, so a stage after placement is
# redone when the content of its inputs changes, not their dates. Each stamp
# holds a hash of the stamp before it and of the files that the stage reads.
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOW_DIR := $(ROOT)/flow/dtf_top
TOP_SDCS := $(addprefix $(ROOT)/sdc/dtf_top/,common.sdc func.sdc tiles_off.sdc shift.sdc)

define top_stage
@mkdir -p $(TOP_STAMPS); \
hash=$$({ cat $(TOP_STAMPS)/$(2) 2>/dev/null; echo '$(TOP_DONT_USE)'; cat /dev/null $(3); } | sha256sum | cut -c1-16); \
if [ "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
  echo "top $(1): inputs unchanged, kept"; \
else \
  rm -f $(TOP_STAMPS)/$(1) && $(4) && echo $$hash > $(TOP_STAMPS)/$(1); \
fi
endef

TOP_RTL := $(addprefix $(TOP_RTL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_RTL_ROOT)/design.json"))["files"]))'))

.PHONY: top-cts top-route top-eco top-eco-hold top-final top-handoff top-signoff

# Synthesis and placement, which ends with a round of timing repair on the
# placed cells. The flow's hooks are not among its own date checks, so a
# changed input clears the floorplan and placement first. Of design.json
# only the RTL files it lists count, since it also holds the bench's runs.
TOP_PLACE_HOOKS := config.mk outline.tcl anchors.tcl macros.tcl scan.tcl tapcell.tcl pdn.tcl post_pdn.tcl pins.tcl pre_place.tcl \
  stitch.tcl post_place.tcl rc.tcl
top-place: top-views
	$(call top_stage,place,,$(TOP_RTL) \
	  $(addprefix $(TOP_FLOW_DIR)/,$(TOP_PLACE_HOOKS)) $(TOP_SDCS) \
	  $(TOP_VIEWS)/dtf_tile.lef $(TOP_VIEWS)/dtf_tile_slow.lib $(TOP_VIEWS)/dtf_tile_fast.lib, \
	  $(TOP_ORFS) clean_floorplan clean_place && \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth && \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place place_repair_timing)

# The tree starts from the repaired placement, which the stock flow would
# leave aside.
top-cts: top-place
	$(call top_stage,cts,place,$(addprefix $(TOP_FLOW_DIR)/,clock.tcl post_cts.tcl), \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb && $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-cts)

# Global and detailed route up to M7, then fill cells
top-route: top-cts
	$(call top_stage,route,cts,$(TOP_FLOW_DIR)/config.mk, \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-route)

# Threshold-voltage swaps on the routed database for what the router's
# wires still miss, in place, as the tile's slew ECO does. Each round is a
# session of its own on the swaps listed before it.
TOP_ECO_ROUNDS := tiles clocks clocks setup setup hold slew slew report
top_eco = cd $(ROOT) && rm -f $(TOP_WORK)/eco.spef $(TOP_WORK)/eco_swaps.txt $(TOP_WORK)/eco.log && \
  for phase in $(TOP_ECO_ROUNDS); do \
    ECO_PHASE=$$phase ECO_SLOW_LIBS="$(call top_libs,WC,slow)" ECO_FAST_LIBS="$(call top_libs,BC,fast)" \
    ECO_IN=$(TOP_RESULTS)/5_3_fillcell.odb ECO_SDC=sdc/dtf_top/func.sdc TOP_SCAN_EN_FREE=1 \
    ECO_SPEF=$(TOP_WORK)/eco.spef ECO_SWAPS=$(TOP_WORK)/eco_swaps.txt ECO_SETUP_PS=5 ECO_HOLD_PS=3 ECO_CLOCK_SLEW_PS=55 ECO_SLEW_PS=300 ECO_SLEW_LIMIT_PS=320 ECO_TILE_SLEW_MARGIN_PS=5 \
    PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
    openroad -no_init -exit flow/dtf_top/eco.tcl >> $(TOP_WORK)/eco.log 2>&1 || exit 1; \
  done && \
  ECO_IN=$(TOP_RESULTS)/5_3_fillcell.odb ECO_OUT=$(TOP_RESULTS)/5_route_swap.odb ECO_SWAPS=$(TOP_WORK)/eco_swaps.txt \
    openroad -no_init -exit flow/common/eco_apply.tcl >> $(TOP_WORK)/eco.log 2>&1

top-eco: top-route
	$(call top_stage,eco,route,$(TOP_FLOW_DIR)/eco.tcl $(ROOT)/flow/common/eco_apply.tcl $(TOP_SDCS), \
	  $(top_eco) && grep FLW-096 $(TOP_WORK)/eco.log)

# HOLD BUFFERS AND SLEW REPEATERS ON THE ROUTED DATABASE
# Delay buffers in front of the hold misses that the Vt swaps leave, and a
# repeater in the band on each long net still over 300 ps of slew, with only
# their nets and their neighbours' routed again (eco_hold.sh and
# eco_hold.tcl), from 5_route_swap.odb into 5_route_hold.odb. Each endpoint under
# TOP_HOLD_BUFFER_PS at FF or SS, in func or tiles_off, gets one BUFx2 for
# each 10 ps it lacks where setup keeps 40 ps a buffer. The target lies above
# zero because flat timing reads hold on the paths out of the tiles 6 to
# 9 ps worse than the top with the tile's view (run dtf_top_views).
TOP_HOLD_BUFFER_PS ?= 12
# Pins whose nets are routed again from the first session on. The router
# found no access point for these two scan inputs, beside new hold buffers,
# in the first and second sessions of make signoff at 2acb382 (DRT-1231,
# 32 and 41 minutes in); with both named the third routed clean. Named here,
# the same database routes in one session. A pin that the database lacks
# stops the stage (FLW-0979): clear the list when the flow before it changes.
TOP_HOLD_REROUTE_PINS ?= u_capture.wptr\[0\]$$_SDFFE_PP0P_/SI u_top_regs.cap_trig\[16\]$$_SDFFE_PN0P_/SI
top_eco_hold = cd $(ROOT) && ECO_SLOW_LIBS="$(call top_libs,WC,slow)" ECO_FAST_LIBS="$(call top_libs,BC,fast)" \
  ECO_IN=$(TOP_RESULTS)/5_route_swap.odb ECO_OUT=$(TOP_RESULTS)/5_route_hold.odb ECO_SDC=sdc/dtf_top/func.sdc TOP_SCAN_EN_FREE=1 \
  ECO_HOLD_MODES=sdc/dtf_top/tiles_off.sdc ECO_WORK=$(TOP_WORK) ECO_CORES=$(TOP_CORES) \
  ECO_SPEF=$(TOP_WORK)/eco.spef ECO_SETUP_PS=5 ECO_HOLD_BUFFER_PS=$(TOP_HOLD_BUFFER_PS) \
  ECO_HOLD_STEP_FAST_PS=10 ECO_HOLD_STEP_SLOW_PS=40 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_NEIGHBOUR_UM=1.0 \
  ECO_SLEW_PS=300 ECO_REPEATER_SPAN_UM=80 ECO_REPEATER=BUFx4f_ASAP7_75t_L \
  ECO_DRC=$(TOP_WORK)/eco_hold_drc.rpt MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_HOLD_REROUTE_PINS='$(TOP_HOLD_REROUTE_PINS)' \
  FILL_CELLS="$$($(TOP_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
  PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl bash flow/dtf_top/eco_hold.sh

top-eco-hold: top-eco
	$(call top_stage,hold,eco,$(TOP_FLOW_DIR)/eco_hold.sh $(TOP_FLOW_DIR)/eco_hold.tcl $(TOP_SDCS), \
	  $(top_eco_hold))

# PORT REGISTERS' CLOCK WINDOW
# Clock buffers of a port register outside the window around the port
# registers' mean arrival take another threshold voltage in place
# (eco_clock.tcl), from 5_route_hold.odb into 5_route.odb: sessions that fix
# at SS, TT and FF in turn, then sessions that check all three corners again.
# The bound is the window less 10 ps, since the sign-off's extraction and the
# flow's differ by a few picoseconds.
TOP_CLOCK_ROUNDS := slow:1 typical:1 fast:1 slow:0 typical:0 fast:0
top_eco_clock = cd $(ROOT) && rm -f $(TOP_WORK)/eco_clock.spef $(TOP_WORK)/eco_clock_swaps.txt $(TOP_WORK)/eco_clock.log && \
  for round in $(TOP_CLOCK_ROUNDS); do \
    corner=$${round%:*}; \
    case $$corner in slow) libs="$(call top_libs,WC,slow)";; typical) libs="$(call top_libs,TC,typical)";; fast) libs="$(call top_libs,BC,fast)";; esac; \
    ECO_CORNER=$$corner ECO_CLOCK_FIX=$$(echo $$round | cut -d: -f2) ECO_LIBS="$$libs" \
    ECO_IN=$(TOP_RESULTS)/5_route_hold.odb ECO_SDC=sdc/dtf_top/func.sdc ECO_SPEF=$(TOP_WORK)/eco_clock.spef \
    ECO_CLOCK_SWAPS=$(TOP_WORK)/eco_clock_swaps.txt ECO_CLOCK_WINDOW_PCT=5 ECO_CLOCK_WINDOW_MIN_PS=30 ECO_CLOCK_MARGIN_PS=10 \
    ECO_CLOCK_MAX_SWAPS=12 ECO_SETUP_PS=5 ECO_HOLD_PS=$(TOP_HOLD_BUFFER_PS) \
    PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
    openroad -threads $(TOP_CORES) -no_init -exit flow/dtf_top/eco_clock.tcl >> $(TOP_WORK)/eco_clock.log 2>&1 \
      || { grep -E "ERROR|FLW-09" $(TOP_WORK)/eco_clock.log | tail -20; exit 1; }; \
  done && grep -E "FLW-09(9[3579]|88)" $(TOP_WORK)/eco_clock.log && \
  ECO_IN=$(TOP_RESULTS)/5_route_hold.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb ECO_SWAPS=$(TOP_WORK)/eco_clock_swaps.txt \
    openroad -no_init -exit flow/common/eco_apply.tcl >> $(TOP_WORK)/eco_clock.log 2>&1

.PHONY: top-eco-clock
top-eco-clock: top-eco-hold
	$(call top_stage,clock,hold,$(TOP_FLOW_DIR)/eco_clock.tcl $(ROOT)/flow/common/eco_apply.tcl $(TOP_SDCS), \
	  $(top_eco_clock))

# Final database, netlist, SPEF and the GDS with the tile's merged in
top-final: top-eco-clock
	$(call top_stage,final,clock,$(TOP_FLOW_DIR)/final.tcl $(TOP_VIEWS)/dtf_tile.gds, \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish do-gds)

# HAND-OFF
# GDS, abstract, Liberty by corner, netlist, SPEF and the SDC of each mode
# as the routed top reads them. The Liberty is written one corner a session.
TOP_HANDOFF := $(TOP_WORK)/handoff
top_view = cd $(ROOT) && VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
  VIEW_SDC=sdc/dtf_top/views.sdc VIEW_CORNER=$(1) VIEW_LIBS="$(call top_libs,$(2),$(1))" VIEW_OUT=$(TOP_HANDOFF) \
  openroad -no_init -exit flow/common/write_views.tcl > $(TOP_HANDOFF)/view_$(1).log 2>&1
top_handoff_sdc = cd $(ROOT) && HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
  HANDOFF_SDC=sdc/dtf_top/$(1).sdc HANDOFF_LIBS="$(call top_libs,WC,slow)" HANDOFF_OUT=$(TOP_HANDOFF)/dtf_top_$(1).sdc \
  openroad -no_init -exit flow/common/write_sdc.tcl > $(TOP_HANDOFF)/sdc_$(1).log 2>&1

TOP_HANDOFF_INPUTS = $(TOP_SDCS) $(ROOT)/sdc/dtf_top/views.sdc $(ROOT)/flow/common/write_views.tcl $(ROOT)/flow/common/write_sdc.tcl
top_handoff = mkdir -p $(TOP_HANDOFF) && cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/dtf_top.gds && \
  cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/dtf_top.v && cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/dtf_top.spef && \
  $(call top_view,slow,WC) && $(call top_view,typical,TC) && $(call top_view,fast,BC) && \
  $(call top_handoff_sdc,func) && $(call top_handoff_sdc,tiles_off) && $(call top_handoff_sdc,shift)

top-handoff: top-final
	$(call top_stage,handoff,final,$(TOP_HANDOFF_INPUTS),$(top_handoff))

# SIGN-OFF
# The routed top with the tile's views and GDS. Mutants and coverage belong
# to the bench and run with it.
top-signoff: top-final
	cd $(ROOT) && signoff run signoff/dtf_top.toml -j $(SIGNOFF_TOP_JOBS) --out $(ROOT)/build/signoff/dtf_top
