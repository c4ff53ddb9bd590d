# NETLIST CHECKS
# A level's netlist is sign-off's layout/final.v once a run has written
# one, else it is written from the flow's newest database (6_final, then
# 3_place). Without SPEF, flat timing reports its figures and fails.

NETLIST_WORK := build/netlist
SIGNOFF_OUT ?= build/signoff
# Seconds for each step of a check: a build, a simulation or a timing run.
NETLIST_TIMEOUT ?= 7200
NETLIST_THREADS ?= 4

netlist_odb = $(firstword $(wildcard build/$(1)/results/asap7/$(1)/base/6_final.odb) build/$(1)/results/asap7/$(1)/base/3_place.odb)
netlist_of = $(if $(wildcard $(SIGNOFF_OUT)/$(1)/layout/final.v),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(NETLIST_WORK)/$(1)_$(basename $(notdir $(call netlist_odb,$(1)))).v)

TILE_NETLIST ?= $(call netlist_of,dtf_tile)
TOP_NETLIST ?= $(call netlist_of,dtf_top)

$(NETLIST_WORK)/dtf_tile_%.v: build/dtf_tile/results/asap7/dtf_tile/base/%.odb
	mkdir -p $(NETLIST_WORK)
	echo 'read_db $<; write_verilog $@' | openroad -no_init -no_splash -exit > $@.log 2>&1 || { cat $@.log; exit 1; }

$(NETLIST_WORK)/dtf_top_%.v: build/dtf_top/results/asap7/dtf_top/base/%.odb
	mkdir -p $(NETLIST_WORK)
	echo 'read_db $<; write_verilog $@' | openroad -no_init -no_splash -exit > $@.log 2>&1 || { cat $@.log; exit 1; }

# A netlist that is missing and has no database to write it from reaches the
# scripts as a missing file, so that the check fails rather than being skipped.
netlist_input = $(if $(wildcard $(1))$(findstring $(NETLIST_WORK)/,$(1)),$(1))

.PHONY: netlist-checks netlist-faults scan-shift scan-shift-tile scan-shift-top xprop power-down bist-netlist
.PHONY: flat-timing flat-timing-slow flat-timing-fast
netlist-checks: scan-shift xprop power-down bist-netlist flat-timing

# SCAN SHIFT
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(call netlist_input,$(TILE_NETLIST))
	python3 scripts/scan_shift.py --timeout $(NETLIST_TIMEOUT) --threads $(NETLIST_THREADS) --top dtf_tile --netlist $(TILE_NETLIST) \
	  --work $(NETLIST_WORK)/scan_shift_tile

scan-shift-top: $(call netlist_input,$(TOP_NETLIST)) $(call netlist_input,$(TILE_NETLIST))
	python3 scripts/scan_shift.py --timeout $(NETLIST_TIMEOUT) --threads $(NETLIST_THREADS) --top dtf_top --netlist $(TOP_NETLIST) \
	  --tile-netlist $(TILE_NETLIST) --work $(NETLIST_WORK)/scan_shift_top

# UNKNOWNS AFTER RESET
xprop: $(call netlist_input,$(TOP_NETLIST))
	python3 scripts/xprop.py --timeout $(NETLIST_TIMEOUT) --netlist $(TOP_NETLIST) --work $(NETLIST_WORK)/xprop

# POWER-DOWN RUN
# Four runs of one build: full signature loads of tiles 0 and 7, a power-down
# under ring traffic and a fall of trig_pwr_good, at most NETLIST_THREADS at once.
power-down: $(call netlist_input,$(TOP_NETLIST)) $(call netlist_input,$(TILE_NETLIST))
	python3 scripts/power_down.py --timeout $(NETLIST_TIMEOUT) --threads $(NETLIST_THREADS) --netlist $(TOP_NETLIST) \
	  --tile-netlist $(TILE_NETLIST) --work $(NETLIST_WORK)/power_down

# MEMORY BIST
# March C- started and read through the ring, with the tiles unpowered.
bist-netlist: $(call netlist_input,$(TOP_NETLIST))
	python3 scripts/bist.py --timeout $(NETLIST_TIMEOUT) --netlist $(TOP_NETLIST) --work $(NETLIST_WORK)/bist

# FLAT TIMING
# One corner a session. The tile's SPEF is read once for each copy. The
# constraints are the top's, written first at the same corner from the top
# with the tile's view (flat_sdc.tcl), so that port budgets keep the reference
# register that sign-off takes over the top's own registers.
FLAT_SDC ?= sdc/dtf_top/func.sdc
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/dtf_top
TILE_SIGNOFF ?= $(SIGNOFF_OUT)/dtf_tile
flat_spef = $(wildcard $(1)/parasitics/$(2).spef)
# Sign-off names its parasitics by its own corners.
flat_rc_slow := SS
flat_rc_fast := FF
flat_libs = $(call tile_libs,$(1)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
flat_sdc = FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(2))" FLAT_TILE_VIEW=$(TILE_VIEWS)/dtf_tile_$(1).lib \
	FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF="$(call flat_spef,$(TOP_SIGNOFF),$(flat_rc_$(1)))" FLAT_SDC=$(4) \
	FLAT_SDC_OUT=$(or $(5),$(NETLIST_WORK)/flat_$(1).sdc) \
	timeout $(NETLIST_TIMEOUT) sta -no_init -no_splash -exit scripts/flat_sdc.tcl
