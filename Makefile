# BUILD ENTRY POINTS
# Each level's flow lives in its own include, run from the project root.

SHELL := /bin/bash
ROOT  := $(CURDIR)

.PHONY: all test signoff handoff
all: signoff

-include flow/dtf_tile/tile.mk
-include flow/dtf_top/top.mk
-include scripts/checks.mk
-include scripts/netlist.mk
-include eco/flush_holdoff/holdoff.mk
-include eco/ring_answer/answer.mk

# CI
test:
	bash .ci/run

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, then one folder
# with both databases, those views and the UPF for chip integration. The
# folder is emptied first, so a view that a level failed to write is missing
# rather than left over from an earlier build.
HANDOFF := build/handoff
# The hand-off is the top laid out from release 1.1 with the ring answer
# mend (build/dtf_top_answer) and release 1.0's tile. handoff-1.0 and
# handoff-1.1 collect the earlier tops into folders of their own.
handoff_files = \
  $(TILE_RESULTS)/6_final.odb:dtf_tile/dtf_tile.odb \
  $(foreach name,dtf_tile.gds dtf_tile.lef dtf_tile.v \
    $(foreach corner,slow typical fast,dtf_tile_$(corner).lib dtf_tile_$(corner).spef) \
    $(foreach mode,func tiles_off shift,dtf_tile_$(mode).sdc),$(TILE_HANDOFF)/$(name):dtf_tile/$(name)) \
  $(1)/6_final.odb:dtf_top/dtf_top.odb \
  $(foreach name,dtf_top.gds dtf_top.lef dtf_top.v dtf_top.spef \
    $(foreach corner,slow typical fast,dtf_top_$(corner).lib) \
    $(foreach mode,func tiles_off shift,dtf_top_$(mode).sdc),$(2)/$(name):dtf_top/$(name)) \
  $(ROOT)/upf/dtf_top.upf:dtf_top.upf

collect_handoff = \
	rm -rf $(1) && mkdir -p $(1)/dtf_tile $(1)/dtf_top && \
	missing=0; \
	for pair in $(2); do \
	  from=$${pair%%:*}; to=$(1)/$${pair\#*:}; \
	  if [ -s $$from ]; then cp $$from $$to; else echo "MISSING $$from"; missing=$$((missing + 1)); fi; \
	done; \
	cd $(1) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST; \
	echo "$(1): $$(wc -l < MANIFEST) of $(words $(2)) files, $$missing missing or empty"; \
	test $$missing -eq 0

.PHONY: handoff-1.0 handoff-1.1
handoff:
	$(MAKE) tile-handoff
	$(MAKE) answer-handoff
	@$(call collect_handoff,$(HANDOFF),$(call handoff_files,$(ANSWER_RESULTS),$(ANSWER_HANDOFF)))

handoff-1.1:
	$(MAKE) tile-handoff
	$(MAKE) holdoff-handoff
	@$(call collect_handoff,$(HANDOFF)-1.1,$(call handoff_files,$(HOLDOFF_RESULTS),$(HOLDOFF_HANDOFF)))

handoff-1.0:
	$(MAKE) tile-handoff
	$(MAKE) top-handoff
	@$(call collect_handoff,$(HANDOFF)-1.0,$(call handoff_files,$(TOP_RESULTS),$(TOP_HANDOFF)))

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on the tile
# and on each top whose figures runs/signoff.csv records, and the project's
# own checks on the top that is handed off. Every step runs, and the target
# fails at the end if any step failed, so that one run lists all the open
# work. The tile's sign-off run needs only the tile and runs beside the
# tops' flows, at 4 jobs (output in build/signoff/dtf_tile.log).
# - dtf_top: release 1.0's top, which the ECO of release 1.1 starts from and
#   whose abstract the new top keeps ([frozen] in signoff/dtf_top_answer.toml).
# - dtf_top_holdoff: release 1.1's top, the flush holdoff ECO on release
#   1.0's routed top. Its start check reads release 1.0's sign-off report, so
#   it comes after that run.
# - dtf_top_answer: the top laid out from release 1.1's sources with the ring
#   answer mend (release 1.1.1), which make handoff collects.
# Release 1.0's top and the new top are laid out side by side (make -j 2),
# each flow step at its fixed ten threads.
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 12
# The netlist checks are single simulations and timing runs of up to
# NETLIST_THREADS (4) threads each, run three at a time.
NETLIST_JOBS ?= 3
signoff_steps := \
  "signoff run signoff/dtf_top.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/dtf_top" \
  "$(MAKE) holdoff-final holdoff-handoff" \
  "signoff run signoff/dtf_top_holdoff.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/dtf_top_holdoff" \
  "signoff run signoff/dtf_top_answer.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/dtf_top_answer" \
  "$(MAKE) handoff" \
  "$(MAKE) answer-checks" \
  "$(MAKE) answer-faults"

signoff:
	@failed=0; \
	echo "=== $(MAKE) tile-final tile-handoff"; \
	$(MAKE) tile-final tile-handoff || { echo "FAILED: tile-final tile-handoff"; failed=$$((failed + 1)); }; \
	echo "=== signoff run signoff/dtf_tile.toml -j $(SIGNOFF_TILE_JOBS) (beside the tops)"; \
	mkdir -p build/signoff; \
	signoff run signoff/dtf_tile.toml -j $(SIGNOFF_TILE_JOBS) --out build/signoff/dtf_tile > build/signoff/dtf_tile.log 2>&1 & \
	tile_signoff=$$!; \
	echo "=== $(MAKE) -j 2 top-final top-handoff answer-handoff"; \
	$(MAKE) -j 2 top-final top-handoff answer-handoff || { echo "FAILED: top-final top-handoff answer-handoff"; failed=$$((failed + 1)); }; \
	wait $$tile_signoff || { echo "FAILED: signoff run signoff/dtf_tile.toml"; failed=$$((failed + 1)); }; \
	tail -n 40 build/signoff/dtf_tile.log; \
	for step in $(signoff_steps); do \
	  echo "=== $$step"; \
	  eval "$$step" || { echo "FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed sign-off steps failed"; \
	test $$failed -eq 0
