# ============================================================================
# eco.tcl    timing repair round on a routed database
# ============================================================================

set source_dir  $::env(ECO_SOURCE)
set start_db    $::env(RESULTS_DIR)/6_0_eco_in.odb
set source_spef $source_dir/6_final.spef

# Hold is repaired to 0.0 ns (the SDC's hold uncertainty of 0.05 ns
# stands), since the round changes only what misses. With the flow's
# HOLD_SLACK_MARGIN of 0.10 ns, trials e25 and e26 on p25's base, whose
# hold sign-off had met at +0.078 ns, each inserted 30 hold buffers that
# no check asked for. ECO_HOLD_MARGIN sets another margin.
set hold_margin 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Changed nets are timed on placement estimates until they are routed, so
# setup is repaired with some margin.
set setup_margin 0.10
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}

# The figures before the round come from the extracted wires only, so a
# source without its SPEF stops the run here.
if {![file exists $source_spef]} {
  error "eco: $source_spef not found. Run the finish stage (do-finish) on $source_dir first, since the timing before the round is read from its extracted parasitics."
}
if {![file exists $start_db]} {
  error "eco: $start_db not found."
}

# ============================================================================
# Design
# ============================================================================

source $::env(FLOW_SCRIPTS)/eco_common.tcl
eco_load_design $start_db
set block [ord::get_db_block]

# Sign-off extracts each corner with its own rules, and the finish stage
# with one set of rules for all. On p16 the finish stage's parasitics read
# -0.109 ns at the slow corner where sign-off read -0.354 ns, so a round
# repairs against sign-off's parasitics when ECO_SPEF_DIR names them.
set spef_dir ""
if {[info exists ::env(ECO_SPEF_DIR)]} {
  set spef_dir $::env(ECO_SPEF_DIR)
}
set corner_spef [dict create slow ss_100C_1v60.spef fast ff_n40C_1v95.spef]
foreach corner $::env(CORNERS) {
  if {$spef_dir eq ""} {
    read_spef -corner $corner $source_spef
    continue
  }
  set spef $spef_dir/[dict get $corner_spef $corner]
  if {![file exists $spef]} {
    error "eco: $spef not found"
  }
  read_spef -corner $corner $spef
}

# A net named like a cell cannot be written as Verilog, so it is renamed
# once its parasitics are read. The subtree balance of commits 1345c76 to
# c1dda4c gave its delay buffers' nets their buffers' names.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_out$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_out$suffix
    incr renamed
  }
}
puts "eco: $renamed nets named like a cell renamed"

# Pins, masters and places of each signal net, to find the nets the round changed.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

file delete $eco_report
report_round before

# ============================================================================
# Cells and nets before repair
# ============================================================================

# Metal fill goes with the filler cells and is put back after the route.
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set signatures_before [net_signatures $block]

# ----------------------------------------------------------------------------
# Clock tree held
# ----------------------------------------------------------------------------

# Clock nets are held by dont_touch, and so are the tree's buffers and
# inverters, whose inputs are all on clock nets. Sinks and clock gates
# cannot be, since dont_touch on a cell also stops buffering on its data
# pins (RSZ-3006). Their masters' families are barred instead, because a
# resized cell moves its clock pin and its clock net would be routed again.
set held_nets    {}
set held_insts   {}
set clock_cells  [dict create]
set barred_names [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
}
dict for {name master} $clock_cells {
  set inst [$block findInst $name]
  set tree_cell 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      set tree_cell 0
    }
  }
  if {$tree_cell} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  } else {
    dict set barred_names [regsub {_[0-9]+$} $master ""]_* 1
  }
}
set barred [dict keys $barred_names]
if {[llength $barred]} {
  set_dont_use $barred
}
puts "eco: [llength $held_nets] clock nets and [llength $held_insts] tree cells held, families barred: $barred"

# ============================================================================
# Repair
# ============================================================================

# Changed nets get placement estimates, and every other net keeps its
# extracted parasitics. A database read from disk has guides but no global
# routes, and routes rebuilt from the guides miss some pins' access points,
# where global-route estimates stop (RSZ-0074). Routing each changed net
# globally instead ran for over 20 minutes.
est::set_parasitics_src placement

set dont_use_cells {}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set dont_use_cells $::env(DONT_USE_CELLS)
  set_dont_use $dont_use_cells
}

