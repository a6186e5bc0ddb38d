# ============================================================================
# correlation.tcl    global-route estimate against extracted parasitics
# ============================================================================
#
# CORR_GRT_DB=5_1_grt.odb CORR_ROUTED_DB=6_final.odb CORR_SPEF=extracted.spef
# CORR_SDC=constraints/func.sdc CORR_PLATFORM_DIR=... CORR_OUT=folder
# openroad -exit scripts/correlation.tcl
# Exits non-zero on any FAIL.

set delay_limit       0.05
set capacitance_limit 0.08
set path_count [expr {[info exists ::env(CORR_PATHS)] ? $::env(CORR_PATHS) : 500}]
set min_length [expr {[info exists ::env(CORR_MIN_LENGTH)] ? $::env(CORR_MIN_LENGTH) : 100.0}]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL correlation: $message"
  exit 1
}

foreach name {CORR_GRT_DB CORR_ROUTED_DB CORR_SPEF CORR_SDC CORR_PLATFORM_DIR CORR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set platform $::env(CORR_PLATFORM_DIR)
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach path [list $::env(CORR_GRT_DB) $::env(CORR_ROUTED_DB) $::env(CORR_SPEF) $::env(CORR_SDC) \
                $platform/setRC.tcl $slow_lib] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}
if {![string is integer -strict $path_count] || $path_count < 1} {
  stop "CORR_PATHS must be a positive count"
}
file mkdir $::env(CORR_OUT)

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

