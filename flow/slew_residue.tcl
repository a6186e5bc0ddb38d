# ============================================================================
# slew_residue.tcl    drivers that repair_design leaves over their slew limit
# ============================================================================
#
# repair_design passes over some drivers that miss their slew limit:
#
# - a driver whose output the timer holds constant. The divide-by-7 high
#   divider of the geometry unit is kept as a module in synthesis
#   (SYNTH_HIERARCHICAL), with its incoming digits tied to zero, so the
#   logic of its top quotient bits stays in the netlist although the timer
#   sees it as constant. Its o21ai_0 for quotient bit 23 drives one
#   register about 300 um away, and with bit 22 it gave all 21 slew pins of
#   run p21 at sign-off (3.765 ns against 1.491 ns, record 023);
# - the buf_1 that drives the eight loads of a select line of bank 3's
#   completion queue over 268 um in build g3: repair_design reported it and
#   left it (1.73 ns at sign-off, record 028).
#
# Sign-off checks slew on every net, so each driver of a net that still has
# a pin over its limit after repair_design takes the strongest cell of its
# family. A driver that cannot be resized (a macro, a held cell, a barred
# family or the strongest cell already) gets a buffer beside it that drives
# the whole net.
#
# The violating pins are mostly the far loads of a long net, not its
# driver, so every violating pin is traced to its net's driver. The timer
# names instances plainly (g_bank[3]) and the database with escapes
# (g_bank\[3\]), so the instance is taken from the timer's own object.

# Buffer that a driver which cannot be resized gets.
set ::slew_residue_buffer sky130_fd_sc_hd__buf_8

# The design's max_transition from the flow's SDC, which sets it once for
# the whole design.
proc design_max_transition {} {
  set stream [open $::env(FLOW_SDC_FILE) r]
  set text [read $stream]
  close $stream
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text match limit]} {
    error "slew_residue: no set_max_transition on the design in $::env(FLOW_SDC_FILE)"
  }
  return $limit
}

# Driver pins (timer objects, by name) of the nets that have a pin over
# (100 - MARGIN) percent of the design's max_transition at the present
# parasitics, from the timer's own report. The limit is lowered for the
# report and put back after it.
proc slew_violating_drivers {{margin 0}} {
  set limit [design_max_transition]
  set_max_transition [expr {$limit * (100.0 - $margin) / 100.0}] [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set_max_transition $limit [current_design]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "slew_residue: pin $name of the slew report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "slew_residue: pin $name of the slew report has no net"
    }
    set found 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name $driver] 1
      set found 1
    }
    if {!$found} {
      # An input port drives the net: nothing inside the block to repair.
      puts "slew_residue: $name over its limit on a net that an input port drives"
    }
  }
  return [dict keys $drivers]
}

# The lib cell property dont_use does not follow set_dont_use, so the
# flow's list is matched here.
proc is_dont_use {name} {
  if {![info exists ::env(DONT_USE_CELLS)]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Strongest usable cell with the same function and footprint name stem as
# MASTER (sky130_fd_sc_hd__o21ai_0 gives sky130_fd_sc_hd__o21ai_4). BARRED
# holds patterns of families the caller keeps as they are.
proc strongest_of_family {master {barred {}}} {
  if {![regexp {^(.*)_([0-9]+)$} $master match stem size]} {
    return ""
  }
  foreach pattern $barred {
    if {[string match $pattern $master]} {
      return ""
    }
  }
  set best ""
  set best_size $size
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" $name match candidate]} {
      continue
    }
    if {[[ord::get_db] findMaster $name] eq "NULL" || [is_dont_use $name]} {
      continue
    }
    if {$candidate > $best_size} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

# insert_buffer gives the driver's side of the net the name that it is
# given with a suffix of its own count, which can equal an earlier or a
# later buffer's: trial p1 had net slew_residue5045 beside buffer
# slew_residue5045, and sign-off's netlist reader stopped on them (record
# 028). After a pass that inserted buffers, every net named like a cell is
# renamed.
proc rename_nets_named_like_cells {tag} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    puts "$tag: net $name renamed ${name}_net$suffix"
    incr renamed
  }
  return $renamed
}

# Each driver of a net with a pin over (100 - MARGIN) percent of the limit
# takes the strongest cell of its family, or a buffer beside it when it
# cannot be resized. BARRED holds patterns of masters that must not be
# resized. Returns the number of drivers changed.
proc repair_slew_residue {{margin 0} {barred {}}} {
  set block [ord::get_db_block]
  set drivers [slew_violating_drivers $margin]
  set resized 0
  set buffered 0
  foreach name $drivers {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      error "slew_residue: no database instance for driver $name"
    }
    set master [[$inst getMaster] getName]
    set stronger ""
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      set stronger [strongest_of_family $master $barred]
    }
    if {$stronger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      puts "slew_residue: $name $master to $stronger"
      incr resized
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch]} {
      puts "slew_residue: $name ($master) cannot be resized and its net is held"
      continue
    }
    set location [$inst getBBox]
    set x [expr {([$location xMin] + [$location xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$location yMin] + [$location yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    # insert_buffer stops the program (signal 11 in makeNewName) when it
    # is left to name the buffer itself, and it makes the name that it is
    # given unique by a suffix. The buffer is found again from a load.
    set load ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      puts "slew_residue: $name ($master) cannot be resized and drives only ports"
      continue
    }
    insert_buffer -net $net -buffer_cell $::slew_residue_buffer -location [list $x $y] \
      -buffer_name slew_residue -net_name slew_residue
    set buffer ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [[$iterm getInst] getName]
      }
    }
    if {$buffer eq "" || [[[$block findInst $buffer] getMaster] getName] ne $::slew_residue_buffer} {
      error "slew_residue: the buffer inserted on [get_full_name $net] was not found"
    }
    puts "slew_residue: $name ($master) cannot be resized, $::slew_residue_buffer $buffer inserted on [get_full_name $net]"
    incr buffered
  }
  if {$buffered} {
    rename_nets_named_like_cells slew_residue
  }
  puts "slew_residue: [llength $drivers] drivers over [expr {100 - $margin}]% of their slew limit after repair_design, $resized resized, $buffered buffered"
  return [expr {$resized + $buffered}]
}
