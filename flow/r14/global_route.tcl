# ==============================================================================
# global_route.tcl
# Global routes, repair on their wires and antennas
# ==============================================================================

source [file dirname [info script]]/../r12/setup.tcl
source tools/hooks_r14.tcl

set ::clock_tree_built 1
open_stage 10_cts {slow fast}

set_cell_choice
set_layers

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

# M2 and M3 lose most to pin access and the M2 rails; the upper layers are
# kept nearly whole for the long record buses to the crossbar and the lanes
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.25
set_global_routing_layer_adjustment M4-M7 0.10

global_route \
  -congestion_iterations   100 \
  -congestion_report_file  $reports/11_congestion.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_summary 11_global_route_before_repair

# Setup repair on the routed wires changes the cells of failing paths alone,
# so that paths that meet keep the sizes and threshold voltages of the tree
# stage
global_route -start_incremental
repair_design
repair_failing_setup
repair_hold
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's LEF states no antenna rules, so the check finds nothing here;
# a finding would be mended with metal bridges, the kit having no diode
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
if {$antennas} {
  repair_antennas -jumper_only
}

connect_supplies

estimate_parasitics -global_routing
write_summary 11_global_route

save_stage 11_global_route
