# ==============================================================================
# detail_route.tcl
# Detailed routes and the router's own rule check
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage 11_global_route {slow fast}

set_cell_choice
set_layers

# Sixteen passes bound the run time; the router's count of what is left is
# reported below
detailed_route \
  -droute_end_iter  16 \
  -output_drc       $reports/12_route_drc.rpt \
  -verbose          1

set violations [count_route_violations $reports/12_route_drc_check.rpt]
set summary [open $reports/12_route_drc.txt w]
puts $summary [format "router_violations  %s" $violations]
close $summary

connect_supplies

save_stage 12_detail_route
