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

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Placement puts a gate by its enable logic, so a gate could stand in the
# middle channel with its registers south of a macro row. Its output then
# crossed the row through a gap, 0.5 pF at global routing, and its subtree
# arrived up to 3.4 ns later than the placement estimate (record 012). Each
# gate moves to the register of its subtree nearest their centre, and the tree
# builder carries the clock to it.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set best ""
  set best_distance 1e30
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $load_x $load_y]
      set best_distance $distance
    }
  }
  $inst setLocation {*}$best
  incr moved
}
puts "clock_root: $moved clock gates moved to their registers"

# Each gate drives the root of its own subtree, often hundreds of microns
# away. The smallest gate gave a 1.8 ns slew and 1.4 ns of delay there, so
# every gate takes the four-times drive, which has the same pins.
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}} {
    $inst swapMaster $strong
    incr resized
  }
}
puts "clock_root: $resized clock gates resized to sdlclkp_4"

# A subtree whose registers lie on both sides of a macro row is reached
# round the macros. Driven from the gate itself, such a wire took 0.56 pF
# and 1.85 ns at global routing (record 012), so each gate drives a
# clkbuf_16 beside it, and the subtree starts at the buffer's output.
set buffered 0
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set gated  [[$inst findITerm GCLK] getNet]
  set stem   [regsub -all {[^A-Za-z0-9_]} [$gated getName] _]
  set driven [odb::dbNet_create $block ${stem}_driven]
  $driven setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  set buffer [odb::dbInst_create $block $master ${stem}_driver]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $driven
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "clock_root: $buffered clock gates given an output buffer"
global_connect
detailed_placement
