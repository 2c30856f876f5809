# ==============================================================================
# eco_route.tcl
# Global and detailed routes of the touched nets
# ==============================================================================

source flow/eco_setup.tcl

set ::clock_tree_built 1
open_stage eco_place {slow fast}

set_layers

set block [ord::get_db_block]
set before [wire_signatures]
set touched [touched_nets]

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

# The cells were added in earlier sessions, so each new cell is set again on
# its own place to have the incremental router take up its nets
global_route -start_incremental
foreach inst [eco_cells] {
  $inst setLocation {*}[$inst getLocation]
}
global_route -end_incremental

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

# DRT-1231 (a pin without access) can stop the router on nets next to the
# touched ones. Their wires are taken out too and the route is run again.
set blocked {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set failed [catch {
    detailed_route \
      -droute_end_iter 16 \
      -output_drc      $reports/eco_route_drc.rpt \
      -verbose         1
  } message]
  if {!$failed} {
    break
  }
  set nets [lsort -unique [regexp -all -inline {(?:net|Net) \S+} $message]]
  if {![string match *DRT-1231* $message] || ![llength $nets]} {
    error $message
  }
  foreach item $nets {
    set net [$block findNet [lindex $item 1]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
    }
  }
}
if {$failed} {
  error "detailed route failed after [expr {$attempt - 1}] attempts"
}

set violations [count_route_violations $reports/eco_route_drc_check.rpt]

# ------------------------------------------------------------------------------
# Route record
# ------------------------------------------------------------------------------

set touched_names [lmap net $touched {$net getName}]
set beyond {}
foreach name [changed_wires $before [wire_signatures]] {
  if {[lsearch -exact $touched_names $name] < 0} {
    lappend beyond $name
  }
}

set report [open $reports/eco_route.txt w]
puts $report [format "touched_nets       %d" [llength $touched]]
puts $report [format "rerouted_beyond    %d" [llength $beyond]]
puts $report [format "access_rerouted    %d" [llength $blocked]]
puts $report [format "router_violations  %s" $violations]
foreach name $beyond {
  puts $report "beyond  $name"
}
close $report

connect_supplies

save_stage eco_route
