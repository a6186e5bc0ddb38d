# ============================================================================
# clock_report.tcl    skew and insertion delay at registers and macros
# ============================================================================
#
# openroad -exit scripts/clock_report.tcl, with CLOCK_DB, CLOCK_OUT and
# optionally CLOCK_SPEF (else placement parasitics) in the environment.

set platform $::env(FLOW_PLATFORM_DIR)
set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $platform/sram/*.lib] {
  read_liberty $view
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "clock_report: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc summary {name pins} {
  if {![llength $pins]} {
    error "clock_report: no $name"
  }
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

set report [open $::env(CLOCK_OUT) w]
puts $report [format "%-28s %6s %8s %8s %8s %8s" item pins min_ns mean_ns max_ns skew_ns]

foreach clock {core_clk apb_clk} {
  set registers [all_registers -clock $clock -clock_pins]
  lassign [summary "$clock registers" $registers] count low mean high
  set register_mean($clock) $mean
  puts $report [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" "$clock registers" $count $low $mean $high \
    [expr {$high - $low}]]
}

set macro_pins [get_pins -hierarchical */u_macro/clk*]
lassign [summary "macro clock pins" $macro_pins] count low mean high
puts $report [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" "core_clk macro pins" $count $low $mean $high \
  [expr {$high - $low}]]

# each macro pin against the registers' mean arrival
foreach pin $macro_pins {
  puts $report [format "%-60s %8.3f ns, %+.3f ns from the register mean" [get_full_name $pin] \
    [arrival $pin] [expr {[arrival $pin] - $register_mean(core_clk)}]]
}
close $report
puts "clock_report: written to $::env(CLOCK_OUT)"
