# ============================================================================
# eco_buffer.tcl    buffers after slow drivers on the paths that miss setup
# ============================================================================
#
# Sourced by eco.tcl, after slew_residue.tcl, whose net renaming it uses.
# The ECO round's setup repair only resizes
# (ECO_SETUP_SIZING=1): with buffering allowed, repair_timing stopped with
# RSZ-0074 in a scratch session on g3's base, since the global routes that
# the session rebuilds from stored guides miss some pins (record 028). In
# build g3 the path that still missed at sign-off ran through an o2111ai_4
# that drove about 110 fF of wire towards its port register: 1.26 ns of
# output transition, 1.0 ns in the gate and 0.81 ns in the wire buffer after
# it, which no size of that gate mends.
#
# Each step here takes the paths that miss the setup margin, picks on them
# the driver with the slowest output transition over a floor, leaving out
# buffers and inverters (which the resizing covers) and held nets, and puts
# a buffer beside it that drives its whole net. The buffer stays only if
# the slack of the path's endpoint improves; else it is removed again. A
# driver is tried once.

proc eco_buffer_slow_drivers {margin slew_floor max_buffers buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tried [dict create]
  set kept 0
  set removed 0
  while {$kept < $max_buffers} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    set best_pin ""
    set best_slew $slew_floor
    set best_end ""
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        set name [get_full_name $pin]
        if {[dict exists $tried $name]} {
          continue
        }
        set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
        if {$lib_cell eq "" || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $best_slew} {
          set best_pin $name
          set best_slew $slew
          set best_end [get_full_name [get_property $path_end endpoint]]
        }
      }
    }
    if {$best_pin eq ""} {
      break
    }
    dict set tried $best_pin 1

    set pin [get_pins $best_pin]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {![llength $loads]} {
      continue
    }
    set load [lindex $loads 0]
    set net_name [$db_net getName]
    set endpoint [get_pins $best_end]
    set slack_before [get_property $endpoint slack_max]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # insert_buffer names the buffer from the name it is given, made unique
    # by a suffix (left to name it itself, it stops the program). The
    # buffer is found again as the new driver of a load.
    insert_buffer -net $net -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name eco_buffer -net_name eco_buffer
    set buffer [get_cells -quiet -of_objects \
      [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]]
    if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $buffer_cell} {
      error "eco_buffer: the buffer inserted on [get_full_name $net] was not found"
    }
    set buffer_inst [sta::sta_to_db_inst $buffer]
    set buffer_name [$buffer_inst getName]
    set slack_after [get_property $endpoint slack_max]
    if {$slack_after > $slack_before} {
      puts [format "eco_buffer: %s (%.3f ns transition) buffered by %s, %s from %.3f to %.3f ns" \
        $best_pin $best_slew $buffer_name $best_end $slack_before $slack_after]
      incr kept
    } else {
      # remove_buffers with an empty or unmatched argument removes every
      # buffer, the clock tree's too, so the cell is checked before and after.
      remove_buffers $buffer
      if {[$block findInst $buffer_name] ne "NULL"} {
        error "eco_buffer: buffer $buffer_name was not removed"
      }
      # The joined net can keep the buffer's net name. It gets its own name
      # back, so that eco.tcl finds it unchanged and puts the source's wire
      # back on it: in trial p2 (record 028) a net so renamed was routed
      # again as a new net, from 37.7 to 70.9 fF, and setup fell to
      # -0.712 ns at sign-off.
      set joined [sta::sta_to_db_net [get_nets -of_objects [get_pins $best_pin]]]
      if {[$joined getName] ne $net_name} {
        if {[$block findNet $net_name] ne "NULL"} {
          error "eco_buffer: net $net_name is taken, and the net joined by removing $buffer_name is [$joined getName]"
        }
        $joined rename $net_name
      }
      puts [format "eco_buffer: %s (%.3f ns transition) not buffered, %s would go from %.3f to %.3f ns" \
        $best_pin $best_slew $best_end $slack_before $slack_after]
      incr removed
    }
  }
  if {[dict size $tried]} {
    rename_nets_named_like_cells eco_buffer
  }
  puts "eco_buffer: $kept buffers kept, $removed removed again, [dict size $tried] drivers tried"
  return $kept
}
