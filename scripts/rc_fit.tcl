# ============================================================================
# rc_fit.tcl    extraction and routed length of every signal net
# ============================================================================
#
# RC_FIT_DB=routed.odb RC_FIT_RULES=rules RC_FIT_TECH_LEF=kit.tlef RC_FIT_OUT=folder \
#   openroad -exit scripts/rc_fit.tcl
# Writes rc_fit.spef and rc_fit_nets.tsv to RC_FIT_OUT, which
# scripts/rc_fit.py turns into the unit R and C table.

proc stop {message} {
  puts "rc_fit: $message"
  exit 1
}

foreach name {RC_FIT_DB RC_FIT_RULES RC_FIT_TECH_LEF RC_FIT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(RC_FIT_DB) $::env(RC_FIT_RULES) $::env(RC_FIT_TECH_LEF)] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}
file mkdir $::env(RC_FIT_OUT)

# ----------------------------------------------------------------------------
# Input names
# ----------------------------------------------------------------------------

# Symbolic links are followed in the folders, so a build folder linked from
# elsewhere is still found, but not in the file's own name.
proc resolved {folder} {
  file dirname [file normalize [file join $folder __]]
}

# The names go into the committed RC table, so each input is named by its
# place in the project, its build folder or the kit, and never by the
# absolute path of one machine.
proc place_of {path} {
  if {[file pathtype $path] eq "relative"} {
    set parts [lsearch -all -inline -not -exact [file split $path] .]
    if {".." in $parts} {
      stop "$path is outside the project; name it from the project root"
    }
    return [file join {*}$parts]
  }
  set roots {}
  if {[info exists ::env(PDK_ROOT)] && $::env(PDK_ROOT) ne ""} {
    lappend roots {$PDK_ROOT} $::env(PDK_ROOT)
  }
  lappend roots build [file join [pwd] build] {} [pwd]
  set full [file join [resolved [file dirname $path]] [file tail $path]]
  foreach {name root} $roots {
    set root [resolved $root]
    if {[string first $root/ $full] == 0} {
      set rest [string range $full [string length $root/] end]
      return [expr {$name eq "" ? $rest : "$name/$rest"}]
    }
  }
  stop "$path is in neither the project, its build folder nor \$PDK_ROOT"
}

set db_name    [place_of $::env(RC_FIT_DB)]
set rules_name [place_of $::env(RC_FIT_RULES)]
set lef_name   [place_of $::env(RC_FIT_TECH_LEF)]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

read_db $::env(RC_FIT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Vias are extracted at the kit's cut resistances, as sign-off extracts them,
# so that the fit subtracts what extraction added.
source [file join [file dirname [info script]] kit_cuts.tcl]
set cut_ohms [set_kit_cut_resistances $::env(RC_FIT_TECH_LEF)]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_FIT_RULES)
write_spef $::env(RC_FIT_OUT)/rc_fit.spef

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set wire_layers {}
set cut_layers  {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend wire_layers [$layer getName]
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
      set cut_above([$layer getName]) [$upper getName]
      lappend cut_layers [$upper getName]
    }
  }
}

proc via_cut {shape} {
  global cut_above
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set bottom [[$via getBottomLayer] getName]
  if {![info exists cut_above($bottom)]} {
    stop "no cut layer above $bottom"
  }
  return $cut_above($bottom)
}

# ----------------------------------------------------------------------------
# Length and vias per layer, extracted totals
# ----------------------------------------------------------------------------

set rows    {}
set columns [list net]
foreach name $wire_layers { lappend columns ${name}_um }
foreach name $cut_layers  { lappend columns ${name}_cuts }
lappend columns capacitance_ff resistance_ohm

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set nets 0
set skipped 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach name [concat $wire_layers $cut_layers] {
    set amount($name) 0
  }

  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        incr amount([via_cut $shape])
      } elseif {[$shape isSegment]} {
        incr amount([[$shape getTechLayer] getName]) [$shape getLength]
      }
    }
  }

  # Nets that extraction left without a resistor carry no usable total.
  set resistance [$net getTotalResistance]
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  if {$resistance <= 0.0 || $capacitance <= 0.0} {
    incr skipped
    continue
  }

  set row [list [$net getName]]
  foreach name $wire_layers { lappend row [format %.3f [expr {double($amount($name)) / $dbu}]] }
  foreach name $cut_layers  { lappend row $amount($name) }
  lappend row [format %.6g $capacitance] [format %.6g $resistance]
  lappend rows [join $row "\t"]
  incr nets
}

if {$nets == 0} {
  stop "no routed signal net in $::env(RC_FIT_DB)"
}

set table [open $::env(RC_FIT_OUT)/rc_fit_nets.tsv w]
puts $table "# Generated by scripts/rc_fit.tcl from $db_name"
puts $table "# extraction rules $rules_name"
puts $table "# cut resistances in ohm from $lef_name: $cut_ohms"
puts $table "# skipped $skipped routed signal nets without extracted R or C"
puts $table "# length in um, cuts per layer, capacitance in fF (ground and coupling), resistance in ohm"
puts $table [join $columns "\t"]
puts $table [join $rows "\n"]
close $table

puts "rc_fit: $nets signal nets written to $::env(RC_FIT_OUT)/rc_fit_nets.tsv, $skipped without extracted values"
