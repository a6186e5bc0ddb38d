# ============================================================================
# flow.mk    flow targets from platform to GDS
# ============================================================================
#
# make -f flow/flow.mk place          platform, synthesis, floorplan, placement
# make -f flow/flow.mk final          through routing to 6_final.odb and GDS
# make -f flow/flow.mk flow-ci        through global placement, with the checks

FLOW_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT    := $(abspath $(dir $(FLOW_MK))/..)
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PYTHON_EXE   ?= python3
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS := 8
FLOW_VARIANT := base

export FLOW_HOME PDK_ROOT

FLOW_PLATFORM  = $(FLOW_ROOT)/build/platform
FLOW_RESULTS   = $(FLOW_BUILD)/results/sky130hd/raid_engine/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_BUILD)/logs/sky130hd/raid_engine/$(FLOW_VARIANT)
FLOW_FLOORPLAN = $(FLOW_BUILD)/floorplan
FLOW_CHECKS    = $(FLOW_BUILD)/checks

# A scratch netlist can stand in for the RTL: FLOW_VERILOG="a.sv b.sv".
FLOW_VERILOG ?=

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
            WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
            NUM_CORES=$(FLOW_THREADS) \
            $(if $(strip $(FLOW_VERILOG)),VERILOG_FILES="$(abspath $(FLOW_VERILOG))")

FLOW_OPENROAD = openroad -no_init -threads $(FLOW_THREADS)

.PHONY: platform synth floorplan global-place place cts global-route route final \
        check-flow check-floorplan check-floorplan-test flow-ci clean-flow

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

platform:
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/make_platform.py --out $(FLOW_PLATFORM)

# ----------------------------------------------------------------------------
# Synthesis and scan swap
# ----------------------------------------------------------------------------

synth: platform
	$(FLOW_ORFS) synth
	$(MAKE) -f $(FLOW_MK) $(FLOW_RESULTS)/1_synth.scan

