# ============================================================================
# resize_pre.tcl    high-fanout nets buffered ahead of repair_design
# ============================================================================

# repair_design re-estimates a net's Steiner tree after each change near it,
# and on the scan enable (12,497 loads) and the synchronised resets that took
# over an hour. Buffered first, one net at a time, they take seconds. Clock
# nets, gated ones included, are left to the tree builder.
# ORFS sets the don't-use list only after this hook, and without it the
# resizer takes probe cells, whose output pin is on met5, as buffers.
set_dont_use $::env(DONT_USE_CELLS)

# Synthesis buffers a register's wide fanout in serial runs of about ten
# loads a buffer. The select of each child port went through eight of them
# (6.5 ns, record 020), and placement repair leaves the runs as they are.
# Such trees of more than 100 loads are taken apart here and buffered by
# placement below and in repair_design.
proc synthesis_buffer_tree {net} {
  set buffers {}
  set loads 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^_\d+_$} [lindex [split [$inst getName] /] end]]
          && [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        incr loads
      }
    }
  }
  return [list $loads $buffers]
}

set removed {}
set trees 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {__s?df} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [synthesis_buffer_tree [$iterm getNet]] loads buffers
    if {$loads > 100 && [llength $buffers]} {
      lappend removed {*}$buffers
      incr trees
      puts "resize_pre: [[$iterm getNet] getName], $loads loads, [llength $buffers] synthesis buffers"
    }
  }
}
puts "resize_pre: [llength $removed] synthesis buffers removed from $trees register fanout trees"
# remove_buffers given these instances removed all 3,646 buffers of the
# design in this OpenROAD, so the resizer's command takes them directly.
if {[llength $removed]} {
  rsz::remove_buffers_cmd [lmap inst $removed {sta::find_instance [$inst getName]}]
}

estimate_parasitics -placement

set high_fanout {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 300} {
    continue
  }
  set clock 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk pclk}} {
      set clock 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend high_fanout [$net getName]
  }
}

foreach name $high_fanout {
  rsz::repair_net_cmd [sta::find_net $name] 0 0.0 0.0
  puts "resize_pre: $name buffered"
}
