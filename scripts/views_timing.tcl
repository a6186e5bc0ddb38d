# ============================================================================
# views_timing.tcl    timing model of the final block at one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)
set name   $::env(VIEWS_NAME)

# Only this corner's Liberty is read. With several corners in one session,
# the fast model took its clock to output from the slow corner.
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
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

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${name}_$corner -cell_name [[ord::get_db_block] getName] \
  $::env(VIEWS_OUT)/${name}_$corner.lib