# The swap rewrites 1_synth.odb, and ORFS makes 1_synth.sdc from it, so the
# SDC, whose content the swap leaves alone, is touched to keep a later make
# from running every stage after synthesis again.
$(FLOW_RESULTS)/1_synth.scan: $(FLOW_RESULTS)/1_synth.odb
	DB_FILE=$< $(FLOW_OPENROAD) -exit $(FLOW_ROOT)/flow/scan_swap.tcl \
	  > $(FLOW_LOGS)/1_4_scan_swap.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_4_scan_swap.log; exit 1)
	tail -8 $(FLOW_LOGS)/1_4_scan_swap.log
	touch $(FLOW_RESULTS)/1_synth.sdc
	touch $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: synth
	mkdir -p $(FLOW_FLOORPLAN)
	$(FLOW_OPENROAD) -python -exit $(FLOW_ROOT)/flow/floorplan.py \
	  --db $(FLOW_RESULTS)/1_synth.odb --out $(FLOW_FLOORPLAN) \
	  > $(FLOW_LOGS)/2_0_floorplan_plan.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_0_floorplan_plan.log; exit 1)
	grep "^floorplan:" $(FLOW_LOGS)/2_0_floorplan_plan.log
	$(FLOW_ORFS) floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global-place: floorplan
	$(FLOW_ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(FLOW_ORFS) place

# ----------------------------------------------------------------------------
# Clock tree, routing and the final database
# ----------------------------------------------------------------------------

cts: place
	$(FLOW_ORFS) cts

global-route: cts
	$(FLOW_ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	$(MAKE) -f $(FLOW_MK) $(FLOW_RESULTS)/5_1_grt.repaired

# ORFS's run target hides the script's exit status, so the script leaves a
# file at its end and the rule looks for it.
$(FLOW_RESULTS)/5_1_grt.repaired: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $@.tmp
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair > /dev/null
	test -f $@.tmp || (tail -20 $(FLOW_LOGS)/5_1_grt_repair.log; echo "grt_repair.tcl did not finish"; exit 1)
	grep "^stage_margin" $(FLOW_LOGS)/5_1_grt_repair.log || true
	mv $@.tmp $@

route: global-route
	$(FLOW_ORFS) $(FLOW_RESULTS)/5_2_route.odb
	$(MAKE) -f $(FLOW_MK) $(FLOW_RESULTS)/5_2_route.antennas
	$(FLOW_ORFS) route

# Diodes for the detailed routes that still break an antenna rule, in a
# session of its own that rewrites 5_2_route.odb (drt_antenna.tcl).
# $(call drt_antenna_run,ORFS command,log folder,log stem,file left at the
# end)
define drt_antenna_run
$(1) RUN_SCRIPT=$(FLOW_ROOT)/flow/drt_antenna.tcl RUN_LOG_NAME_STEM=$(3) run > /dev/null; \
test -f $(4) || { tail -20 $(2)/$(3).log; echo "drt_antenna.tcl did not finish"; exit 1; }; \
grep "^drt_antenna" $(2)/$(3).log
endef

$(FLOW_RESULTS)/5_2_route.antennas: $(FLOW_RESULTS)/5_2_route.odb
	rm -f $@.tmp
	$(call drt_antenna_run,$(FLOW_ORFS),$(FLOW_LOGS),5_2_route_antennas,$@.tmp)
	mv $@.tmp $@

final: route
	$(FLOW_ORFS) finish

# ----------------------------------------------------------------------------
# Repair round on a routed variant
# ----------------------------------------------------------------------------

# make -f flow/flow.mk eco ECO_FROM=p7 ECO_VARIANT=p7_eco, then do-6_report
# and do-gds on the new variant finish it.
ECO_FROM    ?= base
ECO_VARIANT ?= $(ECO_FROM)_eco
ECO_SOURCE  ?= $(FLOW_BUILD)/results/sky130hd/raid_engine/$(ECO_FROM)
ECO_RESULTS  = $(FLOW_BUILD)/results/sky130hd/raid_engine/$(ECO_VARIANT)
ECO_INPUTS   = $(wildcard $(ECO_SOURCE)/1_* $(ECO_SOURCE)/2_*) \
               $(addprefix $(ECO_SOURCE)/,3_place.sdc 4_cts.sdc 5_route.sdc)

# The round runs in three sessions: eco.tcl repairs and routes the changed
# nets (6_0_eco_route.odb), drt_antenna.tcl puts diodes on the routed nets
# that break an antenna rule and routes them again (6_0_eco_antenna.odb),
# and eco_fill.tcl fills the database and writes 6_1_fill.odb.
#
# Scratch knobs: ECO_DRT_END_ITERATION caps the round's detailed route, and
# ECO_ANTENNA_ROUNDS the antenna rounds (3 when empty). ECO_REPAIR=0 skips
# the timing and electrical repair, ECO_SETUP_REPAIR=0 the setup repair
# alone, and ECO_SETUP_SIZING=1 limits repair_timing to resizing (the
# buffers of eco_buffer.tcl after slow drivers are put in either way).
# ECO_CLEAR_EDGES=1 routes again the nets whose wires end on a router
# worker's edge inside a pin. ECO_HOLD_MARGIN is the hold repair's margin
# (0.0 ns when empty), and ECO_SOURCE_GUIDES=0 routes the changed nets on
# new guides in place of the source's.
ECO_DRT_END_ITERATION ?=
ECO_ANTENNA_ROUNDS    ?=
ECO_REPAIR            ?=
ECO_SETUP_REPAIR      ?=
ECO_SETUP_MARGIN      ?=
ECO_SETUP_SIZING      ?=
ECO_CLEAR_EDGES       ?=
ECO_HOLD_MARGIN       ?=
ECO_SOURCE_GUIDES     ?=

# Sign-off's parasitics of the source, one SPEF a corner, when it has been
# signed off (signoff run ... --out DIR writes them to DIR/parasitics).
ECO_SPEF_DIR          ?=

.PHONY: eco eco-final
eco:
	@test -f $(ECO_SOURCE)/6_final.odb || { echo "eco: $(ECO_SOURCE)/6_final.odb not found"; exit 1; }
	@test -f $(ECO_SOURCE)/6_final.spef || { echo "eco: $(ECO_SOURCE)/6_final.spef not found, run do-finish on $(ECO_FROM) first"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_INPUTS) $(ECO_RESULTS)/
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb
	ECO_SOURCE=$(ECO_SOURCE) \
	  ECO_DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_REPAIR=$(ECO_REPAIR) ECO_SETUP_REPAIR=$(ECO_SETUP_REPAIR) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_SIZING=$(ECO_SETUP_SIZING) ECO_CLEAR_EDGES=$(ECO_CLEAR_EDGES) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SOURCE_GUIDES=$(ECO_SOURCE_GUIDES) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_RESULTS)/6_0_eco_route.odb
	rm -f $(ECO_RESULTS)/6_0_eco_antenna.done
	$(call drt_antenna_run,DRT_ANTENNA_IN="6_0_eco_route.odb 5_route.sdc" DRT_ANTENNA_OUT=6_0_eco_antenna.odb \
	  DRT_ANTENNA_DONE=6_0_eco_antenna.done DRT_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_THREADS),$(FLOW_BUILD)/logs/sky130hd/raid_engine/$(ECO_VARIANT),6_0_eco_antennas,$(ECO_RESULTS)/6_0_eco_antenna.done)
	ECO_SOURCE=$(ECO_SOURCE) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=6_0_eco_fill run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cat $(FLOW_BUILD)/reports/sky130hd/raid_engine/$(ECO_VARIANT)/6_0_eco.rpt

