# ============================================================================
# Makefile    build, test and sign-off of the RAID mapping engine
# ============================================================================

SHELL      := /bin/bash
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG     := signoff/raid_engine.toml
SIGNOFF    ?= signoff
THREADS    ?= 8
RESULTS    := build/flow/results/sky130hd/raid_engine/base

# CI checks: the lock, the sources, the testbench, its mutants and coverage
CI_CHECKS  ?= lock,design,bench,mutants,coverage

.PHONY: all test bench early model signoff checks clean

all: place

include flow/flow.mk
include scripts/checks.mk
-include model/models.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: bench flow-ci early

bench:
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_function

early:
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(THREADS) --out build/signoff/ci_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The routed base goes through two ECO rounds, each on sign-off's own
# parasitics of its source (flow/flow.mk, target eco): setup repaired by
# resizing and by buffers after slow drivers, hold, slew and capacitance
# repaired, the changed nets routed again, and the antenna rounds run on
# that route. The second round starts from the first one's database
# (base_eco1) and repairs what its route left: in trial p1 (record 028)
# one round took setup from -0.138 ns to -0.052 ns at sign-off where its
# own estimate read above its 0.10 ns margin, and its antenna rounds put
# the diodes on a scan flop's net that took it over the slew limit. The
# second round's database, base_eco, is the block's final database: it
# gets every check of the command and the project's own scripts, and a
# failure of either is the next work. The correlation check compares the
# global routes with the routed base, before the rounds, since it judges
# the flow's estimates.
ECO_VARIANT_FIRST  := base_eco1
ECO_VARIANT_SIGNED := base_eco
ECO_RESULTS_SIGNED := build/flow/results/sky130hd/raid_engine/$(ECO_VARIANT_SIGNED)
ECO_PARASITICS     := build/signoff/base_parasitics
ECO_PARASITICS_1   := build/signoff/eco1_parasitics

signoff: final
	$(SIGNOFF) run $(CONFIG) --only parasitics -j $(THREADS) --out $(ECO_PARASITICS)
	$(MAKE) -f flow/flow.mk eco FLOW_THREADS=$(THREADS) ECO_FROM=base ECO_VARIANT=$(ECO_VARIANT_FIRST) \
	  ECO_SETUP_SIZING=1 ECO_SPEF_DIR=$(abspath $(ECO_PARASITICS))/parasitics
	$(MAKE) -f flow/flow.mk eco-report FLOW_THREADS=$(THREADS) ECO_VARIANT=$(ECO_VARIANT_FIRST)
	$(SIGNOFF) run $(CONFIG) -D variant=$(ECO_VARIANT_FIRST) --only parasitics -j $(THREADS) --out $(ECO_PARASITICS_1)
	$(MAKE) -f flow/flow.mk eco FLOW_THREADS=$(THREADS) ECO_FROM=$(ECO_VARIANT_FIRST) ECO_VARIANT=$(ECO_VARIANT_SIGNED) \
	  ECO_SETUP_SIZING=1 ECO_SPEF_DIR=$(abspath $(ECO_PARASITICS_1))/parasitics
	$(MAKE) -f flow/flow.mk eco-report eco-gds FLOW_THREADS=$(THREADS) ECO_VARIANT=$(ECO_VARIANT_SIGNED)
	$(SIGNOFF) run $(CONFIG) -D variant=$(ECO_VARIANT_SIGNED) -j $(THREADS); status=$$?; \
	  $(MAKE) checks NETLIST=$(abspath $(ECO_RESULTS_SIGNED))/6_final.odb || status=1; exit $$status

checks: scan-shift scan-shift-test xcheck-rtl xcheck-netlist xcheck-test correlation

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DB        ?= $(ECO_RESULTS_SIGNED)/6_final.odb
VIEWS_GDS       ?= $(ECO_RESULTS_SIGNED)/6_final.gds
VIEWS_FUNC_SDC  ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
VIEWS_OUT       := build/views
VIEWS_WORK      := $(VIEWS_OUT)/work
VIEWS_NAME      := raid_engine
VIEWS_PLATFORM  := build/platform/sky130hd
VIEWS_RCX_DIR   := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_TECH_LEF  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEWS_RCX       := slow:$(VIEWS_RCX_DIR)/rules.openrcx.sky130A.max.calibre \
                   typical:$(VIEWS_RCX_DIR)/rules.openrcx.sky130A.nom.calibre \
                   fast:$(VIEWS_RCX_DIR)/rules.openrcx.sky130A.min.calibre
VIEWS_SRAM_LIBS := $(VIEWS_PLATFORM)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                   $(VIEWS_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
VIEWS_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
VIEWS_CORNERS   := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95

VIEWS_CORNER_NAMES := $(foreach pair,$(VIEWS_CORNERS),$(firstword $(subst :, ,$(pair))))
VIEWS_INPUTS       := $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_TECH_LEF) $(foreach pair,$(VIEWS_RCX),$(lastword $(subst :, ,$(pair)))) \
                      $(VIEWS_SRAM_LIBS) $(foreach pair,$(VIEWS_CORNERS),$(VIEWS_CELL_LIBS)$(lastword $(subst :, ,$(pair))).lib)
