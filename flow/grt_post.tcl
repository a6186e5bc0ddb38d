# ============================================================================
# grt_post.tcl    antenna repair and the stage margin after global routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/grt_antenna.tcl
estimate_parasitics -global_routing

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
check_stage_margin grt