flat_timing = FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_TOP_NETLIST=$(3) FLAT_TILE_NETLIST=$(4) FLAT_SDC=$(or $(5),$(NETLIST_WORK)/flat_$(1).sdc) \
	FLAT_TOP_SPEF="$(call flat_spef,$(TOP_SIGNOFF),$(flat_rc_$(1)))" FLAT_TILE_SPEF="$(call flat_spef,$(TILE_SIGNOFF),$(flat_rc_$(1)))" \
	timeout $(NETLIST_TIMEOUT) sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow: $(call netlist_input,$(TOP_NETLIST)) $(call netlist_input,$(TILE_NETLIST))
	mkdir -p $(NETLIST_WORK)
	set -o pipefail; $(call flat_sdc,slow,WC,$(TOP_NETLIST),$(FLAT_SDC)) \
	  | tee $(NETLIST_WORK)/flat_sdc_slow.log | grep -E "^(FAIL|reference|mean)"
	set -o pipefail; $(call flat_timing,slow,WC,$(TOP_NETLIST),$(TILE_NETLIST)) \
	  | tee $(NETLIST_WORK)/flat_timing_slow.log | grep -E "^(PASS|FAIL|corner|no SPEF|setup_|hold_|flat_timing)"

flat-timing-fast: $(call netlist_input,$(TOP_NETLIST)) $(call netlist_input,$(TILE_NETLIST))
	mkdir -p $(NETLIST_WORK)
	set -o pipefail; $(call flat_sdc,fast,BC,$(TOP_NETLIST),$(FLAT_SDC)) \
	  | tee $(NETLIST_WORK)/flat_sdc_fast.log | grep -E "^(FAIL|reference|mean)"
	set -o pipefail; $(call flat_timing,fast,BC,$(TOP_NETLIST),$(TILE_NETLIST)) \
	  | tee $(NETLIST_WORK)/flat_timing_fast.log | grep -E "^(PASS|FAIL|corner|no SPEF|setup_|hold_|flat_timing)"

# FAULTS
# Each target plants one fault in a copy under build/netlist/faults and passes
# only when its check fails on that copy with the expected FAIL line.
FAULT_WORK := $(NETLIST_WORK)/faults

expect_fail = \
	if $(1) > $(2).log 2>&1; then cat $(2).log; echo "FAIL $(2): the check passed on the bad copy"; exit 1; fi; \
	caught=$$(grep -m1 -E "^FAIL $(3)" $(2).log) \
	  || { cat $(2).log; echo "FAIL $(2): no FAIL $(3)"; exit 1; }; \
	echo "PASS $(notdir $(2)) caught: $$caught"

.PHONY: scan-shift-faults xprop-faults power-down-faults bist-netlist-faults flat-timing-faults
netlist-faults: scan-shift-faults xprop-faults power-down-faults bist-netlist-faults flat-timing-faults

scan-shift-faults: $(call netlist_input,$(TOP_NETLIST)) $(call netlist_input,$(TILE_NETLIST))
	mkdir -p $(FAULT_WORK)
	python3 scripts/scan_shift_faults.py $(TILE_NETLIST) $(TOP_NETLIST) $(FAULT_WORK)
	@$(call expect_fail,python3 scripts/scan_shift.py --threads $(NETLIST_THREADS) --top dtf_tile --netlist $(FAULT_WORK)/tile_scan_enable.v \
	  --work $(FAULT_WORK)/tile_scan_enable,$(FAULT_WORK)/tile_scan_enable,chain_)
	@$(call expect_fail,python3 scripts/scan_shift.py --threads $(NETLIST_THREADS) --top dtf_top --netlist $(FAULT_WORK)/top_broken_chain.v \
	  --tile-netlist $(TILE_NETLIST) --work $(FAULT_WORK)/top_broken_chain,$(FAULT_WORK)/top_broken_chain,chained_req_q)
	@$(call expect_fail,python3 scripts/scan_shift.py --threads $(NETLIST_THREADS) --top dtf_tile --netlist $(FAULT_WORK)/tile_missing.v \
	  --work $(FAULT_WORK)/tile_missing,$(FAULT_WORK)/tile_missing,inputs)

