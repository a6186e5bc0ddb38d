# ============================================================================
# Makefile    build, test and sign-off of the RAID mapping engine
# ============================================================================

SHELL      := /bin/bash
ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG     := signoff/raid_engine.toml
SIGNOFF    ?= signoff
THREADS    ?= 8
RESULTS    := build/flow/results/sky130hd/raid_engine/base

# CI checks: the lock, the sources, the testbench and its mutants
CI_CHECKS  ?= lock,design,bench,mutants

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

# Every check of the command, then the project's own scripts on the final
# netlist. A failure of either is the next work.
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(THREADS); status=$$?; \
	  $(MAKE) checks || status=1; exit $$status

checks: scan-shift scan-shift-test xcheck-rtl xcheck-netlist xcheck-test

clean:
	rm -rf build/flow build/signoff build/platform
