# ============================================================================
# views.tcl    abstract, netlists and parasitics of the final block
# ============================================================================

set views $::env(VIEWS_OUT)
set name  $::env(VIEWS_NAME)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

proc add_header {path marker lines} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  foreach line $lines {
    puts $handle "$marker $line"
  }
  puts -nonewline $handle $text
  close $handle
}

set header [list \
  "$name, from $::env(VIEWS_DB)" \
  "The Liberty views of this set are estimates, because the SRAM macros" \
  "have a typical view only (TT 1p8V 25C)." \
]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Occupied layers are covered whole, because the cell-level abstract holds
# about 500,000 well shapes (p19) that the top level does not need.
write_abstract_lef -bloat_occupied_layers $views/$name.lef

set handle [open $views/$name.lef]
set lef [read $handle]
close $handle

# The top level connects to the block through its met5 straps, so every
# supply net must leave the abstract as a pin with met5 shapes.
set supplies 0
set signals 0
foreach term [$block getBTerms] {
  set pin_name [$term getName]
  set first [string first "\n  PIN $pin_name\n" $lef]
  set last  [string first "\n  END $pin_name\n" $lef $first]
  if {$first < 0 || $last < 0} {
    error "$name.lef has no pin $pin_name"
  }
  set use [$term getSigType]
  if {$use ni {POWER GROUND}} {
    incr signals
    continue
  }
  incr supplies
  set pin_text [string range $lef $first $last]
  if {![regexp "USE $use" $pin_text] || ![regexp {LAYER met5 ;} $pin_text]} {
    error "$name.lef: pin $pin_name is not a $use pin on met5"
  }
  puts "views: supply pin $pin_name ($use) on met5"
}
if {$supplies == 0} {
  error "[$block getName] has no supply pins"
}
if {[regexp -all {\n  PIN } $lef] != $signals + $supplies} {
  error "$name.lef has [regexp -all {\n  PIN } $lef] pins for $signals signal and $supplies supply ports"
}
puts "views: $signals signal pins in $name.lef"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The bloated abstract also covers met5 whole, over the supply pins. The
# met5 obstruction is dropped so that the straps stay reachable and the top
# level may route between them, once no signal or cell is found on met5.
set decoder [odb::dbWireDecoder]
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                   $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        error "signal net [$net getName] has a met5 shape"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in $wire_ops} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getName] eq "met5"} {
      error "signal net [$net getName] is routed on met5"
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "met5"} {
    error "[$block getName] has a met5 obstruction"
  }
}
foreach inst [$block getInsts] {
  set placed([[$inst getMaster] getName]) [$inst getMaster]
}
foreach master [array names placed] {
  set boxes [$placed($master) getObstructions]
  foreach mterm [$placed($master) getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
      error "$master has a met5 shape"
    }
  }
}

if {![regexp {\n  OBS\n.*?\n  END\n} $lef obstructions]} {
  error "$name.lef has no obstructions"
}
foreach layer {met1 met2 met3 met4} {
  if {![regexp "\n    LAYER $layer ;" $obstructions]} {
    error "$name.lef has no obstruction on $layer"
  }
}
set kept [regsub {\n    LAYER met5 ;\n(\s+RECT [^\n]*\n)+} $obstructions "\n"]
if {[regexp {LAYER met5} $kept]} {
  error "$name.lef: the met5 obstruction was not removed"
}
set lef [string map [list $obstructions $kept] $lef]

set handle [open $views/$name.lef w]
puts -nonewline $handle $lef
close $handle
add_header $views/$name.lef # $header
puts "views: obstructions on [lsort -unique [regexp -all -inline {LAYER \S+} $kept]]"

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
add_header $views/$name.v // $header
add_header $views/${name}_pg.v // $header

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

# Sign-off extracts with the kit's nominal cut resistances at every corner,
# so they are set here from the kit's technology LEF.
source [file join [file dirname [info script]] kit_cuts.tcl]
set_kit_cut_resistances $::env(VIEWS_TECH_LEF)

# Each corner is extracted with the kit's rules for its interconnect corner
# (VIEWS_RCX holds corner:rules pairs).
foreach pair $::env(VIEWS_RCX) {
  lassign [split $pair :] corner rules
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $views/${name}_$corner.spef
  puts "views: $corner parasitics from [file tail $rules]"
}