xprop-faults: $(call netlist_input,$(TOP_NETLIST))
	mkdir -p $(FAULT_WORK)
	python3 scripts/xprop_faults.py $(TOP_NETLIST) $(FAULT_WORK)/top_flush_open.v
	@$(call expect_fail,python3 scripts/xprop.py --netlist $(FAULT_WORK)/top_flush_open.v \
	  --work $(FAULT_WORK)/xprop_flush_open,$(FAULT_WORK)/xprop_flush_open,flush_req)

# Each case runs the one power-down run that its check belongs to. The cases
# are separate targets, so make -j runs them side by side.
POWER_DOWN_FAULTS := config-open clamp-open bypass-stuck quiesce-stuck fault-lost
.PHONY: power-down-fault-copies $(addprefix power-down-fault-,$(POWER_DOWN_FAULTS))
power-down-faults: $(addprefix power-down-fault-,$(POWER_DOWN_FAULTS))

power-down-fault-copies: $(call netlist_input,$(TOP_NETLIST)) $(call netlist_input,$(TILE_NETLIST))
	mkdir -p $(FAULT_WORK)
	python3 scripts/power_down_faults.py $(TILE_NETLIST) $(TOP_NETLIST) $(FAULT_WORK)

power_down_fault = python3 scripts/power_down.py --threads 1 --runs $(1) --netlist $(2) --tile-netlist $(3) --work $(4)

power-down-fault-config-open: power-down-fault-copies
	@$(call expect_fail,$(call power_down_fault,load_tile0,$(TOP_NETLIST),$(FAULT_WORK)/tile_config_open.v,$(FAULT_WORK)/power_down_config_open),$(FAULT_WORK)/power_down_config_open,(signature|tile_outputs))

power-down-fault-clamp-open: power-down-fault-copies
	@$(call expect_fail,$(call power_down_fault,traffic,$(FAULT_WORK)/top_clamp_open.v,$(TILE_NETLIST),$(FAULT_WORK)/power_down_clamp_open),$(FAULT_WORK)/power_down_clamp_open,clamps)

power-down-fault-bypass-stuck: power-down-fault-copies
	@$(call expect_fail,$(call power_down_fault,traffic,$(FAULT_WORK)/top_bypass_stuck.v,$(TILE_NETLIST),$(FAULT_WORK)/power_down_bypass_stuck),$(FAULT_WORK)/power_down_bypass_stuck,bypass)

power-down-fault-quiesce-stuck: power-down-fault-copies
	@$(call expect_fail,$(call power_down_fault,traffic,$(FAULT_WORK)/top_quiesce_stuck.v,$(TILE_NETLIST),$(FAULT_WORK)/power_down_quiesce_stuck),$(FAULT_WORK)/power_down_quiesce_stuck,traffic)

power-down-fault-fault-lost: power-down-fault-copies
	@$(call expect_fail,$(call power_down_fault,fault,$(FAULT_WORK)/top_fault_lost.v,$(TILE_NETLIST),$(FAULT_WORK)/power_down_fault_lost),$(FAULT_WORK)/power_down_fault_lost,power_fault)

# A stuck-at-1 cell in both SRAM models must set both fail bits in both runs,
# and a BIST address bit held at 0 must break the March C- order at the pins.
bist_stuck_caught := fail_bits: run 1: BIST_STATUS 0e, FAIL_A 1, FAIL_B 1; run 2: BIST_STATUS 0e, FAIL_A 1, FAIL_B 1

bist-netlist-faults: $(call netlist_input,$(TOP_NETLIST))
	mkdir -p $(FAULT_WORK)
	@$(call expect_fail,python3 scripts/bist.py --sram-stuck --netlist $(TOP_NETLIST) \
	  --work $(FAULT_WORK)/bist_sram_stuck,$(FAULT_WORK)/bist_sram_stuck,$(bist_stuck_caught))
	python3 scripts/bist_faults.py $(TOP_NETLIST) $(FAULT_WORK)/top_bist_address.v
	@$(call expect_fail,python3 scripts/bist.py --netlist $(FAULT_WORK)/top_bist_address.v \
	  --work $(FAULT_WORK)/bist_address_stuck,$(FAULT_WORK)/bist_address_stuck,march)

