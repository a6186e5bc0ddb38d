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