# ECO_SETUP_REPAIR=0 leaves out the setup repair. In p17_eco3 the cells
# that it resized in the child-port column had their nets rerouted with
# detours that placement estimates do not see, and sign-off read -1.205 ns
# where the round's estimate was -0.040 ns against its margin.
#
# ECO_REPAIR=0 leaves the cells as they are, for a round that only renames
# nets, repairs antennas and puts the fill back.
#
# In this OpenROAD a resize marks its nets dirty in the global router, and
# with no global route in the session that stops the program (signal 11 in
# grt::GlobalRouter::addDirtyNet, trials e24 and e24b on p24, record 024).
# The repair therefore runs inside an incremental global route, which a
# scratch session on p24's base ran through (record 024). grt_pre.tcl sets
# the routing layers and adjustments first.
source $::env(FLOW_SCRIPTS)/grt_pre.tcl
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"} {
  global_route -start_incremental
  repair_design -verbose
  # The residue pass aims 10% under the slew limit, since the antenna
  # rounds after the route put diodes on long nets: in build g3 a scan
  # flop's 500 um net with 11 diodes met its limit at the base, and read
  # 1.501 ns at sign-off once the round had added two more (record 028).
  # The clock sinks' families are barred from resizing, as above, so such
  # a driver gets a buffer.
  source $::env(FLOW_SCRIPTS)/slew_residue.tcl
  repair_slew_residue 10 $barred
  # ECO_SETUP_SIZING=1 lets the setup repair resize cells only: no buffer,
  # pin swap, clone or buffer removal, so that the nets that it changes are
  # only those of the resized cells.
  set setup_moves {}
  if {[info exists ::env(ECO_SETUP_SIZING)] && $::env(ECO_SETUP_SIZING) eq "1"} {
    set setup_moves {-skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
  }
  if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR) ne "0"} {
    repair_timing -setup -setup_margin $setup_margin {*}$setup_moves -verbose
    # Drivers whose output transition is over 0.6 ns on a path that still
    # misses the margin get a buffer (eco_buffer.tcl). On g3's failing
    # path the two gates that drove long wires read 0.63 and 1.26 ns, and
    # every other gate 0.36 ns at most, so the floor lies between. On g3's
    # ECO database at sign-off's parasitics, a scratch session buffered
    # eight port-register paths of the child-issue unit and took the worst
    # setup slack from -0.080 ns to +0.102 ns on its estimates (record 028).
    source $::env(FLOW_SCRIPTS)/eco_buffer.tcl
    if {[eco_buffer_slow_drivers $setup_margin 0.6 20 sky130_fd_sc_hd__buf_8] > 0} {
      repair_timing -setup -setup_margin $setup_margin {*}$setup_moves -verbose
    }
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -end_incremental
}

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
if {[llength $barred]} {
  unset_dont_use $barred
}
if {[llength $dont_use_cells]} {
  set_dont_use $dont_use_cells
}

set clock_resized 0
dict for {name master} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    incr clock_resized
  }
}
if {$clock_resized} {
  puts "eco: warning, $clock_resized cells on clock nets were changed by the repair"
}

# ============================================================================
# Legalisation
# ============================================================================

# Cells the round left alone are locked, so that only new and resized
# cells move and the routes of untouched nets stay valid.
set locked  {}
set added   0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized, [llength $locked] locked"

source $::env(FLOW_SCRIPTS)/legalise.tcl
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Global route of changed nets
# ============================================================================

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}

set changed_nets {}
set signatures_after [net_signatures $block]
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  lappend changed_nets $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $moved cells moved, wires of [llength $changed_nets] changed nets removed"

# The incremental global route around the repair takes the wires off the
# nets that the repair tried and left as they were. In trial e26 twenty
# such nets were routed again, among them u_child_issue/_1231_ on the worst
# path, from 99 to 393 um (record 025). Every net whose pins, masters and
# places are those of the source gets the source's wire back, copied word
# for word (dbWire append), since the database came from the source and
# its layers and vias keep their ids.
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $start_db
set source_block [[$source_db getChip] getBlock]
set restored_wires 0
dict for {name pins} $signatures_after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    continue
  }
  set net [$block findNet $name]
  set source_net [$source_block findNet $name]
  if {[$net getWire] ne "NULL" || $source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
    continue
  }
  [odb::dbWire_create $net] append [$source_net getWire]
  incr restored_wires
}
puts "eco: source wires put back on $restored_wires unchanged nets"

source $::env(FLOW_SCRIPTS)/edge_wires.tcl

# The wires are kept unless ECO_CLEAR_EDGES=1, and a pin that loses its
# access points is handled by the route's retry below. On p19, trial eco2
# routed clean without the clearing and read -0.965 ns at sign-off, where
# eco1 with it read -1.122 ns (record 023).
set clear_edges [expr {[info exists ::env(ECO_CLEAR_EDGES)] && $::env(ECO_CLEAR_EDGES) eq "1"}]
if {$clear_edges} {
  clear_edge_wires $block eco
}

