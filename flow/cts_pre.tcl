# ============================================================================
# cts_pre.tcl    clock roots and gate copies before the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/legalise.tcl

source $::env(FLOW_SCRIPTS)/clock_root.tcl
source $::env(FLOW_SCRIPTS)/clock_gates.tcl
detailed_placement

# The gates' copies load each enable and the scan enable with hundreds of
# pins across the die, so those nets are buffered before the tree.
# ORFS sets the don't-use list only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
