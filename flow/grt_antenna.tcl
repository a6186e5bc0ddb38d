# ============================================================================
# grt_antenna.tcl    antenna repair on the global routes
# ============================================================================

# Repaired here, the diodes are routed by the one detailed route. Repaired
# after it, each round restarted the detailed route from about 83,000
# markers (records 013 and 015). Diodes only, because the router's reroute
# after jumpers and diodes together stops with GRT-0183 (heap underflow) on
# a scan-enable net of this block (record 016).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log
