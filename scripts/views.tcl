# ============================================================================
# views.tcl    abstract, netlists and parasitics of the final block
# ============================================================================

set views $::env(VIEWS_OUT)
set name  $::env(VIEWS_NAME)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Occupied layers are covered whole, because the cell-level abstract holds
# about 178,000 well shapes that the top level does not need.
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# The top level connects to the block through its met5 straps, so every
# supply net must leave the abstract as a pin with met5 shapes.
set handle [open $views/$name.lef]
set lef [read $handle]
close $handle

set supplies 0
foreach term [$block getBTerms] {
  set use [$term getSigType]
  if {$use ni {POWER GROUND}} continue
  incr supplies
  set pin_name [$term getName]
  if {![regexp "\n *PIN $pin_name\n(.*?)\n *END $pin_name\n" $lef -> pin_text]} {
    error "$name.lef has no pin $pin_name"
  }
  if {![regexp "USE $use" $pin_text] || ![regexp {LAYER met5 ;} $pin_text]} {
    error "$name.lef: pin $pin_name is not a $use pin on met5"
  }
  puts "views: supply pin $pin_name ($use) on met5"
}
if {$supplies == 0} {
  error "[$block getName] has no supply pins"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach type {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHRU ENDCAP* COVER* RING PAD_SPACER} {
      if {[string match $type [$master getType]]} {
        lappend physical_only [$master getName]
        break
      }
    }
  }
}

write_verilog -remove_cells $physical_only $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted signal nets of [$block getName] have no detailed routing"
}

# Each corner is extracted with the kit's rules for its interconnect corner
# (VIEWS_RCX holds corner:rules pairs).
foreach pair $::env(VIEWS_RCX) {
  lassign [split $pair :] corner rules
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $views/${name}_$corner.spef
  puts "views: $corner parasitics from [file tail $rules]"
}
