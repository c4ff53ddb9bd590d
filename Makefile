# BUILD ENTRY POINTS
# Each level's flow lives in its own include, run from the project root.

SHELL := /bin/bash
ROOT  := $(CURDIR)

.PHONY: all test signoff model
all: signoff

-include flow/dtf_tile/tile.mk
-include flow/dtf_top/top.mk
-include scripts/checks.mk

test:
	bash .ci/run
