# ============================================================================
# cts_pre.tcl    macro clock pins held out of the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/legalise.tcl

# The tree builder would give the SRAM clock pins a tree of their own, whose
# arrival differs from the registers' by over a nanosecond. They are taken
# off the clock net here and joined to the register tree's leaves after it.
set block [ord::get_db_block]
set macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

set ::macro_clock_pins $macro_clock_pins
set pin_file [open $::env(RESULTS_DIR)/4_macro_clock_pins.txt w]
foreach entry $macro_clock_pins {
  puts $pin_file $entry
}
close $pin_file
puts "cts_pre: [llength $macro_clock_pins] macro clock pins held out of the tree"

source $::env(FLOW_SCRIPTS)/clock_root.tcl
