# ============================================================================
# place_post.tcl    setup repair at placement and the stage margin
# ============================================================================

# The detailed placement stage sets no don't-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)

# Long paths are repaired here, before the tree, while cells can still move
# freely. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -skip_last_gasp

source $::env(FLOW_SCRIPTS)/legalise.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
check_stage_margin place
