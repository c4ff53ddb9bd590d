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

# CI
test:
	bash .ci/run

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels.
handoff:
	$(MAKE) tile-handoff
	$(MAKE) top-handoff

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. Every step runs, and the target fails at the end
# if any step failed, so that one run lists all the open work.
signoff_steps := \
  "$(MAKE) tile-final tile-handoff" \
  "signoff run signoff/dtf_tile.toml -j 8 --out build/signoff/dtf_tile" \
  "$(MAKE) top-final top-handoff" \
  "signoff run signoff/dtf_top.toml -j 8 --out build/signoff/dtf_top" \
  "$(MAKE) check-floorplan TILE_SCAN=stitched TOP_SCAN=stitched" \
  "$(MAKE) check-floorplan-faults check-floorplan-faults-top" \
  "$(MAKE) netlist-checks" \
  "$(MAKE) netlist-faults"

signoff:
	@failed=0; \
	for step in $(signoff_steps); do \
	  echo "=== $$step"; \
	  eval "$$step" || { echo "FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed sign-off steps failed"; \
	test $$failed -eq 0
