# ============================================================================
# slew_residue.tcl    drivers that repair_design leaves over their slew limit
# ============================================================================
#
# repair_design passes over a driver whose output the timer holds constant.
# The divide-by-7 high divider of the geometry unit is kept as a module in
# synthesis (SYNTH_HIERARCHICAL), with its incoming digits tied to zero, so
# the logic of its top quotient bits stays in the netlist although the
# timer sees it as constant. Its o21ai_0 for quotient bit 23 drives one
# register about 300 um away, and with bit 22 it gave all 21 slew pins of
# run p21 at sign-off (3.765 ns against 1.491 ns, record 023). Sign-off
# checks slew on constant nets too, so each driver that is still over its
# limit after repair_design takes the strongest cell of its family.

# Driver pins over their slew limit at the present parasitics, from the
# timer's own report.
proc slew_violating_drivers {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    dict set drivers $name 1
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
# MASTER (sky130_fd_sc_hd__o21ai_0 gives sky130_fd_sc_hd__o21ai_4).
proc strongest_of_family {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master match stem size]} {
    return ""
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

proc repair_slew_residue {} {
  set block [ord::get_db_block]
  set drivers [slew_violating_drivers]
  set resized 0
  foreach name $drivers {
    set separator [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set stronger [strongest_of_family $master]
    if {$stronger eq ""} {
      puts "slew_residue: $name ($master) has no stronger cell"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts "slew_residue: $name $master to $stronger"
    incr resized
  }
  puts "slew_residue: [llength $drivers] drivers over their slew limit after repair_design, $resized resized"
  return $resized
}
