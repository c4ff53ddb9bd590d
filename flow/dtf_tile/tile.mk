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

# One job at a time (-j 1) also under a caller's -j, as the top's flow
# (TOP_ORFS in flow/dtf_top/top.mk).
TILE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dtf_tile/config.mk WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=8 TILE_RTL_ROOT=$(TILE_RTL_ROOT)

# Liberty lists by corner, read from the platform
tile_libs = $$($(TILE_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-ci tile-views tile-handoff \
  tile-report tile-early tile-signoff tile-picture tile-clean

# CONTENT STAMPS
# A fresh checkout dates every file anew, so a stage is redone when the content of its inputs changes, not
# their dates. Each stage keeps a hash of the stage before it and of the files that it reads. Synthesis reads
# the RTL files that designs/dtf_tile.json lists, not the rest of that file, which also holds the bench's runs.
TILE_STAMPS := $(TILE_WORK)/stamps/$(TILE_VARIANT)
TILE_RTL := $(addprefix $(TILE_RTL_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_RTL_ROOT)/designs/dtf_tile.json"))["files"]))'))
TILE_FLOW := $(ROOT)/flow/dtf_tile

define tile_stage
@mkdir -p $(TILE_STAMPS); \
hash=$$({ cat $(TILE_STAMPS)/$(2) 2>/dev/null; echo '$(TILE_DONT_USE)'; cat /dev/null $(3); } | sha256sum | cut -c1-16); \
if [ "$$(cat $(TILE_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
  echo "tile $(1): inputs unchanged, kept"; \
else \
  rm -f $(TILE_STAMPS)/$(1) && $(4) && echo $$hash > $(TILE_STAMPS)/$(1); \
fi
endef

# STAGES
tile-synth: $(if $(TILE_REV),$(TILE_RTL_ROOT))
	$(call tile_stage,synth,,$(TILE_RTL) $(TILE_FLOW)/config.mk \
	  $(addprefix $(ROOT)/sdc/dtf_tile/,flow.sdc clock.sdc drive.sdc ports.sdc), \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth)

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,synth,$(addprefix $(TILE_FLOW)/,pins.tcl scan.tcl pdn.tcl) $(ROOT)/flow/common/scan_flops.tcl, \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-floorplan)

# Global placement ends with the scan stitching.
tile-place: tile-floorplan
	$(call tile_stage,place,floorplan,$(addprefix $(TILE_FLOW)/,stitch.tcl rc.tcl), \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-place)

tile-cts: tile-place
	$(call tile_stage,cts,place,$(TILE_FLOW)/post_cts.tcl, \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-cts)

# Global and detailed route, then fill
tile-route: tile-cts
	$(call tile_stage,route,cts,, \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-route)

# Slew ECO on the routed database, with fill cells in place. The first run
# from these hooks left 8 scan enable pins of one configuration bank 2 ps
# over the limit at FF after extraction.
tile_eco = cd $(ROOT) && ECO_SLOW_LIBS="$(call tile_libs,WC)" ECO_FAST_LIBS="$(call tile_libs,BC)" \
  ECO_IN=$(TILE_RESULTS)/5_3_fillcell.odb ECO_OUT=$(TILE_RESULTS)/5_route.odb ECO_SDC=sdc/dtf_tile/func.sdc \
  ECO_SPEF=$(TILE_WORK)/eco.spef ECO_SWAPS=$(TILE_WORK)/eco_swaps.txt ECO_SLEW_PS=300 ECO_SLEW_LIMIT_PS=320 \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  sh -c 'openroad -no_init -exit flow/common/eco_slew.tcl && openroad -no_init -exit flow/common/eco_apply.tcl' \
  > $(TILE_WORK)/eco.log 2>&1

# The views' own constraints (views.sdc) are read by the views stage only.
tile-eco: tile-route
	$(call tile_stage,eco,route,$(ROOT)/flow/common/eco_slew.tcl $(ROOT)/flow/common/eco_apply.tcl $(filter-out %/views.sdc,$(wildcard $(ROOT)/sdc/dtf_tile/*.sdc)), \
	  $(tile_eco) && grep FLW-095 $(TILE_WORK)/eco.log)

# Final database, netlist, SPEF and GDS
tile-final: tile-eco
	$(call tile_stage,final,eco,, \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-finish do-gds)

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
# Abstract and timing views from the routed tile with its extracted wires, one corner a session. ASAP7 has one
# set of extraction rules, so the same SPEF serves every corner.
TILE_VIEW_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_VIEW_SPEF ?= $(TILE_RESULTS)/6_final.spef
tile_view = cd $(ROOT) && VIEW_ODB=$(TILE_VIEW_ODB) VIEW_SPEF=$(TILE_VIEW_SPEF) VIEW_SDC=sdc/dtf_tile/views.sdc \
  VIEW_CORNER=$(1) VIEW_LIBS="$(call tile_libs,$(2))" VIEW_OUT=$(TILE_VIEWS) \
  openroad -no_init -exit flow/common/write_views.tcl > $(TILE_VIEWS)/$(1).log 2>&1

tile-views: tile-final
	$(call tile_stage,views,final,$(ROOT)/sdc/dtf_tile/views.sdc $(ROOT)/flow/common/write_views.tcl, \
	  mkdir -p $(TILE_VIEWS) && $(call tile_view,slow,WC) && $(call tile_view,typical,TC) && $(call tile_view,fast,BC))

# HAND-OFF
# Netlist, SPEF by corner and the constraints of each mode as the routed tile reads them, with the views and GDS.
TILE_HANDOFF := $(TILE_WORK)/handoff
tile_handoff_sdc = cd $(ROOT) && HANDOFF_ODB=$(TILE_VIEW_ODB) HANDOFF_SPEF=$(TILE_VIEW_SPEF) HANDOFF_SDC=sdc/dtf_tile/$(1).sdc \
  HANDOFF_LIBS="$(call tile_libs,WC)" HANDOFF_OUT=$(TILE_HANDOFF)/dtf_tile_$(1).sdc \
  openroad -no_init -exit flow/common/write_sdc.tcl > $(TILE_HANDOFF)/$(1).log 2>&1

tile-handoff: tile-views
	$(call tile_stage,handoff,views,$(addprefix $(ROOT)/sdc/dtf_tile/,func.sdc tiles_off.sdc shift.sdc) $(ROOT)/flow/common/write_sdc.tcl, \
	  mkdir -p $(TILE_HANDOFF) && cp $(TILE_RESULTS)/6_final.v $(TILE_HANDOFF)/dtf_tile.v && \
	  for corner in slow typical fast; do cp $(TILE_VIEW_SPEF) $(TILE_HANDOFF)/dtf_tile_$$corner.spef; done && \
	  cp $(TILE_RESULTS)/6_final.gds $(TILE_HANDOFF)/dtf_tile.gds && cp $(TILE_VIEWS)/dtf_tile.lef $(TILE_VIEWS)/dtf_tile_*.lib $(TILE_HANDOFF)/ && \
	  $(call tile_handoff_sdc,func) && $(call tile_handoff_sdc,tiles_off) && $(call tile_handoff_sdc,shift))

$(TILE_WORK)/rtl/%:
	mkdir -p $@ && git -C $(ROOT) archive $* rtl designs/dtf_tile.json | tar -x -C $@

# REPORTS
# Slack at SS and FF by mode, from placement estimates or, with TILE_REPORT_SPEF, from extracted wires
TILE_REPORT_ODB ?= $(TILE_RESULTS)/3_place.odb
TILE_REPORT_SPEF ?=
TILE_REPORT_MODES ?= func
TILE_REPORT_NAME ?= $(TILE_VARIANT)
tile_report = cd $(ROOT) && REPORT_ODB=$(TILE_REPORT_ODB) REPORT_SPEF=$(TILE_REPORT_SPEF) REPORT_SDC=sdc/dtf_tile/$(3).sdc \
  REPORT_LIBS="$(call tile_libs,$(2))" \
  openroad -no_init -exit flow/common/report_placed.tcl > $(TILE_WORK)/report_$(TILE_REPORT_NAME)_$(3)_$(1).log 2>&1

tile-report:
	for mode in $(TILE_REPORT_MODES); do \
	  $(call tile_report,slow,WC,$${mode}) && $(call tile_report,fast,BC,$${mode}) || exit 1; \
	done
	grep -H -E "^(worst slack|tns|cells|cell_area|vt_|clock_)" $(TILE_WORK)/report_$(TILE_REPORT_NAME)_*.log

tile-early:
	cd $(ROOT) && signoff run signoff/dtf_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(ROOT)/build/signoff_tile_early

# Picture of the routed tile for the run records
tile-picture:
	PICTURE_ODB=$(TILE_RESULTS)/6_final.odb PICTURE_BOXES=$(TILE_WORK)/boxes_route.tsv openroad -no_init -exit flow/dtf_tile/picture.tcl
	python3 flow/dtf_tile/picture.py $(TILE_WORK)/boxes_route.tsv runs/dtf_tile_route.png 720

# Sign-off of the routed tile. Mutants and coverage belong to the bench and run with it.
tile-signoff: tile-final
	cd $(ROOT) && signoff run signoff/dtf_tile.toml -j 8 --out $(ROOT)/build/signoff/dtf_tile

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_WORK)/stamps
