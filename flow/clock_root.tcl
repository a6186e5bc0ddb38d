# ============================================================================
# clock_root.tcl    root buffer of each clock at its pin
# ============================================================================

# The clock ports are driven by a buf_2, which over the wire from the north
# edge to the centre of the tree gave a 2 ns slew and 1.5 ns of delay. A
# clkbuf_16 beside each clock pin takes that wire, and the tree starts at its
# output.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set root  [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK

  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }

  set buffer [odb::dbInst_create $block $master ${port}_root_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root

  # just inside the core below the pin
  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y    [expr {[$core yMax] - 20000}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock_root: ${port}_root_buffer at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

global_connect
detailed_placement

# Fixed once legal, because the tree builder otherwise moves the root
# buffer to the tree's centre, and the pin's buf_2 then drove 1,000 um of
# wire (2.0 ns of slew at ss in trial c4).
foreach port {clk pclk} {
  [$block findInst ${port}_root_buffer] setPlacementStatus FIRM
}
