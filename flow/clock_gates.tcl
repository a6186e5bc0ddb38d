# ============================================================================
# clock_gates.tcl    clock gates cloned into local leaf drivers
# ============================================================================

# Each clock gate is cloned by location so that every copy drives one
# cluster of registers directly, as the last stage of the tree. The tree
# builder then has the gates and the free registers as sinks of one tree,
# and every core_clk register sits at the same depth. A cluster holds at
# most CLOCK_GATE_SINKS registers and an estimated load of at most
# CLOCK_GATE_LOAD fF: 2.4 fF a clock pin (the kit's largest scan flop) and
# 0.3 fF per um of the box's half perimeter (0.24 fF/um on met3, and a
# quarter more for the tree over the box). A sdlclkp_4 reaches the clock
# slew limit of 150 ps at the typical corner at about 47 fF.
set block      [ord::get_db_block]
set gate_cell  [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set max_sinks  $::env(CLOCK_GATE_SINKS)
set max_load   $::env(CLOCK_GATE_LOAD)

proc estimated_load {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  return [expr {2.4 * [llength $sinks] + 0.3 * $span}]
}

# Splits a list of {iterm x y} at the median of the box's longer side until
# every part fits.
proc split_sinks {sinks max_sinks max_load} {
  if {[llength $sinks] <= $max_sinks && [estimated_load $sinks] <= $max_load} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis   [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sinks] / 2}]
  set result {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lappend result {*}[split_sinks $part $max_sinks $max_load]
  }
  return $result
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {__s?df} $master]} {
      error "clock_gates: [$gate getName] drives [[$iterm getInst] getName] ($master), not a register"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    continue
  }
  $gate swapMaster $gate_cell

  set clusters [split_sinks $sinks $max_sinks $max_load]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set driver $gate
      set net    $gated
    } else {
      set driver [odb::dbInst_create $block $gate_cell "[$gate getName]_leaf$index"]
      set net    [odb::dbNet_create $block "[$gated getName]_leaf$index"]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$driver findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }

    # at the cluster's centre
    set x 0
    set y 0
    foreach sink $cluster {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set count [llength $cluster]
    $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
    $driver setPlacementStatus PLACED
    incr index
  }
}
puts "clock_gates: [llength $gates] clock gates, $clones copies added as leaf drivers"

global_connect