VIEWS_FILES        := $(VIEWS_NAME).odb $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pg.v \
                      $(foreach corner,$(VIEWS_CORNER_NAMES),$(VIEWS_NAME)_$(corner).lib $(VIEWS_NAME)_$(corner).spef) \
                      $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc

VIEWS_OPENROAD = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_NAME=$(VIEWS_NAME) \
                 openroad -no_init -threads $(THREADS) -exit

.PHONY: views

# make views    database, GDS, LEF, Liberty, netlists, SPEF and SDC of the
# final block in build/views for chip integration (VIEWS_DB and VIEWS_GDS
# name others)
views:
	@for input in $(VIEWS_INPUTS); do \
	  test -s $$input || { echo "views: missing input $$input"; exit 1; }; \
	done
	rm -rf $(VIEWS_WORK) $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	mkdir -p $(VIEWS_WORK)

	cp $(VIEWS_DB) $(VIEWS_OUT)/$(VIEWS_NAME).odb
	cp $(VIEWS_GDS) $(VIEWS_OUT)/$(VIEWS_NAME).gds
	cp $(VIEWS_FUNC_SDC) $(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc
	cp $(VIEWS_SHIFT_SDC) $(VIEWS_OUT)/$(VIEWS_NAME)_shift.sdc

	VIEWS_RCX="$(VIEWS_RCX)" VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  $(VIEWS_OPENROAD) scripts/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/views.log; exit 1)
	grep "^views:" $(VIEWS_WORK)/views.log

# The timing models are written without the input drivers, because
# write_timing_model adds the driver of the clock port to every arc.
	grep -v "^ *set_driving_cell" $(VIEWS_FUNC_SDC) > $(VIEWS_WORK)/func_undriven.sdc
	! grep -n "set_driving_cell" $(VIEWS_WORK)/func_undriven.sdc
	for pair in $(VIEWS_CORNERS); do \
	  corner=$${pair%%:*}; \
	  VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_WORK)/func_undriven.sdc \
	    VIEWS_LIBERTY="$(VIEWS_CELL_LIBS)$${pair#*:}.lib $(VIEWS_SRAM_LIBS)" \
	    $(VIEWS_OPENROAD) scripts/views_timing.tcl > $(VIEWS_WORK)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/timing_$$corner.log; exit 1; }; \
	  echo "$$corner, inputs undriven: $$(grep '^worst slack' $(VIEWS_WORK)/timing_$$corner.log | paste -sd ';' -)"; \
	  grep "^views:" $(VIEWS_WORK)/timing_$$corner.log; \
	done

	@cd $(VIEWS_OUT) && for view in $(VIEWS_FILES); do \
	  test -s $$view || { echo "views: $$view was not written"; exit 1; }; \
	done
	@echo "views: written to $(VIEWS_OUT)"
	@cd $(VIEWS_OUT) && du -h --apparent-size $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# Unit R and C fit and estimate correlation
# ----------------------------------------------------------------------------

RCX_BUILD ?= build/rc_fit
RCX_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_TABLE ?= flow/rc_table.csv
RCX_TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
RCX_DB    ?= $(RESULTS)/6_final.odb

.PHONY: rc-fit correlation

# The fitted table is written to the build folder. It replaces RCX_TABLE by
# hand, and the platform is then built again. The fast corner's table is
# fitted with RCX_RULES=...sky130A.min.calibre RCX_TABLE=flow/rc_table_min.csv.
# RCX_DB must lie in the project or its build folder, because the table's
# header names it by its place there.
rc-fit:
	mkdir -p $(RCX_BUILD)
	RC_FIT_DB=$(RCX_DB) RC_FIT_RULES=$(RCX_RULES) RC_FIT_TECH_LEF=$(RCX_TECH_LEF) RC_FIT_OUT=$(RCX_BUILD) \
	  openroad -no_init -threads $(THREADS) -exit scripts/rc_fit.tcl > $(RCX_BUILD)/rc_fit.log 2>&1 \
	  || (tail -5 $(RCX_BUILD)/rc_fit.log; exit 1)
	python3 -B scripts/rc_fit.py --nets $(RCX_BUILD)/rc_fit_nets.tsv --table $(RCX_TABLE) \
	  --tech-lef $(RCX_TECH_LEF) --out $(RCX_BUILD)/rc_table.csv

# Compares the global-route estimate with the extraction that rc-fit wrote.
correlation: rc-fit
	CORR_GRT_DB=$(RESULTS)/5_1_grt.odb CORR_ROUTED_DB=$(RCX_DB) CORR_SPEF=$(RCX_BUILD)/rc_fit.spef \
	  CORR_SDC=constraints/func.sdc CORR_PLATFORM_DIR=build/platform/sky130hd CORR_OUT=$(RCX_BUILD) \
	  openroad -no_init -threads $(THREADS) -exit scripts/correlation.tcl > $(RCX_BUILD)/correlation.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(RCX_BUILD)/correlation.log; exit $$status

clean:
	rm -rf build/flow build/signoff build/platform
