# ============================================================================
# grt_repair.tcl    repair after the antenna diodes, and the route margin
# ============================================================================
#
# Run by flow/flow.mk through ORFS's run target once the global route is
# written. It rewrites 5_1_grt.odb and leaves 5_1_grt.repaired.tmp behind,
# which tells flow.mk that it ended.

# The diodes load long nets that took many of them, up to 2.1 ns of slew
# and -0.194 ns at the end of repair to -1.142 ns in run p12 (record 016). The repair runs in
# a session of its own, because in the global-route session repair_timing
# stops after repair_antennas with EST-0104 (inconsistent parasitics state),
# also after an incremental route and a new estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/grt_pre.tcl

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
source $::env(FLOW_SCRIPTS)/slew_residue.tcl

# A repair on the global-route estimates, then the changed cells legalised
# and their nets routed again.
proc repair_on_global_routes {repair} {
  estimate_parasitics -global_routing
  uplevel 1 $repair
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Slew and capacitance, before setup, so that setup is repaired on drivers
# that meet their limits. Extraction raised the slew of p19's violating
# drivers to 1.09 times the global-route estimate at the median and 1.16 at
# the 90th percentile, on nets whose diodes were already placed, so the
# repair aims 20% under the limits, and so does the residue pass after it.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20
repair_on_global_routes {
  repair_design_helper
  repair_slew_residue 20
}

# Setup, up to the stage's repair target, above the margin that the check
# below demands (stage_margins.csv). With a target of 0.0 ns run p21 left
# -0.014 ns here against 0.107 ns (record 023).
set ::env(SETUP_SLACK_MARGIN) [stage_target grt]
repair_on_global_routes {repair_timing_helper -setup}

# Antennas of the nets that the repair changed
repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion -diode_only
check_placement -verbose

# Slew and capacitance again, with the diodes' load counted: the diodes
# above came after the first repair. (Run p21's 21 slew pins at sign-off
# were on two constant drivers, which repair_slew_residue handles; see
# slew_residue.tcl.)
repair_on_global_routes {
  repair_design_helper
  repair_slew_residue 20
}

# Hold on the global routes. The last hold repair was after the tree, on
# placement estimates, and sign-off of p21r found one scan path at
# -0.002 ns at the fast corner (record 023).
# Hold repair keeps each path's setup slack above the setup margin, which
# returns to 0.0 ns, as after the tree.
set ::env(SETUP_SLACK_MARGIN) 0.0
repair_on_global_routes {repair_timing_helper -hold}

# Antennas of the nets that the slew and hold repairs changed. Their new
# nets are short, so their diodes add little load.
repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

# Margin
estimate_parasitics -global_routing
check_stage_margin grt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
close [open $::env(RESULTS_DIR)/5_1_grt.repaired.tmp w]