proc load {db} {
  global platform slow_lib
  define_corners slow
  read_liberty -corner slow $slow_lib
  foreach view [glob -nocomplain $platform/sram/*.lib] {
    read_liberty -corner slow $view
  }
  read_db $db
  set ::clock_tree_built 1
  read_sdc $::env(CORR_SDC)
  if {[llength [all_clocks]]} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
}

# Worst setup path of each endpoint: pin name to {arrival slack}.
proc worst_paths {ends} {
  set worst [dict create]
  foreach end $ends {
    set slack [$end slack]
    if {![string is double -strict $slack] || $slack > 1e10} {
      continue
    }
    set pin [get_full_name [$end pin]]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 1]} {
      dict set worst $pin [list [$end data_arrival_time] $slack]
    }
  }
  return $worst
}

proc routed_length {wire} {
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  set length 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isSegment]} {
        incr length [$box getLength]
      }
    }
  }
  return $length
}

# Signal nets of the loaded design: db name to STA net.
proc signal_nets {} {
  set nets [dict create]
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} {
      continue
    }
    dict set nets [$db_net getName] $net
  }
  return $nets
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

# OpenROAD cannot hold two databases, and ord::clear crashes in this
# version, so the estimate runs in a second process and hands over files.
set estimate_paths $::env(CORR_OUT)/estimate_paths.tsv
set estimate_nets  $::env(CORR_OUT)/estimate_nets.tsv

if {[info exists ::env(CORR_STAGE)] && $::env(CORR_STAGE) eq "estimate"} {
  load $::env(CORR_GRT_DB)
  if {[catch {estimate_parasitics -global_routing} message]} {
    stop "no global-route parasitics in $::env(CORR_GRT_DB): $message"
  }

  # worst endpoints
  set worst [worst_paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]]
  set ranked {}
  dict for {name values} $worst {
    lappend ranked [list $name {*}$values]
  }
  set handle [open $estimate_paths w]
  foreach entry [lrange [lsort -real -index 2 $ranked] 0 [expr {$path_count - 1}]] {
    puts $handle [join $entry "\t"]
  }
  close $handle
  puts "correlation: [llength $ranked] constrained endpoints found after global routing"

  # wire capacitance of every net
  set handle [open $estimate_nets w]
  dict for {name net} [signal_nets] {
    puts $handle "$name\t[$net wire_capacitance slow max]"
  }
  close $handle
  exit 0
}

file delete $estimate_paths $estimate_nets
set ::env(CORR_STAGE) estimate
if {[catch {exec [ord::get_exe_path] -no_init -threads [ord::thread_count] -exit [info script] \
              >@ stdout 2>@ stderr}]} {
  stop "the global-route stage failed"
}
unset ::env(CORR_STAGE)

# results of the estimate
set estimated [dict create]
set endpoints {}
set handle [open $estimate_paths]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] name arrival slack
  dict set estimated $name [list $arrival $slack]
  lappend endpoints $name
}
close $handle
set estimated_cap [dict create]
set handle [open $estimate_nets]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set estimated_cap {*}[split $line "\t"]
}
close $handle

puts "correlation: [llength $endpoints] worst setup endpoints taken from the global-route estimate"
if {[llength $endpoints] < $path_count} {
  puts "correlation: fewer constrained endpoints than the $path_count asked for"
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

load $::env(CORR_ROUTED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SPEF of this design
set handle [open $::env(CORR_SPEF)]
set spef_head [read $handle 4096]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $spef_head -> spef_design]} {
  stop "$::env(CORR_SPEF) has no *DESIGN line"
}
if {$spef_design ne [$block getName]} {
  stop "$::env(CORR_SPEF) is for $spef_design, the database holds [$block getName]"
}
read_spef $::env(CORR_SPEF)

# Every routed net must carry extracted values, or its delay would come
# from the wireless default and pass unnoticed.
set nets [signal_nets]
set unannotated {}
set long_nets {}
dict for {name net} $nets {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    set port [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
    if {$port ne ""} {
      set driver [sta::find_pin [get_full_name $port]]
    }
  }
  if {$driver ne "" && ![sta::parasitics_annotated $driver slow]} {
    lappend unannotated $name
  }
  set length [expr {double([routed_length $wire]) / $dbu}]
  if {$length > $min_length} {
    lappend long_nets [list $name $length]
  }
}
set examples [expr {[llength $unannotated] ? ": [join [lrange $unannotated 0 4] {, }]" : ""}]
verdict "spef annotation" [expr {[llength $unannotated] == 0}] \
  "[llength $unannotated] routed nets without extracted parasitics$examples"

# ----------------------------------------------------------------------------
# Path delay
# ----------------------------------------------------------------------------

set paths [open $::env(CORR_OUT)/correlation_paths.tsv w]
puts $paths [join {endpoint estimated_arrival_ns extracted_arrival_ns difference_pct
  estimated_slack_ns extracted_slack_ns} "\t"]
set differences {}
set missing {}
set within 0
set worst_difference 0.0
set worst_endpoint ""
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend missing $name
    continue
  }
  set extracted [worst_paths [find_timing_paths -path_delay max -scenes slow -to $pin \
    -group_path_count 1 -endpoint_path_count 1]]
  if {![dict exists $extracted $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $estimated $name] estimate_arrival estimate_slack
  lassign [dict get $extracted $name] extract_arrival extract_slack
  if {$extract_arrival <= 0.0} {
    lappend missing $name
    continue
  }
  set difference [expr {($estimate_arrival - $extract_arrival) / $extract_arrival}]
  lappend differences $difference
  if {abs($difference) <= $delay_limit} {
    incr within
  }
  if {abs($difference) > abs($worst_difference) || $worst_endpoint eq ""} {
    set worst_difference $difference
    set worst_endpoint $name
  }
  puts $paths [format "%s\t%.4f\t%.4f\t%+.2f\t%.4f\t%.4f" $name [expr {$estimate_arrival * 1e9}] \
    [expr {$extract_arrival * 1e9}] [expr {$difference * 100.0}] [expr {$estimate_slack * 1e9}] \
    [expr {$extract_slack * 1e9}]]
}
close $paths

# summary
if {[llength $differences] == 0} {
  verdict "path delay" 0 "no endpoint could be compared"
} else {
  puts [format "correlation: %d endpoints, arrival estimated against extracted:\
    mean %+.2f%%, worst %+.2f%% at %s, %.1f%% within %.0f%%" \
    [llength $differences] [expr {[mean $differences] * 100.0}] [expr {$worst_difference * 100.0}] \
    $worst_endpoint [expr {100.0 * $within / [llength $differences]}] [expr {$delay_limit * 100.0}]]
  verdict "path delay" [expr {[llength $missing] == 0 && abs($worst_difference) <= $delay_limit}] \
    [format "worst difference %+.2f%% against a limit of %.0f%%, %d of %d endpoints not found after routing%s" \
      [expr {$worst_difference * 100.0}] [expr {$delay_limit * 100.0}] [llength $missing] [llength $endpoints] \
      [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]]
}

# ----------------------------------------------------------------------------
# Capacitance of long nets
# ----------------------------------------------------------------------------

set net_table [open $::env(CORR_OUT)/correlation_nets.tsv w]
puts $net_table [join {net routed_um estimated_ff extracted_ff} "\t"]
set estimate_values {}
set extract_values {}
set missing {}
foreach entry $long_nets {
  lassign $entry name length
  if {![dict exists $estimated_cap $name]} {
    lappend missing $name
    continue
  }
  set estimate [dict get $estimated_cap $name]
  set extract [[dict get $nets $name] wire_capacitance slow max]
  lappend estimate_values $estimate
  lappend extract_values $extract
  puts $net_table [format "%s\t%.2f\t%.3f\t%.3f" $name $length [expr {$estimate * 1e15}] [expr {$extract * 1e15}]]
}
close $net_table

if {[llength $extract_values] == 0} {
  verdict "net capacitance" 0 "no signal net routed longer than $min_length um"
} elseif {[mean $extract_values] <= 0.0} {
  verdict "net capacitance" 0 "no extracted capacitance on the [llength $extract_values] nets over $min_length um"
} else {
  set estimate_mean [mean $estimate_values]
  set extract_mean [mean $extract_values]
  set difference [expr {($estimate_mean - $extract_mean) / $extract_mean}]
  puts [format "correlation: %d signal nets over %.0f um,\
    mean wire capacitance estimated %.2f fF, extracted %.2f fF" \
    [llength $extract_values] $min_length [expr {$estimate_mean * 1e15}] [expr {$extract_mean * 1e15}]]
  verdict "net capacitance" [expr {[llength $missing] == 0 && abs($difference) <= $capacitance_limit}] \
    [format "difference of the means %+.2f%% against a limit of %.0f%%, %d nets missing after global routing%s" \
      [expr {$difference * 100.0}] [expr {$capacitance_limit * 100.0}] [llength $missing] \
      [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]]
}

puts "correlation: $failures failed, paths in $::env(CORR_OUT)/correlation_paths.tsv"
if {$failures} {
  exit 1
}
