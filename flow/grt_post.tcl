# ============================================================================
# grt_post.tcl    antennas, setup again and the margin after global routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/grt_antenna.tcl
estimate_parasitics -global_routing

# Setup after the diodes
# On the global route of p12 the diodes took a repaired -0.194 ns to
# -1.142 ns, on long two-pin nets that carried up to 22 of them (record
# 016). The nets that repair buffers get one more short diode round.
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
estimate_parasitics -global_routing

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
check_stage_margin grt
