# ============================================================================
# check_flow.tcl    constraints, macros and supplies of a placed database
# ============================================================================
#
# FLOW_DB=placed.odb FLOW_SDC=constraints/func.sdc FLOW_PLATFORM_DIR=...
# FLOW_CHECKS="constraints macros supplies grid" openroad -exit scripts/check_flow.tcl
# Prints PASS or FAIL for each check and exits non-zero on any FAIL. The
# grid check wants legal cells, so it runs on the floorplan's database.

set failures 0
set checks [expr {[info exists ::env(FLOW_CHECKS)] ? $::env(FLOW_CHECKS) : "constraints macros supplies grid"}]
set scratch [file join [file dirname $::env(FLOW_DB)] check_flow_log.txt]

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc logged {file script} {
  log_begin $file
  set code [catch {uplevel 1 $script} message]
  log_end
  if {$code} {
    error $message
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set platform $::env(FLOW_PLATFORM_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob $platform/sram/*.lib]

define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

if {"constraints" in $checks} {
  set ::env(FLOW_TEST_INPUTS) free
  set sdc_log [logged $scratch {read_sdc $::env(FLOW_SDC)}]
  set unmatched [regexp -all -line {^\[WARNING STA-0*(349|350|351|352|363|364|365|366|367)\].*$} $sdc_log]
  set lines [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $sdc_log]
  verdict "sdc names" [expr {$unmatched == 0 && [llength $lines] == 0}] \
    "[llength $lines] queries that match nothing[expr {[llength $lines] ? ": [join [lrange $lines 0 4] {; }]" : ""}]"

  # unconstrained endpoints
  estimate_parasitics -placement
  set setup_log [logged $scratch {check_setup -verbose}]
  set problems [regexp -all -inline -line {^Warning: There (is|are) .*$} $setup_log]
  verdict "constrained" [expr {[llength $problems] == 0}] \
    "[expr {[llength $problems] ? [join $problems {; }] : {check_setup is clean}}]"

  # Every path between the two clocks must sit under a crossing bound.
  set crossing_log [logged $scratch {
    report_checks -path_delay max -from [get_clocks apb_clk] -to [get_clocks core_clk] -format end -group_path_count 100000
    report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks apb_clk] -format end -group_path_count 100000
  }]
  set open_groups [regexp -all -inline -line {^max_delay/setup group (core_clk|apb_clk)$} $crossing_log]
  verdict "crossings bounded" [expr {[llength $open_groups] == 0}] \
    "[expr {[llength $open_groups] ? "paths between the clocks outside set_max_delay ([join $open_groups {, }])" : {every path between the clocks is bounded}}]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {"macros" in $checks} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend illegal "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name leaves the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
      lappend illegal "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
  verdict "macros legal" [expr {[llength $macros] == 10 && [llength $illegal] == 0}] \
    "[llength $macros] macros[expr {[llength $illegal] ? ": [join $illegal {; }]" : " placed, inside the core, on grid, apart"}]"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

if {"supplies" in $checks} {
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict "supply pins" [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] supply pins off VDD and VSS[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 4] {, }]" : ""}]"
}

if {"grid" in $checks} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins 0
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { incr pins [llength [$bpin getBoxes]] }
      }
    }
    set grid_log [logged $scratch {set grid_code [catch {check_power_grid -net $net_name} grid_result]}]
    set grid_errors [regexp -all -line {^\[(WARNING|ERROR) PSM-[0-9]+\]} $grid_log]
    verdict "grid $net_name" [expr {$pins > 0 && $grid_errors == 0 && $grid_code == 0}] \
      "$pins block pin shapes, [expr {$grid_errors ? "$grid_errors power grid messages" : "every instance reaches the grid"}]"
  }
}

file delete $scratch
puts "check_flow: $failures failed"
if {$failures} {
  exit 1
}
