# RELEASE 1.1: FLUSH HOLDOFF AS AN ECO ON THE RELEASED TOP
# The released rtl/, model/, tb/ and design.json stay as they are, so the
# rest of the build keeps making release 1.0. This file applies the change's
# patches to a copy under build/, synthesises the patched top, and changes
# the released top's routed database in place (eco.tcl). Outputs go to the
# top's flow variant "holdoff" (build/dtf_top/results/asap7/dtf_top/holdoff).
HOLDOFF_DIR := $(ROOT)/eco/flush_holdoff
HOLDOFF_WORK := $(ROOT)/build/flush_holdoff
HOLDOFF_SRC := $(HOLDOFF_WORK)/src
HOLDOFF_RESULTS := $(TOP_WORK)/results/asap7/dtf_top/holdoff
HOLDOFF_PATCHES := $(addprefix $(HOLDOFF_DIR)/,rtl.patch model.patch tb.patch design.patch)
# The patched design description names its files from the project's root,
# so the flow takes the released file list with the copy's folder in front.
HOLDOFF_RTL := $(addprefix $(HOLDOFF_SRC)/,$(shell python3 -c 'import json; top = json.load(open("$(ROOT)/design.json"))["files"]; \
  tile = set(json.load(open("$(ROOT)/designs/dtf_tile.json"))["files"]) - {"rtl/dtf_pkg.sv", "rtl/dtf_clock_gate.sv"}; \
  print(" ".join(f for f in top if f not in tile))'))
# One job at a time (-j 1) also under a caller's -j, as the top's flow
# (TOP_ORFS in flow/dtf_top/top.mk).
HOLDOFF_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/dtf_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=holdoff NUM_CORES=$(TOP_CORES) \
  VERILOG_FILES="$(HOLDOFF_RTL)" TILE_VIEWS=$(TOP_VIEWS)

.PHONY: holdoff-src holdoff-synth

# The released sources with the change's patches applied. A patch that does
# not apply exactly (no fuzz) stops the target.
holdoff-src:
	rm -rf $(HOLDOFF_SRC).new && mkdir -p $(HOLDOFF_SRC).new
	cd $(ROOT) && cp -r rtl model tb sim designs design.json $(HOLDOFF_SRC).new/
	for patch in $(wildcard $(HOLDOFF_PATCHES)); do \
	  patch -d $(HOLDOFF_SRC).new -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@# Keep the old copy, and its dates, where nothing changed.
	if diff -r -q $(HOLDOFF_SRC).new $(HOLDOFF_SRC) > /dev/null 2>&1; then rm -rf $(HOLDOFF_SRC).new; \
	else rm -rf $(HOLDOFF_SRC) && mv $(HOLDOFF_SRC).new $(HOLDOFF_SRC); fi

