# ==============================================================================
# eco_repair.tcl
# Repair of the new paths on extracted wires
# ==============================================================================

source flow/eco_setup.tcl

set ::clock_tree_built 1
open_stage eco_route {slow fast}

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
set wires_before [wire_signatures]

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

read_parasitics $platform/rcx_patterns.rules
write_summary eco_repair_before
report_new_paths $reports/eco_repair_before_paths.txt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Start cells keep their master and place, and only the touched nets take
# buffers: everything else is marked dont_touch for the repair
array set start [start_cells]
set held_cells {}
foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set touched [lmap net [touched_nets] {$net getName}]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
      && [lsearch -exact $touched [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_hold -0.1

set locked [lock_start_cells]
detailed_placement
unlock_cells $locked
global_route -end_incremental

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

if {[llength $changed]} {
  detailed_route \
    -droute_end_iter 16 \
    -output_drc      $reports/eco_repair_drc.rpt \
    -verbose         1
}
set violations [count_route_violations $reports/eco_repair_drc_check.rpt]

set beyond {}
foreach name [changed_wires $wires_before [wire_signatures]] {
  if {[lsearch -exact $changed $name] < 0} {
    lappend beyond $name
  }
}

set report [open $reports/eco_repair.txt w]
puts $report [format "changed_nets       %d" [llength $changed]]
puts $report [format "rerouted_beyond    %d" [llength $beyond]]
puts $report [format "router_violations  %s" $violations]
foreach name $changed {
  puts $report "changed  $name"
}
foreach name $beyond {
  puts $report "beyond  $name"
}
close $report

connect_supplies

save_stage eco_repair

# ------------------------------------------------------------------------------
# Timing after repair
# ------------------------------------------------------------------------------

read_parasitics $platform/rcx_patterns.rules
write_summary eco_repair
report_new_paths $reports/eco_repair_paths.txt
