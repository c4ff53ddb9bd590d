# WORK AREAS
FLOW_HOME ?= /opt/orfs/flow
TILE_WORK := $(ROOT)/build/dtf_tile
TILE_VARIANT ?= base
TILE_RESULTS := $(TILE_WORK)/results/asap7/dtf_tile/$(TILE_VARIANT)
TILE_VIEWS := $(TILE_WORK)/views
export PLATFORM_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so registers map to DFFHQN. The platform sets DONT_USE_CELLS itself, so it goes on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Synthesis maps to RVT and LVT only. Repair may take SLVT where a path needs it.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

# FLOW
# With TILE_REV set, the flow reads the RTL of that commit, so edits in the work tree don't reach a run.
TILE_REV ?=
TILE_RTL_ROOT := $(if $(TILE_REV),$(TILE_WORK)/rtl/$(TILE_REV),$(ROOT))

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dtf_tile/config.mk WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=8 TILE_RTL_ROOT=$(TILE_RTL_ROOT)

# Liberty lists by corner, read from the platform
tile_libs = $$($(TILE_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

.PHONY: tile-synth tile-floorplan tile-place tile-ci tile-views tile-report tile-early tile-clean

# STAGES
tile-synth: $(if $(TILE_REV),$(TILE_RTL_ROOT))
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" synth

tile-floorplan: tile-synth
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" place

# CI
# Through global placement, then the setup checks of every mode
tile-ci: tile-floorplan
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" $(TILE_RESULTS)/3_3_place_gp.odb
	cd $(ROOT) && libs="$(call tile_libs,WC)" && for mode in func tiles_off shift; do \
	  CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_UNLEGALIZED=1 CHECK_SDC=sdc/dtf_tile/$$mode.sdc CHECK_LIBS="$$libs" \
	    openroad -no_init -exit flow/common/setup_checks.tcl > $(TILE_WORK)/setup_checks_$$mode.log 2>&1 \
	    || { tail -20 $(TILE_WORK)/setup_checks_$$mode.log; exit 1; }; \
	  tail -1 $(TILE_WORK)/setup_checks_$$mode.log; \
	done

# VIEWS
TILE_VIEW_ODB ?= $(TILE_RESULTS)/3_place.odb
tile_view = cd $(ROOT) && VIEW_ODB=$(3) VIEW_SDC=sdc/dtf_tile/views.sdc VIEW_CORNER=$(1) \
  VIEW_LIBS="$(call tile_libs,$(2))" VIEW_OUT=$(TILE_VIEWS) \
  openroad -no_init -exit flow/common/write_views.tcl > $(TILE_VIEWS)/$(1).log 2>&1

# Abstract and timing views from the placed tile, one corner a session
tile-views:
	mkdir -p $(TILE_VIEWS)
	$(call tile_view,slow,WC,$(TILE_VIEW_ODB))
	$(call tile_view,typical,TC,$(TILE_VIEW_ODB))
	$(call tile_view,fast,BC,$(TILE_VIEW_ODB))

$(TILE_WORK)/rtl/%:
	mkdir -p $@ && git -C $(ROOT) archive $* rtl designs/dtf_tile.json | tar -x -C $@

# REPORTS
# Placed slack at SS and FF in the functional mode
TILE_REPORT_ODB ?= $(TILE_RESULTS)/3_place.odb
tile_report = cd $(ROOT) && REPORT_ODB=$(TILE_REPORT_ODB) REPORT_SDC=sdc/dtf_tile/func.sdc REPORT_LIBS="$(call tile_libs,$(2))" \
  openroad -no_init -exit flow/common/report_placed.tcl > $(TILE_WORK)/report_$(TILE_VARIANT)_$(1).log 2>&1

tile-report:
	$(call tile_report,slow,WC)
	$(call tile_report,fast,BC)
	grep -h -E "^(worst slack|tns|cells|cell_area|vt_)" $(TILE_WORK)/report_$(TILE_VARIANT)_slow.log $(TILE_WORK)/report_$(TILE_VARIANT)_fast.log

tile-early:
	cd $(ROOT) && signoff run signoff/dtf_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(ROOT)/build/signoff_tile_early

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
