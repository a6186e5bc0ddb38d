# ============================================================================
# clock_balance.tcl    gated subtrees moved to the registers' mean arrival
# ============================================================================

# The tree builder pads each clock gate's input with delay buffers to
# balance the gated subtrees against each other, and overshoots: in run r3
# the subtrees' mean arrivals lay from 0.41 ns before to 1.04 ns after the
# mean of all core_clk registers, which broke the port registers' skew limit
# and made hold misses between neighbouring subtrees. Here a late gate is fed
# from a net further up its delay chain, and an early gate gets clock buffers
# in front of it, until its subtree is within the threshold of the mean.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_arrival {inst pin} {
  set value [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock_balance: no arrival at [$inst getName]/$pin"
  }
  return $value
}

# A buffer left without loads goes, and so on up the chain.
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {__clk(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc balance_clock_gates {threshold_ns buffer_master step_ns} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]

  # mean arrival of all core_clk registers, and of each subtree
  set total 0.0
  set count 0
  set subtree_total [dict create]
  set subtree_count [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set root [clock_tree_root [[sta::sta_to_db_pin $pin] getNet]]
    set total [expr {$total + $arrival}]
    incr count
    if {![dict exists $subtree_total $root]} {
      dict set subtree_total $root 0.0
    }
    dict set subtree_total $root [expr {[dict get $subtree_total $root] + $arrival}]
    dict incr subtree_count $root
  }
  set mean [expr {$total / $count}]

  set earlier 0
  set later 0
  foreach gate [$block getInsts] {
    if {![regexp {__sdlclkp_\d+$} [[$gate getMaster] getName]]} {
      continue
    }
    set root [[[$gate findITerm GCLK] getNet] getName]
    if {![dict exists $subtree_count $root]} {
      continue
    }
    set offset [expr {[dict get $subtree_total $root] / [dict get $subtree_count $root] - $mean}]
    if {abs($offset) < $threshold_ns} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set feed      [$clock_pin getNet]

    if {$offset > 0} {
      # late: the net up the chain whose arrival is nearest the target
      set now  [pin_arrival $gate CLK]
      set best $feed
      set best_error $offset
      set net  $feed
      for {set depth 0} {$depth < 32} {incr depth} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![regexp {__clk(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        set gain     [expr {$now - [pin_arrival $driver A]}]
        if {abs($offset - $gain) < $best_error} {
          set best $upstream
          set best_error [expr {abs($offset - $gain)}]
        }
        if {$gain > $offset} {
          break
        }
        set net $upstream
      }
      if {$best ne $feed} {
        $clock_pin disconnect
        $clock_pin connect $best
        remove_unloaded $feed
        incr earlier
      }
    } else {
      # early: clock buffers in front of the gate
      set stages [expr {int(round(-$offset / $step_ns))}]
      lassign [$gate getLocation] x y
      set source $feed
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name   [$gate getName]_delay_$stage
        set buffer [odb::dbInst_create $block $master [regsub -all {[^A-Za-z0-9_]} $name _]]
        set net    [odb::dbNet_create $block [$buffer getName]_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source $net
      }
      if {$stages > 0} {
        $clock_pin disconnect
        $clock_pin connect $source
        incr later
      }
    }
  }
  puts [format "clock_balance: register mean %.3f ns; %d gates fed earlier, %d later" $mean $earlier $later]
}
