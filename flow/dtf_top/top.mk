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

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dtf_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=4

.PHONY: top-synth top-bumps top-ir top-early

top-synth:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth

top-%:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" $*

# Bump map and the static drop estimate at placement. The tile's power is an
# estimate: 20.3 mW at the typical corner for the placed tile at the
# default switching activity, 2.2 W/mm2 over its 96.2 um square.
TILE_W_PER_MM2 ?= 2.2
TOP_IR_ODB ?= $(TOP_RESULTS)/3_place.odb

top-bumps:
	BUMP_ODB=$(TOP_IR_ODB) BUMP_OUT=$(TOP_WORK)/bump_map.txt openroad -no_init -exit scripts/bump_map.tcl

top-ir: top-bumps
	TOP_ODB=$(TOP_IR_ODB) BUMP_MAP=$(TOP_WORK)/bump_map.txt TILE_VIEWS=$(ROOT)/build/dtf_tile/views \
	  TILE_W_PER_MM2=$(TILE_W_PER_MM2) openroad -no_init -exit scripts/ir_top.tcl | grep "^IR"

top-early:
	signoff run signoff/dtf_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_top_early

# Placed slack by corner, one corner a session as at sign-off
TOP_VIEWS := $(ROOT)/build/dtf_tile/views
TOP_RAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
top_libs = $$($(TOP_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') $(TOP_RAM_LIB) $(TOP_VIEWS)/dtf_tile_$(2).lib
TOP_REPORT_ODB ?= $(TOP_RESULTS)/3_place.odb
top_report = cd $(ROOT) && REPORT_ODB=$(TOP_REPORT_ODB) REPORT_SDC=sdc/dtf_top/func.sdc \
  REPORT_LIBS="$(call top_libs,$(1),$(2))" PLATFORM_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  openroad -no_init -exit flow/common/report_placed.tcl > $(TOP_WORK)/report_$(2).log 2>&1

.PHONY: top-report
top-report:
	$(call top_report,WC,slow)
	$(call top_report,BC,fast)
	grep -H -E "^(worst|tns|cells|cell_area|vt_)" $(TOP_WORK)/report_slow.log $(TOP_WORK)/report_fast.log
