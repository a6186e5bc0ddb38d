# ============================================================================
# clock_balance.tcl    leaf fixes and free tree delay
# ============================================================================

# Leaf nets of a tree, with their drivers' locations
proc tree_leaves {tree} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^clknet_leaf_\\d+_${tree}\$" [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
        }
      }
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $net $distance]
      set best_distance $distance
    }
  }
  return $best
}

# The builder joins a few far sinks to a branch net of its tree instead of a
# leaf, where their clock edge reached 1.08 ns at the typical corner in
# trial c2 (SRAM clock pins among them). Each such sink moves to the leaf
# of the same tree whose buffer is nearest.
proc move_branch_sinks {tree} {
  set leaves [tree_leaves $tree]
  set sinks  {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name ne $tree && ![regexp "^clknet_\\d+(_\\d+)*_${tree}\$" $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {__clkbuf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }

  # a small tree of two levels has no leaf nets of that name
  if {![llength $leaves]} {
    puts "clock_balance: $tree has no leaf nets, [llength $sinks] sinks on its branch nets stay"
    return
  }
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    $iterm connect [lindex [nearest_leaf $leaves $x $y] 0]
  }
  puts "clock_balance: [llength $sinks] sinks of $tree moved from branch nets to leaves"
}

# A clkbuf beside the sink, fed from the nearest leaf of the gates' tree,
# puts the sink one stage below the gates' clock pins, level with the
# gated registers.
proc own_leaf_driver {iterm leaves buffer_master} {
  set block [ord::get_db_block]
  set box   [$iterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set feed  [lindex [nearest_leaf $leaves $x $y] 0]
  set name   [regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_driver]
  set net    [odb::dbNet_create $block ${name}_driven]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# An SRAM clock pin stands at the macro's edge, often far from any leaf, and
# its edge reached 666 ps at the typical corner in trial c3. A free register
# more than max_um from the nearest leaf of its own sparse tree reached
# 232 ps in trial c5. Each such sink gets a leaf driver of its own.
proc drive_far_sinks {gate_tree free_tree max_um buffer_master} {
  set block       [ord::get_db_block]
  set gate_leaves [tree_leaves $gate_tree]
  set free_leaves [tree_leaves $free_tree]
  set max_dbu     [ord::microns_to_dbu $max_um]

  set macros 0
  set far    0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        own_leaf_driver $iterm $gate_leaves $buffer_master
        incr macros
        continue
      }
      if {[lsearch -exact -index 0 $free_leaves $net] < 0} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[lindex [nearest_leaf $free_leaves $x $y] 1] > $max_dbu} {
        own_leaf_driver $iterm $gate_leaves $buffer_master
        incr far
      }
    }
  }
  puts "clock_balance: $macros SRAM clock pins and $far far free registers given a leaf driver"
}

# Clock buffers in series in front of an input pin, beside its cell. A net
# named like a cell stops Yosys reading the final netlist (sign-off's
# equivalence run on p21), so each stage's net takes a suffix.
proc insert_stages {iterm master stem first count} {
  set block  [ord::get_db_block]
  set source [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set stage $first} {$stage < $first + $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${stem}_$stage]
    set net    [odb::dbNet_create $block ${stem}_${stage}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  if {$count > 0} {
    $iterm disconnect
    $iterm connect $source
  }
}

# The tree builder makes the gates' tree and the free registers' tree apart,
# each to its own depth, and the gated registers then get their clock one
# gate later. The free tree's first buffer is fed through delay stages until
# the two groups' mean arrivals are within half a stage. The SRAM clock
# pins have leaf drivers of their own and are left out of both means.
proc gated_register {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {__sdlclkp_\d+$} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc balance_free_registers {clock root buffer_master} {
  set block [ord::get_db_block]
  set gated {}
  set free  {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {[gated_register $pin]} {
      lappend gated [get_property $pin arrival_max_rise]
    } else {
      lappend free [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $gated] || ![llength $free]} {
    return
  }
  set offset [expr {[mean $gated] - [mean $free]}]

  # the builder's first buffer of the free tree drives ${root}_regs
  set top [$block findNet ${root}_regs]
  if {$top eq "NULL"} {
    error "clock_balance: no net ${root}_regs"
  }
  foreach iterm [$top getITerms] {
    if {[$iterm isOutputSignal]} {
      set first [$iterm getInst]
    }
  }
  set input [$first findITerm A]
  set master [[ord::get_db] findMaster $buffer_master]

  # one stage's delay, driving the next stage's input at this corner
  set step 0.20
  set existing [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] ${root}_balance_*]]
  if {$existing} {
    set last [$block findInst ${root}_balance_[expr {$existing - 1}]]
    set step [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] \
                    - [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
  }
  set stages [expr {int(round($offset / $step))}]
  puts [format "clock_balance: %s gated mean %.3f ns, free mean %.3f ns, %d stages of %.3f ns added" \
    $clock [mean $gated] [mean $free] $stages $step]

  insert_stages $input $master ${root}_balance $existing $stages
}

# A gate whose registers still arrive more than the threshold before the
# registers' mean, after the free tree is balanced, gets clock buffers in
# front of its clock pin. The early ones in trial c4 were clusters at the
# fabric edge, port registers among them, up to 0.49 ns early.
proc delay_early_gates {clock threshold_ns buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set all    {}
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {__sdlclkp_\d+$} [[[$driver getInst] getMaster] getName]]} {
        dict lappend groups [[$driver getInst] getName] $arrival
      }
    }
  }
  set target [mean $all]

  set delayed 0
  dict for {name arrivals} $groups {
    set offset [expr {[mean $arrivals] - $target}]
    if {$offset >= -$threshold_ns} {
      continue
    }
    set gate  [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set stages [expr {max(1, int(round((-$offset - $threshold_ns / 2) / 0.15)))}]
    insert_stages $clock_pin $master [regsub -all {[^A-Za-z0-9_]} $name _]_delay 0 $stages
    incr delayed
  }
  puts [format "clock_balance: %s register mean %.3f ns, %d gates more than %.2f ns early delayed" \
    $clock $target $delayed $threshold_ns]
}