# The final report (with 6_final.odb and its SPEF) and the GDS of a round's
# variant. make signoff runs two rounds (Makefile, target signoff).
.PHONY: eco-report eco-gds
eco-report:
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
eco-gds:
	$(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# One round on the base route, with its final report and GDS, as make
# signoff ran it up to record 027.
eco-final:
	$(MAKE) --no-print-directory -f $(FLOW_MK) eco ECO_FROM=base ECO_VARIANT=base_eco
	$(FLOW_ORFS) FLOW_VARIANT=base_eco do-6_report do-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOW_CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-flow:
	mkdir -p $(FLOW_CHECKS)
	FLOW_DB=$(FLOW_CHECK_DB) FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  FLOW_PLATFORM_DIR=$(FLOW_PLATFORM)/sky130hd FLOW_CHECKS="constraints macros supplies" \
	  $(FLOW_OPENROAD) -exit $(FLOW_ROOT)/scripts/check_flow.tcl \
	  > $(FLOW_CHECKS)/check_flow.log 2>&1 || (grep -E "^(FAIL|PASS)|Error" $(FLOW_CHECKS)/check_flow.log; exit 1)
	grep -E "^(FAIL|PASS)" $(FLOW_CHECKS)/check_flow.log
	FLOW_DB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_SDC=$(FLOW_ROOT)/constraints/func.sdc \
	  FLOW_PLATFORM_DIR=$(FLOW_PLATFORM)/sky130hd FLOW_CHECKS="supplies grid" \
	  $(FLOW_OPENROAD) -exit $(FLOW_ROOT)/scripts/check_flow.tcl \
	  > $(FLOW_CHECKS)/check_grid.log 2>&1 || (grep -E "^(FAIL|PASS)|Error" $(FLOW_CHECKS)/check_grid.log; exit 1)
	grep -E "^(FAIL|PASS)" $(FLOW_CHECKS)/check_grid.log

check-floorplan:
	mkdir -p $(FLOW_CHECKS)
	$(FLOW_OPENROAD) -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_CHECK_DB) \
	  --config $(FLOW_ROOT)/flow/config.mk > $(FLOW_CHECKS)/check_floorplan.log 2>&1 \
	  || (grep -E "^(FAIL|PASS)|Error" $(FLOW_CHECKS)/check_floorplan.log; exit 1)
	grep -E "^(FAIL|PASS)" $(FLOW_CHECKS)/check_floorplan.log

# The case edits a copy of the placed database so that it breaks the
# floorplan targets, and the check must reject it.
check-floorplan-test:
	mkdir -p $(FLOW_CHECKS)
	FLOW_DB=$(FLOW_CHECK_DB) FLOW_OUT=$(FLOW_CHECKS)/bad_floorplan.odb \
	  $(FLOW_OPENROAD) -exit $(FLOW_ROOT)/tests/cases/bad_floorplan.tcl
	if $(FLOW_OPENROAD) -python -exit $(FLOW_ROOT)/scripts/check_floorplan.py \
	     --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_CHECKS)/bad_floorplan.odb \
	     --config $(FLOW_ROOT)/flow/config.mk > $(FLOW_CHECKS)/bad_floorplan.log 2>&1; then \
	  echo "check-floorplan-test: the check passed a bad floorplan"; exit 1; \
	fi
	grep -q "FAIL orientation" $(FLOW_CHECKS)/bad_floorplan.log
	grep -q "FAIL pin order" $(FLOW_CHECKS)/bad_floorplan.log
	grep -q "FAIL outline" $(FLOW_CHECKS)/bad_floorplan.log
	@echo "check-floorplan-test: the bad floorplan was rejected"

flow-ci: global-place
	$(MAKE) -f $(FLOW_MK) check-flow check-floorplan check-floorplan-test

clean-flow:
	rm -rf $(FLOW_BUILD)
