# ============================================================================
# edge_wires.tcl    wires that end on a router worker's edge
# ============================================================================

# The first pass of the detailed route cuts the die into workers of seven
# gcells. A kept wire that ends on a worker's edge inside one of its pins
# brings that pin into the worker across the edge, and when none of the
# pin's access points lies there the router stops (DRT-1231). The wires of
# such nets are removed so that they are routed again from their pins.
proc clear_edge_wires {block tag} {
  set grid [$block getGCellGrid]
  set edge_x [dict create]
  set edge_y [dict create]
  foreach {coords edges} [list [$grid getGridX] edge_x [$grid getGridY] edge_y] {
    for {set i 0} {$i < [llength $coords]} {incr i 7} {
      dict set $edges [lindex $coords $i] 1
    }
  }

  set edge_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      lappend pin_boxes [$iterm getBBox]
    }
    set x ""
    set y ""
    set on_edge 0
    for {set i 0} {$i < [$wire length] && !$on_edge} {incr i} {
      set opcode [expr {[$wire getOpcode $i] & 0x1f}]
      if {$opcode <= 2} {
        set x ""
        set y ""
        continue
      } elseif {$opcode == 4} {
        set x [$wire getData $i]
      } elseif {$opcode == 5} {
        set y [$wire getData $i]
      } else {
        continue
      }
      if {$x eq "" || $y eq "" || !([dict exists $edge_x $x] || [dict exists $edge_y $y])} {
        continue
      }
      foreach box $pin_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set on_edge 1
          break
        }
      }
    }
    if {$on_edge} {
      odb::dbWire_destroy $wire
      lappend edge_nets $net
    }
  }
  puts "$tag: wires of [llength $edge_nets] nets ending on a worker edge inside a pin removed"
}
