# FLOORPLAN AND SCAN TARGETS
# Both levels take scan flops at floorplan, and the top is stitched at placement. Set
# TILE_SCAN=stitched once the tile's chains are in.

TILE_CHECK_ODB ?= build/dtf_tile/results/asap7/dtf_tile/base/3_place.odb
TOP_CHECK_ODB ?= build/dtf_top/results/asap7/dtf_top/base/3_place.odb
TILE_SCAN ?= replaced
TOP_SCAN ?= stitched

check_floorplan = FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(1) CHECK_CONFIG=$(2) CHECK_SCAN=$(3) \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl < /dev/null

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	$(call check_floorplan,$(TILE_CHECK_ODB),flow/dtf_tile/config.mk,$(TILE_SCAN))

check-floorplan-top:
	$(call check_floorplan,$(TOP_CHECK_ODB),flow/dtf_top/config.mk,$(TOP_SCAN))

# FAULTS
# Each bad copy must fail on the target that its case names, where the good database passes it.
# Other targets may fail on both, since they are the design's own misses.

FAULT_DIR := build/checks/faults

check_faults = \
	dir=$(FAULT_DIR)/$(2) && mkdir -p $$dir && \
	FLOW_HOME=$(FLOW_HOME) FAULT_ODB=$(1) FAULT_CONFIG=flow/$(2)/config.mk FAULT_DIR=$$dir \
	  openroad -exit -no_init -no_splash tests/cases/floorplan_faults.tcl < /dev/null > $$dir/faults.log \
	  || { cat $$dir/faults.log; exit 1; } && \
	{ $(call check_floorplan,$(1),flow/$(2)/config.mk,$(3)) > $$dir/good.log; true; } && \
	if grep "^FAIL inputs" $$dir/good.log; then exit 1; fi && \
	echo "good database: $$(grep -c '^PASS' $$dir/good.log) targets pass, $$(grep -c '^FAIL' $$dir/good.log) fail" && \
	while IFS=$$'\t' read -r name target odb config; do \
	  grep -q "^PASS $$target:" $$dir/good.log \
	    || { echo "FAIL $$name: $$target does not pass on the good database"; exit 1; }; \
	  if $(call check_floorplan,$$odb,$$config,$(3)) > $$dir/$$name.log; then \
	    echo "FAIL $$name: passes"; exit 1; \
	  fi; \
	  caught=$$(grep -m1 "^FAIL $$target:" $$dir/$$name.log) \
	    || { cat $$dir/$$name.log; echo "FAIL $$name: no FAIL $$target"; exit 1; }; \
	  echo "PASS $$name caught: $$caught"; \
	done < $$dir/cases.tsv

# CI places the tile alone, so the top's faults have their own target.
.PHONY: check-floorplan-faults check-floorplan-faults-top
check-floorplan-faults:
	@$(call check_faults,$(TILE_CHECK_ODB),dtf_tile,$(TILE_SCAN))

check-floorplan-faults-top:
	@$(call check_faults,$(TOP_CHECK_ODB),dtf_top,$(TOP_SCAN))

# CI VIEWS
# CI takes the tile only through global placement, so the top's synthesis and
# its early check read tile views estimated from that database.
tile-ci-views: TILE_VIEW_ODB = $(TILE_RESULTS)/3_3_place_gp.odb
tile-ci-views: TILE_VIEW_SPEF =
tile-ci-views:
	mkdir -p $(TILE_VIEWS)
	$(call tile_view,slow,WC) && $(call tile_view,typical,TC) && $(call tile_view,fast,BC)
	$(MAKE) --no-print-directory top-views

# STATIC DROP AT 1.25 TIMES PEAK
# The tile's and the top's drops on a rail add, so the sum is held to the
# limit here.
IR_TILE_SIGNOFF ?= build/signoff/dtf_tile
IR_TOP_SIGNOFF ?= build/signoff/dtf_top
IR_FAULT_DIR := build/checks/faults/ir_peak

ir_peak = python3 scripts/ir_peak.py --tile $(IR_TILE_SIGNOFF) --top $(1)

.PHONY: ir-peak ir-peak-faults
ir-peak:
	$(call ir_peak,$(IR_TOP_SIGNOFF))

# Each case links the top's folder, changes one file and must fail with the
# named kind of FAIL line.
ir_peak_fault = \
	dir=$(IR_FAULT_DIR)/$(1) && rm -rf $$dir && mkdir -p $$dir && \
	ln -s $(abspath $(IR_TOP_SIGNOFF))/* $$dir/ && $(2) && \
	if $(call ir_peak,$$dir) > $$dir.log; then echo "FAIL $(1): passes"; exit 1; fi; \
	caught=$$(grep -m1 "^FAIL $(3)" $$dir.log) || { cat $$dir.log; echo "FAIL $(1): no FAIL $(3)"; exit 1; }; \
	echo "PASS $(1) caught: $$caught"

ir_report_edit = rm $$dir/report.json && sed -E '$(1)' $(IR_TOP_SIGNOFF)/report.json > $$dir/report.json
ir_drop_unparsed = s/"text": "[0-9.]+ % /"text": "n\/a % /
ir_drop_over = s/"text": "[0-9.]+ % /"text": "2.9 % /
ir_other_run = s/on the run test=workload/on the run test=latency/

ir-peak-faults:
	@mkdir -p $(IR_FAULT_DIR)
	@$(call ir_peak,$(IR_TOP_SIGNOFF)) > $(IR_FAULT_DIR)/good.log || { cat $(IR_FAULT_DIR)/good.log; exit 1; }
	@$(call ir_peak_fault,missing_activity,rm $$dir/activity,inputs)
	@$(call ir_peak_fault,unparsed_drop,$(call ir_report_edit,$(ir_drop_unparsed)),inputs)
	@$(call ir_peak_fault,other_run,$(call ir_report_edit,$(ir_other_run)),ir_peak)
	@$(call ir_peak_fault,over_limit,$(call ir_report_edit,$(ir_drop_over)),ir_peak)