# A 300 ps fab_clk cannot be met, a missing tile netlist stops the run, and
# the constraints step stops without the tile's view.
flat-timing-faults: $(call netlist_input,$(TOP_NETLIST)) $(call netlist_input,$(TILE_NETLIST))
	mkdir -p $(FAULT_WORK)
	set -o pipefail; $(call flat_sdc,slow,WC,$(TOP_NETLIST),$(FLAT_SDC),$(FAULT_WORK)/flat_slow.sdc) > $(FAULT_WORK)/flat_sdc_slow.log 2>&1 \
	  || { cat $(FAULT_WORK)/flat_sdc_slow.log; exit 1; }
	sed 's/-name fab_clk -period [0-9.]*/-name fab_clk -period 300/' $(FAULT_WORK)/flat_slow.sdc > $(FAULT_WORK)/flat_300ps.sdc
	grep -q -- "-name fab_clk -period 300 " $(FAULT_WORK)/flat_300ps.sdc || { echo "FAIL flat_300ps.sdc: fab_clk's period not replaced"; exit 1; }
	@$(call expect_fail,$(call flat_timing,slow,WC,$(TOP_NETLIST),$(TILE_NETLIST),$(FAULT_WORK)/flat_300ps.sdc),$(FAULT_WORK)/flat_timing_300ps,setup_slow)
	@$(call expect_fail,$(call flat_timing,slow,WC,$(TOP_NETLIST),$(FAULT_WORK)/tile_missing.v,$(FAULT_WORK)/flat_slow.sdc),$(FAULT_WORK)/flat_timing_tile_missing,inputs)
	@$(call expect_fail,$(subst $(TILE_VIEWS)/dtf_tile_slow.lib,$(FAULT_WORK)/dtf_tile_slow_missing.lib,$(call flat_sdc,slow,WC,$(TOP_NETLIST),$(FLAT_SDC),$(FAULT_WORK)/flat_nothing.sdc)),$(FAULT_WORK)/flat_sdc_view_missing,flat_sdc)

# RELEASE 1.1
# The top's checks of release 1.0, run on the flush holdoff ECO's top with
# release 1.0's tile and written to folders of their own. The netlist, SPEF
# and power come from the ECO's sign-off run, and the floorplan check reads
# the ECO's final database. The tile's own checks are not repeated, because
# the ECO leaves the tile as it is.
HOLDOFF_CHECK_SIGNOFF ?= build/signoff/dtf_top_holdoff
HOLDOFF_CHECK_ODB ?= build/dtf_top/results/asap7/dtf_top/holdoff/6_final.odb
HOLDOFF_NETLIST_WORK ?= build/netlist_holdoff
RELEASED_TOP_NETLIST ?= $(SIGNOFF_OUT)/dtf_top/layout/final.v
holdoff_netlist = $(HOLDOFF_CHECK_SIGNOFF)/layout/final.v

# The top netlist is named outright. Left to netlist_of, a missing 1.1
# netlist would be replaced by one written from release 1.0's database.
holdoff_variables = NETLIST_WORK=$(HOLDOFF_NETLIST_WORK) TOP_NETLIST=$(holdoff_netlist) \
	TOP_SIGNOFF=$(HOLDOFF_CHECK_SIGNOFF) IR_TOP_SIGNOFF=$(HOLDOFF_CHECK_SIGNOFF) \
	TOP_CHECK_ODB=$(HOLDOFF_CHECK_ODB) TOP_SCAN=stitched

.PHONY: holdoff-checks holdoff-scan-chains holdoff-faults
holdoff-checks:
	$(MAKE) --no-print-directory -k -j $(NETLIST_JOBS) --output-sync=target $(holdoff_variables) \
	  check-floorplan-top ir-peak holdoff-scan-chains power-down scan-shift-top xprop bist-netlist flat-timing

# HOLDOFF REGISTERS IN THE CHAINS
holdoff-scan-chains: $(call netlist_input,$(TILE_NETLIST))
	python3 scripts/holdoff_chains.py --netlist $(holdoff_netlist) --released $(RELEASED_TOP_NETLIST) \
	  --tile-netlist $(TILE_NETLIST)

# HOLDOFF FAULTS
# The faults above test the check scripts, which release 1.1 leaves as they
# are, so they are not run again on its netlist. These two test that the
# checks see the ECO's own cells: a holdoff register left as the synthesis's
# plain flop and stitched around, and a holdoff counter bit that never
# leaves X.
HOLDOFF_FAULT_WORK = $(HOLDOFF_NETLIST_WORK)/faults

holdoff-faults: $(call netlist_input,$(TILE_NETLIST))
	mkdir -p $(HOLDOFF_FAULT_WORK)
	python3 scripts/holdoff_faults.py $(holdoff_netlist) $(HOLDOFF_FAULT_WORK)
	@$(call expect_fail,python3 scripts/holdoff_chains.py --netlist $(HOLDOFF_FAULT_WORK)/top_holdoff_plain.v \
	  --released $(RELEASED_TOP_NETLIST) --tile-netlist $(TILE_NETLIST),$(HOLDOFF_FAULT_WORK)/holdoff_plain,registers)
	@$(call expect_fail,$(call power_down_fault,load_tile0,$(HOLDOFF_FAULT_WORK)/top_holdoff_open.v,$(TILE_NETLIST),$(HOLDOFF_FAULT_WORK)/power_down_holdoff_open),$(HOLDOFF_FAULT_WORK)/power_down_holdoff_open,(flush|top_outputs))