# Nets that the source's last detailed route left with markers are routed
# again from their pins. The round on p16 ended after 60 passes with four
# shorts of one SRAM address net against its macro.
set source_reports [file join [file dirname $::env(REPORTS_DIR)] [file tail $source_dir]]
set marked_nets [dict create]
foreach report [list $source_reports/6_0_eco_drc.rpt $source_reports/5_route_drc.rpt] {
  if {![file exists $report]} {
    continue
  }
  set stream [open $report r]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    dict set marked_nets [string map {\\ ""} $name] 1
  }
  close $stream
  break
}
set cleared 0
foreach name [dict keys $marked_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared of [dict size $marked_nets] nets with router markers in the source removed"

# The global router skips every net that still has its wires and takes
# those wires as blockages, so only the changed nets get guides. An
# incremental session rebuilds its routes from stored guides that miss some
# pins (GRT-0304, then GRT-0703), and did not close within 5 minutes. A
# list of nets (set_nets_to_route) leaves the antenna repair without the
# other nets, where it crashes. grt_pre.tcl was sourced before the repair.

# Ten rounds of extra iterations are run. Of 50, the first 24 took 4
# minutes for 3,194 nets, each slower than the last, and the overflow that
# is left is judged by detailed routing.
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# Changed nets that join the same pins as before, those of resized or
# moved cells, get back the guides of the source's own global route, so
# that each is routed again where its old wire lay. The guides that the
# route above gives them treat every kept wire as a blockage: on p25's base
# (trial e25, record 025) they led through the full child-issue band, the
# 55 changed nets that the detailed route lengthened grew by 4.7 mm in all
# (u_child_issue/_2236_ from 509 to 1,167 um), their neighbours by 3.1 mm,
# and setup fell at sign-off. ECO_SOURCE_GUIDES=0 keeps the new guides.
proc pin_names {signature} {
  set names {}
  foreach pin $signature {
    lappend names [lrange $pin 0 1]
  }
  return [lsort $names]
}

# A net whose loads are those of the source but whose driver is new, the
# long side of a buffer that the round put beside its old driver, keeps
# its new guides, which reach the buffer's pin, and gets the source's
# guides as well. In trial p3 (record 028) such a net took new guides
# alone and came out at 261 fF where the source's had 174 fF, and the
# buffer gained nothing.
proc copy_guides {net source_net} {
  set tech [[ord::get_db] getTech]
  foreach guide [$source_net getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
      [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
}
proc pins_only_in {pins others} {
  set only {}
  foreach pin $pins {
    if {[lsearch -exact $others $pin] < 0} {
      lappend only $pin
    }
  }
  return $only
}
if {![info exists ::env(ECO_SOURCE_GUIDES)] || $::env(ECO_SOURCE_GUIDES) ne "0"} {
  set restored 0
  set joined 0
  foreach net $changed_nets {
    set name [$net getName]
    if {![dict exists $signatures_before $name]} {
      continue
    }
    set source_net [$source_block findNet $name]
    if {$source_net eq "NULL" || [llength [$source_net getGuides]] == 0} {
      continue
    }
    set pins_before [pin_names [dict get $signatures_before $name]]
    set pins_after [pin_names [dict get $signatures_after $name]]
    if {$pins_before eq $pins_after} {
      $net clearGuides
      copy_guides $net $source_net
      incr restored
      continue
    }
    set gone [pins_only_in $pins_before $pins_after]
    set added [pins_only_in $pins_after $pins_before]
    if {[llength $gone] == 1 && [llength $added] == 1
        && [[[$block findInst [lindex $added 0 0]] findITerm [lindex $added 0 1]] isOutputSignal]} {
      copy_guides $net $source_net
      incr joined
    }
  }
  puts "eco: source guides put back on $restored of [llength $changed_nets] changed nets, and added to $joined nets with a new driver"
}
odb::dbDatabase_destroy $source_db

# ============================================================================
# Detailed route
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(ECO_DRT_END_ITERATION)] && $::env(ECO_DRT_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_DRT_END_ITERATION)
}

source $::env(FLOW_SCRIPTS)/route_detail.tcl
route_detail $block $route_args

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# The antenna rounds run on this database in a session of their own
# (drt_antenna.tcl), and eco_fill.tcl then fills and extracts it. In the
# round's own session, repair_antennas also routed the repaired nets again
# in the global router, whose state there holds only the changed nets'
# routes: on p24 (trial e24c, record 024) the next detailed route started
# from 21,468 markers, where the same repair in a session of its own, with
# the guides of the full global route, started from 5,144 on p25.
report_round routed [drt::detailed_route_num_drvs]
write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
