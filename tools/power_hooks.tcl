# ==============================================================================
# power_hooks.tcl
# Layout tool option for reading net activity
# ==============================================================================

# The dump of a flat netlist names nets, not cell pins. laypnr's -nets hands
# each net's activity to every pin on it; without it only ports and the
# flops, gates and macros of the simulation's own models are annotated.
proc read_net_activity {file scope begin end} {
  read_vcd -scope $scope -nets -begin_time $begin -end_time $end $file
}