# The patched top's synthesis, with the released flow's settings: the
# netlist that the ECO's registers take their names from, and the ECO
# configuration's files.synth.
HOLDOFF_STAMPS := $(TOP_STAMPS)/holdoff
holdoff-synth: holdoff-src top-views
	@mkdir -p $(HOLDOFF_STAMPS); \
	hash=$$({ echo '$(TOP_SYNTH_DONT_USE)'; cat $(ROOT)/flow/dtf_top/config.mk $(TOP_SDCS) $(HOLDOFF_SRC)/rtl/*.sv $(HOLDOFF_SRC)/design.json $(TOP_VIEWS)/dtf_tile_slow.lib; } | sha256sum | cut -c1-16); \
	if [ "$$(cat $(HOLDOFF_STAMPS)/synth 2>/dev/null)" = "$$hash" ]; then echo "holdoff synth: inputs unchanged, kept"; \
	else rm -f $(HOLDOFF_STAMPS)/synth && $(HOLDOFF_ORFS) clean_synth && \
	  $(HOLDOFF_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys && echo $$hash > $(HOLDOFF_STAMPS)/synth; fi

# HOLDOFF LOGIC
# The counter, decode and read-back logic on its own, mapped with the
# released synthesis's libraries and excluded cells.
HOLDOFF_LOGIC := $(HOLDOFF_WORK)/logic
holdoff-logic:
	$(call top_stage,holdoff_logic,,$(HOLDOFF_DIR)/holdoff_logic.v $(HOLDOFF_DIR)/synth_logic.tcl, \
	  mkdir -p $(HOLDOFF_LOGIC) && cd $(ROOT) && LOGIC_RTL=$(HOLDOFF_DIR)/holdoff_logic.v \
	  LOGIC_LIBS="$$($(TOP_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" LOGIC_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	  LOGIC_PERIOD_PS=1176 LOGIC_JSON=$(HOLDOFF_LOGIC)/logic.json LOGIC_VERILOG=$(HOLDOFF_LOGIC)/logic.v \
	  yosys -q -c $(HOLDOFF_DIR)/synth_logic.tcl -l $(HOLDOFF_LOGIC)/logic.log)

# EDIT OF THE RELEASED DATABASE
# From the released top's 6_final.odb, as make rebuilt it, into the
# variant's 5_3_fillcell.odb, so that the released flow's later stages run
# on it unchanged. The start stands for release 1.0 once the released top's
# sign-off has passed on it, whole and with its record check (start.py). Its
# SHA-256 is written beside the release record's, which it need not match,
# since a tool update can rebuild the same sources into other bytes.
HOLDOFF_START := $(TOP_RESULTS)/6_final.odb
HOLDOFF_RELEASE_SHA := 907852a6c2092dd95354c19d2d2f29434daf2990417c1fdf8c5634f644dc3a0c
HOLDOFF_EDIT := $(HOLDOFF_WORK)/edit
# Pins whose nets are routed again from the first session on, as in the
# released hold stage: empty until a session stops on one (DRT-1231).
HOLDOFF_REROUTE_PINS ?=
# The router's result depends on its thread count, so the edit runs at a
# fixed eight.
HOLDOFF_EDIT_CORES := 8
# The attempts run in a subshell, so that its exit status, not an exit of
# the recipe's shell, decides whether top_stage writes the stage's stamp.
holdoff_edit = cd $(ROOT) && mkdir -p $(HOLDOFF_EDIT) $(HOLDOFF_RESULTS) && ( \
  pins='$(HOLDOFF_REROUTE_PINS)'; \
  for attempt in 1 2 3; do \
    log=$(HOLDOFF_EDIT)/eco_$$attempt.log; \
    if ECO_SLOW_LIBS="$(call top_libs,WC,slow)" ECO_IN=$(HOLDOFF_START) ECO_OUT=$(HOLDOFF_RESULTS)/5_3_fillcell.odb \
       ECO_SDC=sdc/dtf_top/func.sdc TOP_SCAN_EN_FREE=1 ECO_SYNTH=$(HOLDOFF_RESULTS)/1_2_yosys.v \
       ECO_LOGIC=$(HOLDOFF_LOGIC)/logic.json ECO_FLOP=SDFHx1_ASAP7_75t_R ECO_NEIGHBOUR_UM=1.0 ECO_REROUTE_PINS="$$pins" \
       MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_DRC=$(HOLDOFF_EDIT)/drc.rpt ECO_LIST=$(HOLDOFF_EDIT)/eco_list.tsv \
       FILL_CELLS="$$($(TOP_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
       openroad -threads $(HOLDOFF_EDIT_CORES) -no_init -exit $(HOLDOFF_DIR)/eco.tcl > $$log 2>&1; then \
      grep -E "FLW-11" $$log; exit 0; \
    fi; \
    new=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
    if [ -z "$$new" ]; then tail -20 $$log; echo "holdoff edit: attempt $$attempt failed ($$log)"; exit 1; fi; \
    echo "holdoff edit: attempt $$attempt stopped on pins without access point: $$new"; \
    pins="$$pins $$new"; \
  done; exit 1 )

# Every time, whether the edit is kept or made again
holdoff-start:
	@mkdir -p $(HOLDOFF_WORK)
	@python3 $(HOLDOFF_DIR)/start.py --report $(ROOT)/build/signoff/dtf_top/report.json --odb $(HOLDOFF_START) \
	  --odb-key build/dtf_top/results/asap7/dtf_top/base/6_final.odb --release-sha $(HOLDOFF_RELEASE_SHA) > $(HOLDOFF_WORK)/start.txt; \
	status=$$?; cat $(HOLDOFF_WORK)/start.txt; test $$status -eq 0

.PHONY: holdoff-picture holdoff-start holdoff-logic holdoff-edit holdoff-swap holdoff-clock holdoff-final holdoff-handoff
holdoff-edit: holdoff-start holdoff-synth holdoff-logic top-final
	$(call top_stage,holdoff_edit,final,$(HOLDOFF_DIR)/eco.tcl $(HOLDOFF_RESULTS)/1_2_yosys.v $(HOLDOFF_LOGIC)/logic.json \
	  $(TOP_SDCS),$(holdoff_edit))

# TIMING IN PLACE
# The released Vt-swap rounds (flow/dtf_top/eco.tcl) and clock window
# sessions (eco_clock.tcl) run on the edited database with their released
# settings, in the variant's folders. The hold buffers stage is not run
# again: the released one's buffers stay, and new hold misses take slower
# flavors in the swap rounds.
holdoff-swap holdoff-clock: private TOP_RESULTS := $(HOLDOFF_RESULTS)
holdoff-swap holdoff-clock: private TOP_WORK := $(HOLDOFF_WORK)/timing
holdoff-swap: private TOP_ECO_ROUNDS := clocks setup hold slew report
holdoff-swap: holdoff-edit
	$(call top_stage,holdoff_swap,holdoff_edit,$(TOP_FLOW_DIR)/eco.tcl $(ROOT)/flow/common/eco_apply.tcl $(TOP_SDCS), \
	  mkdir -p $(TOP_WORK) && $(top_eco) && grep FLW-096 $(TOP_WORK)/eco.log && \
	  cp $(HOLDOFF_RESULTS)/5_route_swap.odb $(HOLDOFF_RESULTS)/5_route_hold.odb)

holdoff-clock: holdoff-swap
	$(call top_stage,holdoff_clock,holdoff_swap,$(TOP_FLOW_DIR)/eco_clock.tcl $(ROOT)/flow/common/eco_apply.tcl $(TOP_SDCS), \
	  $(top_eco_clock))

# FINAL DATABASE, NETLIST, SPEF AND GDS
# The flow's finishing steps on the variant, with the tile's GDS merged in
holdoff-final: holdoff-clock
	$(call top_stage,holdoff_final,holdoff_clock,$(TOP_FLOW_DIR)/final.tcl $(TOP_VIEWS)/dtf_tile.gds, \
	  cp $(TOP_RESULTS)/5_route.sdc $(HOLDOFF_RESULTS)/5_route.sdc && \
	  $(HOLDOFF_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish do-gds)

# HAND-OFF VIEWS
# The released top's views, written from the variant's final database
HOLDOFF_HANDOFF := $(TOP_WORK)/handoff_holdoff
holdoff-handoff: private TOP_RESULTS := $(HOLDOFF_RESULTS)
holdoff-handoff: private TOP_HANDOFF := $(HOLDOFF_HANDOFF)
holdoff-handoff: holdoff-final
	$(call top_stage,holdoff_handoff,holdoff_final,$(TOP_HANDOFF_INPUTS),$(top_handoff))

# Picture of the west end around the new cells (orange)
holdoff-picture:
	PICTURE_ODB=$(HOLDOFF_RESULTS)/6_final.odb PICTURE_NEW=$(HOLDOFF_EDIT)/eco_list.tsv PICTURE_BOXES=$(HOLDOFF_WORK)/boxes.tsv \
	  openroad -no_init -exit flow/dtf_top/picture.tcl
	python3 flow/dtf_top/picture.py $(HOLDOFF_WORK)/boxes.tsv runs/dtf_top_holdoff.png 1400 75,35,165,95

# The start check on bad reports: a failed verdict, a run on another
# database and a missing record check must each fail it.
HOLDOFF_START_FAULTS := $(HOLDOFF_WORK)/start_faults
comma := ,
holdoff_start_fault = \
	sed -E '$(2)' $(ROOT)/build/signoff/dtf_top/report.json > $(HOLDOFF_START_FAULTS)/$(1).json && \
	if python3 $(HOLDOFF_DIR)/start.py --report $(HOLDOFF_START_FAULTS)/$(1).json --odb $(HOLDOFF_START) \
	     --odb-key build/dtf_top/results/asap7/dtf_top/base/6_final.odb --release-sha $(HOLDOFF_RELEASE_SHA) \
	     > $(HOLDOFF_START_FAULTS)/$(1).log; then echo "FAIL $(1): passes"; exit 1; fi && \
	echo "PASS $(1) caught: $$(grep -m1 '^FAIL start' $(HOLDOFF_START_FAULTS)/$(1).log)"

.PHONY: holdoff-start-faults
holdoff-start-faults:
	@mkdir -p $(HOLDOFF_START_FAULTS)
	@$(call holdoff_start_fault,failed_verdict,s/"verdict": "PASS"/"verdict": "FAIL"/)
	@$(call holdoff_start_fault,other_database,s/("build\/dtf_top\/results\/asap7\/dtf_top\/base\/6_final.odb": ")[0-9a-f]{8}/\1deadbeef/)
	@$(call holdoff_start_fault,record_failed,/^  "record": \{/$(comma)/"status"/ s/"pass"/"fail"/)
