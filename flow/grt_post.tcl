# ============================================================================
# grt_post.tcl    antenna count and the stage margin after global routing
# ============================================================================

# Antennas are repaired after detailed routing. Here, 6,233 diodes for
# 2,010 violations left the incremental route running for over 25 minutes
# in the congested column (record 009).
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log
estimate_parasitics -global_routing

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
check_stage_margin grt
