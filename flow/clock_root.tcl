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

# ----------------------------------------------------------------------------
# Ungated registers in regional groups
# ----------------------------------------------------------------------------

# The tree builder gave the ungated registers a tree of their own beside the
# gates' tree, and padded its root with ten delay buffers (2.8 ns at ss) to
# match the gated subtrees. A path from such a register into a gated subtree
# then shared only the root buffer, and the 5% derate on the rest cost up to
# 1.2 ns (record 013). Each region's ungated registers are driven by a
# clkbuf_16 instead, so that they hang from the same top tree as the gates.
set root    [$block findNet clk_root]
set columns 4
set rows    3
set members {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend members [list $x $y $iterm]
  }
}

# k-means from a regular grid of centres
set core    [$block getCoreArea]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend centres [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
                          [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set sums   [lrepeat [llength $centres] {0 0 0}]
  set groups {}
  foreach member $members {
    lassign $member x y
    set nearest 0
    set nearest_distance 1e30
    set index 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    lappend groups $nearest
    lassign [lindex $sums $nearest] sum_x sum_y count
    lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  set index 0
  foreach sum $sums {
    lassign $sum sum_x sum_y count
    if {$count} {
      lset centres $index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    incr index
  }
}

# one driver per group, on the register nearest its centre
set drivers 0
set index   0
foreach centre $centres {
  set sinks {}
  foreach member $members group $groups {
    if {$group == $index} {
      lappend sinks $member
    }
  }
  if {[llength $sinks]} {
    set place ""
    set place_distance 1e30
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $place_distance} {
        set place [list $x $y]
        set place_distance $distance
      }
    }
    set net [odb::dbNet_create $block clk_registers_$index]
    $net setSigType CLOCK
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $master clk_registers_${index}_driver]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    incr drivers
  }
  incr index
}
puts "clock_root: [llength $members] ungated core_clk registers behind $drivers regional drivers"
global_connect
detailed_placement
