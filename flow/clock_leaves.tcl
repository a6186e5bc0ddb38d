# ============================================================================
# clock_leaves.tcl    slow clock leaves split by location
# ============================================================================

# The tree builder clusters the sinks of a clock net only when it has more
# than 200 of them. Below that, it hangs the registers of a gated subtree's
# region on one buffer, and in run p16 such leaves spanned up to 1,351 um
# and gave 643.66 ps of clock slew at the typical corner. A slow leaf is cut
# across the longer side of its sinks until each group is small enough, and
# every group but the one nearest the leaf buffer gets a copy of that buffer
# beside its registers, fed from the same net, so that its arrival stays
# that of the leaf level.

proc clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [expr {[$iterm isInputSignal] && [regexp {__s?e?df} [[$inst getMaster] getName]]}]
}

# A macro's clock pin can lie hundreds of um from the macro's origin, so a
# macro sink is placed by its pin.
proc sink_location {sink} {
  if {[[[$sink getInst] getMaster] isBlock]} {
    set box [$sink getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$sink getInst] getLocation]
}

# sinks split in halves along the longer side, down to the size given
proc split_sinks {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $max_sinks && $width + $height <= $max_span)} {
    return [list $sinks]
  }

  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_location $sink] $index] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# the sink nearest the centre of a group
proc group_site {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [sink_location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set best {}
  set best_distance 1e30
  foreach sink $sinks {
    lassign [sink_location $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $sink_x $sink_y]
      set best_distance $distance
    }
  }
  return $best
}

# a clock buffer named after its new net, fed from feed and driving loads
proc add_clock_buffer {master feed name loads site} {
  set block  [ord::get_db_block]
  set net    [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $buffer setLocation {*}$site
  $buffer setPlacementStatus PLACED
}

# A leaf is split when one of its register clock pins is slower than the
# limit at the slow corner. Its groups hold at most max_sinks sinks within
# max_span_um (half perimeter). Other loads than registers, macros and
# diodes, such as the tree builder's dummy loads, stay with the leaf
# buffer, which does not move.
proc split_slow_clock_leaves {limit_ns max_sinks max_span_um} {
  set block    [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set split   0
  set added   0
  set skipped 0

  set slow_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit_ns} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set slow_nets [$net getName] 1
      }
    }
  }

  foreach name [dict keys $slow_nets] {
    set net    [$block findNet $name]
    set driver "NULL"
    set sinks  {}
    set diodes {}
    set branch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[clock_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
      } elseif {[regexp {__clkbuf_\d+$|__sdlclkp_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        set branch 1
      }
    }

    # A copy hangs on the net that feeds the leaf buffer, so a leaf whose
    # buffer is fed by a clock gate is left as it is. The gate is a weak
    # cell, and four copies on its output took 0.71 pF and 3.1 ns of slew
    # at global routing (trial k10).
    if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[$driver getMaster] getName]]} {
      incr skipped
      continue
    }
    set feed   [[$driver findITerm A] getNet]
    set source ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![regexp {__clkbuf_\d+$} $source] || $branch || [llength $sinks] < 2} {
      incr skipped
      continue
    }

    set groups [split_sinks $sinks $max_sinks $max_span]
    if {[llength $groups] == 1} {
      set groups [split_sinks $sinks [expr {[llength $sinks] / 2}] $max_span]
    }
    incr split

    # An antenna diode sits beside the pin that it protects, so it goes
    # with the group of its nearest sink. Left on the leaf, the diodes of
    # p16 kept a parent-bank leaf 430 um long after its split.
    set diode_group [dict create]
    foreach diode $diodes {
      lassign [sink_location $diode] diode_x diode_y
      set nearest 0
      set nearest_distance 1e30
      for {set index 0} {$index < [llength $groups]} {incr index} {
        foreach sink [lindex $groups $index] {
          lassign [sink_location $sink] x y
          set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
          if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
          }
        }
      }
      dict lappend diode_group $nearest $diode
    }

    # the group nearest the leaf buffer stays on it
    lassign [$driver getLocation] driver_x driver_y
    set kept 0
    set kept_distance 1e30
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [group_site [lindex $groups $index]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance < $kept_distance} {
        set kept $index
        set kept_distance $distance
      }
    }

    set master [$driver getMaster]
    set stem   [regsub -all {[^A-Za-z0-9_]} $name _]
    set number 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $kept} {
        continue
      }
      set group [lindex $groups $index]
      while {[$block findNet ${stem}_split_$number] ne "NULL"} {
        incr number
      }
      set loads $group
      if {[dict exists $diode_group $index]} {
        lappend loads {*}[dict get $diode_group $index]
      }
      add_clock_buffer $master $feed ${stem}_split_$number $loads [group_site $group]
      incr added
    }
  }
  puts "clock_leaves: [dict size $slow_nets] slow leaves, $split split, $skipped left, $added leaf buffers added"
  return $added
}

# ----------------------------------------------------------------------------
# Early port registers
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 0.5 ns of the mean clock
# arrival of all registers. Port registers more than early_ns before that
# mean get a clock buffer in front of their clock pins, one for each leaf
# net, placed at the pins' centre. Only core_clk is looked at, since the
# APB registers keep well inside their 0.6 ns.

# Registers that an input reaches or that reach an output. The supply
# ports are left out, since the fanin search crashes on them (signal 11).
proc port_registers {} {
  set skipped_ports {clk pclk rst_n presetn test_mode scan_en}
  set inputs  {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $skipped_ports} {
      continue
    }
    switch [get_property $port direction] {
      input  { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  set names [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
    dict set names [get_full_name $cell] 1
  }
  return [dict keys $names]
}

proc delay_early_port_registers {registers early_ns buffer_master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "clock_leaves: no master $buffer_master"
  }

  set total 0.0
  set count 0
  set arrivals [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_leaves: no arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    incr count
    dict set arrivals [file dirname [get_full_name $pin]] [list $pin $arrival]
  }
  set mean [expr {$total / $count}]

  set early_nets [dict create]
  set worst  0.0
  set ported 0
  set early  0
  foreach name $registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    incr ported
    lassign [dict get $arrivals $name] pin arrival
    set offset [expr {$arrival - $mean}]
    set worst  [expr {min($worst, $offset)}]
    if {$offset < -$early_ns} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early_nets [[$iterm getNet] getName] $iterm
      incr early
    }
  }

  set added 0
  dict for {name sinks} $early_nets {
    set net    [$block findNet $name]
    set stem   [regsub -all {[^A-Za-z0-9_]} $name _]
    set number 0
    while {[$block findNet ${stem}_late_$number] ne "NULL"} {
      incr number
    }
    add_clock_buffer $master $net ${stem}_late_$number $sinks [group_site $sinks]
    incr added
  }
  puts [format "clock_leaves: core_clk mean %.3f ns, %d port registers, earliest %.3f ns from the mean, %d earlier than %.2f ns, %d buffers added" \
    $mean $ported $worst $early $early_ns $added]
  return $added
}
