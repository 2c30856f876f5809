# ==============================================================================
# eco_start.tcl
# Routed release 1.0 database as the ECO start
# ==============================================================================

source flow/eco_setup.tcl

if {[file normalize [file dirname $::env(ECO_START_DB)]] eq [file normalize $build]} {
  error "the ECO must not write into the folder of its start database"
}

set ::clock_tree_built 1
read_timing {slow fast}
read_db $::env(ECO_START_DB)
read_constraints
read_wire_values

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------

# The frozen checks compare the final layout with this DEF
write_def $build/start.def
save_stage eco_start

# ------------------------------------------------------------------------------
# Records for the ECO report
# ------------------------------------------------------------------------------

# Every cell with its master and place, and every routed net with the length
# and shape count of its wire
set cells [open $reports/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $cells

set wires [open $reports/eco_start_wires.txt w]
dict for {name signature} [wire_signatures] {
  puts $wires [list $name {*}$signature]
}
close $wires

read_parasitics $platform/rcx_patterns.rules
write_summary eco_start
