# ==============================================================================
# eco.tcl
# Repair on extracted wires of the routed design
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage 12_detail_route {slow fast}

set_cell_choice
set_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------

# A net's pins, with the master, place and orientation of each instance. A net
# whose signature changes in the repair loses its wires and is routed again.
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach term [$net getBTerms] {
    lappend pins [list PIN [$term getName]]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set before([$net getName]) [net_signature $net]
  }
}

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

read_parasitics $platform/rcx_patterns.rules
write_summary 12_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_eco_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10

# Hold cells only where hold fails. A margin above zero would pad every
# narrow endpoint too, and route again a thousand nets that already pass.
repair_hold -0.1

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that the untouched wires stay valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Nets at the router's markers are routed again too
set marked {}
set markers [open $reports/12_route_drc_check.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  lappend marked $name
}
close $markers

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]
      || [lsearch -exact $marked $name] >= 0} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}

set eco [open $reports/12_eco.txt w]
puts $eco [format "rerouted_nets      %d" $changed]
puts $eco [format "marked_nets        %d" [llength $marked]]
close $eco

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

detailed_route \
  -droute_end_iter  16 \
  -output_drc       $reports/12_eco_drc.rpt \
  -verbose          1

set violations [count_route_violations $reports/12_eco_drc_check.rpt]
set eco [open $reports/12_eco.txt a]
puts $eco [format "router_violations  %s" $violations]
close $eco

connect_supplies

save_stage 12_eco
