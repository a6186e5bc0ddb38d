# ============================================================================
# checks.mk    scan shift and reset X checks of the netlist
# ============================================================================

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD  ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON ?= python3 -B
NETLIST       ?= $(CHECKS_ROOT)/build/flow/results/sky130hd/raid_engine/base/6_final.odb

SCAN_TEST     := $(CHECKS_BUILD)/scan_shift_test
XCHECK_TEST   := $(CHECKS_BUILD)/xcheck_test

.PHONY: scan-shift scan-shift-test xcheck-rtl xcheck-netlist xcheck-test

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --netlist $(NETLIST) --out $(CHECKS_BUILD)/scan_shift

# Chain 3 is broken twice in copies of the netlist: a skipped flop, which the
# trace must find, and a flop whose scan enable is tied low, which only the
# shift can find. Each copy must fail on chain 3 alone.
scan-shift-test:
	mkdir -p $(SCAN_TEST)
	for mode in scd sce; do \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/break_scan_chain.py --netlist $(NETLIST) --chain 3 \
	    --mode $$mode --out $(SCAN_TEST)/broken_$$mode.v || exit 1; \
	  if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --netlist $(SCAN_TEST)/broken_$$mode.v \
	       --out $(SCAN_TEST)/$$mode > $(SCAN_TEST)/$$mode.log 2>&1; then \
	    echo "scan-shift-test: the check passed a broken chain ($$mode)"; exit 1; \
	  fi; \
	  grep "^FAIL" $(SCAN_TEST)/$$mode.log; \
	  test "$$(grep -c '^FAIL' $(SCAN_TEST)/$$mode.log)" = 1 || exit 1; \
	done
	grep -q "^FAIL chain 3: trace stops" $(SCAN_TEST)/scd.log
	grep -q "^FAIL chain 3: length .* mismatches" $(SCAN_TEST)/sce.log
	@echo "scan-shift-test: both broken chains rejected"

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------

xcheck-rtl:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py --design rtl --out $(CHECKS_BUILD)/xcheck_rtl

xcheck-netlist:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py --design netlist --netlist $(NETLIST) \
	  --out $(CHECKS_BUILD)/xcheck_netlist

# Two netlist copies lose the reset of one output flop: pready, which then
# stays unknown, and hreq_ready, which is unknown only at the assertion of
# the first reset.
xcheck-test:
	mkdir -p $(XCHECK_TEST)
	for output in pready hreq_ready; do \
	  $(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/break_reset.py --netlist $(NETLIST) --output $$output \
	    --out $(XCHECK_TEST)/$$output.v || exit 1; \
	  if $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py --design netlist --netlist $(XCHECK_TEST)/$$output.v \
	       --out $(XCHECK_TEST)/$$output > $(XCHECK_TEST)/$$output.log 2>&1; then \
	    echo "xcheck-test: the check passed a flop without reset ($$output)"; exit 1; \
	  fi; \
	  grep "^FAIL" $(XCHECK_TEST)/$$output.log | cut -c1-160; \
	  grep -q "^FAIL xcheck netlist joint reset: .*$$output = x" $(XCHECK_TEST)/$$output.log || exit 1; \
	done
	@echo "xcheck-test: both flops without reset rejected"
