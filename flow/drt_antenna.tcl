# ============================================================================
# drt_antenna.tcl    diodes for the detailed routes that still break a rule
# ============================================================================
#
# Run by flow/flow.mk through ORFS's run target once the detailed route is
# written. It rewrites 5_2_route.odb and leaves 5_2_route.antennas.tmp
# behind, which tells flow.mk that it ended. The ECO stage runs it on its
# own routed database with DRT_ANTENNA_IN (database and SDC, in the results
# folder), DRT_ANTENNA_OUT and DRT_ANTENNA_DONE.
#
# Diodes placed on the global routes leave the nets whose detailed route
# differs (282 nets in run p21, record 023). Here each round checks the
# detailed routes, puts diodes on the nets that still break a rule, and
# routes those nets again. Every cell placed before the round is locked,
# so that only the diodes are legalised and no routed cell moves. On p21's
# routed base one round (trial a1, record 024) added 777 diodes, took the
# wires off 635 nets, and the route went from 8,199 markers to none in
# 28 minutes on 4 threads; antenna nets fell from 282 to 39.

set antenna_in   {5_2_route.odb 5_1_grt.sdc}
set antenna_out  5_2_route.odb
set antenna_done 5_2_route.antennas.tmp
foreach {variable name} {DRT_ANTENNA_IN antenna_in DRT_ANTENNA_OUT antenna_out DRT_ANTENNA_DONE antenna_done} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set $name $::env($variable)
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design {*}$antenna_in

set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/edge_wires.tcl

set rounds 3
if {[info exists ::env(DRT_ANTENNA_ROUNDS)] && $::env(DRT_ANTENNA_ROUNDS) ne ""} {
  set rounds $::env(DRT_ANTENNA_ROUNDS)
}

# The same router settings as ORFS's detailed route stage.
set route_args [list -verbose 1]
foreach {variable option} {
  OR_SEED -or_seed OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
set_routing_layers -signal met1-met4 -clock met3-met4

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_0.log]
puts "drt_antenna: round 0, $antenna_nets antenna nets on the detailed routes"

for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
  set cells_before [llength [$block getInsts]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # supplies of the new diodes and the tie cells' padding
  source $::env(FLOW_SCRIPTS)/legalise.tcl
  # -allow_congestion keeps the router's congestion allowance, without
  # which the saved guides are marked congested and the next detailed route
  # stops (DRT-0352, record 018).
  repair_antennas -diode_only -allow_congestion
  global_connect
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      incr unrouted
    }
  }
  puts "drt_antenna: round $round, $added diodes, $unrouted nets to route again"
  check_placement -verbose

  # Before every route, since the last route's wires can end on the edges
  # of the next route's first pass (DRT-1231 in builds c26 and g3).
  clear_edge_wires $block drt_antenna
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna_$round.rpt {*}$route_args
  set markers [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_$round.log]
  puts "drt_antenna: round $round, $markers router markers, $antenna_nets antenna nets"
  # As after ORFS's own detailed route, a route left with markers is
  # written, and sign-off's DRC judges it; no further round is run on it.
  if {$markers > 0} {
    puts "drt_antenna: warning, round $round left $markers router markers, no further round"
    break
  }
}

if {$antenna_nets > 0} {
  puts "drt_antenna: $antenna_nets antenna nets left after [expr {$round - 1}] rounds"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

write_db $::env(RESULTS_DIR)/$antenna_out
close [open $::env(RESULTS_DIR)/$antenna_done w]
