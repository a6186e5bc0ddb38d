# ============================================================================
# grt_post.tcl    antennas and the stage margin after global routing
# ============================================================================

# The SRAM views carry an antenna gate area on their inputs, so the nets into
# them are repaired here too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log
estimate_parasitics -global_routing

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
check_stage_margin grt
