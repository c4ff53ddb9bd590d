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

# Bump map and the static drop estimate at placement
top-bumps:
	mkdir -p $(TOP_WORK)
	tclsh scripts/bump_map.tcl $(TOP_RESULTS)/2_floorplan.odb > $(TOP_WORK)/bump_map.txt

top-ir:
	TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit scripts/ir_top.tcl

top-early:
	signoff run signoff/dtf_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_top_early
