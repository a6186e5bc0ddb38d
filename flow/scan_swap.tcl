# ============================================================================
# scan_swap.tcl    replace every flop of the netlist by its scan twin
# ============================================================================
#
# openroad -exit flow/scan_swap.tcl with DB_FILE set to the synthesised
# database, which is rewritten in place.
#
# The swap runs in a session of its own, with no SDC loaded. OpenSTA drops a
# deleted pin from an exception and keeps the rest, so a swap under a loaded
# SDC widens "-from A -to B" into "-from A".

set db_file $::env(DB_FILE)
read_db $db_file
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped  [dict create]
set leftover {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[xrs]tp)_(\d+)$} $master -> kind size]} {
    if {[regexp {^sky130_fd_sc_hd__(df|dl[xr]|edf)} $master]} {
      lappend leftover "[$inst getName] ($master)"
    }
    continue
  }

  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_${size}]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net

  dict incr swapped $master
}

if {[llength $leftover]} {
  error "scan_swap: flops without a scan twin: [join $leftover {, }]"
}

dict for {master count} $swapped {
  puts [format "scan_swap: %-28s %6d" $master $count]
}
puts "scan_swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops replaced"

write_db $db_file
