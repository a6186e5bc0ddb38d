# ============================================================================
# grt_post.tcl    antenna repair on the global routes
# ============================================================================

# Setup is repaired again, and the stage margin checked, by
# flow/grt_repair.tcl in a session of its own.
source $::env(FLOW_SCRIPTS)/grt_antenna.tcl
