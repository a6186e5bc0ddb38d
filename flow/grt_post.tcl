# ============================================================================
# grt_post.tcl    antenna count and the stage margin after global routing
# ============================================================================

# Diodes here left the incremental route running for over 25 minutes in
# the congested column (records 009 and 013), so only jumpers to a higher
# layer are put in, which add no cell. On the global route of trial r1 one
# round took 1,348 violations to 828 in 97 s. The rest are repaired by the
# ECO stage after detailed routing.
repair_antennas -jumper_only -iterations 1 -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log
estimate_parasitics -global_routing

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
check_stage_margin grt
