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

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dtf_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=4 \
  TOP_RTL_ROOT=$(TOP_RTL_ROOT) TILE_VIEWS=$(TOP_VIEWS)

.PHONY: top-views top-synth top-place top-bumps top-ir top-early top-picture

top-views:
	mkdir -p $(TOP_VIEWS)
	cp $(ROOT)/build/dtf_tile/views/dtf_tile.lef $(ROOT)/build/dtf_tile/views/dtf_tile_*.lib $(TOP_VIEWS)/

top-synth: $(if $(TOP_REV),$(TOP_RTL_ROOT))
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth

# Placement ends with a round of timing repair on the placed cells.
top-place: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place place_repair_timing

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

# Picture of the placed strip: tiles, SRAMs, cells and registers
top-picture:
	PICTURE_ODB=$(TOP_IR_ODB) PICTURE_BOXES=$(TOP_WORK)/boxes.tsv openroad -no_init -exit flow/dtf_top/picture.tcl
	python3 flow/dtf_top/picture.py $(TOP_WORK)/boxes.tsv runs/dtf_top_place.png 1600
