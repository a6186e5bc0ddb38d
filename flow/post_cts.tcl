# ============================================================================
# post_cts.tcl    macro clocks on the leaves, port budgets, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree's leaf level
# ----------------------------------------------------------------------------

# Each pin joins the core_clk leaf net whose buffer is nearest, so the macro
# is clocked at about the registers' mean arrival. Leaf nets behind a clock
# gate are passed over, since their enable is not the macro's.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {__(clk)?(buf|inv)_\d+$} $master]} {
        return ""
      }
      set next [[[$iterm getInst] findITerm A] getNet]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Leaves of the gates' own tree, which clock only gates and arrive a
# nanosecond or more before the registers, are passed over too.
proc drives_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || [clock_source $net] ne "clk" || ![drives_register $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [$iterm getInst]]
    }
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf net of core_clk found"
}

set pin_file [open $::env(RESULTS_DIR)/4_macro_clock_pins.txt r]
set macro_clock_pins [split [string trim [read $pin_file]] "\n"]
close $pin_file

foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "post_cts: %s/%s on %s, %.0f um from its buffer" $inst_name $pin_name \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree and timing repair
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival of the tree, which exists only now.
# ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Subtree balance and clock slew
# ----------------------------------------------------------------------------

# Two rounds bring the gated subtrees within 0.2 ns of the registers' mean
# arrival, since the added buffers' delay is known only once placed.
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

foreach round {1 2} {
  balance_clock_gates 0.20 sky130_fd_sc_hd__clkbuf_4 0.20
  source $::env(FLOW_SCRIPTS)/legalise.tcl
  detailed_placement
  estimate_parasitics -placement
}

# Clock pins whose edge is slower than about the limit at the typical corner
# (150 ps there, 0.20 ns at the slow corner) move to a nearer leaf.
repair_clock_sinks 0.20

# port delays again, from the balanced tree's mean
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The tree before repair, for the stage margin's record and for triage.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

repair_timing_helper -skip_last_gasp

source $::env(FLOW_SCRIPTS)/legalise.tcl
detailed_placement
estimate_parasitics -placement

# Hold buffers and their legalisation took 0.3 ns of the repaired setup
# slack in run r3, so setup is repaired once more on the legal placement,
# and hold after it.
repair_timing_helper -setup -skip_last_gasp

source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
if {[remove_rebuffer_chains 3]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp
}

repair_timing_helper -hold

source $::env(FLOW_SCRIPTS)/legalise.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/stage_margin.tcl
check_stage_margin cts
