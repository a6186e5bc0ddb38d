# ============================================================================
# kit_cuts.tcl    cut resistances from the kit's technology LEF
# ============================================================================

# Sets each cut layer of the loaded database to the resistance that the
# technology LEF gives, and returns the layers and values in ohm per cut.
proc set_kit_cut_resistances {tech_lef} {
  set handle [open $tech_lef]
  set text [read $handle]
  close $handle

  set layer ""
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut_layer($layer) 1
    }
    if {[info exists cut_layer($layer)] && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "cut layer $layer of [file tail $tech_lef] is not in the database"
      }
      puts "kit cuts: $layer [format %.4g [$tech_layer getResistance]] ohm in the database, $ohms ohm in the kit"
      $tech_layer setResistance $ohms
      lappend values $layer $ohms
    }
  }

  if {[llength $values] != 10} {
    error "[file tail $tech_lef] gave [expr {[llength $values] / 2}] cut resistances, not 5"
  }
  return $values
}
