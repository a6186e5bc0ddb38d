# ============================================================================
# views_timing.tcl    timing model of the final block at one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)
set name   $::env(VIEWS_NAME)
set model  $::env(VIEWS_OUT)/${name}_$corner.lib

# Only this corner's Liberty is read. With several corners in one session,
# the fast model took its clock to output from the slow corner.
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
set cell_libraries [lmap library [get_libs sky130_fd_sc_hd*] {get_name $library}]
if {[llength [sta::scenes]] != 1 || [llength $cell_libraries] != 1} {
  error "the $corner model needs one scene and one cell library, found [llength [sta::scenes]] and {$cell_libraries}"
}

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_OUT)/${name}_$corner.spef

# ----------------------------------------------------------------------------
# Functional mode on the built clock tree
# ----------------------------------------------------------------------------

unset -nocomplain ::env(FLOW_TEST_INPUTS)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

report_worst_slack -max
report_worst_slack -min

set arrivals {}
foreach clock {core_clk apb_clk} {
  lappend arrivals "$clock [format %.3f [mean_clock_arrival $clock]] ns"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${name}_$corner -cell_name [[ord::get_db_block] getName] $model

# write_timing_model sets the SDC's derates aside, so arcs through the
# SRAMs rest on their typical view alone, and the model carries no clock
# uncertainty. Every figure of it is therefore marked as an estimate.
set note "Estimate: the SRAM macros have a typical view only (TT 1p8V 25C). No derate or clock uncertainty is included."
set reference "Port budgets count from the registers' mean clock arrival: [join $arrivals {, }]."

set handle [open $model]
set text [read $handle]
close $handle

if {[regsub {\n  comment\s*: "";} $text "\n  comment : \"$note\";" text] != 1} {
  error "[file tail $model] has no empty comment to fill"
}
set handle [open $model w]
puts $handle "/*"
puts $handle " * $name at $corner, from $::env(VIEWS_DB)"
puts $handle " * $note"
puts $handle " * $reference"
puts $handle " */"
puts -nonewline $handle $text
close $handle
puts "views: $corner model, $reference"
