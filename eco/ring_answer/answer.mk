# RING ANSWER MEND: A NEW LAYOUT OF THE TOP
# Release 1.1's sources (the released ones with the flush holdoff patches)
# with the ring node's answer mend, in a copy under build/. The top is laid
# out again from this copy by the released top flow, in its own work folder,
# with release 1.0's tile views and GDS.
ANSWER_DIR := $(ROOT)/eco/ring_answer
ANSWER_WORK := $(ROOT)/build/ring_answer
ANSWER_SRC := $(ANSWER_WORK)/src
ANSWER_PATCHES := $(addprefix $(ANSWER_DIR)/,rtl.patch model.patch tb.patch design.patch)

.PHONY: answer-src

# A patch that does not apply exactly (no fuzz) stops the target.
answer-src: holdoff-src
	rm -rf $(ANSWER_SRC).new && mkdir -p $(ANSWER_WORK) && cp -r $(HOLDOFF_SRC) $(ANSWER_SRC).new
	for patch in $(wildcard $(ANSWER_PATCHES)); do \
	  patch -d $(ANSWER_SRC).new -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@# Keep the old copy, and its dates, where nothing changed.
	if diff -r -q $(ANSWER_SRC).new $(ANSWER_SRC) > /dev/null 2>&1; then rm -rf $(ANSWER_SRC).new; \
	else rm -rf $(ANSWER_SRC) && mv $(ANSWER_SRC).new $(ANSWER_SRC); fi

# LAYOUT
# The released top flow's stages (flow/dtf_top/top.mk), run by a make of
# their own with the top's work folder moved to build/dtf_top_answer and the
# copy's top files in place of the released ones. The released hold stage
# names two pins of release 1.0's database to route again; this layout has
# its own cells, so the list starts empty and the stage adds pins as it
# meets them.
ANSWER_TOP_WORK := $(ROOT)/build/dtf_top_answer
ANSWER_RESULTS := $(ANSWER_TOP_WORK)/results/asap7/dtf_top/base
ANSWER_HANDOFF := $(ANSWER_TOP_WORK)/handoff
answer_files = $(shell python3 -c 'import json, os; \
  top = json.load(open("$(ANSWER_SRC)/design.json"))["files"]; \
  tile = {os.path.basename(f) for f in json.load(open("$(ANSWER_SRC)/designs/dtf_tile.json"))["files"]} - {"dtf_pkg.sv", "dtf_clock_gate.sv"}; \
  print(" ".join("$(ROOT)/" + f for f in top if $(1)))')
ANSWER_TOP = $(MAKE) --no-print-directory TOP_WORK=$(ANSWER_TOP_WORK) TOP_RTL="$(call answer_files,True)" \
  VERILOG_FILES="$(call answer_files,os.path.basename(f) not in tile)" TOP_HOLD_REROUTE_PINS= \
  PRE_IO_PLACEMENT_TCL=$(ANSWER_DIR)/pins.tcl TOP_PLACE_HOOKS="$(TOP_PLACE_HOOKS) $(ANSWER_HOOKS)"
# The placement stage's stamp reads its hooks from flow/dtf_top, so the
# pin hook and its list are named from there.
ANSWER_HOOKS := ../../eco/ring_answer/pins.tcl ../../eco/ring_answer/pins_released.tcl

.PHONY: answer-final answer-handoff answer-signoff
answer-final: answer-src
	$(ANSWER_TOP) top-final

answer-handoff: answer-final
	$(ANSWER_TOP) top-handoff

answer-signoff: answer-handoff
	signoff run signoff/dtf_top_answer.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/dtf_top_answer

# PROJECT CHECKS
# Release 1.0's checks on the new top with release 1.0's tile, written to
# folders of their own. The top's netlist, SPEF and power come from its
# sign-off run, and the floorplan check reads its final database. The tile's
# checks are those of release 1.0, since the tile is release 1.0's.
ANSWER_SIGNOFF := build/signoff/dtf_top_answer
answer_variables = NETLIST_WORK=build/netlist_answer TOP_NETLIST=$(ANSWER_SIGNOFF)/layout/final.v \
  TOP_SIGNOFF=$(ANSWER_SIGNOFF) IR_TOP_SIGNOFF=$(ANSWER_SIGNOFF) TOP_CHECK_ODB=$(ANSWER_RESULTS)/6_final.odb \
  TILE_SCAN=stitched TOP_SCAN=stitched

.PHONY: answer-checks answer-faults
answer-checks:
	$(MAKE) --no-print-directory -k -j $(NETLIST_JOBS) --output-sync=target $(answer_variables) \
	  check-floorplan ir-peak netlist-checks

answer-faults:
	$(MAKE) --no-print-directory -k -j $(NETLIST_JOBS) --output-sync=target $(answer_variables) \
	  ir-peak-faults check-floorplan-faults check-floorplan-faults-top netlist-faults

# RELEASED PINS
# pins_released.tcl is written from release 1.0's pin placement (the flow's
# 3_2_place_iop.tcl) less the taps, which the floorplan fixes itself.
.PHONY: answer-pins
answer-pins:
	{ echo "# Written by make answer-pins from release 1.0's 3_2_place_iop.tcl"; \
	  grep -v -E -- '-pin_name (core|uncore)_tap' $(TOP_RESULTS)/3_2_place_iop.tcl; } > $(ANSWER_DIR)/pins_released.tcl

# Picture of the routed strip: tiles, SRAMs, cells, registers and the clock tree
.PHONY: answer-picture
answer-picture:
	PICTURE_ODB=$(ANSWER_RESULTS)/6_final.odb PICTURE_BOXES=$(ANSWER_TOP_WORK)/boxes_route.tsv openroad -no_init -exit flow/dtf_top/picture.tcl
	python3 flow/dtf_top/picture.py $(ANSWER_TOP_WORK)/boxes_route.tsv runs/dtf_top_answer_route.png 1600
